import argparse
import contextlib
import os
import sys

from model import check, trt
from model.trt_encode import Encoder
from model.trt_mb import OutputPredictor
from model.trt_parse import KIND_BITS, KIND_BLOCK

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')
LOSS_COUNTERS = ('sync_errors', 'continuity_errors', 'parse_errors', 'overflows')


@contextlib.contextmanager
def patched(owner, name, wrapper):
    original = getattr(owner, name)
    setattr(owner, name, wrapper(original))
    try:
        yield
    finally:
        setattr(owner, name, original)


class Case:
    def __init__(self, directory):
        self.directory = directory
        self.name = os.path.basename(os.path.normpath(directory))
        self.beats, self.config = trt.load_case(directory)
        packets = check.packets_from_beats(check.read_hex(os.path.join(directory, 'in.hex')))
        _, self.source = check.parse_stream(packets, self.config.video_pid, strict=False)
        streams = pid_streams(self.config)
        ends = [first for first, _ in streams[1:]] + [len(packets)]

        # a PID left again before any packet of it arrives makes no output stream
        self.streams = []
        self.sources = []
        for (first, pid), end in zip(streams, ends):
            if first and not any((packet[1] & 0x1F) << 8 | packet[2] == pid
                                 for packet, _ in packets[first:end]):
                continue
            self.streams.append((first, pid))
            self.sources.append(check.parse_stream(packets[first:end], pid, strict=False)[1])

    def run(self):
        return trt.run(self.beats, self.config)

    def lossy(self, result):
        return any(result.counters[name] for name in LOSS_COUNTERS)


def pid_streams(config):
    """(first input packet, PID) of each stream that the VIDEO_PID schedule starts."""
    streams = [(0, config.video_pid)]
    for number, fields in config.schedule:
        if fields.get('video_pid', streams[-1][1]) != streams[-1][1]:
            streams.append((number, fields['video_pid']))
    return streams


# checks on one output

def output_streams(case, video_bytes):
    """The output video packets as (PID, packets) runs. The packetizer has one continuity
    counter for every PID, so a case with VIDEO_PID changes is split where the PID changes and
    each run is parsed on its own."""
    if len(case.streams) == 1:
        return [(case.config.video_pid, [(video_bytes[offset:offset + 188], False)
                                         for offset in range(0, len(video_bytes), 188)])]
    runs = []
    for offset in range(0, len(video_bytes), 188):
        packet = video_bytes[offset:offset + 188]
        pid = (packet[1] & 0x1F) << 8 | packet[2]
        if not runs or runs[-1][0] != pid:
            runs.append((pid, []))
        runs[-1][1].append((packet, False))
    return runs


def parse_output(case, video_bytes):
    return [check.parse_stream(packets, pid) for pid, packets in output_streams(case, video_bytes)]


def stream_order_findings(case, runs):
    """Runs of the output against the schedule's streams, and the counter across each change."""
    if len(case.streams) == 1:
        return []
    findings = []
    pids = [pid for pid, _ in runs]
    expected = [pid for _, pid in case.streams]
    if pids != expected:
        findings.append('output PIDs %s, schedule %s'
                        % (' '.join('0x%03X' % pid for pid in pids),
                           ' '.join('0x%03X' % pid for pid in expected)))
    counter = None
    for pid, packets in runs:
        counters = [packet[3] & 15 for packet, _ in packets if packet[3] >> 4 & 1]
        if counter is not None and counters and counters[0] != (counter + 1) & 15:
            findings.append('first packet on PID 0x%03X: continuity counter %d, expected %d'
                            % (pid, counters[0], (counter + 1) & 15))
        if counters:
            counter = counters[-1]
    return findings


def parse_findings(case, video_bytes):
    findings = stream_order_findings(case, output_streams(case, video_bytes))
    for transport, video in parse_output(case, video_bytes):
        findings += transport.errors + video.errors
    return findings


def payload_size(video_bytes):
    total = 0
    for offset in range(0, len(video_bytes), 188):
        control = video_bytes[offset + 3] >> 4 & 3
        total += 184 - (video_bytes[offset + 4] + 1 if control & 2 else 0)
    return total


def slice_type_at(picture, address):
    chosen = None
    for piece in picture.slices:
        if piece.first_mb <= address and (chosen is None or piece.first_mb > chosen.first_mb):
            chosen = piece
    return chosen.slice_type % 5


