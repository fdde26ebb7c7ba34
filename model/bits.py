class BitstreamError(Exception):
    pass


class BitReader:
    def __init__(self, data, position=0, end=None):
        self.data = bytes(data)
        self.position = position
        self.end = len(self.data) * 8 if end is None else end

    def bits_left(self):
        return self.end - self.position

    def byte_aligned(self):
        return self.position % 8 == 0

    def peek(self, count):
        if count == 0:
            return 0
        if self.position + count > self.end:
            raise BitstreamError('read past the end of the data')
        first = self.position >> 3
        last = (self.position + count + 7) >> 3
        chunk = int.from_bytes(self.data[first:last], 'big')
        shift = (last << 3) - self.position - count
        return (chunk >> shift) & ((1 << count) - 1)

    def read(self, count):
        value = self.peek(count)
        self.position += count
        return value

    def read_bit(self):
        return self.read(1)

    def skip(self, count):
        if self.position + count > self.end:
            raise BitstreamError('read past the end of the data')
        self.position += count

    def flag(self):
        return self.read(1) == 1

    def bit_string(self, start, end):
        if end <= start:
            return ''
        saved = self.position
        self.position = start
        value = self.read(end - start)
        self.position = saved
        return format(value, '0%db' % (end - start))

    def leading_zeros(self, limit=32):
        zeros = 0
        while self.read(1) == 0:
            zeros += 1
            if zeros > limit:
                raise BitstreamError('exp-golomb prefix over %d zeros' % limit)
        return zeros

    def ue(self, limit=32):
        zeros = self.leading_zeros(limit)
        return (1 << zeros) - 1 + self.read(zeros)

    def se(self, limit=32):
        return se_from_code_num(self.ue(limit))

    def te(self, range_max):
        if range_max > 1:
            return self.ue()
        return 1 - self.read(1)

    def last_one(self):
        position = self.end - 1
        while position >= self.position:
            byte = self.data[position >> 3]
            if byte >> (7 - (position & 7)) & 1:
                return position
            position -= 1
        return -1

    def more_rbsp_data(self):
        return self.position < self.last_one()

    def rbsp_trailing_bits(self):
        if self.read(1) != 1:
            raise BitstreamError('rbsp_stop_one_bit is zero')
        while not self.byte_aligned():
            if self.read(1) != 0:
                raise BitstreamError('rbsp_alignment_zero_bit is one')


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def __len__(self):
        return self.length

    def write(self, value, count):
        if count == 0:
            return
        if value < 0 or value >> count:
            raise ValueError('value %d does not fit in %d bits' % (value, count))
        self.value = (self.value << count) | value
        self.length += count

    def write_bits(self, text):
        if text:
            self.write(int(text, 2), len(text))

    def flag(self, value):
        self.write(1 if value else 0, 1)

    def ue(self, value):
        self.write_bits(ue_code(value))

    def se(self, value):
        self.write_bits(se_code(value))

    def te(self, value, range_max):
        self.write_bits(te_code(value, range_max))

    def byte_aligned(self):
        return self.length % 8 == 0

    def align(self, bit=0):
        while not self.byte_aligned():
            self.write(bit, 1)

    def rbsp_trailing_bits(self):
        self.write(1, 1)
        self.align(0)

    def bit_string(self):
        if self.length == 0:
            return ''
        return format(self.value, '0%db' % self.length)

    def to_bytes(self):
        if not self.byte_aligned():
            raise ValueError('writer is not byte aligned')
        return self.value.to_bytes(self.length // 8, 'big')


def ue_code(value):
    if value < 0:
        raise ValueError('ue(v) of a negative value')
    code = value + 1
    return '0' * (code.bit_length() - 1) + format(code, 'b')


def se_code_num(value):
    return 2 * value - 1 if value > 0 else -2 * value


def se_from_code_num(code_num):
    return (code_num + 1) >> 1 if code_num & 1 else -(code_num >> 1)


def se_code(value):
    return ue_code(se_code_num(value))


def te_code(value, range_max):
    if range_max > 1:
        return ue_code(value)
    if value not in (0, 1):
        raise ValueError('te(v) value out of range')
    return '1' if value == 0 else '0'


# emulation prevention

def remove_emulation(payload):
    out = bytearray()
    zeros = 0
    removed = 0
    for byte in payload:
        if zeros >= 2 and byte == 3:
            zeros = 0
            removed += 1
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out), removed


