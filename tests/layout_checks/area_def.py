#!/usr/bin/env python3
import argparse
import math
import re

DELAY_CELL = 'sg13g2_dlygate4sd3_1'


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ('MACRO', 'SITE') and len(fields) > 1:
                    name, kind = fields[1], fields[0]
                    if kind == 'MACRO':
                        macros[name] = {'class': '', 'size': (0.0, 0.0)}
                elif name and fields[0] == 'CLASS' and kind == 'MACRO':
                    macros[name]['class'] = ' '.join(fields[1:]).rstrip(' ;')
                elif name and fields[0] == 'SIZE':
                    size = (float(fields[1]), float(fields[3]))
                    if kind == 'MACRO':
                        macros[name]['size'] = size
                    else:
                        sites[name] = size
                elif name and fields[0] == 'END' and fields[1:2] == [name]:
                    name = None
    return macros, sites


def components(lines):
    inside = False
    for line in lines:
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            return
        elif inside:
            fields = line.split()
            if len(fields) > 2 and fields[0] == '-':
                yield fields[1], fields[2]


def standard_area(lines, macros):
    area = 0.0
    for name, master in components(lines):
        macro = macros.get(master)
        if macro and macro['class'].startswith('CORE') and macro['class'] not in ('CORE SPACER', 'CORE ANTENNACELL'):
            area += macro['size'][0] * macro['size'][1]
    return area


def rows(lines):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ['ROW']:
            yield index, fields


def core_box(lines, sites, units):
    x0 = y0 = math.inf
    x1 = y1 = -math.inf
    for index, fields in rows(lines):
        width, height = sites[fields[2]]
        x, y = int(fields[3]) / units, int(fields[4]) / units
        count = int(fields[7])
        x0, y0 = min(x0, x), min(y0, y)
        x1, y1 = max(x1, x + count * width), max(y1, y + height)
    return x0, y0, x1, y1


def add_components(lines, added):
    for index, line in enumerate(lines):
        if line.startswith('COMPONENTS '):
            lines[index] = 'COMPONENTS %d ;' % (int(line.split()[1]) + len(added))
        elif line.startswith('END COMPONENTS'):
            lines[index:index] = added
            return


def main():
    parser = argparse.ArgumentParser(description='Routed DEF with more hold buffers, a smaller core or more cells')
    parser.add_argument('kind', choices=('hold', 'rows', 'cells'),
                        help='hold: delay cells named as hold buffers up to FRACTION of the standard-cell area, '
                        'rows: the rows above FRACTION of the core height dropped, '
                        'cells: delay cells over FRACTION of the core area')
    parser.add_argument('routed')
    parser.add_argument('broken')
    parser.add_argument('--lef', nargs='+', default=[])
    parser.add_argument('--fraction', type=float, required=True)
    arguments = parser.parse_args()

    with open(arguments.routed) as routed:
        lines = routed.read().split('\n')
    units = next(int(line.split()[3]) for line in lines if line.startswith('UNITS DISTANCE MICRONS'))
    macros, sites = read_lefs(arguments.lef)
    first_row = next(fields for index, fields in rows(lines))
    place = '+ PLACED ( %s %s ) N' % (first_row[3], first_row[4])
    width, height = macros.get(DELAY_CELL, {'size': (0.0, 0.0)})['size']
    cell_area = width * height

    if arguments.kind == 'hold':
        # hold area h plus n cells of area a: (h + n a) / (s + n a) >= f
        hold_area = 0.0
        numbers = [0]
        for name, master in components(lines):
            match = re.fullmatch(r'hold(\d+)', name)
            if match:
                numbers.append(int(match.group(1)))
                hold_area += macros[master]['size'][0] * macros[master]['size'][1]
        total = standard_area(lines, macros)
        needed = (arguments.fraction * total - hold_area) / ((1 - arguments.fraction) * cell_area)
        count = max(1, math.ceil(needed))
        first = max(numbers) + 1
        add_components(lines, ['    - hold%d %s + SOURCE TIMING %s ;' % (first + index, DELAY_CELL, place)
                               for index in range(count)])
        print('%d %s added as hold%d to hold%d, %.1f um2, for a share of %.1f %%'
              % (count, DELAY_CELL, first, first + count - 1, count * cell_area, 100 * arguments.fraction))

    elif arguments.kind == 'rows':
        x0, y0, x1, y1 = core_box(lines, sites, units)
        limit = y0 + arguments.fraction * (y1 - y0)
        dropped = [index for index, fields in rows(lines) if int(fields[4]) / units + sites[fields[2]][1] > limit]
        for index in reversed(dropped):
            del lines[index]
        x0, y0, x1, y1 = core_box(lines, sites, units)
        print('%d rows dropped, core now %.2f x %.2f um' % (len(dropped), x1 - x0, y1 - y0))

    else:
        x0, y0, x1, y1 = core_box(lines, sites, units)
        count = math.ceil(arguments.fraction * (x1 - x0) * (y1 - y0) / cell_area)
        add_components(lines, ['    - extra_cell_%d %s %s ;' % (index, DELAY_CELL, place)
                               for index in range(count)])
        print('%d %s added, %.0f um2' % (count, DELAY_CELL, count * cell_area))

    with open(arguments.broken, 'w') as broken:
        broken.write('\n'.join(lines))


if __name__ == '__main__':
    main()
