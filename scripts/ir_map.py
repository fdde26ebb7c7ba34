import csv
import os

import pya

results = globals()['results']
design = globals()['design']
mode = globals()['mode']
output = globals()['output']

BIN = 20.0
GAP = 300.0
LEVELS = ['#2c1e8c', '#2548b8', '#1f78d1', '#1ba3c6', '#2cbf8f', '#7bd151', '#c5dc3a',
          '#f4d03a', '#f7a534', '#f2712c', '#e03b26', '#a8131d']


def die_size(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                unit = float(line.split()[3])
            if line.startswith('DIEAREA'):
                fields = line.replace('(', ' ').replace(')', ' ').split()
                return (float(fields[3]) - float(fields[1])) / unit, (float(fields[4]) - float(fields[2])) / unit
    raise SystemExit('no DIEAREA in %s' % path)


def rail_drops(rail):
    """Worst drop in each bin, and the worst of all with its place."""
    cells = {}
    worst = (-1.0, 0.0, 0.0)
    with open(os.path.join(results, '%s.drop.csv' % rail)) as stream:
        for row in csv.DictReader(stream):
            x, y, drop = float(row['x']), float(row['y']), float(row['drop_mv'])
            key = (int(x // BIN), int(y // BIN))
            if drop > cells.get(key, -1.0):
                cells[key] = drop
            if drop > worst[0]:
                worst = (drop, x, y)
    return cells, worst


width, height = die_size(design)
with open(os.path.join(results, 'pads.csv')) as stream:
    pads = list(csv.DictReader(stream))

view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-font', '0')
view.set_config('default-text-size', '40')
view.set_config('apply-text-trans', 'true')
view.set_config('text-color', '#000000')
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell('ir_%s' % mode)


def add_layer(number, colour, fill=True):
    layer = layout.layer(number, 0)
    node = pya.LayerPropertiesNode()
    node.source = '%d/0@%d' % (number, index + 1)
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
    return layer


level_layers = [add_layer(level + 1, colour) for level, colour in enumerate(LEVELS)]
outline = add_layer(100, '#000000', fill=False)
pad_layer = add_layer(101, '#606060')
worst_layer = add_layer(102, '#000000')
text_layer = add_layer(103, '#000000', fill=False)


def text(label, x, y, size=40.0):
    trans = pya.DTrans(pya.DVector(x, y))
    top.shapes(text_layer).insert(pya.DText(label, trans, size, -1))


# one panel a rail, each scaled from its least to its worst drop in a bin
for panel, rail in enumerate(['VDD', 'VSS']):
    left = panel * (width + GAP)
    cells, (worst, worst_x, worst_y) = rail_drops(rail)
    least = min(cells.values())
    span = max(worst - least, 1e-9)
    for (column, row), drop in cells.items():
        level = min(len(LEVELS) - 1, int((drop - least) / span * len(LEVELS)))
        box = pya.DBox(left + column * BIN, row * BIN, left + (column + 1) * BIN, (row + 1) * BIN)
        top.shapes(level_layers[level]).insert(box)
    top.shapes(outline).insert(pya.DPath([pya.DPoint(left, 0), pya.DPoint(left + width, 0),
                                          pya.DPoint(left + width, height), pya.DPoint(left, height),
                                          pya.DPoint(left, 0)], 4.0))
    top.shapes(worst_layer).insert(pya.DBox(left + worst_x - 15, worst_y - 15, left + worst_x + 15, worst_y + 15))
    text('%s %s: worst %.2f mV at 1x (black square)' % (rail, mode, worst), left, height + 60, 50)
    for pad in pads:
        if pad['rail'] != rail:
            continue
        box = pya.DBox(left + float(pad['left']), float(pad['bottom']), left + float(pad['right']), float(pad['top']))
        top.shapes(pad_layer).insert(box)
        centre = box.center()
        if pad['side'] == 'west':
            x, y = box.right + 20, centre.y
        elif pad['side'] == 'east':
            x, y = box.left - 330, centre.y
        elif pad['side'] == 'south':
            x, y = centre.x - 150, box.top + 30
        else:
            x, y = centre.x - 150, box.bottom - 70
        text('%.1f mA' % float(pad['current_ma']), x, y)

    # colour scale under the panel
    step = width / len(LEVELS)
    for level in range(len(LEVELS)):
        top.shapes(level_layers[level]).insert(pya.DBox(left + level * step, -160, left + (level + 1) * step, -100))
    text('%.2f mV' % least, left, -240)
    text('%.2f mV' % worst, left + width - 240, -240)

view.select_cell(top.cell_index(), index)
view.max_hier()
view.zoom_box(top.dbbox().enlarged(80, 80))
view.save_image_with_options(output, 1500, 760, 0, 0, 0, top.dbbox().enlarged(80, 80), False)
