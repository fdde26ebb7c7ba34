"""Cycles per macroblock kind from a probe log of tests/measure/run.sh.

Each macroblock is charged the core cycles from the previous macroblock's
commit to its own. Pictures are told apart by width (--width) and by the
address running back to 0. Prints the kinds of one row (--row) and of the
whole picture (--picture, counted from 0 among the pictures of that width)."""
import argparse
import collections
import sys

KINDS = {'K': 'input P_Skip kept', 'R': 'input P_Skip re-coded', 'c': 'coded, converted to P_Skip',
         'C': 'coded, written coded'}


def pictures(path, width):
    current = []
    previous = None
    for line in open(path):
        if line.startswith('#'):
            continue
        cycle, mb_y, mb_x, kind = line.split()
        cycle, mb_y, mb_x = int(cycle), int(mb_y), int(mb_x)
        address = mb_y * width + mb_x
        if previous is not None and address <= previous[1]:
            yield current
            current = []
        if current or address == 0:
            current.append((cycle, mb_y, mb_x, kind))
        previous = (cycle, address)
    if current:
        yield current


def table(title, entries):
    costs = collections.defaultdict(list)
    for cycles, kind in entries:
        costs[kind].append(cycles)
    total = sum(cycles for cycles, _ in entries)
    print('%s: %d macroblocks in %d cycles, %.2f a macroblock' % (title, len(entries), total,
                                                                     total / max(len(entries), 1)))
    for kind in 'KRcC':
        if costs[kind]:
            values = costs[kind]
            print('  %s %-28s %5d  mean %6.2f  min %4d  max %4d' % (
                kind, KINDS[kind], len(values), sum(values) / len(values), min(values), max(values)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('log')
    parser.add_argument('--width', type=int, default=80)
    parser.add_argument('--height', type=int, default=45)
    parser.add_argument('--picture', type=int, default=0)
    parser.add_argument('--row', type=int, action='append', default=[])
    args = parser.parse_args()
    found = [p for p in pictures(args.log, args.width)
             if len(p) == args.width * args.height and max(m[1] for m in p) == args.height - 1]
    if len(found) <= args.picture:
        print('no picture %d of %dx%d macroblocks in %s' % (args.picture, args.width, args.height,
                                                            args.log))
        return 1
    picture = found[args.picture]
    entries = [(cycle - picture[index - 1][0], kind, mb_y)
               for index, (cycle, mb_y, mb_x, kind) in enumerate(picture) if index]
    print('picture %d: first commit at cycle %d, last at %d' % (args.picture, picture[0][0],
                                                                picture[-1][0]))
    for row in args.row:
        table('row %d' % row, [(c, k) for c, k, y in entries if y == row])
    table('rows 2 to %d' % (args.height - 1), [(c, k) for c, k, y in entries if y >= 2])
    table('whole picture after macroblock 0', [(c, k) for c, k, y in entries])
    return 0


if __name__ == '__main__':
    sys.exit(main())
