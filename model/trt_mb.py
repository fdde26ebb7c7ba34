OP_START = 0
OP_PARTITION = 1
OP_SKIP = 2
OP_END = 3

SHAPE_16X16 = 0
SHAPE_16X8 = 1
SHAPE_8X16 = 2
SHAPE_8X8 = 3

# partitions of the P macroblock types: (x4, y4, w4, h4)
P_PARTITIONS = {
    0: [(0, 0, 4, 4)],
    1: [(0, 0, 4, 2), (0, 2, 4, 2)],
    2: [(0, 0, 2, 4), (2, 0, 2, 4)],
}
P_SHAPES = {0: SHAPE_16X16, 1: SHAPE_16X8, 2: SHAPE_8X16, 3: SHAPE_8X8, 4: SHAPE_8X8}
SUB_PARTITIONS = [
    [(0, 0, 2, 2)],
    [(0, 0, 2, 1), (0, 1, 2, 1)],
    [(0, 0, 1, 2), (1, 0, 1, 2)],
    [(0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1)],
]
SUB_ORIGINS = [(0, 0), (2, 0), (0, 2), (2, 2)]

# luma4x4BlkIdx to 4x4 position in the macroblock
LUMA_XY = [((index >> 2 & 1) * 2 + (index & 1), (index >> 3) * 2 + (index >> 1 & 1))
           for index in range(16)]

UNAVAILABLE = (False, -1, 0, 0)
INTRA_VECTOR = (-1, 0, 0)


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def colzero(x, y):
    return -1 <= x <= 1 and -1 <= y <= 1


def partitions(mb_type, sub_types):
    """Partitions of an inter macroblock in decoding order: (x4, y4, w4, h4, group)."""
    if mb_type in P_PARTITIONS:
        return [part + (index,) for index, part in enumerate(P_PARTITIONS[mb_type])]
    result = []
    for index, sub_type in enumerate(sub_types):
        origin_x, origin_y = SUB_ORIGINS[index]
        for x4, y4, w4, h4 in SUB_PARTITIONS[sub_type]:
            result.append((origin_x + x4, origin_y + y4, w4, h4, index))
    return result


def vector_word(entry):
    ref, x, y = entry
    return (ref & 31) << 27 | (y & 0x1FFF) << 14 | (x & 0x3FFF)


def request_word(op, bank, mb_x=0, mb_y=0, width=0, first_mb=0, intra=0, x4=0, y4=0,
                 w4=0, h4=0, shape=0, ref_idx=0, mvd_x=0, mvd_y=0, as_skip=0):
    return (op | bank << 2 | mb_x << 3 | mb_y << 10 | width << 17 | first_mb << 24
            | intra << 37 | x4 << 38 | y4 << 40 | w4 << 42 | h4 << 45 | shape << 48
            | ref_idx << 50 | (mvd_x & 0xFFFF) << 55 | (mvd_y & 0xFFFF) << 71
            | as_skip << 87)


def pair_word(x, y, flag=0):
    return flag << 32 | (y & 0xFFFF) << 16 | (x & 0xFFFF)


class VectorField:
    """One side of the predictor: vectors of the macroblocks decoded in the current slice."""

    def __init__(self):
        self.stored = {}
        self.trace = []
        self.current = None

    def start(self, bank, mb_x, mb_y, width, first_mb, intra):
        self.bank = bank
        self.mb_x = mb_x
        self.mb_y = mb_y
        self.width = width
        self.first_mb = first_mb
        self.intra = intra
        self.current = [None] * 16
        self.trace += [request_word(OP_START, bank, mb_x, mb_y, width, first_mb, intra), 0]

    def neighbour(self, x4, y4):
        if 0 <= x4 < 4 and 0 <= y4 < 4:
            entry = self.current[y4 * 4 + x4]
            return UNAVAILABLE if entry is None else (True,) + entry
        if x4 > 3 and y4 >= 0:
            return UNAVAILABLE
        mb_x = self.mb_x + (-1 if x4 < 0 else 1 if x4 > 3 else 0)
        mb_y = self.mb_y + (-1 if y4 < 0 else 0)
        if mb_x < 0 or mb_x >= self.width or mb_y < 0:
            return UNAVAILABLE
        address = mb_y * self.width + mb_x
        if address < self.first_mb:
            return UNAVAILABLE
        return (True,) + self.stored[address][(y4 % 4) * 4 + x4 % 4]

    def predict(self, x4, y4, w4, h4, shape, ref):
        a = self.neighbour(x4 - 1, y4)
        b = self.neighbour(x4, y4 - 1)
        c = self.neighbour(x4 + w4, y4 - 1)
        if not c[0]:
            c = self.neighbour(x4 - 1, y4 - 1)
        if shape == SHAPE_16X8:
            chosen = b if y4 == 0 else a
            if chosen[1] == ref:
                return chosen[2], chosen[3]
        elif shape == SHAPE_8X16:
            chosen = a if x4 == 0 else c
            if chosen[1] == ref:
                return chosen[2], chosen[3]
        if not b[0] and not c[0] and a[0]:
            b = c = a
        same = [n for n in (a, b, c) if n[1] == ref]
        if len(same) == 1:
            return same[0][2], same[0][3]
        return median(a[2], b[2], c[2]), median(a[3], b[3], c[3])

    def skip_predictor(self):
        a = self.neighbour(-1, 0)
        b = self.neighbour(0, -1)
        if not a[0] or not b[0]:
            return 0, 0
        if a[1:] == (0, 0, 0) or b[1:] == (0, 0, 0):
            return 0, 0
        return self.predict(0, 0, 4, 4, SHAPE_16X16, 0)

    def fill(self, x4, y4, w4, h4, entry):
        for y in range(y4, y4 + h4):
            for x in range(x4, x4 + w4):
                self.current[y * 4 + x] = entry

    def end(self, as_skip=0):
        if self.intra:
            self.current = [INTRA_VECTOR] * 16
        self.stored[self.mb_y * self.width + self.mb_x] = self.current
        self.trace += [request_word(OP_END, self.bank, as_skip=as_skip), 0]