def insert_emulation(rbsp):
    out = bytearray()
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    if out and out[-1] == 0:
        out.append(3)
    return bytes(out)


# coded_block_pattern, me(v), chroma_format_idc 1

CBP_INTRA = (
    47, 31, 15, 0, 23, 27, 29, 30, 7, 11, 13, 14, 39, 43, 45, 46,
    16, 3, 5, 10, 12, 19, 21, 26, 28, 35, 37, 42, 44, 1, 2, 4,
    8, 17, 18, 20, 24, 6, 9, 22, 25, 32, 33, 34, 36, 40, 38, 41,
)

CBP_INTER = (
    0, 16, 1, 2, 4, 8, 32, 3, 5, 10, 12, 15, 47, 7, 11, 13,
    14, 6, 9, 31, 35, 37, 42, 44, 33, 34, 36, 40, 39, 43, 45, 46,
    17, 18, 20, 24, 19, 21, 26, 28, 23, 27, 29, 30, 22, 25, 38, 41,
)

CBP_INTRA_CODE = {cbp: code for code, cbp in enumerate(CBP_INTRA)}
CBP_INTER_CODE = {cbp: code for code, cbp in enumerate(CBP_INTER)}


def cbp_code(cbp, intra):
    return ue_code((CBP_INTRA_CODE if intra else CBP_INTER_CODE)[cbp])


def read_cbp(reader, intra):
    code_num = reader.ue()
    if code_num > 47:
        raise BitstreamError('coded_block_pattern code %d out of range' % code_num)
    return (CBP_INTRA if intra else CBP_INTER)[code_num]


# coeff_token, rows by TotalCoeff, columns by TrailingOnes

COEFF_TOKEN_0_2 = (
    ('1',),
    ('000101', '01'),
    ('00000111', '000100', '001'),
    ('000000111', '00000110', '0000101', '00011'),
    ('0000000111', '000000110', '00000101', '000011'),
    ('00000000111', '0000000110', '000000101', '0000100'),
    ('0000000001111', '00000000110', '0000000101', '00000100'),
    ('0000000001011', '0000000001110', '00000000101', '000000100'),
    ('0000000001000', '0000000001010', '0000000001101', '0000000100'),
    ('00000000001111', '00000000001110', '0000000001001', '00000000100'),
    ('00000000001011', '00000000001010', '00000000001101', '0000000001100'),
    ('000000000001111', '000000000001110', '00000000001001', '00000000001100'),
    ('000000000001011', '000000000001010', '000000000001101', '00000000001000'),
    ('0000000000001111', '000000000000001', '000000000001001', '000000000001100'),
    ('0000000000001011', '0000000000001110', '0000000000001101', '000000000001000'),
    ('0000000000000111', '0000000000001010', '0000000000001001', '0000000000001100'),
    ('0000000000000100', '0000000000000110', '0000000000000101', '0000000000001000'),
)

COEFF_TOKEN_2_4 = (
    ('11',),
    ('001011', '10'),
    ('000111', '00111', '011'),
    ('0000111', '001010', '001001', '0101'),
    ('00000111', '000110', '000101', '0100'),
    ('00000100', '0000110', '0000101', '00110'),
    ('000000111', '00000110', '00000101', '001000'),
    ('00000001111', '000000110', '000000101', '000100'),
    ('00000001011', '00000001110', '00000001101', '0000100'),
    ('000000001111', '00000001010', '00000001001', '000000100'),
    ('000000001011', '000000001110', '000000001101', '00000001100'),
    ('000000001000', '000000001010', '000000001001', '00000001000'),
    ('0000000001111', '0000000001110', '0000000001101', '000000001100'),
    ('0000000001011', '0000000001010', '0000000001001', '0000000001100'),
    ('0000000000111', '00000000001011', '0000000000110', '0000000001000'),
    ('00000000001001', '00000000001000', '00000000001010', '0000000000001'),
    ('00000000000111', '00000000000110', '00000000000101', '00000000000100'),
)

