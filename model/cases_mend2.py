import os
import random

from model import gen, trt
from model.cases_parser import flat_idr, frame, identity, p_nals, paced, video
from model.gen import Mb, SliceSpec, SLICE_I, SLICE_P
from model.make_cases import FRAME_TICKS, HEADER, REG_VIDEO_PID, Builder, closing_picture


# PES headers that arrive inside an access unit

def pcm_picture(builder, sps, pps, content, frame_num, total):
    """An I picture of I_4x4 macroblocks with residual, as many of them turned to I_PCM as
    bring its AUD and slice to total bytes or just over."""
    size = sps.width_mbs * sps.height_mbs
    coded = [content.residual(content.p_mb('i4x4'), luma_density=0.6, chroma_density=0.5)
             for _ in range(size)]
    pcm = [content.p_mb('ipcm') for _ in range(size)]
    order = builder.rng.sample(range(size), size)

    def spec(count):
        chosen = set(order[:count])
        mbs = [pcm[address] if address in chosen else coded[address] for address in range(size)]
        return SliceSpec(pps, SLICE_I, 0, mbs, frame_num=frame_num, poc_lsb=2 * frame_num,
                         nal_ref_idc=2)

    for count in range(size + 1):
        nals, _ = gen.encode_picture(sps, random.Random(count), [spec(count)])
        if len(gen.aud_nal(1)) + len(nals[0]) >= total:
            break
    nals, _ = builder.picture(sps, [spec(count)], aud=1)
    return b''.join(nals), count


def case_split_picture():
    builder = Builder('split_picture', 301, 'four I pictures of 6,000 to 12,000 bytes, each '
                      'split inside its slice over two PES packets with nonzero '
                      'PES_packet_length, 4,000 to 11,000 bytes after the split, paced, '
                      'backlog_margin 0')
    sps = gen.Sps(sps_id=0, width_mbs=9, height_mbs=6)
    pps = gen.Pps(0, sps, pic_init_qp=26)
    content = builder.content(level=1.5, field=(2, 1))
    builder.filler_mix = (0, 0)
    builder.mux.psi()
    flat_idr(builder, sps, pps, frame(0))

    # first PES packet's share and the picture's size, in bytes
    layouts = ((300, 6100), (1800, 6200), (900, 8600), (600, 11300))
    frame_num = 1
    for first, total in layouts:
        data, pcm = pcm_picture(builder, sps, pps, content, frame_num, total)
        builder.mux.pes(gen.VIDEO_PID, 0xE0, data[:first], pts=frame(frame_num),
                        length_field=True)
        builder.mux.pes(gen.VIDEO_PID, 0xE0, data[first:], length_field=True)
        if not 6000 <= len(data) <= 12000 or not 4000 <= len(data) - first <= 11000:
            raise ValueError('picture %d of %d bytes, %d after the split'
                             % (frame_num, len(data), len(data) - first))
        builder.notes.append('picture %d: %d bytes, %d I_PCM of 54, split %d bytes in, %d '
                             'bytes in the second PES packet'
                             % (frame_num, len(data), pcm, first, len(data) - first))
        frame_num += 1
    video(builder, b''.join(p_nals(builder, sps, pps, content, frame_num)),
          pts=frame(frame_num))
    closing_picture(builder, sps, pps, frame_num + 1, frame(frame_num + 1),
                    poc=2 * frame_num + 2)
    builder.notes.append('pictures are counted from 0, the IDR picture')
    identity(builder)
    paced(builder)
    return builder


def case_pes_zeros():
    builder = Builder('pes_zeros', 302, 'PES packets that start with 3,600 and 8,000 zero '
                      'bytes ahead of an AUD and a P slice, paced, backlog_margin 0')
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=26)
    content = builder.content(level=1.0, field=(-2, 1))
    builder.filler_mix = (0, 0)
    builder.mux.psi()
    flat_idr(builder, sps, pps, frame(0))
    frame_num = 1
    for zeros in (3600, 8000):
        video(builder, b''.join(p_nals(builder, sps, pps, content, frame_num)),
              pts=frame(frame_num))
        frame_num += 1
        picture = p_nals(builder, sps, pps, content, frame_num)
        video(builder, bytes(zeros) + b''.join(picture), pts=frame(frame_num))
        builder.notes.append('picture %d: its PES packet starts with %d zero bytes'
                             % (frame_num, zeros))
        frame_num += 1
    closing_picture(builder, sps, pps, frame_num, frame(frame_num), poc=2 * frame_num)
    identity(builder)
    paced(builder)
    return builder


