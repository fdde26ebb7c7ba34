"""Search for the densest re-coding of input P_Skip under the skip rule.

A whole-macroblock model of the skip rule (specification, Skip rule): every
inter macroblock is P_L0_16x16 or P_Skip with refIdx 0, or intra; each has an
input vector and an output vector. An input P_Skip takes the input skip
predictor as its vector; on the output side it is kept (vector: the output
skip predictor) when the test passes, else re-coded (vector: the input one).
A coded P_L0_16x16 is converted to P_Skip when the test passes, since every
residual is taken as dropped. Residual, partitions other than 16x16 and
refIdx above 0 are left out: they only add input bits.

Two searches look for the largest share of re-coded input skips in the rows
below the first two, whose macroblocks are free:

- periodic: rows 0 and 1 repeat a free block of p columns; rows 2 and on are
  a free coded macroblock and P_Skip. The share is read on the last three
  rows, away from the side edges.
- free: every macroblock of rows 0 and 1 and the first of every row is free.

Both are random searches with fixed seeds, so a run repeats exactly. What
they find bounds the densest share from below; it is not a proof.

    python3 scripts/recode_search.py [--quick]

The script first runs the layouts of test cases recoded_skips and
recoded_long through the model and requires the SKIPS_CONVERTED and
SKIPS_RECODED counts of their status files.
"""
import argparse
import math
import multiprocessing
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNAVAILABLE = (False, -1, 0, 0)
VALUES = list(range(-6, 7)) + [-64, -40, -24, -16, -10, -8, 8, 10, 16, 24, 40, 64]


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def colzero(vector):
    return -1 <= vector[0] <= 1 and -1 <= vector[1] <= 1


def run(grid, width, height, distance):
    """grid: per macroblock ('S',) input P_Skip, ('C', x, y) coded P_L0_16x16, ('M',) coded
    P_L0_16x16 with mvd 0, ('F', x, y) coded and never a skip candidate (P_L0_16x8), ('I',) intra.
    Returns one letter per macroblock: K kept skip, k kept skip whose vector changed,
    R re-coded skip, C coded and written coded, c coded and converted, I intra."""
    sides = ([None] * (width * height), [None] * (width * height))

    def neighbour(field, x, y):
        if x < 0 or x >= width or y < 0:
            return UNAVAILABLE
        return (True,) + field[y * width + x]

    def predict(field, x, y):
        a = neighbour(field, x - 1, y)
        b = neighbour(field, x, y - 1)
        c = neighbour(field, x + 1, y - 1)
        if not c[0]:
            c = neighbour(field, x - 1, y - 1)
        if not b[0] and not c[0] and a[0]:
            b = c = a
        same = [n for n in (a, b, c) if n[1] == 0]
        if len(same) == 1:
            return same[0][2], same[0][3]
        return median(a[2], b[2], c[2]), median(a[3], b[3], c[3])

    def skip_predictor(field, x, y):
        a = neighbour(field, x - 1, y)
        b = neighbour(field, x, y - 1)
        if not a[0] or not b[0] or a[1:] == (0, 0, 0) or b[1:] == (0, 0, 0):
            return 0, 0
        return predict(field, x, y)

    def passes(vector, predictor):
        return (abs(vector[0] - predictor[0]) <= distance
                and abs(vector[1] - predictor[1]) <= distance
                and colzero(vector) == colzero(predictor))

    kinds = []
    field_in, field_out = sides
    for y in range(height):
        for x in range(width):
            index = y * width + x
            entry = grid[index]
            if entry[0] == 'I':
                field_in[index] = field_out[index] = (-1, 0, 0)
                kinds.append('I')
                continue
            if entry[0] == 'M':
                entry = ('C',) + predict(field_in, x, y)
            vector = skip_predictor(field_in, x, y) if entry[0] == 'S' else entry[1:3]
            field_in[index] = (0,) + tuple(vector)
            if entry[0] == 'F':
                field_out[index] = field_in[index]
                kinds.append('C')
                continue
            predictor = skip_predictor(field_out, x, y)
            if passes(vector, predictor):
                field_out[index] = (0,) + tuple(predictor)
                if entry[0] == 'S':
                    kinds.append('K' if tuple(predictor) == tuple(vector) else 'k')
                else:
                    kinds.append('c')
            else:
                field_out[index] = field_in[index]
                kinds.append('R' if entry[0] == 'S' else 'C')
    return kinds


def case_layout(width, height):
    """The macroblocks of test case recoded_skips (model/make_cases.py, recoded_rows)."""
    top = [('C', 1, -5), ('S',), ('C', -24, -8), ('C', 6, -24)]
    second = [('C', 4, 6), ('C', 1, -1), ('C', -16, -4), ('C', 3, -5)]
    grid = [('C', -10, -40)] + [top[column % 4] for column in range(width - 1)]
    grid += [('C', 3, -8)] + [second[column % 4] for column in range(width - 1)]
    for _ in range(2, height):
        grid += [('M',)] + [('S',)] * (width - 1)
    return grid


