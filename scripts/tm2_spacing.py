#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.tech', 'klayout', 'tech')
METAL_PURPOSES = ('NET', 'PIN', 'FILL')


def metal_layers(layer_map, name):
    """GDS layer and datatype pairs of the drawn, pin and fill shapes."""
    found = []
    with open(layer_map) as rows:
        for row in rows:
            fields = row.split()
            if len(fields) == 4 and fields[0] == name:
                purposes = fields[1].split(',')
                if any(purpose in METAL_PURPOSES for purpose in purposes):
                    found.append((int(fields[2]), int(fields[3])))
    return sorted(set(found))


def run_length(pair):
    """Length over which the two edges of a pair face each other."""
    first, second = pair.first, pair.second
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
        return high - low
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
        return high - low
    return min(first.length(), second.length())


def main():
    parser = argparse.ArgumentParser(description='TM2.bR, the spacing beside wide TopMetal2 lines')
    parser.add_argument('layout')
    parser.add_argument('--layer-map', default=os.path.join(KLAYOUT_TECH, 'sg13g2.map'))
    parser.add_argument('--rules', default=os.path.join(KLAYOUT_TECH, 'drc', 'rule_decks', 'sg13g2_tech_default.json'))
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--listed', type=int, default=50)
    arguments = parser.parse_args()
    start = time.time()

    with open(arguments.rules) as rules:
        values = json.load(rules)['drc_rules']
    space, width, run = values['TM2_bR'], values['TM2_bR_w'], values['TM2_bR_cr']

    layout = db.Layout()
    layout.read(arguments.layout)
    top = layout.top_cell()
    dbu = layout.dbu
    layers = metal_layers(arguments.layer_map, 'TopMetal2')
    if not layers:
        sys.exit('no TopMetal2 layers in %s' % arguments.layer_map)

    # every shape of the metal layers, through the whole hierarchy
    metal = db.Region()
    counts = []
    for layer, datatype in layers:
        shapes = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
        counts.append('%d/%d %d' % (layer, datatype, shapes.count()))
        metal += shapes
    metal.merge()
    others = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layers[0][0] and (info.layer, info.datatype) not in layers:
            shapes = db.Region(top.begin_shapes_rec(index)).count()
            if shapes:
                others.append('%d/%d %d' % (info.layer, info.datatype, shapes))
    box = top.dbbox()
    print('layout %s, top cell %s, %.1f x %.1f um from (%.1f, %.1f)'
          % (arguments.layout, top.name, box.width(), box.height(), box.left, box.bottom))
    print('TopMetal2 shapes by layer: %s, merged into %d polygons over the whole layout'
          % (', '.join(counts), metal.count()))
    if others:
        print('not metal, not checked: %s' % ', '.join(others))

    # wide parts: what survives shrinking by half the width and growing back
    half = round(width / 2 / dbu)
    metal.threads = arguments.threads
    wide = metal.sized(-half).sized(half)
    wide.threads = arguments.threads
    print('wider than %.1f um: %d polygons' % (width, wide.count()))

    # lines facing a wide part closer than the space, over more than the run
    # Shielding is off: the wide parts' edges lie on the metal's own edges and
    # would hide every pair of two wide lines. Between edges under 5 um apart
    # there is no room for a legal shape that could shield them.
    projection = round(run / dbu) + 1
    pairs = metal.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian,
                                   None, projection, None, False)

    # two wide lines give the same pair from each side
    found = {}
    for pair in pairs.each():
        box = pair.bbox()
        found[(box.left, box.bottom, box.right, box.top)] = pair
    violations = []
    for pair in found.values():
        centre = pair.bbox().center()
        violations.append((centre.x * dbu, centre.y * dbu, pair.distance() * dbu, run_length(pair) * dbu))
    violations.sort()
    for x, y, distance, length in violations[:arguments.listed]:
        print('TM2.bR at (%.2f, %.2f) um: %.3f um apart over %.2f um' % (x, y, distance, length))
    if len(violations) > arguments.listed:
        print('and %d more' % (len(violations) - arguments.listed))

    verdict = 'FAIL' if violations else 'PASS'
    print('TM2.bR %d violations, limit %.1f um beside lines wider than %.1f um over more than %.1f um  %s  (%.1f s)'
          % (len(violations), space, width, run, verdict, time.time() - start))
    sys.exit(1 if violations else 0)


if __name__ == '__main__':
    main()