COEFF_TOKEN_4_8 = (
    ('1111',),
    ('001111', '1110'),
    ('001011', '01111', '1101'),
    ('001000', '01100', '01110', '1100'),
    ('0001111', '01010', '01011', '1011'),
    ('0001011', '01000', '01001', '1010'),
    ('0001001', '001110', '001101', '1001'),
    ('0001000', '001010', '001001', '1000'),
    ('00001111', '0001110', '0001101', '01101'),
    ('00001011', '00001110', '0001010', '001100'),
    ('000001111', '00001010', '00001101', '0001100'),
    ('000001011', '000001110', '00001001', '00001100'),
    ('000001000', '000001010', '000001101', '00001000'),
    ('0000001101', '000000111', '000001001', '000001100'),
    ('0000001001', '0000001100', '0000001011', '0000001010'),
    ('0000000101', '0000001000', '0000000111', '0000000110'),
    ('0000000001', '0000000100', '0000000011', '0000000010'),
)
COEFF_TOKEN_8 = tuple(
    tuple('000011' if total == 0 else format((total - 1) << 2 | ones, '06b')
          for ones in range(min(total, 3) + 1))
    for total in range(17))

COEFF_TOKEN_CHROMA_DC = (
    ('01',),
    ('000111', '1'),
    ('000100', '000110', '001'),
    ('000011', '0000011', '0000010', '000101'),
    ('000010', '00000011', '00000010', '0000000'),
)

# total_zeros, rows by TotalCoeff - 1, columns by total_zeros

TOTAL_ZEROS = (
    ('1', '011', '010', '0011', '0010', '00011', '00010', '000011', '000010',
     '0000011', '0000010', '00000011', '00000010', '000000011', '000000010',
     '000000001'),
    ('111', '110', '101', '100', '011', '0101', '0100', '0011', '0010',
     '00011', '00010', '000011', '000010', '000001', '000000'),
    ('0101', '111', '110', '101', '0100', '0011', '100', '011', '0010',
     '00011', '00010', '000001', '00001', '000000'),
    ('00011', '111', '0101', '0100', '110', '101', '100', '0011', '011',
     '0010', '00010', '00001', '00000'),
    ('0101', '0100', '0011', '111', '110', '101', '100', '011', '0010',
     '00001', '0001', '00000'),
    ('000001', '00001', '111', '110', '101', '100', '011', '010', '0001',
     '001', '000000'),
    ('000001', '00001', '101', '100', '011', '11', '010', '0001', '001',
     '000000'),
    ('000001', '0001', '00001', '011', '11', '10', '010', '001', '000000'),
    ('000001', '000000', '0001', '11', '10', '001', '01', '00001'),
    ('00001', '00000', '001', '11', '10', '01', '0001'),
    ('0000', '0001', '001', '010', '1', '011'),
    ('0000', '0001', '01', '1', '001'),
    ('000', '001', '1', '01'),
    ('00', '01', '1'),
    ('0', '1'),
)

TOTAL_ZEROS_CHROMA_DC = (
    ('1', '01', '001', '000'),
    ('1', '01', '00'),
    ('1', '0'),
)

# run_before, rows by min(zerosLeft, 7) - 1, columns by run_before

RUN_BEFORE = (
    ('1', '0'),
    ('1', '01', '00'),
    ('11', '10', '01', '00'),
    ('11', '10', '01', '001', '000'),
    ('11', '10', '011', '010', '001', '000'),
    ('11', '000', '001', '011', '010', '101', '100'),
    ('111', '110', '101', '100', '011', '010', '001', '0001', '00001',
     '000001', '0000001', '00000001', '000000001', '0000000001',
     '00000000001'),
)


def _inverse(rows):
    return {code: (row, column)
            for row, codes in enumerate(rows)
            for column, code in enumerate(codes)}


def _read_code(reader, inverse, what):
    value = 0
    for length in range(1, 17):
        value = value << 1 | reader.read(1)
        key = format(value, '0%db' % length)
        if key in inverse:
            return inverse[key]
    raise BitstreamError('no %s code matches' % what)


