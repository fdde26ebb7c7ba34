import contextlib
import os
import random

from model import bits, gen, trt
from model.bits import BitWriter
from model.gen import Mb, Near, SliceSpec, SLICE_P
from model.make_cases import ARRIVE_BURSTS, FRAME_TICKS, HEADER, REG_PICTURE_LEVEL, \
    REG_RESIDUAL_LEVEL, Arrival, Builder, closing_picture, idr, start
from model.trt_parse import remove_emulation


@contextlib.contextmanager
def logged_codes():
    """Exp-Golomb codes written meanwhile, as (first bit, leading zeros, end)."""
    codes = []
    original_ue, original_se = BitWriter.ue, BitWriter.se

    def logged(code):
        def write(writer, value):
            text = code(value)
            codes.append((len(writer), (len(text) - 1) // 2, len(writer) + len(text)))
            writer.write_bits(text)
        return write

    BitWriter.ue = logged(bits.ue_code)
    BitWriter.se = logged(bits.se_code)
    try:
        yield codes
    finally:
        BitWriter.ue, BitWriter.se = original_ue, original_se


def payload(packet):
    data = packet.data
    start = 5 + data[4] if data[3] & 0x20 else 4
    return data[start:] if data[3] & 0x10 else b''


def split_code(codes, data_from, nal, cut):
    """Suffix bits ahead of NAL byte cut of the slice-data code whose '1' lies ahead of the cut
    and whose suffix goes on past it, or None."""
    _, positions = remove_emulation(nal[5:], 5)
    if cut < 7 or cut >= len(nal) or nal[cut - 1] in (0, 3) or cut - 1 not in positions:
        return None
    edge = 8 * (positions.index(cut - 1) + 1)
    for first, zeros, end in codes:
        one = first + zeros
        if first >= data_from and zeros and one < edge < end:
            return edge - one - 1
    return None


# slices after a transport break

def far_row(count, vector, lead):
    """lead P_L0_16x16 with mvd 0, then P_L0_16x16 without residual whose vectors alternate in
    sign, so that every mvd is a long code."""
    x, y = vector
    near = Mb('p16x16', refs=[0], mvs=[Near(0, 0)])
    far = [Mb('p16x16', refs=[0], mvs=[(x, y) if address % 2 else (-x, -y)])
           for address in range(lead, count)]
    return [near] * lead + far


def break_unit(builder, sps, pps, frame_num, wanted):
    """A unit whose last TS packet starts inside the suffix of a long code, wanted suffix bits
    after its '1' or the nearest found."""
    size = sps.width_mbs * sps.height_mbs
    best = None
    for lead in range(12):
        for vector in ((1500, 700), (2100, 900), (2600, 1100), (3100, 1500), (3700, 1900)):
            spec = SliceSpec(pps, SLICE_P, 0, far_row(size, vector, lead),
                             frame_num=frame_num % 16, poc_lsb=2 * frame_num % 256)
            header = BitWriter()
            gen.SliceEncoder(sps).header(header, spec)
            with logged_codes() as codes:
                nals, _ = gen.encode_picture(sps, random.Random(0), [spec])
            unit = [gen.aud_nal(1)] + nals
            trial = gen.Mux(random.Random(0))
            trial.pes(gen.VIDEO_PID, 0xE0, b''.join(unit), pts=90000, length_field=False)
            ahead = sum(len(payload(packet)) for packet in trial.packets[:-1])
            slice_from = len(gen.pes_header(0xE0, 0, 90000, None, False)) + len(unit[0])
            suffix = split_code(codes, len(header), nals[0], ahead - slice_from)
            if suffix is None:
                continue
            if best is None or abs(suffix - wanted) < abs(best[0] - wanted):
                best = (suffix, vector, lead)
    if best is None:
        raise ValueError('no vector puts a packet edge inside a code')
    suffix, vector, lead = best
    spec = SliceSpec(pps, SLICE_P, 0, far_row(size, vector, lead), frame_num=frame_num % 16,
                     poc_lsb=2 * frame_num % 256)
    nals, _ = builder.picture(sps, [spec], aud=1)
    first = len(builder.mux.packets)
    builder.send(nals, 90000 + frame_num * FRAME_TICKS, filler=False)
    return builder.mux.packets[first:], best


def case_break_resync():
    builder = Builder('output_break_resync', 160, 'units of AUD and one P slice, each in its own '
                      'PES packet; the last TS packet of every second unit is lost and starts '
                      'inside the suffix of a long mvd code, and the unit after it must be '
                      're-encoded whole')
    sps = gen.Sps(sps_id=0, width_mbs=12, height_mbs=3)
    pps = gen.Pps(0, sps, pic_init_qp=28)
    content = builder.content(level=1.0, field=(2, -1))
    start(builder)
    spec = SliceSpec(pps, SLICE_P, 0, gen.random_mbs(content, SLICE_P, 36), frame_num=1,
                     poc_lsb=2)
    nals, _ = builder.picture(sps, [spec], aud=1, nals_before=[sps.nal(), pps.nal()])
    builder.send(nals, 90000 + FRAME_TICKS, filler=False)

    losses = ('ts_in_err', 'transport_error_indicator', 'transport_scrambling_control 01')
    frame_num = 2
    for index, wanted in enumerate((0, 3, 6, 9, 1, 11)):
        packets, (suffix, vector, lead) = break_unit(builder, sps, pps, frame_num, wanted)
        last = packets[-1]
        kind = losses[index % 3]
        data = bytearray(last.data)
        if index % 3 == 1:
            data[1] |= 0x80
        elif index % 3 == 2:
            data[3] |= 0x40
        else:
            last.err = True
        last.data = bytes(data)
        builder.notes.append('picture %d (%d macroblocks of mvd 0, then vectors +-%s): %s on '
                             'its last packet, which starts %d bits into the suffix of an mvd '
                             'code' % (builder.pictures - 1, lead, vector, kind, suffix))
        frame_num += 1
        mbs = gen.random_mbs(content, SLICE_P, 36, skip_near=0.2)
        spec = SliceSpec(pps, SLICE_P, 0, mbs, frame_num=frame_num % 16,
                         poc_lsb=2 * frame_num % 256)
        nals, _ = builder.picture(sps, [spec], aud=1)
        builder.send(nals, 90000 + frame_num * FRAME_TICKS, filler=False)
        frame_num += 1
    closing_picture(builder, sps, pps, frame_num % 16, 90000 + frame_num * FRAME_TICKS,
                    poc=2 * frame_num % 256)
    builder.notes.append('pictures are counted from 0')
    builder.registers[REG_RESIDUAL_LEVEL] = 0xFFFFFF
    builder.registers[REG_PICTURE_LEVEL] = 0xFFFFFF
    return builder


# slices near the end of a picture of 8,160 macroblocks

FAR_SLICE_INTERVAL = 25000


def coded_mb(rng, content):
    """P_L0_16x16 with two to four coefficients in each luma block of the top and bottom
    edges, which hold the upper neighbours of the next row and the counts stored for it."""
    mb = Mb('p16x16', refs=[0], mvs=[content.vector()])
    for block in (0, 1, 4, 5, 10, 11, 14, 15):
        for position in rng.sample(range(8), rng.randint(2, 4)):
            mb.luma[block][position] = rng.choice((1, -1, 2, -2, 3))
    return mb


def case_far_slice():
    builder = Builder('output_far_slice', 161, 'P slices from macroblock 8,100, 8,111, 8,112, '
                      '8,113 and 8,130 to the end of an 80x102 picture (8,160 macroblocks), one '
                      'picture each, with residual in the luma blocks of the top and bottom edges')
    builder.notes.append('from 8,112 on, first_mb_in_slice + PicWidthInMbs is 8,192 or more; '
                         'no macroblock of these slices has its upper neighbour in the slice, '
                         'and every slice is re-encoded whole')
    sps = gen.Sps(sps_id=0, width_mbs=80, height_mbs=102, level_idc=50, crop=(0, 0, 0, 0))
    pps = gen.Pps(0, sps, pic_init_qp=30)
    content = builder.content(level=1.0, field=(3, -2))
    size = sps.width_mbs * sps.height_mbs
    start(builder)
    frame_num = 1
    for first in (8100, 8111, 8112, 8113, 8130):
        mbs = [coded_mb(builder.rng, content) for _ in range(first, size)]
        spec = SliceSpec(pps, SLICE_P, first, mbs, frame_num=frame_num, poc_lsb=2 * frame_num)
        before = [sps.nal(), pps.nal()] if frame_num == 1 else ()
        nals, _ = builder.picture(sps, [spec], aud=1, nals_before=before)
        builder.send(nals, 90000 + frame_num * FRAME_TICKS, filler=False)
        frame_num += 1
    closing_picture(builder, sps, pps, frame_num, 90000 + frame_num * FRAME_TICKS,
                    poc=2 * frame_num, count=80)
    builder.backlog_passes = (5,)
    builder.notes.append('the closing slice starts at macroblock 0, so R is 8,160 and it is '
                         'passed under backlog whatever u_es_in holds')
    builder.arrival = Arrival(ARRIVE_BURSTS, interval=FAR_SLICE_INTERVAL)
    builder.notes.append('the bench starts a packet every %d us, longer than the slices take '
                         'to re-encode a packet, so that u_es_in holds little at every slice start'
                         % (FAR_SLICE_INTERVAL // 1000))
    builder.registers[REG_RESIDUAL_LEVEL] = 0xFFFFFF
    builder.registers[REG_PICTURE_LEVEL] = 0xFFFFFF
    return builder


# video_enable cleared and set again during the stream

class ScheduledBuilder(Builder):
    """A case with CONTROL writes ahead of given packets (control.hex), which the model
    takes as its schedule."""

    def __init__(self, name, seed, purpose):
        super().__init__(name, seed, purpose)
        self.schedule = ()
        self.control_writes = []

    def write(self, directory):
        beats = super().write(directory)
        with open(os.path.join(directory, 'control.hex'), 'w') as handle:
            handle.write(HEADER + ', CONTROL writes: packet ahead of which the write is made, '
                         'value, and the video packets that hold input from ahead of it\n')
            for packet, value, video in self.control_writes:
                handle.write('%08x\n%08x\n%08x\n' % (packet, value, video))
        return beats


def video_packets_ahead(builder, packet):
    """Video packets out when video_enable goes off ahead of the given packet, the packet open
    at that point included, which must have needed stuffing."""
    config = trt.Config.from_registers(builder.registers)
    change = [(packet, {'video_enable': 0})]
    result = trt.run(gen.beats(builder.mux.packets[:packet + 1]), config, change)
    if not result.video or not result.video[-188 + 3] & 0x20:
        raise ValueError('no video packet open when video_enable goes off')
    return len(result.video) // 188


def case_video_off():
    builder = ScheduledBuilder('output_video_off', 162, 'P pictures rebuilt, then video_enable '
                               'cleared while the video path holds only its open packet, two '
                               'pictures of the video PID passed unchanged, and video_enable set '
                               'again ahead of pictures with new PES headers')
    sps = gen.Sps(sps_id=0, width_mbs=6, height_mbs=4)
    pps = gen.Pps(0, sps, pic_init_qp=27)
    content = builder.content(level=1.2, field=(4, -1))
    builder.filler_mix = (4, 3)
    start(builder)
    idr(builder, sps, pps, content, 90000)

    def picture(frame_num, tail=()):
        size = sps.width_mbs * sps.height_mbs
        spec = SliceSpec(pps, SLICE_P, 0, gen.random_mbs(content, SLICE_P, size),
                         frame_num=frame_num, poc_lsb=2 * frame_num)
        nals, _ = builder.picture(sps, [spec], aud=1)
        builder.send(nals + list(tail), 90000 + frame_num * FRAME_TICKS)

    picture(1)
    picture(2, [gen.filler_nal(16)])
    off = len(builder.mux.packets)
    picture(3)
    picture(4)
    on = len(builder.mux.packets)
    picture(5)
    picture(6)
    closing_picture(builder, sps, pps, 7, 90000 + 7 * FRAME_TICKS, poc=14)

    ahead = video_packets_ahead(builder, off)
    builder.schedule = ((off, {'video_enable': 0}), (on, {'video_enable': 1}))
    builder.control_writes = [(off, 0x2, ahead), (on, 0x3, ahead)]
    builder.values.append(('schedule', trt.schedule_text(builder.schedule)))
    builder.notes.append('CONTROL is written to 0x2 ahead of packet %d, the first of picture 3, '
                         'and to 0x3 ahead of packet %d, the first of picture 5; pictures are '
                         'counted from 0, the IDR picture' % (off, on))
    builder.notes.append('picture 2 ends with a filler NAL unit, so that its slice is complete '
                         'when video_enable goes off; the first %d video packets hold input from '
                         'ahead of the write, the last of them completed with stuffing' % ahead)
    return builder


CASES = {
    'output_break_resync': case_break_resync,
    'output_far_slice': case_far_slice,
    'output_video_off': case_video_off,
}
