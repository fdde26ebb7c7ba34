import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))

from model import trt_ts  # noqa: E402

VIDEO = 0x0100
AUDIO = 0x0101
NULL = 0x1FFF


def packet(pid, counter, payload=b'', unit_start=False, field=None, control=None, tei=False, scrambling=0):
    if control is None:
        control = (2 if field is not None else 0) | (1 if payload or field is None else 0)
    header = bytes([0x47, (0x80 if tei else 0) | (0x40 if unit_start else 0) | (pid >> 8 & 0x1F),
                    pid & 0xFF, scrambling << 6 | control << 4 | counter & 15])
    body = b''
    if field is not None:
        body = bytes([len(field)]) + field
    data = header + body + payload
    if len(data) < 188 and field is None and control & 2 == 0:
        raise ValueError('payload too short')
    return data[:188].ljust(188, b'\xff')


def stuffed(pid, counter, payload, unit_start=False, flags=0x00):
    room = 184 - len(payload)
    if room == 0:
        return packet(pid, counter, payload, unit_start)
    field = b'' if room == 1 else bytes([flags]) + b'\xff' * (room - 2)
    return packet(pid, counter, payload, unit_start, field=field)


def pes_header(extra=5, stream=0xE0, length=0x1234):
    return bytes([0, 0, 1, stream, length >> 8, length & 0xFF, 0x80, 0x80 if extra else 0x00, extra]) + \
        bytes(random.randrange(256) for _ in range(extra))


def pcr_field(flags=0x10, length=7):
    return bytes([flags]) + bytes(random.randrange(256) for _ in range(length - 1))


def es(count):
    return bytes(random.randrange(256) for _ in range(count))


