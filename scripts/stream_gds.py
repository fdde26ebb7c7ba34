import pya

# the bond pad has no layout in the kit's libraries, so it is made from the
# kit's own bondpad cell at the size and origin of its LEF
BONDPAD = "bondpad_70x70"
BONDPAD_SIZE = 70.0


def bondpad_layout():
    pads = pya.Layout()
    pads.dbu = 0.001
    library = pya.Library.library_by_name("SG13_dev")
    declaration = library.layout().pcell_declaration("bondpad")
    variant = pads.add_pcell_variant(library, declaration.id(),
                                     {"diameter": f"{BONDPAD_SIZE}u", "shape": "square"})
    cell = pads.create_cell(BONDPAD)
    box = pads.cell(variant).bbox()
    cell.insert(pya.CellInstArray(variant, pya.Trans(-box.left, -box.bottom)))
    cell.flatten(True)
    return pads


options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map  # noqa: F821
config.lef_files = lefs.split()  # noqa: F821
config.read_lef_with_def = False
config.macro_layout_files = layouts.split()  # noqa: F821
pads = bondpad_layout()
pads.write(bondpad_output)  # noqa: F821
config.macro_layouts = [pads]
config.macro_resolution_mode = 0
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(design, options)  # noqa: F821

# cells that the libraries bring but the design does not place
top = layout.top_cell()
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

# every placed cell must have its layout, not only a LEF outline
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0})
if empty:
    print("cells without layout: " + " ".join(empty))

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821
print(f"wrote {output} top {top.name}")  # noqa: F821