class InputPredictor(VectorField):
    def partition(self, x4, y4, w4, h4, shape, ref, mvd_x, mvd_y):
        px, py = self.predict(x4, y4, w4, h4, shape, ref)
        entry = (ref, wrap(px + mvd_x, 14), wrap(py + mvd_y, 13))
        self.fill(x4, y4, w4, h4, entry)
        self.trace += [request_word(OP_PARTITION, self.bank, x4=x4, y4=y4, w4=w4, h4=h4,
                                    shape=shape, ref_idx=ref, mvd_x=mvd_x, mvd_y=mvd_y),
                       vector_word(entry)]
        return entry

    def skip(self):
        px, py = self.skip_predictor()
        entry = (0, px, py)
        self.fill(0, 0, 4, 4, entry)
        self.trace += [request_word(OP_SKIP, self.bank), vector_word(entry)]
        return entry


class OutputPredictor(VectorField):
    def skip_test(self, vector, distance):
        px, py = self.skip_predictor()
        vx, vy = vector
        ok = (abs(vx - px) <= distance and abs(vy - py) <= distance
              and colzero(vx, vy) == colzero(px, py))
        self.trace += [request_word(OP_SKIP, self.bank), pair_word(px, py, int(ok))]
        return ok, (px, py)

    def partition(self, x4, y4, w4, h4, shape, ref, vector):
        px, py = self.predict(x4, y4, w4, h4, shape, ref)
        mvd = (vector[0] - px, vector[1] - py)
        self.fill(x4, y4, w4, h4, (ref,) + tuple(vector))
        self.trace += [request_word(OP_PARTITION, self.bank, x4=x4, y4=y4, w4=w4, h4=h4,
                                    shape=shape, ref_idx=ref),
                       pair_word(mvd[0], mvd[1])]
        return mvd

    def skip_fill(self, predictor):
        self.fill(0, 0, 4, 4, (0,) + tuple(predictor))


class TotalField:
    """TotalCoeff of the 4x4 blocks of the macroblocks decoded in the current slice."""

    def __init__(self):
        self.stored = {}

    def start(self, mb_x, mb_y, width, first_mb):
        self.mb_x = mb_x
        self.mb_y = mb_y
        self.width = width
        self.first_mb = first_mb
        self.luma = [0] * 16
        self.chroma = [[0] * 4, [0] * 4]
        self.pcm = False

    def end(self):
        self.stored[self.mb_y * self.width + self.mb_x] = (self.luma, self.chroma, self.pcm)

    def neighbour_mb(self, dx, dy):
        mb_x = self.mb_x + dx
        mb_y = self.mb_y + dy
        if mb_x < 0 or mb_y < 0:
            return None
        address = mb_y * self.width + mb_x
        if address < self.first_mb:
            return None
        return self.stored[address]

    def luma_count(self, x4, y4):
        if x4 >= 0 and y4 >= 0:
            return True, self.luma[LUMA_XY.index((x4, y4))]
        stored = self.neighbour_mb(-1 if x4 < 0 else 0, -1 if y4 < 0 else 0)
        if stored is None:
            return False, 0
        if stored[2]:
            return True, 16
        return True, stored[0][LUMA_XY.index((x4 % 4, y4 % 4))]

    def chroma_count(self, component, x2, y2):
        if x2 >= 0 and y2 >= 0:
            return True, self.chroma[component][y2 * 2 + x2]
        stored = self.neighbour_mb(-1 if x2 < 0 else 0, -1 if y2 < 0 else 0)
        if stored is None:
            return False, 0
        if stored[2]:
            return True, 16
        return True, stored[1][component][(y2 % 2) * 2 + x2 % 2]

    def nc(self, block):
        if block in (17, 18):
            return -1
        if block < 17:
            x4, y4 = LUMA_XY[0 if block == 16 else block]
            a = self.luma_count(x4 - 1, y4)
            b = self.luma_count(x4, y4 - 1)
        else:
            component = 0 if block < 23 else 1
            index = (block - 19) % 4
            x2, y2 = index & 1, index >> 1
            a = self.chroma_count(component, x2 - 1, y2)
            b = self.chroma_count(component, x2, y2 - 1)
        if a[0] and b[0]:
            return (a[1] + b[1] + 1) >> 1
        if a[0]:
            return a[1]
        if b[0]:
            return b[1]
        return 0

    def set(self, block, total):
        if block < 16:
            self.luma[block] = total
        elif 19 <= block <= 22:
            self.chroma[0][block - 19] = total
        elif 23 <= block <= 26:
            self.chroma[1][block - 23] = total
