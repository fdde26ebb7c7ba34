import os

from model import gen, trt
from model.cases_mend2 import closing_unit
from model.cases_parser import frame, identity, p_nals
from model.gen import Mb, SliceSpec, SLICE_I, SLICE_P
from model.make_cases import HEADER, REG_CONTROL, REG_VIDEO_PID, Builder, closing_picture

LIGHT_MIX = {'skip': 40, 'p16x16': 1}
PIDS = (0x100, 0x101)
QUIET_CYCLES = 60000
NULL_BEATS = [(0, 1, 0x47), (0, 0, 0x1F), (0, 0, 0xFF), (0, 0, 0x10)] + [(0, 0, 0xFF)] * 184

# A packet at 27 MHz takes 836 core cycles at 120 MHz, the clock of the two that lets more
# packets in while the chip works. The chip re-encodes the pictures of these streams at about
# 36 core cycles a macroblock (30 for a P_Skip), and holds up to 16 passed packets of a PID
# left while its data drains.
PACKET_CYCLES = 836
MACROBLOCK_CYCLES = 36
PACED_CYCLES = 45
WAITING_LIMIT = 12

# The dense and quick cases count at 133 MHz instead, where a packet takes 929 core cycles
# and fewer of them fit into a drain. A drain is taken to last at least 30 core cycles for
# each P_Skip still to be re-encoded. The 20 to 32 packets of the PID left that arrive inside
# it are more than the 16 that the chip can hold.
SLOW_PACKET_CYCLES = 929
SKIP_CYCLES = 30
DENSE_COUNTS = (20, 32)
DRAIN_CYCLES = (18000, 72000)

# Quick VIDEO_PID writes come about 10 us apart: the SPI frame of 2.1 us (283 core cycles at
# 133 MHz), one null packet and 110 core cycles. The short stream follows the last within
# 0.3 ms.
WRITE_WAIT = 110
WRITE_CYCLES = 283 + WRITE_WAIT
PACKET_NS = 6963
QUICK_NS = 300000