def coeff_token_table(nc):
    if nc == -1:
        return COEFF_TOKEN_CHROMA_DC
    if nc < 0:
        raise ValueError('nC %d is not supported' % nc)
    if nc < 2:
        return COEFF_TOKEN_0_2
    if nc < 4:
        return COEFF_TOKEN_2_4
    if nc < 8:
        return COEFF_TOKEN_4_8
    return COEFF_TOKEN_8


_COEFF_TOKEN_INVERSE = {id(table): _inverse(table) for table in (
    COEFF_TOKEN_0_2, COEFF_TOKEN_2_4, COEFF_TOKEN_4_8, COEFF_TOKEN_8,
    COEFF_TOKEN_CHROMA_DC)}
_TOTAL_ZEROS_INVERSE = [_inverse((row,)) for row in TOTAL_ZEROS]
_TOTAL_ZEROS_CHROMA_DC_INVERSE = [_inverse((row,)) for row in TOTAL_ZEROS_CHROMA_DC]
_RUN_BEFORE_INVERSE = [_inverse((row,)) for row in RUN_BEFORE]


def coeff_token_code(nc, total_coeff, trailing_ones):
    return coeff_token_table(nc)[total_coeff][trailing_ones]


def read_coeff_token(reader, nc):
    table = coeff_token_table(nc)
    return _read_code(reader, _COEFF_TOKEN_INVERSE[id(table)], 'coeff_token')


def total_zeros_code(total_coeff, total_zeros, max_coeff):
    if max_coeff == 4:
        return TOTAL_ZEROS_CHROMA_DC[total_coeff - 1][total_zeros]
    return TOTAL_ZEROS[total_coeff - 1][total_zeros]


def read_total_zeros(reader, total_coeff, max_coeff):
    if max_coeff == 4:
        inverse = _TOTAL_ZEROS_CHROMA_DC_INVERSE[total_coeff - 1]
    else:
        inverse = _TOTAL_ZEROS_INVERSE[total_coeff - 1]
    return _read_code(reader, inverse, 'total_zeros')[1]


def run_before_code(zeros_left, run):
    return RUN_BEFORE[min(zeros_left, 7) - 1][run]


def read_run_before(reader, zeros_left):
    return _read_code(reader, _RUN_BEFORE_INVERSE[min(zeros_left, 7) - 1], 'run_before')[1]


# levels

def level_code_of(level, raised):
    code = 2 * level - 2 if level > 0 else -2 * level - 1
    return code - 2 if raised else code


def level_syntax(level, suffix_length, raised=False):
    """Return (level_prefix, levelSuffixSize, level_suffix)."""
    code = level_code_of(level, raised)
    if suffix_length == 0:
        if code < 14:
            return code, 0, 0
        if code < 30:
            return 14, 4, code - 14
        escape = code - 30
    else:
        if code < 15 << suffix_length:
            return code >> suffix_length, suffix_length, code & ((1 << suffix_length) - 1)
        escape = code - (15 << suffix_length)
    if escape < 4096:
        return 15, 12, escape
    prefix = 16
    while escape >= (1 << (prefix - 2)) - 4096:
        prefix += 1
    return prefix, prefix - 3, escape - (1 << (prefix - 3)) + 4096


def level_bits(level, suffix_length, raised=False):
    prefix, size, suffix = level_syntax(level, suffix_length, raised)
    return '0' * prefix + '1' + (format(suffix, '0%db' % size) if size else '')


def read_level(reader, suffix_length, raised=False, prefix_limit=32):
    """Return (level, level_prefix)."""
    prefix = reader.leading_zeros(prefix_limit)
    if prefix == 14 and suffix_length == 0:
        size = 4
    elif prefix >= 15:
        size = prefix - 3
    else:
        size = suffix_length
    suffix = reader.read(size) if size else 0
    code = (min(15, prefix) << suffix_length) + suffix
    if prefix >= 15 and suffix_length == 0:
        code += 15
    if prefix >= 16:
        code += (1 << (prefix - 3)) - 4096
    if raised:
        code += 2
    level = (code + 2) >> 1 if code % 2 == 0 else (-code - 1) >> 1
    return level, prefix


