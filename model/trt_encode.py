from model import bits
from model.trt_mb import (P_PARTITIONS, P_SHAPES, SHAPE_16X16, OutputPredictor, TotalField,
                          partitions)
from model.trt_parse import (KIND_BITS, KIND_BLOCK, KIND_BYTES, KIND_CBP, KIND_END, KIND_MB,
                             KIND_PES, KIND_PICTURE, KIND_RBSP_BEGIN, KIND_RBSP_END, KIND_SLICE,
                             KIND_SUBMB, SLICE_P, end_token)
from model.trt_ts import TAG_ES, TAG_PES

FULLNESS_MAX = (1 << 32) - 1

RC_UPDATE = 1
RC_DROP = 2
RC_RESIDUAL = 3
RC_PICTURE = 4


class RateControl:
    def __init__(self, config):
        self.config = config
        self.fullness = 0
        self.trace = []

    def record(self, kind, payload):
        self.trace.append(kind << 64 | self.fullness << 32 | payload)

    def saturate(self, value):
        return min(max(value, 0), FULLNESS_MAX)

    def update(self, out_bits, in_bits):
        self.fullness = self.saturate(self.fullness + 256 * out_bits
                                      - self.config.rate_ratio * in_bits)
        self.record(RC_UPDATE, out_bits << 16 | in_bits)

    def drop(self, count):
        self.fullness = self.saturate(self.fullness - 8 * self.config.rate_ratio * count)
        self.record(RC_DROP, count)

    def drop_residual(self):
        decision = self.fullness >> 8 > self.config.residual_level
        self.record(RC_RESIDUAL, int(decision))
        return decision

    def drop_picture(self):
        decision = self.fullness >> 8 > self.config.picture_level
        self.record(RC_PICTURE, int(decision))
        return decision


class RbspWriter:
    def __init__(self, sink):
        self.sink = sink
        self.value = 0
        self.length = 0
        self.zeros = 0
        self.count = 0

    def write(self, value, count):
        self.value = self.value << count | value
        self.length += count
        self.count += count
        while self.length >= 8:
            self.length -= 8
            self.byte(self.value >> self.length & 0xFF)
        self.value &= (1 << self.length) - 1

    def text(self, code):
        if code:
            self.write(int(code, 2), len(code))

    def byte(self, value):
        if self.zeros >= 2 and value <= 3:
            self.sink(TAG_ES, 3)
            self.zeros = 0
        self.sink(TAG_ES, value)
        self.zeros = self.zeros + 1 if value == 0 else 0

    def trailing(self):
        self.write(1, 1)
        if self.length:
            self.write(0, 8 - self.length)


class Emitter:
    """Numbers the units, holds the last one until its END flag is known."""

    def __init__(self, encoder):
        self.encoder = encoder
        self.count = 0
        self.held = None
        self.trace = []

    def next_index(self):
        return self.count

    def produce(self, unit):
        unit['index'] = self.count
        self.count += 1
        if self.held is not None:
            self.push(self.held, False)
        self.held = unit

    def end_access_unit(self):
        if self.held is not None:
            self.push(self.held, True)
            self.held = None

    def push(self, unit, last):
        tokens = unit['tokens'] + [end_token(last)]
        index = unit['index']
        self.trace.append(0xF0000000 | (index & 1) << 24 | (index & 0xFFFFFF))
        self.trace += tokens
        self.encoder.unit(unit, tokens)


