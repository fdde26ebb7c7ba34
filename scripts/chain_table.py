#!/usr/bin/env python3
import argparse
import re

from pad_table import list_table, read_def

GROUP_LINE = re.compile(r'group (\d+): (\d+) flops')
CHAIN_LINE = re.compile(r'chain (\d+) length (\d+) groups (\S+) in (\S+) out (\S+)')


def read_report(path):
    groups = {}
    chains = []
    with open(path) as report:
        for line in report:
            match = GROUP_LINE.match(line)
            if match:
                groups[int(match.group(1))] = int(match.group(2))
                continue
            match = CHAIN_LINE.match(line)
            if match:
                chain, length, crossed, source, sink = match.groups()
                chains.append({
                    'chain': int(chain),
                    'length': int(length),
                    'groups': [int(group) for group in crossed.split(',')],
                    'in': source,
                    'out': sink,
                })
    if not groups or not chains:
        raise SystemExit(f'{path}: no group or chain lines')
    stitched = sum(chain['length'] for chain in chains)
    if stitched != sum(groups.values()):
        raise SystemExit(f'{path}: chains hold {stitched} flops, groups {sum(groups.values())}')
    return groups, chains


def pad_port(pad, connections):
    port = connections.get((pad, 'pad'))
    if port is None:
        raise SystemExit(f'pad {pad} has no net on its pad pin')
    return port


# the scan input net comes straight from a pad, and the output net reaches
# one through the scan output mux
def scan_ports(chain, connections, loads, nets_of):
    inputs = [inst for inst, pin in loads.get(chain['in'], []) if pin == 'p2c']
    if len(inputs) != 1:
        raise SystemExit(f'chain {chain["chain"]}: scan input net {chain["in"]} meets {len(inputs)} pads')
    scan_in = pad_port(inputs[0], connections)

    if chain['out'] == 'none':
        return scan_in, 'none'
    frontier = {chain['out']}
    for _ in range(4):
        nets = set()
        for net in frontier:
            for inst, pin in loads.get(net, []):
                if pin == 'c2p':
                    return scan_in, pad_port(inst, connections)
                if inst.startswith('scan_out_buffer'):
                    continue
                nets.update(other for other in nets_of.get(inst, ()) if other != net)
        frontier = nets
    raise SystemExit(f'chain {chain["chain"]}: scan output net {chain["out"]} reaches no pad')


def main():
    parser = argparse.ArgumentParser(description='scan groups and chains from the stitch report')
    parser.add_argument('--report', default='build/global_place/scan_chains.rpt')
    parser.add_argument('--def', dest='def_path', default='build/global_place/toulon_chip.def',
                        help='DEF of the stage that wrote the report, for the scan port names')
    args = parser.parse_args()

    groups, chains = read_report(args.report)
    _units, _die, _components, connections = read_def(args.def_path)
    loads = {}
    nets_of = {}
    for (inst, pin), net in connections.items():
        loads.setdefault(net, []).append((inst, pin))
        nets_of.setdefault(inst, set()).add(net)

    total = sum(groups.values())
    group_rows = [[str(group), f'{count:,}', f'{100.0 * count / total:.1f}%'] for group, count in sorted(groups.items())]
    print(list_table(['Group', 'Scan flops', 'Share'], group_rows, [20, 40, 40], 'Clock groups'))
    print()

    chain_rows = []
    used = set()
    for chain in chains:
        scan_in, scan_out = scan_ports(chain, connections, loads, nets_of)
        for port in (scan_in, scan_out):
            if port != 'none' and port in used:
                raise SystemExit(f'chain {chain["chain"]}: {port} already serves another chain')
            used.add(port)
        chain_rows.append([str(chain['chain']), f'{chain["length"]:,}', ', '.join(str(group) for group in chain['groups']),
                           scan_in, str(chain['groups'][0]), scan_out, str(chain['groups'][-1])])
    print(list_table(['Chain', 'Length', 'Groups, input to output', 'Scan input', 'Input group',
                      'Scan output', 'Output group'], chain_rows, [8, 10, 18, 18, 12, 18, 12],
                     'Scan chains'))


if __name__ == '__main__':
    main()
