import klayout.db as db

# Top-up of the kit's metal fill on Metal2 to Metal5
# The kit's squares stand far apart, which leaves the routed core under the
# local density limit of 25%. In each window of the die where a layer covers
# less than 30%, the room that its wires leave, 0.42 um clear of them and at
# least 1 um wide, is filled, cut into squares of at most 4.5 um. The SRAMs
# get none of it, so that their arrays see no load that the kit did not
# characterize.
METALS = [10, 30, 50, 67]
CLEARANCE = 0.42
WIDTH = 1.0
SQUARE = 4.5
GAP = 0.42
WINDOW_SQUARES = 80
LEAST_COVER = 0.30
SEAL_CLEARANCE = 5.0

layout = db.Layout()
layout.read(input)  # noqa: F821
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


inside = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged().holes().sized(-um(SEAL_CLEARANCE))
trans = db.Region(top.begin_shapes_rec(layout.layer(26, 0))).sized(um(1.0))
srams = db.Region([instance.bbox() for instance in top.each_inst()
                   if instance.cell.name.startswith("RM_IHPSG13")]).sized(um(CLEARANCE))
pitch = um(SQUARE + GAP)
window = WINDOW_SQUARES * pitch
die = top.bbox()
half = um(WIDTH) // 2
added = {metal: 0.0 for metal in METALS}

# windows on the squares' own grid, so that no square crosses a window edge
for x in range(die.left, die.right, window):
    for y in range(die.bottom, die.top, window):
        box = db.Box(x, y, min(x + window, die.right), min(y + window, die.top))
        area = db.Region(box) & inside
        if area.is_empty():
            continue
        squares = db.Region()
        squares.merged_semantics = False
        for left in range(box.left, box.right - um(SQUARE), pitch):
            for bottom in range(box.bottom, box.top - um(SQUARE), pitch):
                squares.insert(db.Box(left, bottom, left + um(SQUARE), bottom + um(SQUARE)))
        for metal in METALS:
            taken = db.Region()
            for datatype in (0, 2, 22, 23, 24):
                index = layout.find_layer(metal, datatype)
                if index is not None:
                    taken += db.Region(top.begin_shapes_rec_overlapping(index, box.enlarged(um(1.0), um(1.0))))
            taken = taken.merged()
            if (taken & db.Region(box)).area() >= LEAST_COVER * box.area():
                continue
            room = (area - taken.sized(um(CLEARANCE)) - trans - srams).sized(-half).sized(half)
            fill = (room & squares).sized(-half).sized(half).merged()
            # cutting at the squares can leave steps and notches under the
            # fill rules' width and space, so those pieces are dropped
            narrow = fill.width_check(um(WIDTH)).polygons()
            close = fill.space_check(um(GAP)).polygons()
            fill -= fill.interacting(narrow + close)
            top.shapes(layout.layer(metal, 22)).insert(fill)
            added[metal] += fill.area() * dbu * dbu

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821
print("added fill um2: " + ", ".join(f"{metal}/22 {area:.0f}" for metal, area in added.items()))