def zero_65k(name, seed, before_sei):
    place = 'an SEI' if before_sei else 'its slice'
    builder = Builder(name, seed, 'units of an AUD and a P slice, each in a PES packet of its '
                      'own, one with 67,100 zero bytes ahead of %s, paced, backlog_margin 0'
                      % place)
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=26)
    content = builder.content(level=1.0, field=(1, -2))
    builder.filler_mix = (0, 0)
    builder.mux.psi()
    flat_idr(builder, sps, pps, frame(0))
    video(builder, b''.join(p_nals(builder, sps, pps, content, 1)), pts=frame(1))

    # a three-byte start code after the run, so that every zero of it is the run's own
    nals = p_nals(builder, sps, pps, content, 2, long_start=False)
    if before_sei:
        nals.insert(1, gen.sei_nal([gen.user_data_sei(builder.rng, 24)]))
    video(builder, nals[0] + bytes(67100) + b''.join(nals[1:]), pts=frame(2))
    builder.notes.append('picture 2: 67,100 zero bytes between its AUD and %s' % place)
    video(builder, b''.join(p_nals(builder, sps, pps, content, 3)), pts=frame(3))
    closing_picture(builder, sps, pps, 4, frame(4), poc=8)
    identity(builder)
    paced(builder)
    return builder


# VIDEO_PID changes

class PidBuilder(Builder):
    """A case with VIDEO_PID writes ahead of given packets (pid.hex), which the model takes
    as its schedule."""

    def __init__(self, name, seed, purpose):
        super().__init__(name, seed, purpose)
        self.pid_writes = []

    def change(self, pid, wait, gap=0):
        """VIDEO_PID written ahead of the next packet, wait core cycles after the last beat
        (None: once the output has gone quiet), and gap idle ts_in_clk cycles ahead of the
        packet after it."""
        self.pid_writes.append((len(self.mux.packets), pid, 0xFFFFFFFF if wait is None else wait,
                                gap))
        self.schedule = tuple((packet, {'video_pid': value})
                              for packet, value, _, _ in self.pid_writes)

    def write(self, directory):
        beats = super().write(directory)
        with open(os.path.join(directory, 'pid.hex'), 'w') as handle:
            handle.write(HEADER + ', VIDEO_PID writes: packet ahead of which the write is made, '
                         'value, core cycles after the last beat (FFFFFFFF once the output is '
                         'quiet), idle ts_in_clk cycles ahead of the packet after it\n')
            for values in self.pid_writes:
                handle.write('%08x\n%08x\n%08x\n%08x\n' % values)
        return beats


def stream_on(builder, pid, between):
    builder.mux.video_pid = pid
    builder.filler = between


def passed_packet(builder, pid):
    payload = bytes(builder.rng.randrange(256) for _ in range(184))
    builder.mux.packet(pid, payload, label='passed video PID 0x%03x' % pid)


def closing_unit(builder, sps, pps, frame_num, pts, poc):
    """An AUD, an all-skip slice and filler in a PES packet of its own, ended only by the
    break that the VIDEO_PID change sends."""
    size = sps.width_mbs * sps.height_mbs
    spec = SliceSpec(pps, SLICE_P, 0, [Mb('skip')] * size, frame_num=frame_num, poc_lsb=poc,
                     num_ref_idx=1)
    nals, _ = builder.picture(sps, [spec], aud=1)
    builder.send(nals + [gen.filler_nal(16)], pts, filler=False)


def leading_idr(builder, sps, pps, pts):
    """flat_idr in one packet, with a packet of the stream's filler behind it."""
    size = sps.width_mbs * sps.height_mbs
    spec = SliceSpec(pps, SLICE_I, 0, [Mb('i16x16') for _ in range(size)], idr=True,
                     nal_ref_idc=3)
    nals, _ = builder.picture(sps, [spec], aud=0, nals_before=[sps.nal(), pps.nal()])
    first = len(builder.mux.packets)
    builder.send(nals, pts, pts, random_access=True, filler=False)
    if len(builder.mux.packets) - first != 1:
        raise ValueError('IDR picture of more than one packet')
    builder.filler()


