import klayout.db as db

# Activ and GatPoly fill in tiles, beside the kit's metal fill
# A tile holds one Activ square and one GatPoly bar, 1.1 um apart inside and
# across tiles, which is the largest of the fill spacings of both layers.
# Tiles keep 1.5 um from every cell, the PWell block spacing being the
# widest rule between fill and drawn layers.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
TILE = (4.5, 8.1)
ACTIV_BOX = (0.0, 0.0, 3.4, 3.4)
GATPOLY_BOX = (0.0, 4.5, 3.4, 7.0)
CELL_CLEARANCE = 1.5
SEAL_CLEARANCE = 5.0

layout = db.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# free area: inside the seal ring, away from every placed cell
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
inside = seal.merged().holes().sized(-um(SEAL_CLEARANCE))

# cells with device layers count, the router's via cells do not
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (46, 21)]
feol = [layout.find_layer(*spec) for spec in FEOL_LAYERS]
feol = [index for index in feol if index is not None]
has_feol = {}
cells = db.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in has_feol:
        cell = layout.cell(index)
        has_feol[index] = not cell.name.startswith("sealring") and \
            any(not cell.bbox(layer).empty() for layer in feol)
    if has_feol[index]:
        cells.insert(instance.bbox())
free = inside - cells.merged().sized(um(CELL_CLEARANCE))

# tiles on a grid over the die, kept where the free area holds them whole
die = top.bbox()
grid = db.Region()
grid.merged_semantics = False
for x in range(die.left, die.right - um(TILE[0]), um(TILE[0])):
    for y in range(die.bottom, die.top - um(TILE[1]), um(TILE[1])):
        grid.insert(db.Box(x, y, x + um(TILE[0]), y + um(TILE[1])))
tiles = grid.inside(free)
activ = top.shapes(layout.layer(*ACTIV_FILL))
gatpoly = top.shapes(layout.layer(*GATPOLY_FILL))
for tile in tiles.each():
    corner = tile.bbox().p1
    activ.insert(db.Box(*[um(v) for v in ACTIV_BOX]).moved(corner.x, corner.y))
    gatpoly.insert(db.Box(*[um(v) for v in GATPOLY_BOX]).moved(corner.x, corner.y))
placed = tiles.count()

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821
print(f"free area {free.area() * dbu * dbu:.0f} um2, {placed} tiles, wrote {output}")  # noqa: F821