def build(seed):
    """A list of (bytes, err, complete, pid, enable)."""
    random.seed(seed)
    out = []
    selection = [VIDEO, True]
    counter = [0]

    def add(data, err=False, complete=True):
        out.append((data, err, complete, selection[0], selection[1]))

    def video(payload, unit_start=False, **keys):
        add(packet(VIDEO, counter[0], payload, unit_start, **keys))
        counter[0] = (counter[0] + 1) & 15

    def other(pid, err=False):
        add(packet(pid, random.randrange(16), es(184)), err)

    # a pes packet over several ts packets
    video(pes_header() + es(170), True)
    for _ in range(3):
        video(es(184))
    other(AUDIO)
    other(NULL)

    # stuffing, pcr, adaptation only
    add(stuffed(VIDEO, counter[0], es(100)))
    counter[0] = (counter[0] + 1) & 15
    field = pcr_field()
    video(es(176), field=field)
    add(packet(VIDEO, counter[0], field=pcr_field(0x50, 183), control=2))
    video(es(184))

    # transport errors on video and other pids
    add(packet(VIDEO, counter[0], es(184)), err=True)
    video(pes_header(0) + es(175), True)
    add(packet(VIDEO, counter[0], es(184), tei=True))
    other(AUDIO, err=True)
    add(packet(AUDIO, 3, es(184), tei=True))
    video(pes_header() + es(170), True)
    add(packet(VIDEO, counter[0], es(184), scrambling=2))
    video(pes_header(3) + es(172), True)

    # continuity: duplicate, gap, discontinuity indicator
    video(es(184))
    dup = out[-1][0]
    add(dup)
    video(es(184))
    counter[0] = (counter[0] + 3) & 15
    video(es(184))
    video(pes_header() + es(170), True)
    counter[0] = (counter[0] + 5) & 15
    video(es(170), field=pcr_field(0x80, 7)[:1] + es(6))
    video(es(176), field=pcr_field(0x90, 7))

    # reserved control, oversize field
    add(packet(VIDEO, counter[0], es(184), control=0))
    add(packet(VIDEO, counter[0], es(100), field=b'\x00' + es(81), control=3)[:4] + bytes([183]) + es(183))
    video(pes_header() + es(170), True)

    # bad pes headers
    video(bytes([0, 0, 2, 0xE0]) + es(180), True)
    video(es(184))
    video(bytes([0, 0, 1, 0xC0]) + es(180), True)
    video(pes_header() + es(170), True)

    # pes header split over packets, and cut by the next unit start
    add(stuffed(VIDEO, counter[0], pes_header()[:5], True))
    counter[0] = (counter[0] + 1) & 15
    video(pes_header()[5:] + es(180))
    add(stuffed(VIDEO, counter[0], pes_header()[:7], True))
    counter[0] = (counter[0] + 1) & 15
    video(pes_header() + es(170), True)
    add(stuffed(VIDEO, counter[0], pes_header(0)))
    counter[0] = (counter[0] + 1) & 15

    # payload starting late in the packet
    video(pes_header(0), True, field=b'\x00' + b'\xff' * 173)
    video(es(1), field=b'\x10' + es(180))

    # cut packets of both kinds
    add(packet(VIDEO, counter[0], es(184))[:100], complete=False)
    add(packet(VIDEO, counter[0], es(184))[:2], complete=False)
    add(packet(AUDIO, 1, es(184))[:150], complete=False)
    video(pes_header() + es(170), True)
    add(packet(VIDEO, counter[0], es(170), field=pcr_field())[:60], complete=False)
    video(pes_header() + es(170), True)

    # another pid selected, then video off
    selection[0] = AUDIO
    other(AUDIO)
    video(es(184))
    selection[1] = False
    other(AUDIO)
    selection[0] = VIDEO
    video(es(184))
    selection[1] = True
    video(pes_header() + es(170), True)
    video(es(184))

    # random traffic
    for _ in range(150):
        roll = random.random()
        if roll < 0.2:
            other(random.choice([AUDIO, NULL, 0x0000, 0x1000]), err=random.random() < 0.1)
        elif roll < 0.3:
            video(pes_header(random.randrange(12)) + es(150), True, field=b'\x00' + b'\xff' * random.randrange(10))
        elif roll < 0.35:
            video(es(150), field=pcr_field(0x10, 7 + random.randrange(20)))
        elif roll < 0.38:
            add(stuffed(VIDEO, counter[0], es(random.randrange(1, 184))))
            counter[0] = (counter[0] + 1) & 15
        elif roll < 0.40:
            counter[0] = (counter[0] + random.randrange(1, 15)) & 15
            video(es(184))
        elif roll < 0.42:
            add(packet(VIDEO, counter[0], es(184))[:random.randrange(1, 188)], complete=False)
        elif roll < 0.44:
            add(packet(AUDIO, 0, es(184))[:random.randrange(1, 188)], complete=False)
        else:
            video(es(184))
    return out


def es_stream(seed):
    """Elementary-stream bytes as the encoder sends them: (tag, value)."""
    random.seed(seed)
    stream = []
    for _ in range(120):
        roll = random.random()
        if roll < 0.35:
            stream += [(trt_ts.TAG_PES, byte) for byte in pes_header(random.randrange(16))]
        if roll < 0.05:
            continue
        if roll < 0.1:
            length = random.randrange(1, 6)
        elif roll < 0.3:
            length = random.choice([176, 177, 183, 184, 185, 188, 368])
        else:
            length = random.randrange(1, 900)
        stream += [(trt_ts.TAG_ES, random.randrange(256)) for _ in range(length)]
    stream += [(trt_ts.TAG_PES, byte) for byte in pes_header()]
    return stream


