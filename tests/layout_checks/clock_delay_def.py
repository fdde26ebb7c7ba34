#!/usr/bin/env python3
import argparse
import re

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def read_components(lines):
    masters = {}
    places = {}
    inside = False
    for line in lines:
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            fields = line.split()
            if len(fields) > 2 and fields[0] == '-':
                masters[fields[1]] = fields[2]
                place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if place:
                    places[fields[1]] = (int(place.group(1)), int(place.group(2)))
    return masters, places


def clock_nets(lines):
    """Lines and connections of every clock net."""
    found = []
    inside = False
    start = None
    for index, line in enumerate(lines):
        if line.startswith('NETS'):
            inside = True
        elif line.startswith('END NETS'):
            break
        elif inside and line.lstrip().startswith('- '):
            start = index
            head = []
        if start is None:
            continue

        # connections run over several lines, up to the first option
        head.append(line.split(' + ')[0].split(';')[0])
        if ' + ' in line or ';' in line or line.lstrip().startswith('+'):
            if '+ USE CLOCK' in line:
                found.append((range(start, index + 1), CONNECTION.findall(' '.join(head))))
            start = None
    return found


def delay(lines, block, inst, pin, count, cell, name, place):
    """Puts count cells between a clock net and one of its pins."""
    connection = '( %s %s )' % (inst, pin)
    line = next(index for index in block if connection in lines[index])
    lines[line] = lines[line].replace(connection, '( %s_0 A )' % name, 1)
    cells = ['    - %s_%d %s + PLACED ( %d %d ) N ;' % (name, index, cell, *place) for index in range(count)]
    nets = ['    - %s_net_%d ( %s_%d X ) ( %s_%d A ) + USE CLOCK ;' % (name, index, name, index - 1, name, index)
            for index in range(1, count)]
    nets.append('    - %s_net_%d ( %s_%d X ) %s + USE CLOCK ;' % (name, count, name, count - 1, connection))
    return cells, nets


def main():
    parser = argparse.ArgumentParser(
        description='Routed DEF with delay cells ahead of the clock pins of one flop and one sram')
    parser.add_argument('routed')
    parser.add_argument('broken')
    parser.add_argument('--flop-cells', type=int, default=4)
    parser.add_argument('--sram-cells', type=int, default=1)
    parser.add_argument('--delay-cell', default='sg13g2_dlygate4sd3_1')
    arguments = parser.parse_args()

    with open(arguments.routed) as routed:
        lines = routed.read().split('\n')
    masters, places = read_components(lines)
    nets = clock_nets(lines)

    # the first flop of the leaf net with the most flops
    leaves = []
    for block, connections in nets:
        drivers = [inst for inst, pin in connections if inst.startswith('clkbuf_leaf') and pin in ('X', 'Y')]
        flops = sorted(inst for inst, pin in connections
                       if pin == 'CLK' and re.match(r'sg13g2_s?dfr', masters.get(inst, '')))
        if drivers and flops:
            leaves.append((len(flops), drivers[0], block, flops[0]))
    if not leaves:
        raise SystemExit('no leaf clock net with flops')
    count, driver, flop_block, flop = max(leaves, key=lambda leaf: leaf[:2])

    # the first sram by name, at its clock pin
    srams = sorted((inst, pin, block) for block, connections in nets for inst, pin in connections
                   if masters.get(inst, '').startswith('RM_IHPSG13') and pin.endswith('CLK'))
    if not srams:
        raise SystemExit('no sram clock pin on a clock net')
    sram, sram_pin, sram_block = srams[0]

    cells, added_nets = delay(lines, flop_block, flop, 'CLK', arguments.flop_cells, arguments.delay_cell,
                              'clock_delay_flop', places[flop])
    more_cells, more_nets = delay(lines, sram_block, sram, sram_pin, arguments.sram_cells, arguments.delay_cell,
                                  'clock_delay_sram', places[sram])
    for section, added in (('COMPONENTS', cells + more_cells), ('NETS', added_nets + more_nets)):
        for index, line in enumerate(lines):
            if line.startswith(section + ' '):
                lines[index] = '%s %d ;' % (section, int(line.split()[1]) + len(added))
            elif line.startswith('END ' + section):
                lines[index:index] = added
                break

    with open(arguments.broken, 'w') as broken:
        broken.write('\n'.join(lines))
    print('%s on %s (%d flops) is behind %d %s'
          % (flop.replace('\\', ''), driver, count, arguments.flop_cells, arguments.delay_cell))
    print('%s/%s is behind %d %s' % (sram, sram_pin, arguments.sram_cells, arguments.delay_cell))


if __name__ == '__main__':
    main()
