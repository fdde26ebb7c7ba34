#!/usr/bin/env python3
import argparse
import os

import klayout.db as db

# name, width of the first and second line, space, parallel run, offset
# along the lines, layer of the second line, expected result
CASES = [
    ('close_long', 10.0, 10.0, 4.0, 60.0, 0.0, 'drawing', 'fail'),
    ('far_long', 10.0, 10.0, 6.0, 60.0, 0.0, 'drawing', 'pass'),
    ('close_short', 10.0, 10.0, 4.0, 40.0, 0.0, 'drawing', 'pass'),
    ('at_space', 10.0, 10.0, 5.0, 60.0, 0.0, 'drawing', 'pass'),
    ('at_run', 10.0, 10.0, 4.0, 50.0, 0.0, 'drawing', 'pass'),
    ('past_run', 10.0, 10.0, 4.0, 50.5, 0.0, 'drawing', 'fail'),
    ('at_width', 5.0, 5.0, 4.0, 60.0, 0.0, 'drawing', 'pass'),
    ('wide_and_narrow', 5.5, 2.0, 4.0, 60.0, 0.0, 'drawing', 'fail'),
    ('offset_short', 10.0, 10.0, 4.0, 100.0, 60.0, 'drawing', 'pass'),
    ('offset_long', 10.0, 10.0, 4.0, 100.0, 40.0, 'drawing', 'fail'),
    ('beside_fill', 10.0, 3.0, 4.0, 60.0, 0.0, 'fill', 'fail'),
]
LAYERS = {'drawing': (134, 0), 'fill': (134, 22)}


def write_case(path, first_width, second_width, space, length, offset, second_layer):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('tm2_case')
    first = layout.layer(*LAYERS['drawing'])
    second = layout.layer(*LAYERS[second_layer])
    top.shapes(first).insert(db.DBox(0, 0, length, first_width))
    bottom = first_width + space
    top.shapes(second).insert(db.DBox(offset, bottom, offset + length, bottom + second_width))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description='Small TopMetal2 layouts on both sides of TM2.bR')
    parser.add_argument('folder')
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    for name, first_width, second_width, space, length, offset, layer, expected in CASES:
        write_case(os.path.join(arguments.folder, name + '.gds'), first_width, second_width, space, length, offset, layer)
        print(name, expected)


if __name__ == '__main__':
    main()
