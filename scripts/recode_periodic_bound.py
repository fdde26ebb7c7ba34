"""Solver check: no doubly periodic field of input P_Skip re-codes more than half.

Rows of P_Skip far from any coded macroblock, repeating every p columns and
every q rows (a torus, so that every macroblock has its A, B and C), with
refIdx 0 throughout. Input and output vectors are free integers and
SKIP_DISTANCE is free in 0 to 31; each P_Skip takes its input skip
predictor as input vector and is kept (output vector: the output skip
predictor) or re-coded (output vector: the input one) by the skip rule.
For each size the solver must show that more than half re-coded is
impossible, and for the sizes with a pattern of exactly half, give one.

Needs the z3-solver package. Not run in CI; the record is in
runs/recoded_skips.rst.

    python3 scripts/recode_periodic_bound.py [max_period] [max_rows]
"""
import sys
import time

import z3


def absolute(value):
    return z3.If(value >= 0, value, -value)


def colzero(vector):
    return z3.And(vector[0] >= -1, vector[0] <= 1, vector[1] >= -1, vector[1] <= 1)


def median(a, b, c):
    return z3.If(a < b, z3.If(b < c, b, z3.If(a < c, c, a)),
                 z3.If(a < c, a, z3.If(b < c, c, b)))


def skip_predictor(a, b, c):
    zero = z3.Or(z3.And(a[0] == 0, a[1] == 0), z3.And(b[0] == 0, b[1] == 0))
    return (z3.If(zero, 0, median(a[0], b[0], c[0])), z3.If(zero, 0, median(a[1], b[1], c[1])))


def check(period, rows, target):
    solver = z3.Solver()
    distance = z3.Int('distance')
    solver.add(distance >= 0, distance <= 31)
    field_in = {}
    field_out = {}
    for y in range(rows):
        for x in range(period):
            field_in[y, x] = (z3.Int('in_x_%d_%d' % (y, x)), z3.Int('in_y_%d_%d' % (y, x)))
            field_out[y, x] = (z3.Int('out_x_%d_%d' % (y, x)), z3.Int('out_y_%d_%d' % (y, x)))
    recoded = []
    for y in range(rows):
        for x in range(period):
            a, b, c = (y, (x - 1) % period), ((y - 1) % rows, x), ((y - 1) % rows, (x + 1) % period)
            here_in, here_out = field_in[y, x], field_out[y, x]
            predictor_in = skip_predictor(field_in[a], field_in[b], field_in[c])
            predictor_out = skip_predictor(field_out[a], field_out[b], field_out[c])
            kept = z3.And(absolute(predictor_in[0] - predictor_out[0]) <= distance,
                          absolute(predictor_in[1] - predictor_out[1]) <= distance,
                          colzero(predictor_in) == colzero(predictor_out))
            solver.add(here_in[0] == predictor_in[0], here_in[1] == predictor_in[1])
            solver.add(z3.If(kept, z3.And(here_out[0] == predictor_out[0],
                                          here_out[1] == predictor_out[1]),
                             z3.And(here_out[0] == here_in[0], here_out[1] == here_in[1])))
            recoded.append(z3.Not(kept))
    solver.add(z3.Sum([z3.If(r, 1, 0) for r in recoded]) >= target)
    start = time.time()
    result = solver.check()
    witness = ''
    if result == z3.sat:
        model = solver.model()
        witness = ' '.join('%s(%s,%s)>(%s,%s)' % (
            'R' if z3.is_true(model.eval(recoded[y * period + x])) else 'K',
            model.eval(field_in[y, x][0]), model.eval(field_in[y, x][1]),
            model.eval(field_out[y, x][0]), model.eval(field_out[y, x][1]))
            for y in range(rows) for x in range(period))
        witness = 'distance %s: %s' % (model.eval(distance), witness)
    return result, time.time() - start, witness


def main():
    max_period = int(sys.argv[1]) if len(sys.argv) > 1 else 8
    max_rows = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    failed = False
    for rows in range(1, max_rows + 1):
        for period in range(2, max_period + 1):
            cells = period * rows
            over, seconds, witness = check(period, rows, cells // 2 + 1)
            print('%2d columns x %d rows: more than half (%d of %d) %s in %.1f s'
                  % (period, rows, cells // 2 + 1, cells,
                     'impossible' if over == z3.unsat else str(over), seconds), flush=True)
            if over != z3.unsat:
                failed = True
                print('  ' + witness)
    half, _, witness = check(4, 1, 2)
    print('4 columns x 1 row, half re-coded: %s' % half)
    if half == z3.sat:
        print('  ' + witness)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
