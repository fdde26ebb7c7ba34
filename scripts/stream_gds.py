import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map  # noqa: F821
config.lef_files = lefs.split()  # noqa: F821
config.read_lef_with_def = False
config.macro_layout_files = layouts.split()  # noqa: F821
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