def case_packets(directory):
    """Packets of a case as ts_input frames them, with its register settings."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))
    from model import trt
    beats, config = trt.load_case(directory)
    counters = collections.defaultdict(int)
    packets = trt_ts.ts_input(beats, counters)
    return [(data, err, complete, config.video_pid, config.video_enable) for data, err, complete in packets], \
        beats, config


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        handle.write(''.join('%0*x\n' % (digits, value) for value in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--case', help='case directory with in.hex and regs.hex')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    if args.case:
        packets, _, config = case_packets(args.case)
    else:
        packets = build(args.seed)
    counters = collections.defaultdict(int)
    demux = trt_ts.Demux(packets[0][3], packets[0][4], counters)
    beats = []
    for data, err, complete, pid, enable in packets:
        demux.packet(data, err, complete, pid, enable)
        for position, byte in enumerate(data):
            last = complete and position == 187
            beats.append(int(enable) << 25 | pid << 12 | (position == 0) << 10 | last << 9 | int(err) << 8 | byte)
        if not complete:
            beats.append(int(enable) << 25 | pid << 12 | 1 << 11)

    # demux: beats in, records and passed bytes out
    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, 'beats.hex'), beats, 7)
    write_hex(os.path.join(args.out, 'records.hex'), [record[0] << 8 | record[1] for record in demux.records], 3)
    passed = []
    for data, pcr_only in demux.passed:
        passed += [(position == 0) << 9 | int(pcr_only) << 8 | byte for position, byte in enumerate(data)]
    write_hex(os.path.join(args.out, 'passed.hex'), passed, 3)
    names = ['input_packets', 'passed_packets', 'video_packets_in', 'continuity_errors']
    write_hex(os.path.join(args.out, 'counts.hex'), [counters[name] for name in names], 8)

    # packetizer: the passed bytes and the encoder's bytes in, output packets out
    if args.case:
        from model import trt
        beats_in, config = trt.load_case(args.case)
        result = trt.run(beats_in, config)
        video_pid = config.video_pid
        video_enable = config.video_enable
        es_out = result.traces['es_out']
        video = result.video
        video_out = len(video) // 188
    else:
        video_pid = VIDEO
        video_enable = 1
        stream = es_stream(args.seed)
        packetizer = trt_ts.Packetizer(video_pid, counters)
        for tag, value in stream:
            packetizer.byte(tag, value)
        es_out = [tag << 8 | value for tag, value in stream]
        video = b''.join(packetizer.packets)
        video_out = len(packetizer.packets)
    pass_in = list(passed)
    cut = 0
    if not args.case:
        # cut passed packets, as the demux leaves them when an input packet is aborted
        random.seed(args.seed + 1000)
        pass_in = []
        for offset in range(0, len(passed), 188):
            if random.random() < 0.1:
                pass_in += [1 << 9 | byte for byte in es(random.randrange(1, 188))]
                cut += 1
            pass_in += passed[offset:offset + 188]
    pcr_counter = set()
    for number, (data, pcr_only) in enumerate(demux.passed):
        if pcr_only:
            pcr_counter.add(number * 188 + 3)
    write_hex(os.path.join(args.out, 'pass_in.hex'), pass_in, 3)
    write_hex(os.path.join(args.out, 'es_out.hex'), es_out, 3)
    write_hex(os.path.join(args.out, 'out_video.hex'),
              [(offset % 188 == 0) << 8 | byte for offset, byte in enumerate(video)], 3)
    write_hex(os.path.join(args.out, 'out_pass.hex'),
              [(offset in pcr_counter) << 9 | (offset % 188 == 0) << 8 | (value & 0xFF)
               for offset, value in enumerate(passed)], 3)
    write_hex(os.path.join(args.out, 'config.hex'), [video_pid, video_out, video_enable], 8)

    # whole transport path with video processing off: every good packet leaves unchanged
    if args.case:
        beats_in, config = trt.load_case(args.case)
        config.video_enable = 0
        result = trt.run(beats_in, config)
        write_hex(os.path.join(args.out, 'pins_in.hex'), [err << 9 | sync << 8 | byte for err, sync, byte in beats_in], 3)
        write_hex(os.path.join(args.out, 'pins_out.hex'),
                  [(offset % 188 == 0) << 8 | byte for offset, byte in enumerate(result.passed)], 3)
        write_hex(os.path.join(args.out, 'pins_counts.hex'),
                  [result.counters[name] for name in ('input_packets', 'passed_packets', 'sync_errors',
                                                      'continuity_errors')], 8)

    print('%d beats, %d records, %d passed bytes (%d cut packets added), %d es bytes, %d video packets, %s'
          % (len(beats), len(demux.records), len(passed), cut, len(es_out), len(video) // 188,
             ', '.join('%s %d' % (n, counters[n]) for n in names)))


if __name__ == '__main__':
    main()
