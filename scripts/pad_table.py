#!/usr/bin/env python3
import argparse
import os
import re
import sys

SIDES = ('west', 'north', 'east', 'south')
SWAPPED = {'W', 'E', 'FW', 'FE'}
CORE_SUPPLIES = {'VDD', 'VSS'}
IO_SUPPLIES = {'IOVDD', 'IOVSS'}


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    macros[name] = {'class': '', 'size': None}
                elif name and words[0] == 'CLASS' and not macros[name]['class']:
                    macros[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif name and words[0] == 'SIZE':
                    macros[name]['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# statements of one DEF section, each up to its semicolon
def section_statements(lines, start):
    text = []
    for line in lines:
        if line.startswith('END ' + start):
            break
        text.append(line.strip())
        if text[-1].endswith(';'):
            yield ' '.join(text)
            text = []


def read_def(path):
    units = None
    die = None
    components = {}
    connections = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith('COMPONENTS'):
                for statement in section_statements(stream, 'COMPONENTS'):
                    match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, int(x), int(y), orient)
            elif line.startswith('SPECIALNETS') or line.startswith('NETS'):
                section = line.split()[0]
                for statement in section_statements(stream, section):
                    match = re.match(r'\s*-\s+(\S+)(.*)', statement)
                    if not match:
                        continue
                    net, rest = match.groups()
                    head = re.split(r'\s\+\s', rest, maxsplit=1)[0]
                    for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                        connections[(inst, pin)] = net
    if units is None or die is None:
        raise SystemExit(f'{path}: no UNITS or DIEAREA')
    return units, die, components, connections


def box(component, macros, units):
    master, x, y, orient = component
    if master not in macros or macros[master]['size'] is None:
        raise SystemExit(f'no LEF size for {master}')
    width, height = macros[master]['size']
    if orient in SWAPPED:
        width, height = height, width
    left = x / units
    bottom = y / units
    return left, bottom, left + width, bottom + height


def side_of(bounds, die):
    left, bottom, right, top = bounds
    distances = {
        'west': left - die[0],
        'south': bottom - die[1],
        'east': die[2] - right,
        'north': die[3] - top,
    }
    return min(distances, key=distances.get)


def along(side, bounds):
    left, bottom, right, top = bounds
    if side in ('west', 'east'):
        return bottom, top
    return left, right


def centre(bounds):
    left, bottom, right, top = bounds
    return (left + right) / 2, (bottom + top) / 2


def pad_kind(macro, net):
    pad_class = macro['class']
    if pad_class.endswith('INPUT'):
        return 'in'
    if pad_class.endswith('OUTPUT'):
        return 'out'
    if pad_class.endswith('INOUT'):
        return 'inout'
    if net in CORE_SUPPLIES:
        return 'core supply'
    if net in IO_SUPPLIES:
        return 'I/O supply'
    return pad_class.lower()


def build_rows(def_path, lef_paths, bondpad):
    macros = read_lef(lef_paths)
    units, die, components, connections = read_def(def_path)
    die = tuple(value / units for value in die)
    tolerance = 1.0 / units

    pads = {}
    for name, component in components.items():
        macro = macros.get(component[0])
        if macro and macro['class'].startswith('PAD') and macro['class'] != 'PAD SPACER':
            bounds = box(component, macros, units)
            pads[name] = (side_of(bounds, die), bounds)
    bonds = {name: box(component, macros, units)
             for name, component in components.items() if component[0] == bondpad}
    if not bonds:
        raise SystemExit(f'{def_path}: no {bondpad} instances')

    # each bond pad sits outside exactly one pad cell and is centred on it
    rows = []
    paired = set()
    for bond, bond_bounds in bonds.items():
        bond_side = side_of(bond_bounds, die)
        bond_x, bond_y = centre(bond_bounds)
        bond_along = bond_y if bond_side in ('west', 'east') else bond_x
        matches = []
        for pad, (pad_side, pad_bounds) in pads.items():
            low, high = along(pad_side, pad_bounds)
            if pad_side == bond_side and low <= bond_along <= high:
                matches.append(pad)
        if len(matches) != 1:
            raise SystemExit(f'bond pad {bond} lies over {len(matches)} pad cells ({" ".join(matches)})')
        pad = matches[0]
        if pad in paired:
            raise SystemExit(f'pad cell {pad} has more than one bond pad')
        paired.add(pad)
        low, high = along(bond_side, pads[pad][1])
        offset = bond_along - (low + high) / 2
        if abs(offset) > tolerance:
            raise SystemExit(f'bond pad {bond} is {offset:+.3f} um off the centre of {pad}')

        net = connections.get((bond, 'pad'))
        if net is None:
            raise SystemExit(f'bond pad {bond} has no net on its pin')
        pad_net = connections.get((pad, 'pad'))
        if pad_net is not None and pad_net != net:
            raise SystemExit(f'{bond} is on {net} but {pad}/pad is on {pad_net}')
        master = components[pad][0]
        rows.append({
            'side': bond_side,
            'along': bond_along,
            'pad': pad,
            'cell': master,
            'net': net,
            'kind': pad_kind(macros[master], net),
            'x': bond_x,
            'y': bond_y,
        })

    unpaired = sorted(set(pads) - paired)
    if unpaired:
        raise SystemExit(f'pad cells without a bond pad: {" ".join(unpaired)}')

    # west and east south to north, north and south west to east
    rows.sort(key=lambda row: (SIDES.index(row['side']), row['along']))
    order = {}
    for row in rows:
        order[row['side']] = order.get(row['side'], 0) + 1
        row['order'] = order[row['side']]
    return rows


def list_table(header, rows, widths, title=''):
    lines = [('.. list-table:: ' + title).rstrip(), '   :header-rows: 1', '   :widths: ' + ' '.join(str(width) for width in widths), '']
    for cells in [header] + rows:
        lines.append('   * - ' + cells[0])
        lines.extend('     - ' + cell for cell in cells[1:])
    return '\n'.join(lines)


def supply_table(rows):
    counts = {}
    for row in rows:
        if 'supply' in row['kind']:
            counts.setdefault(row['net'], {side: 0 for side in SIDES})[row['side']] += 1
    cells = []
    for net in sorted(counts, key=lambda name: (name.startswith('IO'), name)):
        per_side = [str(counts[net][side]) for side in SIDES]
        cells.append([net] + per_side + [str(sum(counts[net].values()))])
    return list_table(['Supply'] + [side.capitalize() for side in SIDES] + ['Pads'], cells,
                      [20, 16, 16, 16, 16, 16], 'Supply pads per side')


def microns(value):
    return f'{value:.3f}'.rstrip('0').rstrip('.')


def main():
    parser = argparse.ArgumentParser(description='pinout table with bond-pad centres from a placed DEF')
    parser.add_argument('--def', dest='def_path', default='build/route/toulon_chip.def')
    parser.add_argument('--lef', action='append', default=None,
                        help='LEF with the pad and bond-pad macros, repeatable')
    parser.add_argument('--bondpad', default='bondpad_70x70')
    parser.add_argument('--supplies', action='store_true', help='print the supply pads per side instead')
    args = parser.parse_args()

    lef_paths = args.lef
    if lef_paths is None:
        platform = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'ihp-sg13g2', 'lef')
        lef_paths = [os.path.join(platform, 'sg13g2_io.lef'), os.path.join(platform, 'bondpad_70x70.lef')]

    rows = build_rows(args.def_path, lef_paths, args.bondpad)
    if args.supplies:
        print(supply_table(rows))
        return
    cells = [[row['side'], str(row['order']), row['net'], row['kind'], row['cell'],
              microns(row['x']), microns(row['y'])] for row in rows]
    print(list_table(['Side', 'Order', 'Port or supply', 'Type', 'Cell', 'x (um)', 'y (um)'],
                     cells, [10, 8, 20, 14, 24, 12, 12], 'Pads and bond-pad centres'))
    print(f'{len(rows)} pads', file=sys.stderr)


if __name__ == '__main__':
    main()
