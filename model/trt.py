import argparse
import dataclasses
import os
import sys

from model.trt_encode import Emitter, Encoder, RateControl
from model.trt_parse import Parser
from model.trt_ts import Demux, Packetizer, ts_input

CHIP_ID = 0x54525401

REGISTERS = {
    'ID': 0x00,
    'CONTROL': 0x01,
    'VIDEO_PID': 0x02,
    'SKIP_DISTANCE': 0x03,
    'RATE_RATIO': 0x04,
    'RESIDUAL_LEVEL': 0x05,
    'PICTURE_LEVEL': 0x06,
    'FULLNESS': 0x07,
    'IRQ_STATUS': 0x08,
    'IRQ_ENABLE': 0x09,
}

COUNTERS = [
    ('input_packets', 0x10),
    ('passed_packets', 0x11),
    ('video_packets_in', 0x12),
    ('video_packets_out', 0x13),
    ('pictures_dropped', 0x14),
    ('converted_skips', 0x15),
    ('recoded_skips', 0x16),
    ('residuals_dropped', 0x17),
    ('sync_errors', 0x18),
    ('continuity_errors', 0x19),
    ('parse_errors', 0x1A),
    ('overflows', 0x1B),
    ('backlog_slices', 0x1C),
]

IRQ_BITS = [
    ('sync_errors', 0),
    ('continuity_errors', 1),
    ('parse_errors', 2),
    ('overflows', 3),
    ('pictures_dropped', 4),
]

TRACE_DIGITS = {
    'es_rec': 3,
    'tokens': 8,
    'mvi': 22,
    'mvo': 22,
    'es_out': 3,
    'rc': 17,
}


@dataclasses.dataclass
class Config:
    video_pid: int = 0x0100
    video_enable: int = 1
    skip_enable: int = 1
    skip_distance: int = 4
    rate_ratio: int = 192
    residual_level: int = 0
    picture_level: int = 0x2000
    backlog_passes: tuple = ()
    overflow_packets: tuple = ()
    schedule: tuple = ()

    @classmethod
    def from_registers(cls, registers):
        control = registers.get(REGISTERS['CONTROL'], 0x3)
        return cls(
            video_pid=registers.get(REGISTERS['VIDEO_PID'], 0x0100) & 0x1FFF,
            video_enable=control & 1,
            skip_enable=control >> 1 & 1,
            skip_distance=registers.get(REGISTERS['SKIP_DISTANCE'], 4) & 0x1F,
            rate_ratio=min(registers.get(REGISTERS['RATE_RATIO'], 192) & 0x1FF, 256),
            residual_level=registers.get(REGISTERS['RESIDUAL_LEVEL'], 0) & 0xFFFFFF,
            picture_level=registers.get(REGISTERS['PICTURE_LEVEL'], 0x2000) & 0xFFFFFF)


@dataclasses.dataclass
class Result:
    passed: bytes
    video: bytes
    counters: dict
    traces: dict
    fullness: int
    irq_status: int
    pcr_counter_offsets: list
    macroblocks: list