def case_pid_switch():
    builder = PidBuilder('output_pid_switch', 304, 'streams of small pictures that take turns '
                         'on PIDs 0x100 and 0x101, each ending with a closing unit in a PES '
                         'packet of its own; VIDEO_PID is written once the output is quiet, and '
                         'packets of the PID left are passed between those of the next stream, '
                         'the first of them right behind the packet that holds the first slice '
                         'header, after a gap that changes with each stream')
    builder.mux.psi()
    pids = (0x100, 0x101)
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=27)
    # The first PES header reaches the packetizer about 48 ts_in_clk cycles after the end of
    # the packet that holds the slice header, so gaps up to 40 put it inside the passed packet.
    gaps = list(range(0, 96, 8))
    for index, gap in enumerate([None] + gaps):
        pid = pids[index % 2]
        other = pids[1 - index % 2]
        content = builder.content(level=1.0, field=(index % 5 - 2, 1))
        if gap is None:
            stream_on(builder, pid, lambda: builder.mux.null())
        else:
            builder.change(pid, None, gap)
            stream_on(builder, pid, lambda other=other: passed_packet(builder, other))
            builder.notes.append('stream %d on PID 0x%03x: %d idle cycles between its first '
                                 'packet, which holds its first slice header, and the first '
                                 'passed packet of PID 0x%03x' % (index, pid, gap, other))
        leading_idr(builder, sps, pps, frame(0))
        for frame_num in (1, 2):
            builder.send(p_nals(builder, sps, pps, content, frame_num), frame(frame_num))
        if index < len(gaps):
            closing_unit(builder, sps, pps, 3, frame(3), 6)
        else:
            closing_picture(builder, sps, pps, 3, frame(3), poc=6)
    builder.values.append(('schedule', trt.schedule_text(builder.schedule)))
    builder.registers[REG_VIDEO_PID] = pids[0]
    identity(builder)
    return builder


def case_pid_late():
    builder = PidBuilder('output_pid_late', 305, 'streams that take turns on PIDs 0x100 and '
                         '0x101, each ending with an all-skip picture and a closing unit of an '
                         'AUD, an all-skip slice and filler in a PES packet of its own; '
                         'VIDEO_PID is written 0 to 20,000 core cycles after the last packet, '
                         'while the all-skip picture is still re-encoded')
    builder.mux.psi()
    pids = (0x100, 0x101)
    # all-skip picture size and the wait after the stream's last packet
    layouts = ((20, 10, 0), (40, 20, 20000), (30, 15, 1500), (40, 20, 12000), (20, 10, None))
    wait = None
    for index, (width, height, following) in enumerate(layouts):
        pid = pids[index % 2]
        if index:
            builder.change(pid, wait)
        stream_on(builder, pid, lambda: builder.mux.null())
        sps = gen.Sps(sps_id=0, width_mbs=width, height_mbs=height, level_idc=31)
        pps = gen.Pps(0, sps, pic_init_qp=28)
        content = builder.content(level=1.0, field=(index % 3 - 1, 2))
        size = width * height
        flat_idr(builder, sps, pps, frame(0))
        spec = SliceSpec(pps, SLICE_P, 0, [Mb('skip')] * size, frame_num=2, poc_lsb=4)
        nals, _ = builder.picture(sps, [spec], aud=1)
        builder.send(nals, frame(2), filler=False)
        if following is None:
            closing_picture(builder, sps, pps, 3, frame(3), poc=6)
            break
        closing_unit(builder, sps, pps, 3, frame(3), 6)
        builder.notes.append('stream %d on PID 0x%03x: %dx%d macroblocks, VIDEO_PID written '
                             '%d core cycles after its last packet'
                             % (index, pid, width, height, following))
        wait = following
    builder.values.append(('schedule', trt.schedule_text(builder.schedule)))
    builder.registers[REG_VIDEO_PID] = pids[0]
    identity(builder)
    return builder



# passed packets that end while the packetizer waits for a PES packet's PID

