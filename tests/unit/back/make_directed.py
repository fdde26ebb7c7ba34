import dataclasses
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..')
sys.path.insert(0, ROOT)

from model import trt  # noqa: E402
from model import trt_encode, trt_mb, trt_parse  # noqa: E402


# traces in the format of the model's --dump, with the simulator arguments
def write_dump(directory, traces, config):
    os.makedirs(directory, exist_ok=True)
    for name, digits in trt.TRACE_DIGITS.items():
        if name not in traces:
            continue
        with open(os.path.join(directory, name + '.hex'), 'w') as handle:
            for value in traces[name]:
                handle.write('%0*x\n' % (digits, value))
    with open(os.path.join(directory, 'args.txt'), 'w') as handle:
        handle.write('+dir=%s +skip_enable=%d +skip_distance=%d +rate_ratio=%d +residual_level=%d '
                     '+picture_level=%d\n' % (directory, config.skip_enable, config.skip_distance,
                                              config.rate_ratio, config.residual_level,
                                              config.picture_level))


def rerun(case, directory, **changes):
    beats, config = trt.load_case(os.path.join(ROOT, 'tests', 'cases', case))
    config = dataclasses.replace(config, **changes)
    result = trt.run(beats, config)
    write_dump(directory, result.traces, config)


class Sink:
    def byte(self, tag, value, pid=None):
        pass


def bits_token(value, count):
    return trt_parse.KIND_BITS << 28 | count << 23 | value


# QP jumps of more than 26 between Intra_16x16 macroblocks, so that
# mb_qp_delta wraps both ways
def qp_wrap(directory):
    config = trt.Config(rate_ratio=192, residual_level=0xFFFFFF)
    counters = {name: 0 for name, _ in trt.COUNTERS}
    rate_control = trt_encode.RateControl(config)
    encoder = trt_encode.Encoder(config, counters, rate_control, Sink())
    emitter = trt_encode.Emitter(encoder)
    input_side = []

    # slice header: start code and NAL header byte, then a few header bits
    slice_qp = 26
    width = 3
    header = [trt_parse.KIND_BYTES << 28 | 3 << 24 | 0x000001,
              trt_parse.KIND_BYTES << 28 | 1 << 24 | 0x65 << 16,
              trt_parse.KIND_RBSP_BEGIN << 28,
              trt_parse.KIND_SLICE << 28 | trt_parse.SLICE_I << 26 | slice_qp << 16,
              trt_parse.KIND_PICTURE << 28 | (width * 2) << 7 | width,
              bits_token(0x5A5A5, 23), bits_token(0x3, 4)]
    emitter.produce({'tokens': header, 'kind': 'header'})

    # Intra_16x16, prediction 0, no AC and no chroma: mb_type 1, one DC block
    for index, qp in enumerate((51, 0, 40, 10, 51, 25)):
        tokens = [trt_parse.KIND_MB << 28 | 1 << 22 | qp << 16 | 17,
                  bits_token(1, 1),
                  trt_parse.KIND_BLOCK << 28 | 16 << 23 | 1 << 18 | 1 << 16 | 1,
                  bits_token(1, 1)]
        bank = emitter.next_index() & 1
        mb_x, mb_y = index % width, index // width
        input_side += [trt_mb.request_word(trt_mb.OP_START, bank, mb_x, mb_y, width, 0, 1), 0,
                       trt_mb.request_word(trt_mb.OP_END, bank), 0]
        emitter.produce({'tokens': tokens, 'kind': 'mb', 'vectors': None})
    emitter.produce({'tokens': [trt_parse.KIND_RBSP_END << 28], 'kind': 'end'})
    emitter.end_access_unit()

    traces = {'tokens': emitter.trace, 'mvi': input_side, 'mvo': encoder.predictor.trace,
              'es_out': encoder.trace, 'rc': rate_control.trace}
    write_dump(directory, traces, config)


# stream cases again with other register values
def main(build):
    qp_wrap(os.path.join(build, 'qp_wrap'))
    rerun('skip_r1', os.path.join(build, 'skip_off'), skip_enable=0)
    rerun('skip_ref', os.path.join(build, 'distance_0'), skip_distance=0)
    rerun('skip_ref', os.path.join(build, 'distance_31'), skip_distance=31, residual_level=0,
          rate_ratio=0)


if __name__ == '__main__':
    main(sys.argv[1])