def long_layout(width, height):
    """The macroblocks of test case recoded_long (model/make_cases.py)."""
    period = [((25, -22), (-2, -1)), ((25, -22), (-2, -1)), ((22, -21), (22, -21)),
              ((-1, 1), (-1, 1)), ((-2, 7), (23, -24)), ((-2, 7), (23, -24)),
              ((-1, 1), (-1, 1)), ((24, -17), (24, -17))]
    grid = [('F',) + period[(x - 1) % 8][1] for x in range(width)]
    grid += [('C',) + period[(x - 1) % 8][0] for x in range(width)]
    for _ in range(2, height):
        grid += [('C', 24, -17)] + [('S',)] * (width - 1)
    return grid


def random_entry(rng, skip_share):
    roll = rng.random()
    if roll < skip_share:
        return ('S',)
    if roll < 0.97:
        return ('C', rng.choice(VALUES), rng.choice(VALUES))
    return ('I',)


def anneal(rng, state, mutate, score, iterations, temperature):
    current = score(state)
    best, best_state = current, state
    for step in range(iterations):
        heat = max(0.002, temperature * (1 - step / iterations))
        trial = mutate(state)
        value = score(trial)
        if value >= current or rng.random() < math.exp((value - current) / heat):
            state, current = trial, value
            if value > best:
                best, best_state = value, trial
    return best, best_state


def periodic(task):
    period, distance, seed, iterations = task
    rng = random.Random(seed)
    width, height = 1 + 8 * period, 9

    def build(state):
        starts, blocks = state
        grid = []
        for y in range(height):
            grid.append(starts[y])
            if y < 2:
                grid += [blocks[y][column % period] for column in range(width - 1)]
            else:
                grid += [('S',)] * (width - 1)
        return grid

    def score(state):
        kinds = run(build(state), width, height, distance)
        counted = [kinds[y * width + x] for y in range(height - 3, height)
                   for x in range(1 + period, width - period)]
        return counted.count('R') / len(counted)

    def mutate(state):
        starts, blocks = list(state[0]), [list(row) for row in state[1]]
        if rng.random() < 0.2:
            starts[rng.randrange(height)] = random_entry(rng, 0.0)
        else:
            blocks[rng.randrange(2)][rng.randrange(period)] = random_entry(rng, 0.3)
        return starts, blocks

    state = ([random_entry(rng, 0.0) for _ in range(height)],
             [[random_entry(rng, 0.3) for _ in range(period)] for _ in range(2)])
    best, state = anneal(rng, state, mutate, score, iterations, 0.1)
    kinds = run(build(state), width, height, distance)
    return ('periodic', period, distance, seed, best,
            ''.join(kinds[(height - 1) * width:height * width]))


def free(task):
    width, height, distance, seed, iterations = task
    rng = random.Random(seed)
    slots = [i for i in range(width * height) if i < 2 * width or i % width == 0]

    def score(grid):
        kinds = run(grid, width, height, distance)
        return kinds[2 * width:].count('R')

    def mutate(grid):
        grid = list(grid)
        for _ in range(rng.choice((1, 1, 1, 2, 3))):
            grid[rng.choice(slots)] = random_entry(rng, 0.3)
        return grid

    grid = [random_entry(rng, 0.3) if i < 2 * width else
            (random_entry(rng, 0.5) if i % width == 0 else ('S',))
            for i in range(width * height)]
    best, grid = anneal(rng, grid, mutate, score, iterations, 3.0)
    kinds = run(grid, width, height, distance)
    return ('free', width, distance, seed, best / ((height - 2) * width),
            ''.join(kinds[(height - 1) * width:height * width]))


def status_count(case, register):
    path = os.path.join(ROOT, 'tests', 'cases', case, 'status.hex')
    for line in open(path):
        if not line.startswith('//') and int(line[:2], 16) == register:
            return int(line[2:].strip(), 16)
    raise SystemExit('%s has no register 0x%02X' % (path, register))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--quick', action='store_true', help='a tenth of the iterations')
    parser.add_argument('-j', type=int, default=8)
    args = parser.parse_args()

    for case, layout, distance in (('recoded_skips', case_layout, 4),
                                   ('recoded_long', long_layout, 31)):
        kinds = run(layout(80, 45), 80, 45, distance)
        counts = (kinds.count('c'), kinds.count('R'))
        expected = (status_count(case, 0x15), status_count(case, 0x16))
        print('case %s through this model: %d converted, %d re-coded; status file %d, %d'
              % ((case,) + counts + expected))
        if counts != expected:
            print('the model here disagrees with the reference model')
            return 1
        row = kinds[20 * 80:21 * 80]
        print('  row 20: %s (%d of 79 skips re-coded)' % (''.join(row), row.count('R')))

    scale = 10 if args.quick else 1
    tasks = [(periodic, (period, distance, 11, 20000 // scale))
             for period in range(2, 9) for distance in (1, 4, 31)]
    tasks += [(free, (24, 10, distance, 5, 60000 // scale)) for distance in (1, 2, 4, 8, 31)]
    with multiprocessing.Pool(args.j) as pool:
        results = pool.map(call, tasks)
    densest = 0.0
    print('search    size  D   seed  share  last row')
    for kind, size, distance, seed, value, last in results:
        print('%-8s %4d %3d %6d  %.3f  %s' % (kind, size, distance, seed, value, last))
        densest = max(densest, value)
    print('densest share of re-coded P_Skip found: %.3f' % densest)
    return 0


def call(task):
    function, argument = task
    return function(argument)


if __name__ == '__main__':
    sys.exit(main())