def vector_findings(case, video_bytes, macroblocks):
    """Macroblocks of P and I slices in the output against the model's output vectors, as far
    as the model's es_out bytes have left in whole packets."""
    parsed = [(address, record) for _, video in parse_output(case, video_bytes)
              for picture in video.pictures
              for address, record in picture.records.items()
              if slice_type_at(picture, address) in (0, 2)]
    size = payload_size(video_bytes)
    model = [(address, vectors) for address, vectors, position in macroblocks if position < size]
    findings = []
    if len(parsed) != len(model):
        findings.append('%d macroblocks in the output, %d encoded by the model'
                        % (len(parsed), len(model)))
    for number, ((address, record), (model_address, vectors)) in enumerate(zip(parsed, model)):
        expected_mv = [(x, y) for _, x, y in vectors]
        expected_ref = [ref for ref, _, _ in vectors]
        if address != model_address or record.mv != expected_mv or record.ref != expected_ref:
            findings.append('macroblock %d (address %d): output %s ref %s, model %s ref %s'
                            % (number, address, record.mv[0], record.ref[0],
                               expected_mv[0], expected_ref[0]))
    return findings


def rule_findings(case, video_bytes, lossy):
    """Pictures lost to input errors are left out when the input had errors. With VIDEO_PID
    changes each output run is compared with the input stream of its place in the schedule."""
    if not case.config.video_enable:
        return []
    outputs = [video for _, video in parse_output(case, video_bytes)]
    sources = case.sources if len(case.streams) > 1 else [case.source]
    findings = []
    if len(outputs) != len(sources):
        findings.append('%d output streams, %d in the schedule' % (len(outputs), len(sources)))
    for source, video in zip(sources, outputs):
        findings += stream_rule_findings(case, source, video, lossy)
    return findings


def stream_rule_findings(case, source, video, lossy):
    distance = case.config.skip_distance
    enable = bool(case.config.skip_enable)
    if not lossy:
        return check.compare(source, video, distance, enable)
    findings = []
    inputs = {picture.key: picture for picture in source.pictures}
    for picture in video.pictures:
        original = inputs.get(picture.key)
        if original is None:
            continue
        for address, record in picture.records.items():
            source_record = original.records.get(address)
            if source_record is None:
                continue
            for problem in check.compare_mb(source_record, record, distance, enable):
                findings.append('picture %s mb %d: %s' % (picture.key, address, problem))
    return findings


def expected_findings(case, result):
    names = ('out_video.hex', 'out_pass.hex', 'status.hex')
    paths = [os.path.join(case.directory, name) for name in names]
    if not all(os.path.exists(path) for path in paths):
        return None
    findings = []
    video = bytes(value & 0xFF for value in check.read_hex(paths[0]))
    if video != result.video:
        findings.append('out_video.hex differs from the model')
    masked = set(result.pcr_counter_offsets)
    passed = check.read_hex(paths[1])
    if len(passed) != len(result.passed):
        findings.append('out_pass.hex has %d bytes, the model %d'
                        % (len(passed), len(result.passed)))
    for offset, (value, byte) in enumerate(zip(passed, result.passed)):
        mask = 0xF0 if offset in masked or value >> 9 & 1 else 0xFF
        if (value ^ byte) & mask:
            findings.append('out_pass.hex differs at byte %d' % offset)
            break
    status = {value >> 32: value & 0xFFFFFFFF for value in check.read_hex(paths[2])}
    registers = trt.register_file(result)
    for address, value in sorted(status.items()):
        if address not in registers:
            findings.append('status register 0x%02X is not a register of the model' % address)
        elif registers[address] != value:
            findings.append('status register 0x%02X: file 0x%X, model 0x%X'
                            % (address, value, registers[address]))
    return findings


# deliberately broken outputs

def corrupt_counter(video_bytes):
    data = bytearray(video_bytes)
    if len(data) >= 2 * 188:
        data[188 + 3] ^= 0x05
    return bytes(data)


def corrupt_slice(video_bytes):
    data = bytearray(video_bytes)
    for offset in range(0, len(data), 188):
        packet = data[offset:offset + 188]
        for marker in (b'\x00\x00\x01\x41', b'\x00\x00\x01\x65', b'\x00\x00\x01\x61'):
            found = packet.find(marker)
            if 0 <= found < 120:
                for position in range(found + 12, min(found + 48, 188), 3):
                    data[offset + position] ^= 0x5A
                return bytes(data)
    return bytes(data)


def held_pid(video_bytes):
    """The first packet after a PID change put back on the PID before it."""
    data = bytearray(video_bytes)
    for offset in range(188, len(data), 188):
        before = data[offset - 187] & 0x1F, data[offset - 186]
        if (data[offset + 1] & 0x1F, data[offset + 2]) != before:
            data[offset + 1] = data[offset + 1] & 0xE0 | before[0]
            data[offset + 2] = before[1]
            break
    return bytes(data)


def shifted_mvd(original):
    def partition(self, *arguments):
        x, y = original(self, *arguments)
        return x + 1, y
    return partition


def always_skip(original):
    def skip_test(self, vector, distance):
        _, predictor = original(self, vector, distance)
        return True, predictor
    return skip_test