def run(beats, config=None, schedule=()):
    """beats: (err, sync, byte) in arrival order. schedule: (packet number, {field: value})
    changes of video_pid or video_enable, applied ahead of that input packet; the
    configuration's own schedule is used when none is given."""
    if config is None:
        config = Config()
    elif isinstance(config, dict):
        config = Config(**config)
    schedule = schedule or config.schedule
    counters = {name: 0 for name, _ in COUNTERS}

    packets = ts_input(beats, counters)
    changes = {}
    for number, fields in schedule:
        for name in fields:
            if name not in ('video_pid', 'video_enable'):
                raise ValueError('only video_pid and video_enable change during a run')
        changes.setdefault(number, {}).update(fields)
    video_pid = config.video_pid
    video_enable = config.video_enable
    demux = Demux(video_pid, video_enable, counters)
    for number, (data, err, complete) in enumerate(packets):
        if number in changes:
            video_pid = changes[number].get('video_pid', video_pid)
            video_enable = changes[number].get('video_enable', video_enable)
        demux.packet(data, err, complete, video_pid, video_enable,
                     overflow=number in config.overflow_packets)

    rate_control = RateControl(config)
    packetizer = Packetizer(config.video_pid, counters)
    encoder = Encoder(config, counters, rate_control, packetizer)
    emitter = Emitter(encoder)
    parser = Parser(config, counters, emitter, rate_control, drain=packetizer.flush)
    parser.run(demux.records)

    # with video_enable 0 at the end, the packet open when it went off has been completed
    if not video_enable:
        packetizer.flush()

    passed = bytearray()
    offsets = []
    for data, pcr_only in demux.passed:
        if pcr_only:
            offsets.append(len(passed) + 3)
        passed += data

    irq_status = 0
    for name, bit in IRQ_BITS:
        if counters[name]:
            irq_status |= 1 << bit
    traces = {
        'es_rec': [tag << 8 | data for tag, data, _ in demux.records],
        'tokens': emitter.trace,
        'mvi': parser.predictor.trace,
        'mvo': encoder.predictor.trace,
        'es_out': encoder.trace,
        'rc': rate_control.trace,
    }
    return Result(bytes(passed), b''.join(packetizer.packets), counters, traces,
                  rate_control.fullness, irq_status, offsets, encoder.macroblocks)


def register_file(result):
    values = {REGISTERS['ID']: CHIP_ID,
              REGISTERS['FULLNESS']: result.fullness >> 8,
              REGISTERS['IRQ_STATUS']: result.irq_status}
    for name, address in COUNTERS:
        values[address] = result.counters[name] & 0xFFFFFFFF
    return values


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def schedule_text(schedule):
    """meta.txt form of a schedule: packet:field=value items."""
    return ' '.join('%d:%s' % (number, ','.join('%s=%d' % item for item in sorted(fields.items())))
                    for number, fields in schedule)


def parse_schedule(text):
    schedule = []
    for item in text.split():
        number, _, fields = item.partition(':')
        schedule.append((int(number), {name: int(value) for name, value in
                                       (field.split('=') for field in fields.split(','))}))
    return tuple(schedule)


def load_case(directory):
    beats = [(value >> 9 & 1, value >> 8 & 1, value & 0xFF)
             for value in read_hex(os.path.join(directory, 'in.hex'))]
    registers = {}
    path = os.path.join(directory, 'regs.hex')
    if os.path.exists(path):
        for value in read_hex(path):
            registers[value >> 32] = value & 0xFFFFFFFF
    config = Config.from_registers(registers)
    path = os.path.join(directory, 'meta.txt')
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.strip().partition('=')
                if key == 'backlog_passes':
                    config.backlog_passes = tuple(int(item) for item in value.split())
                if key == 'overflow_packets':
                    config.overflow_packets = tuple(int(item) for item in value.split())
                if key == 'schedule':
                    config.schedule = parse_schedule(value)
    return beats, config


def dump(result, directory):
    os.makedirs(directory, exist_ok=True)
    for name, digits in TRACE_DIGITS.items():
        with open(os.path.join(directory, name + '.hex'), 'w') as handle:
            for value in result.traces[name]:
                handle.write('%0*x\n' % (digits, value))


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m model.trt')
    parser.add_argument('--case', required=True, help='case directory with in.hex and regs.hex')
    parser.add_argument('--dump', help='directory for the unit traces')
    args = parser.parse_args(argv)
    beats, config = load_case(args.case)
    result = run(beats, config)
    if args.dump:
        dump(result, args.dump)
    print('%s: %d passed bytes, %d video bytes, fullness %d'
          % (args.case, len(result.passed), len(result.video), result.fullness))
    for name, address in COUNTERS:
        print('  0x%02X %-18s %d' % (address, name, result.counters[name]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