class DrainBuilder(Builder):
    """A case with VIDEO_PID and CONTROL writes ahead of given packets (writes.hex), which
    the model takes as its schedule."""

    def __init__(self, name, seed, purpose):
        super().__init__(name, seed, purpose)
        self.writes = []
        self.drains = []
        self.dense = []
        self.quick = []

    def register_write(self, register, value, wait=0, quiet=0, drain=None):
        """A write ahead of the next packet, wait core cycles after the last beat, then once
        the output has been quiet for quiet core cycles. drain bounds the core cycles that the
        data of a PID left may take to leave after the write (None: until the next write)."""
        packet = len(self.mux.packets)
        field = 'video_pid' if register == REG_VIDEO_PID else 'video_enable'
        self.writes.append((packet, register, value, wait, quiet))
        self.drains.append(drain)
        self.schedule += ((packet, {field: value & 0x1FFF if field == 'video_pid'
                                    else value & 1}),)

    def held(self, packet):
        """Rebuilt packets that hold input from ahead of the packet, and passed packets ahead
        of it. The input is cut there and video_enable cleared on a null packet, so that the
        packet open at the cut is completed."""
        config = trt.Config.from_registers(self.registers)
        earlier = tuple(item for item in self.schedule if item[0] < packet)
        beats = gen.beats(self.mux.packets[:packet]) + NULL_BEATS
        cut = trt.run(beats, config, earlier + ((packet, {'video_enable': 0}),))
        return cut.video, cut.passed[:-188]

    def write(self, directory):
        beats = super().write(directory)
        whole = trt.run(beats, trt.Config(**dict(vars(trt.Config.from_registers(
            self.registers)), schedule=self.schedule)))
        with open(os.path.join(directory, 'writes.hex'), 'w') as handle:
            handle.write(HEADER + ', register writes: packet ahead of which the write is made, '
                         'register, value, core cycles after the last beat, core cycles of '
                         'quiet output before the write (0 for none), rebuilt packets that '
                         'hold input from ahead of the write, passed packets ahead of it\n')
            for packet, register, value, wait, quiet in self.writes:
                video, passed = self.held(packet)
                if whole.video[:len(video)] != video or whole.passed[:len(passed)] != passed:
                    raise ValueError('output ahead of the write at packet %d differs from the '
                                     'whole run' % packet)
                handle.write('%08x\n' * 7 % (packet, register, value, wait, quiet,
                                              len(video) // 188, len(passed) // 188))
        return beats

    def check_waiting(self):
        """Packets of the PID left that arrive while its data drains, at least one, well under
        what the chip can hold."""
        selection = (self.registers[REG_VIDEO_PID], self.registers[REG_CONTROL] & 1)
        ends = [packet for packet, _, _, _, _ in self.writes[1:]] + [len(self.mux.packets)]
        for (packet, register, value, _, _), end, drain in zip(self.writes, ends, self.drains):
            if drain is not None:
                end = min(end, packet + -(-drain // PACKET_CYCLES))
            left, enabled = selection
            if register == REG_VIDEO_PID:
                selection = (value & 0x1FFF, enabled)
            else:
                selection = (left, value & 1)
            if not enabled or selection == (left, 1):
                continue
            count = sum(1 for item in self.mux.packets[packet:end] if item.pid() == left)
            if not 0 < count < WAITING_LIMIT:
                raise ValueError('%d packets of PID 0x%03x passed behind the write at packet %d'
                                 % (count, left, packet))

    def drain_cycles(self, first, macroblocks, packet):
        """Core cycles that the P_Skip from packet first on still take to re-encode when the
        input reaches packet, at 133 MHz."""
        cycles = SKIP_CYCLES * macroblocks - SLOW_PACKET_CYCLES * (packet - first)
        if not DRAIN_CYCLES[0] <= cycles <= DRAIN_CYCLES[1]:
            raise ValueError('%d core cycles of re-encoding left at packet %d' % (cycles, packet))
        return cycles

    def check_dense(self):
        """Between 20 and 32 packets of the PID left follow each write back to back, and every
        one of them is in before its drain can end, at either clock, so that more arrive than
        the chip can hold."""
        ends = [packet for packet, _, _, _, _ in self.writes[1:]] + [len(self.mux.packets)]
        for packet, first, macroblocks, left in self.dense:
            drain = self.drain_cycles(first, macroblocks, packet)
            end = min(item for item in ends if item > packet)
            numbers = [number for number in range(packet, end)
                       if self.mux.packets[number].pid() == left]
            if numbers != list(range(packet, packet + len(numbers))):
                raise ValueError('packets of PID 0x%03x behind the write at packet %d are not '
                                 'back to back' % (left, packet))
            if not DENSE_COUNTS[0] <= len(numbers) <= DENSE_COUNTS[1]:
                raise ValueError('%d packets of PID 0x%03x behind the write at packet %d'
                                 % (len(numbers), left, packet))
            if (len(numbers) + 1) * SLOW_PACKET_CYCLES > drain:
                raise ValueError('packets of PID 0x%03x behind the write at packet %d arrive '
                                 'after the %d core cycles of its drain' % (left, packet, drain))

    def check_quick(self):
        """Four to six VIDEO_PID writes, one null packet behind each, and the short stream on
        the last PID within 0.3 ms, all in while the data of the stream before still drains."""
        for first, macroblocks, writes, short_first, short_end in self.quick:
            packets = [packet for packet, register, _, _, _ in self.writes
                       if register == REG_VIDEO_PID and writes[0] <= packet <= writes[-1]]
            if not 4 <= len(writes) <= 6 or packets != writes or \
                    writes != list(range(writes[0], writes[0] + len(writes))) or \
                    any(self.mux.packets[packet].pid() != 0x1FFF for packet in writes):
                raise ValueError('VIDEO_PID writes at packets %s' % writes)
            if (short_first - writes[-1]) * PACKET_NS > QUICK_NS:
                raise ValueError('short stream at packet %d, too late' % short_first)
            drain = self.drain_cycles(first, macroblocks, writes[0])
            late = SLOW_PACKET_CYCLES * (short_end - writes[0]) + WRITE_CYCLES * len(writes)
            if late > drain:
                raise ValueError('short stream ending at packet %d arrives after the %d core '
                                 'cycles of the drain' % (short_end - 1, drain))


def passed_packet(builder, pid, unit_start):
    """A packet of a PID that is no longer rebuilt. One that starts a unit opens with a PES
    header, as the video it stands for would."""
    payload = bytes(builder.rng.randrange(256) for _ in range(184))
    if unit_start:
        payload = b'\x00\x00\x01\xe0\x00\x00\x80\x00\x00' + payload[9:]
    builder.mux.packet(pid, payload, unit_start=unit_start, label='passed PID 0x%03x' % pid)


def passed_between(builder, pid):
    """Filler of one packet of the PID left in every five, at a random place in each five,
    and null packets. The first is passed right behind the stream's first packet, while the
    data of the PID left still drains."""
    state = {'slot': 0, 'chosen': 0}

    def filler():
        slot = state['slot']
        if slot and slot % 5 == 0:
            state['chosen'] = slot + builder.rng.randrange(5)
        if slot == state['chosen']:
            unit_start = builder.rng.random() < 1 / 3 if slot else len(builder.writes) % 2 == 1
            passed_packet(builder, pid, unit_start)
        else:
            builder.mux.null()
        state['slot'] = slot + 1
    return filler


def drain_stream(builder, width, height, index, last, behind=0):
    """An IDR picture and two P pictures of width x height macroblocks, an all-skip P picture
    and a closing unit, each in a PES packet of its own. The filler follows every packet, and
    after each of the first three pictures enough filler to cover its re-encoding, and after
    the first also the behind core cycles that the chip still takes for the stream before.
    The chip is then on the all-skip picture when the stream ends, and the input FIFO holds
    little of the next stream when its first slice starts."""
    sps = gen.Sps(sps_id=0, width_mbs=width, height_mbs=height, level_idc=31)
    pps = gen.Pps(0, sps, pic_init_qp=28)
    content = builder.content(level=0.8, field=(index % 3 - 1, 2))
    size = width * height
    pacing = -(-size * PACED_CYCLES // PACKET_CYCLES)

    spec = SliceSpec(pps, SLICE_I, 0, [Mb('i16x16') for _ in range(size)], idr=True,
                     nal_ref_idc=3)
    nals, _ = builder.picture(sps, [spec], aud=0, nals_before=[sps.nal(), pps.nal()])
    builder.send(nals, frame(0), frame(0), random_access=True)
    for _ in range(pacing + -(-behind // PACKET_CYCLES)):
        builder.filler()
    for frame_num in (1, 2):
        builder.send(p_nals(builder, sps, pps, content, frame_num, mix=LIGHT_MIX),
                     frame(frame_num))
        for _ in range(pacing):
            builder.filler()
    spec = SliceSpec(pps, SLICE_P, 0, [Mb('skip')] * size, frame_num=3, poc_lsb=6)
    nals, _ = builder.picture(sps, [spec], aud=1)
    builder.send(nals, frame(3))
    builder.filler()
    if last:
        closing_picture(builder, sps, pps, 4, frame(4), poc=8)
    else:
        closing_unit(builder, sps, pps, 4, frame(4), 8)


def finish(builder, check=None):
    (check or builder.check_waiting)()
    builder.values.append(('schedule', trt.schedule_text(builder.schedule)))
    builder.registers[REG_VIDEO_PID] = PIDS[0]
    return builder


def case_pid_drain():
    builder = DrainBuilder('output_pid_drain', 308, 'streams that take turns on PIDs 0x100 and '
                           '0x101, each ending with an all-skip picture and a closing unit; '
                           'VIDEO_PID is written 0 to 20,000 core cycles after the last packet, '
                           'while the chip still re-encodes the old stream, and about one packet '
                           'in five of the next stream is a packet of the PID left, passed '
                           'unchanged, some with payload_unit_start_indicator 1')
    builder.mux.psi()
    identity(builder)
    # picture size and the wait after the stream's last packet
    layouts = ((20, 10, 0), (40, 20, 20000), (30, 15, 1500), (30, 15, 12000), (20, 10, None))
    drain = 0
    for index, (width, height, following) in enumerate(layouts):
        pid = PIDS[index % 2]
        builder.mux.video_pid = pid
        if index:
            builder.filler = passed_between(builder, PIDS[1 - index % 2])
        else:
            builder.filler = lambda: builder.mux.null()
        first = len(builder.mux.packets)
        drain_stream(builder, width, height, index, following is None, drain)
        if following is not None:
            drain = 2 * width * height * MACROBLOCK_CYCLES - following
            builder.register_write(REG_VIDEO_PID, PIDS[1 - index % 2], following, drain=drain)
        builder.notes.append('stream %d on PID 0x%03x: %dx%d macroblocks, packets %d to %d%s'
                             % (index, pid, width, height, first, len(builder.mux.packets) - 1,
                                '' if following is None else ', VIDEO_PID written %d core '
                                'cycles after its last packet' % following))
    return finish(builder)


def case_enable_drain():
    builder = DrainBuilder('output_enable_drain', 309, 'streams on PID 0x100, each ending with '
                           'an all-skip picture and a closing unit; video_enable is cleared 0 '
                           'to 20,000 core cycles after the last packet, while the chip still '
                           're-encodes the stream, 3 to 6 packets of PID 0x100 follow, passed '
                           'unchanged, and video_enable is set again once the output has been '
                           'quiet for %s core cycles' % '{:,}'.format(QUIET_CYCLES))
    builder.mux.psi()
    identity(builder)
    builder.filler = lambda: builder.mux.null()
    layouts = ((20, 10, 0), (40, 20, 20000), (30, 15, 4000), (40, 20, 9000), (30, 15, 14000),
               (20, 10, None))
    control = builder.registers[REG_CONTROL]
    for index, (width, height, following) in enumerate(layouts):
        first = len(builder.mux.packets)
        drain_stream(builder, width, height, index, following is None)
        if following is None:
            builder.notes.append('stream %d: %dx%d macroblocks, packets %d to %d'
                                 % (index, width, height, first, len(builder.mux.packets) - 1))
            break
        builder.register_write(REG_CONTROL, control & ~1, following)
        count = builder.rng.randint(3, 6)
        starts = 0
        for number in range(count):
            unit_start = number == index % 2 or builder.rng.random() < 0.3
            passed_packet(builder, PIDS[0], unit_start)
            starts += unit_start
            builder.mux.null()
        builder.register_write(REG_CONTROL, control, quiet=QUIET_CYCLES)
        builder.notes.append('stream %d: %dx%d macroblocks, packets %d to %d, video_enable '
                             'cleared %d core cycles after its last packet, then %d packets of '
                             'PID 0x100 passed, %d of them with payload_unit_start_indicator 1'
                             % (index, width, height, first, len(builder.mux.packets) - 2 * count
                                - 1, following, count, starts))
    return finish(builder)


def skip_stream(builder, width, height, index, skips, behind=0):
    """An IDR picture and a P picture of width x height macroblocks, each followed by filler
    that covers its re-encoding, and the first also by the behind core cycles that the chip
    still takes for the stream before, then all-skip P pictures and a closing unit, each in a
    PES packet of its own. Returns the first packet of the all-skip pictures and their
    macroblocks, those of the closing unit included."""
    sps = gen.Sps(sps_id=0, width_mbs=width, height_mbs=height, level_idc=31)
    pps = gen.Pps(0, sps, pic_init_qp=28)
    content = builder.content(level=0.8, field=(index % 3 - 1, 2))
    size = width * height
    pacing = -(-size * PACED_CYCLES // PACKET_CYCLES)

    spec = SliceSpec(pps, SLICE_I, 0, [Mb('i16x16') for _ in range(size)], idr=True,
                     nal_ref_idc=3)
    nals, _ = builder.picture(sps, [spec], aud=0, nals_before=[sps.nal(), pps.nal()])
    builder.send(nals, frame(0), frame(0), random_access=True)
    for _ in range(pacing + -(-behind // PACKET_CYCLES)):
        builder.filler()
    builder.send(p_nals(builder, sps, pps, content, 1, mix=LIGHT_MIX), frame(1))
    for _ in range(pacing):
        builder.filler()

    first = len(builder.mux.packets)
    for frame_num in range(2, 2 + skips):
        spec = SliceSpec(pps, SLICE_P, 0, [Mb('skip')] * size, frame_num=frame_num,
                         poc_lsb=2 * frame_num)
        nals, _ = builder.picture(sps, [spec], aud=1)
        builder.send(nals, frame(frame_num))
        builder.filler()
    closing_unit(builder, sps, pps, 2 + skips, frame(2 + skips), 2 * (2 + skips))
    return first, (skips + 1) * size


def dense_packets(builder, pid, count):
    """Packets of the PID left back to back, at least one of them with
    payload_unit_start_indicator 1. Returns how many have it."""
    opening = builder.rng.randrange(count)
    starts = 0
    for number in range(count):
        unit_start = number == opening or builder.rng.random() < 0.25
        passed_packet(builder, pid, unit_start)
        starts += unit_start
    return starts


# picture size, all-skip pictures, packets of the PID left
DENSE_LAYOUTS = ((30, 15, 2, 24), (38, 19, 2, 32), (32, 16, 3, 20), (30, 15, 3, 28))


def case_pid_dense():
    builder = DrainBuilder('output_pid_dense', 310, 'streams that take turns on PIDs 0x100 and '
                           '0x101, each of an IDR and a P picture, two or three all-skip '
                           'pictures and a closing unit; VIDEO_PID is written right after the '
                           'last packet, while the chip still has 18,000 to 72,000 core cycles '
                           'of re-encoding to do, and 20 to 32 packets of the PID left follow '
                           'back to back, some with payload_unit_start_indicator 1')
    builder.mux.psi()
    identity(builder)
    builder.filler = lambda: builder.mux.null()
    behind = 0
    for index, (width, height, skips, count) in enumerate(DENSE_LAYOUTS):
        pid = PIDS[index % 2]
        builder.mux.video_pid = pid
        start = len(builder.mux.packets)
        first, macroblocks = skip_stream(builder, width, height, index, skips, behind)
        packet = len(builder.mux.packets)
        builder.register_write(REG_VIDEO_PID, PIDS[1 - index % 2])
        builder.dense.append((packet, first, macroblocks, pid))
        starts = dense_packets(builder, pid, count)
        behind = (MACROBLOCK_CYCLES * macroblocks -
                  PACKET_CYCLES * (len(builder.mux.packets) - first))
        builder.notes.append('stream %d on PID 0x%03x: %dx%d macroblocks, %d all-skip pictures, '
                             'packets %d to %d, VIDEO_PID written ahead of packet %d with %s core '
                             'cycles of re-encoding left at 133 MHz, then %d packets of PID '
                             '0x%03x, %d of them with payload_unit_start_indicator 1'
                             % (index, pid, width, height, skips, start, packet - 1, packet,
                                '{:,}'.format(builder.drain_cycles(first, macroblocks, packet)),
                                count, pid, starts))
    return finish(builder, builder.check_dense)


def case_enable_dense():
    builder = DrainBuilder('output_enable_dense', 311, 'streams on PID 0x100, each of an IDR and '
                           'a P picture, two or three all-skip pictures and a closing unit; '
                           'video_enable is cleared right after the last packet, while the chip '
                           'still has 18,000 to 72,000 core cycles of re-encoding to do, 20 to '
                           '32 packets of PID 0x100 follow back to back, some with '
                           'payload_unit_start_indicator 1, and video_enable is set again once '
                           'the output has been quiet for %s core cycles'
                           % '{:,}'.format(QUIET_CYCLES))
    builder.mux.psi()
    identity(builder)
    builder.filler = lambda: builder.mux.null()
    control = builder.registers[REG_CONTROL]
    for index, (width, height, skips, count) in enumerate(reversed(DENSE_LAYOUTS)):
        if index:
            builder.register_write(REG_CONTROL, control, quiet=QUIET_CYCLES)
        start = len(builder.mux.packets)
        first, macroblocks = skip_stream(builder, width, height, index, skips)
        packet = len(builder.mux.packets)
        builder.register_write(REG_CONTROL, control & ~1)
        builder.dense.append((packet, first, macroblocks, PIDS[0]))
        starts = dense_packets(builder, PIDS[0], count)
        builder.notes.append('stream %d: %dx%d macroblocks, %d all-skip pictures, packets %d to '
                             '%d, video_enable cleared ahead of packet %d with %s core cycles of '
                             're-encoding left at 133 MHz, then %d packets of PID 0x100, %d of '
                             'them with payload_unit_start_indicator 1'
                             % (index, width, height, skips, start, packet - 1, packet,
                                '{:,}'.format(builder.drain_cycles(first, macroblocks, packet)),
                                count, starts))
    return finish(builder, builder.check_dense)


def short_stream(builder, width, height, index, last):
    """An IDR picture, a P picture and an all-skip closing picture of width x height
    macroblocks, null packets between them."""
    sps = gen.Sps(sps_id=0, width_mbs=width, height_mbs=height)
    pps = gen.Pps(0, sps, pic_init_qp=27)
    content = builder.content(level=1.0, field=(index % 5 - 2, 1))
    spec = SliceSpec(pps, SLICE_I, 0, [Mb('i16x16') for _ in range(width * height)], idr=True,
                     nal_ref_idc=3)
    nals, _ = builder.picture(sps, [spec], aud=0, nals_before=[sps.nal(), pps.nal()])
    builder.send(nals, frame(0), frame(0), random_access=True)
    builder.filler()
    builder.send(p_nals(builder, sps, pps, content, 1), frame(1))
    builder.filler()
    if last:
        closing_picture(builder, sps, pps, 2, frame(2), poc=4)
    else:
        closing_unit(builder, sps, pps, 2, frame(2), 4)


# picture size, all-skip pictures, VIDEO_PID writes, null packets ahead of the short stream and
# its size
QUICK_LAYOUTS = ((30, 15, 2, 4, 0, 2, 1), (40, 20, 2, 5, 2, 5, 3), (35, 18, 3, 6, 0, 3, 2),
                 (30, 15, 3, 5, 6, 4, 3), (40, 20, 2, 6, 4, 2, 2))


def case_pid_quick():
    builder = DrainBuilder('output_pid_quick', 312, 'streams on PID 0x100, each of an IDR and a '
                           'P picture, two or three all-skip pictures and a closing unit; right '
                           'after the last packet VIDEO_PID is written four to six times about '
                           '10 us apart, to 0x101, 0x102 and on, one null packet behind each, '
                           'and a short stream of three pictures on the last PID follows within '
                           '0.3 ms, while the stream before still drains; VIDEO_PID is written '
                           'back to 0x100 once the output has been quiet for %s core cycles'
                           % '{:,}'.format(QUIET_CYCLES))
    builder.mux.psi()
    identity(builder)
    builder.filler = lambda: builder.mux.null()
    for index, layout in enumerate(QUICK_LAYOUTS):
        width, height, skips, writes, nulls, short_width, short_height = layout
        builder.mux.video_pid = PIDS[0]
        if index:
            builder.register_write(REG_VIDEO_PID, PIDS[0], quiet=QUIET_CYCLES)
        start = len(builder.mux.packets)
        first, macroblocks = skip_stream(builder, width, height, index, skips)
        packets = []
        for number in range(writes):
            packets.append(len(builder.mux.packets))
            builder.register_write(REG_VIDEO_PID, PIDS[0] + 1 + number,
                                   WRITE_WAIT if number else 0)
            builder.mux.null()
        builder.mux.null(nulls)
        short_first = len(builder.mux.packets)
        builder.mux.video_pid = PIDS[0] + writes
        short_stream(builder, short_width, short_height, index,
                     index == len(QUICK_LAYOUTS) - 1)
        builder.quick.append((first, macroblocks, packets, short_first,
                              len(builder.mux.packets)))
        left = builder.drain_cycles(first, macroblocks, packets[0])
        builder.notes.append('stream %d: %dx%d macroblocks, %d all-skip pictures, packets %d to '
                             '%d, %d VIDEO_PID writes from packet %d with %s core cycles of '
                             're-encoding left at 133 MHz, then a %dx%d stream on PID 0x%03x, '
                             'packets %d to %d'
                             % (index, width, height, skips, start, packets[0] - 1, writes,
                                packets[0], '{:,}'.format(left), short_width, short_height,
                                PIDS[0] + writes, short_first, len(builder.mux.packets) - 1))
    return finish(builder, builder.check_quick)


CASES = {
    'output_pid_drain': case_pid_drain,
    'output_enable_drain': case_enable_drain,
    'output_pid_dense': case_pid_dense,
    'output_enable_dense': case_enable_dense,
    'output_pid_quick': case_pid_quick,
}