def flipped_sign(original):
    def blocks(self, body, intra):
        body = list(body)
        for position, token in enumerate(body[:-1]):
            following = body[position + 1]
            if token >> 28 == KIND_BLOCK and token >> 16 & 3 and following >> 28 == KIND_BITS:
                count = body[position + 1] >> 23 & 31
                body[position + 1] ^= 1 << (count - 1)
                break
        return original(self, body, intra)
    return blocks


def broken_runs(cases):
    """Each check must report the output broken in its own way."""
    outcomes = []

    def first_case(predicate):
        for case in cases:
            result = case.run()
            if predicate(result):
                return case, result
        return None, None

    case, result = first_case(lambda result: len(result.video) >= 2 * 188
                              and result.macroblocks)
    if case is None:
        return [('no case with video output for the broken runs', False, '')]
    findings = parse_findings(case, corrupt_counter(result.video))
    outcomes.append(('parse, continuity counter changed (%s)' % case.name, bool(findings),
                     findings[:1]))
    findings = parse_findings(case, corrupt_slice(result.video))
    outcomes.append(('parse, slice data corrupted (%s)' % case.name, bool(findings),
                     findings[:1]))

    switched = [case for case in cases if len(case.streams) > 1]
    if switched:
        case = switched[0]
        findings = parse_findings(case, held_pid(case.run().video))
        outcomes.append(('parse, first packet after a PID change on the PID before (%s)'
                         % case.name, bool(findings), findings[:1]))

    case, result = first_case(lambda result: any(ref >= 0 for _, vectors, _ in result.macroblocks
                                                 for ref, _, _ in vectors))
    if case is not None:
        with patched(OutputPredictor, 'partition', shifted_mvd):
            broken = case.run()
        findings = vector_findings(case, broken.video, result.macroblocks)
        outcomes.append(('vectors, output mvd off by one (%s)' % case.name, bool(findings),
                         findings[:1]))
    else:
        outcomes.append(('vectors: no case with inter macroblocks', False, ''))

    detected = None
    for case in cases:
        result = case.run()
        with patched(Encoder, 'blocks', flipped_sign):
            broken = case.run()
        if broken.video == result.video:
            continue
        findings = [text for text in rule_findings(case, broken.video, case.lossy(result))
                    if 'residual' in text]
        detected = ('residual, sign of a trailing one flipped (%s)' % case.name,
                    bool(findings), findings[:1])
        break
    outcomes.append(detected or ('residual: no case with coded blocks', False, ''))

    detected = None
    for case in cases:
        result = case.run()
        with patched(OutputPredictor, 'skip_test', always_skip):
            broken = case.run()
        if broken.video == result.video or not case.config.video_enable:
            continue
        findings = [text for text in rule_findings(case, broken.video, case.lossy(result))
                    if 'rule' in text]
        if findings:
            detected = ('skip rule, every candidate taken as P_Skip (%s)' % case.name, True,
                        findings[:1])
            break
    outcomes.append(detected or ('skip rule: no case where the rule would be broken',
                                 False, ''))
    return outcomes


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m model.selftest')
    parser.add_argument('--cases', default=ROOT, help='folder of case folders')
    args = parser.parse_args(argv)
    names = sorted(name for name in os.listdir(args.cases)
                   if os.path.exists(os.path.join(args.cases, name, 'in.hex'))) \
        if os.path.isdir(args.cases) else []
    if not names:
        print('no cases in %s' % args.cases)
        return 1
    cases = [Case(os.path.join(args.cases, name)) for name in names]

    failures = 0
    print('%-14s %-8s %-8s %-8s %-8s' % ('case', 'parse', 'vectors', 'rules', 'expected'))
    details = []
    for case in cases:
        result = case.run()
        columns = []
        for check_name, findings in (
                ('parse', parse_findings(case, result.video)),
                ('vectors', vector_findings(case, result.video, result.macroblocks)),
                ('rules', rule_findings(case, result.video, case.lossy(result))),
                ('expected', expected_findings(case, result))):
            if findings is None:
                columns.append('absent')
                continue
            columns.append('fail' if findings else 'pass')
            if findings:
                failures += 1
                details += ['  %s %s: %s' % (case.name, check_name, text) for text in findings[:5]]
        print('%-14s %-8s %-8s %-8s %-8s' % ((case.name,) + tuple(columns)))
    for line in details:
        print(line)

    print()
    print('broken outputs (each check must fail):')
    for text, detected, findings in broken_runs(cases):
        print('  %-60s %s' % (text, 'detected' if detected else 'MISSED'))
        if findings:
            print('    %s' % findings[0])
        if not detected:
            failures += 1
    print()
    print('%d failures' % failures)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