def next_suffix_length(suffix_length, level):
    if suffix_length == 0:
        suffix_length = 1
    if abs(level) > 3 << (suffix_length - 1) and suffix_length < 6:
        suffix_length += 1
    return suffix_length


# residual blocks

class ResidualBlock:
    def __init__(self, coeffs, total_coeff, trailing_ones, coeff_token, tail, prefixes):
        self.coeffs = coeffs
        self.total_coeff = total_coeff
        self.trailing_ones = trailing_ones
        self.coeff_token = coeff_token
        self.tail = tail
        self.prefixes = prefixes

    def bits(self):
        return self.coeff_token + self.tail


def encode_residual(coeffs, nc):
    """coeffs in coding order, len(coeffs) is maxNumCoeff (4, 15 or 16)."""
    max_coeff = len(coeffs)
    positions = [index for index, value in enumerate(coeffs) if value]
    total = len(positions)
    token = coeff_token_code(nc, total, 0) if total == 0 else None
    if total == 0:
        return ResidualBlock(list(coeffs), 0, 0, token, '', [])

    positions.reverse()
    levels = [coeffs[position] for position in positions]
    ones = 0
    while ones < min(total, 3) and abs(levels[ones]) == 1:
        ones += 1
    token = coeff_token_code(nc, total, ones)

    tail = []
    for index in range(ones):
        tail.append('1' if levels[index] < 0 else '0')

    suffix_length = 1 if total > 10 and ones < 3 else 0
    prefixes = []
    for index in range(ones, total):
        raised = index == ones and ones < 3
        prefix, size, suffix = level_syntax(levels[index], suffix_length, raised)
        prefixes.append(prefix)
        tail.append('0' * prefix + '1' + (format(suffix, '0%db' % size) if size else ''))
        suffix_length = next_suffix_length(suffix_length, levels[index])

    total_zeros = positions[0] + 1 - total
    if total < max_coeff:
        tail.append(total_zeros_code(total, total_zeros, max_coeff))
    zeros_left = total_zeros
    for index in range(total - 1):
        if zeros_left == 0:
            break
        run = positions[index] - positions[index + 1] - 1
        tail.append(run_before_code(zeros_left, run))
        zeros_left -= run
    return ResidualBlock(list(coeffs), total, ones, token, ''.join(tail), prefixes)


def decode_residual(reader, nc, max_coeff, prefix_limit=32):
    start = reader.position
    total, ones = read_coeff_token(reader, nc)
    token_end = reader.position
    if total > max_coeff:
        raise BitstreamError('TotalCoeff %d over %d' % (total, max_coeff))
    coeffs = [0] * max_coeff
    if total == 0:
        return ResidualBlock(coeffs, 0, 0, reader.bit_string(start, token_end), '', [])

    levels = []
    for index in range(ones):
        levels.append(-1 if reader.read(1) else 1)

    suffix_length = 1 if total > 10 and ones < 3 else 0
    prefixes = []
    for index in range(ones, total):
        raised = index == ones and ones < 3
        level, prefix = read_level(reader, suffix_length, raised, prefix_limit)
        prefixes.append(prefix)
        levels.append(level)
        suffix_length = next_suffix_length(suffix_length, level)

    zeros_left = 0
    if total < max_coeff:
        zeros_left = read_total_zeros(reader, total, max_coeff)
        if zeros_left + total > max_coeff:
            raise BitstreamError('total_zeros %d too large' % zeros_left)
    runs = []
    for index in range(total - 1):
        run = read_run_before(reader, zeros_left) if zeros_left > 0 else 0
        if run > zeros_left:
            raise BitstreamError('run_before %d over zerosLeft %d' % (run, zeros_left))
        runs.append(run)
        zeros_left -= run
    runs.append(zeros_left)

    position = -1
    for index in range(total - 1, -1, -1):
        position += runs[index] + 1
        coeffs[position] = levels[index]
    return ResidualBlock(coeffs, total, ones, reader.bit_string(start, token_end),
                         reader.bit_string(token_end, reader.position), prefixes)