def long_header(pts, dts, size):
    """A PES header of size bytes (19 to 196) with PTS and DTS, then a PES extension with
    private data and an extension field where 32 stuffing bytes are not enough, then
    stuffing."""
    room = size - 19
    fields = gen.timestamp(3, pts) + gen.timestamp(1, dts)
    flags = 0xC0
    if room > 32:
        # private data, PES_extension_flag_2, no TREF
        extension = min(127, room - 18)
        fields += bytes([0x8F]) + bytes(range(0x10, 0x20)) + bytes([0x80 | extension, 0x7F])
        fields += b'\xff' * (extension - 1)
        flags |= 0x01
        room -= 18 + extension
    if not 0 <= room <= 32:
        raise ValueError('no PES header of %d bytes' % size)
    fields += b'\xff' * room
    return b'\x00\x00\x01\xe0\x00\x00' + bytes([0x84, flags, len(fields)]) + fields


def window_stream(builder, sps, pps, pid, header_size, sei_size, gap):
    """An IDR picture whose PES header ends in its second TS packet, so that the header
    reaches the packetizer about one packet time after that packet. VIDEO_PID is written
    again with its own value ahead of the second packet, which lets the gap fall between
    that packet and the passed packet behind it."""
    mux = builder.mux
    size = sps.width_mbs * sps.height_mbs
    spec = SliceSpec(pps, SLICE_I, 0, [Mb('i16x16') for _ in range(size)], idr=True,
                     nal_ref_idc=3)
    prefix = [gen.aud_nal(0), sps.nal(), pps.nal()]
    if sei_size:
        prefix.append(gen.sei_nal([gen.user_data_sei(builder.rng, sei_size)]))
    nals, _ = builder.picture(sps, [spec], nals_before=prefix)
    data = long_header(frame(0) + FRAME_TICKS, frame(0), header_size) + b''.join(nals)
    label = 'picture %d' % (builder.pictures - 1)
    slice_header = len(data) - len(nals[-1])
    if not 184 < header_size < 184 + 60 or slice_header + 16 > 2 * 184:
        raise ValueError('the PES header and the slice header must end in the second packet')
    position = 0
    while position < len(data):
        if position == 184:
            builder.change(pid, 0, gap)
        length = min(184, len(data) - position)
        mux.packet(pid, data[position:position + length], unit_start=position == 0,
                   adaptation=mux.adaptation(length), label=label)
        position += length
        builder.filler()


def case_pid_window():
    builder = PidBuilder('output_pid_window', 307, 'streams that take turns on PIDs 0x100 and '
                         '0x101 with packets of the PID left passed between theirs; each '
                         'stream opens with an IDR picture whose PES header of up to 196 '
                         'bytes ends in its second packet, and the passed packet behind that '
                         'packet follows it after 0 to 23 idle ts_in_clk cycles, so that its '
                         'end sweeps the packetizer\'s wait for the PID of the new PES packet')
    builder.mux.psi()
    pids = (0x100, 0x101)
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=27)
    gaps = list(range(24))
    for index, gap in enumerate([None] + gaps):
        pid = pids[index % 2]
        other = pids[1 - index % 2]
        content = builder.content(level=1.0, field=(index % 5 - 2, 1))
        if gap is None:
            stream_on(builder, pid, lambda: builder.mux.null())
            leading_idr(builder, sps, pps, frame(0))
        else:
            builder.change(pid, None)
            stream_on(builder, pid, lambda other=other: passed_packet(builder, other))
            window_stream(builder, sps, pps, pid, 196, 0, gap)
            builder.notes.append('stream %d on PID 0x%03x: %d idle cycles ahead of the passed '
                                 'packet behind the end of its first PES header'
                                 % (index, pid, gap))
        for frame_num in (1, 2):
            builder.send(p_nals(builder, sps, pps, content, frame_num), frame(frame_num))
        if index < len(gaps):
            closing_unit(builder, sps, pps, 3, frame(3), 6)
        else:
            closing_picture(builder, sps, pps, 3, frame(3), poc=6)
    builder.values.append(('schedule', trt.schedule_text(builder.schedule)))
    builder.registers[REG_VIDEO_PID] = pids[0]
    identity(builder)
    return builder

CASES = {
    'split_picture': case_split_picture,
    'pes_zeros': case_pes_zeros,
    'zero_65k_slice': lambda: zero_65k('zero_65k_slice', 303, False),
    'zero_65k_sei': lambda: zero_65k('zero_65k_sei', 306, True),
    'output_pid_switch': case_pid_switch,
    'output_pid_late': case_pid_late,
    'output_pid_window': case_pid_window,
}