class Encoder:
    def __init__(self, config, counters, rate_control, packetizer):
        self.config = config
        self.counters = counters
        self.rate_control = rate_control
        self.packetizer = packetizer
        self.predictor = OutputPredictor()
        self.totals = TotalField()
        self.rbsp = None
        self.trace = []
        self.pid = None
        self.macroblocks = []

    def sink(self, tag, value):
        self.trace.append(tag << 8 | value)
        self.packetizer.byte(tag, value, self.pid if tag == TAG_PES else None)
        self.pid = None

    def unit(self, unit, tokens):
        kind = tokens[0] >> 28
        if kind == KIND_MB:
            self.macroblock(unit, tokens)
            return
        for address, vectors in unit.get('macroblocks', ()):
            self.macroblocks.append((address, vectors, len(self.trace)))
        if kind == KIND_PES:
            self.pid = unit.get('pid')
            for token in tokens[:-1]:
                self.sink(TAG_PES, token & 0xFF)
            return

        out_bits = 0
        index = 0
        while index < len(tokens):
            token = tokens[index]
            kind = token >> 28
            index += 1
            if kind == KIND_BYTES:
                count = token >> 24 & 3
                for shift in range(count):
                    self.sink(TAG_ES, token >> (16 - 8 * shift) & 0xFF)
                out_bits += 8 * count
            elif kind == KIND_RBSP_BEGIN:
                self.rbsp = RbspWriter(self.sink)
            elif kind == KIND_SLICE:
                self.slice_kind = token >> 26 & 3
                self.num_ref_idx = token >> 22 & 15
                self.qp = token >> 16 & 63
                self.first_mb = token & 0xFFFF
                self.address = self.first_mb
                self.skip_run = 0
            elif kind == KIND_PICTURE:
                self.width = token & 0x7F
                self.size = token >> 7 & 0x1FFF
            elif kind == KIND_BITS:
                count = token >> 23 & 31
                self.rbsp.write(token & ((1 << count) - 1), count)
                out_bits += count
            elif kind == KIND_RBSP_END:
                before = self.rbsp.count
                if self.slice_kind == SLICE_P and self.skip_run:
                    self.rbsp.text(bits.ue_code(self.skip_run))
                self.rbsp.trailing()
                out_bits += self.rbsp.count - before
                self.rbsp = None
            elif kind == KIND_END:
                break
        self.rate_control.update(out_bits, out_bits)

    # macroblock units

    def macroblock(self, unit, tokens):
        mb = tokens[0]
        input_skip = mb >> 27 & 1
        mb_type = mb >> 22 & 31
        qp = mb >> 16 & 63
        in_bits = mb & 0x1FFF
        vectors = unit.get('vectors')
        address = self.address
        self.address += 1
        mb_x = address % self.width
        mb_y = address // self.width
        bank = unit['index'] & 1
        p_slice = self.slice_kind == SLICE_P
        intra = not input_skip and (not p_slice or mb_type >= 5)
        rbsp = self.rbsp
        start = rbsp.count
        position = len(self.trace)
        predictor = self.predictor
        predictor.start(bank, mb_x, mb_y, self.width, self.first_mb, int(intra))
        self.totals.start(mb_x, mb_y, self.width, self.first_mb)
        body = tokens[1:-1]

        if input_skip:
            vector = vectors[0][1:]
            ok, skip_vector = predictor.skip_test(vector, self.config.skip_distance)
            if ok:
                predictor.skip_fill(skip_vector)
                predictor.end(1)
                self.skip_run += 1
            else:
                self.counters['recoded_skips'] += 1
                self.write_run()
                mvd = predictor.partition(0, 0, 4, 4, SHAPE_16X16, 0, vector)
                rbsp.text(bits.ue_code(0))
                if self.num_ref_idx:
                    rbsp.text(bits.te_code(0, self.num_ref_idx))
                rbsp.text(bits.se_code(mvd[0]))
                rbsp.text(bits.se_code(mvd[1]))
                rbsp.text(bits.cbp_code(0, False))
                predictor.end(0)
        elif intra:
            predictor.end(0)
            if p_slice:
                self.write_run()
            rbsp.text(bits.ue_code(mb_type))
            intra_type = mb_type - 5 if p_slice else mb_type
            position = 0
            if intra_type == 25:
                position = 1
                if rbsp.length:
                    rbsp.write(0, 8 - rbsp.length)
                self.totals.pcm = True
                self.totals.luma = [16] * 16
                self.totals.chroma = [[16] * 4, [16] * 4]
            intra16 = 1 <= intra_type <= 24
            while position < len(body) and body[position] >> 28 == KIND_BITS:
                self.copy_bits(body[position])
                position += 1
            if intra_type != 25:
                cbp = 0
                if body[position:] and body[position] >> 28 == KIND_CBP:
                    cbp = body[position] & 63
                    rbsp.text(bits.cbp_code(cbp, True))
                    position += 1
                if cbp or intra16:
                    self.write_qp(qp)
                self.blocks(body[position:], True)
        else:
            position = 0
            sub_types = None
            if body[position] >> 28 == KIND_SUBMB:
                sub_types = [body[position] >> 4 * index & 15 for index in range(4)]
                position += 1
            groups = 4 if mb_type in (3, 4) else len(P_PARTITIONS[mb_type])
            refs = [body[position] >> 5 * index & 31 for index in range(groups)]
            position += 1
            cbp = body[position] & 63
            position += 1
            drop = self.rate_control.drop_residual()
            candidate = mb_type == 0 and refs[0] == 0
            ok = False
            if candidate:
                ok, skip_vector = predictor.skip_test(vectors[0][1:],
                                                      self.config.skip_distance)
            if cbp and drop:
                self.counters['residuals_dropped'] += 1
            if candidate and ok and drop and self.config.skip_enable:
                predictor.skip_fill(skip_vector)
                predictor.end(1)
                self.skip_run += 1
                self.counters['converted_skips'] += 1
            else:
                self.write_run()
                rbsp.text(bits.ue_code(mb_type))
                if sub_types is not None:
                    for value in sub_types:
                        rbsp.text(bits.ue_code(value))
                if self.num_ref_idx and mb_type != 4:
                    for value in refs:
                        rbsp.text(bits.te_code(value, self.num_ref_idx))
                shape = P_SHAPES[mb_type]
                for x4, y4, w4, h4, group in partitions(mb_type, sub_types):
                    vector = vectors[y4 * 4 + x4][1:]
                    mvd = predictor.partition(x4, y4, w4, h4, shape, refs[group], vector)
                    rbsp.text(bits.se_code(mvd[0]))
                    rbsp.text(bits.se_code(mvd[1]))
                predictor.end(0)
                if drop:
                    cbp = 0
                rbsp.text(bits.cbp_code(cbp, False))
                if cbp:
                    self.write_qp(qp)
                    self.blocks(body[position:], False)

        self.totals.end()
        self.macroblocks.append((address, predictor.stored[address], position))
        self.rate_control.update(rbsp.count - start, in_bits)

    def write_run(self):
        if self.slice_kind == SLICE_P:
            self.rbsp.text(bits.ue_code(self.skip_run))
            self.skip_run = 0

    def write_qp(self, qp):
        delta = (qp - self.qp + 26) % 52 - 26
        self.rbsp.text(bits.se_code(delta))
        self.qp = qp

    def copy_bits(self, token):
        count = token >> 23 & 31
        self.rbsp.write(token & ((1 << count) - 1), count)

    def blocks(self, body, intra):
        position = 0
        while position < len(body):
            token = body[position]
            position += 1
            if token >> 28 != KIND_BLOCK:
                continue
            block = token >> 23 & 31
            total = token >> 18 & 31
            ones = token >> 16 & 3
            nc = self.totals.nc(block)
            self.rbsp.text(bits.coeff_token_code(nc, total, ones))
            self.totals.set(block, total)
            length = token & 0xFFF
            while length > 0:
                self.copy_bits(body[position])
                length -= body[position] >> 23 & 31
                position += 1
