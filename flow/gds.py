# The layout is read from the DEF with every LEF named by its full path, so that vias and cells
# are found wherever the DEF lies; the kit's cell and SRAM layouts then replace the abstracts.
import os
import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), config.map_file)
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = lefs.split()
options.lefdef_config = config

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}

# cell layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, merge)

missing = []
for name in sorted(abstracts):
    cell = layout.cell(name)
    if not name.startswith("VIA_") and cell.is_empty():
        missing.append(name)
if missing:
    raise RuntimeError(f"gds: no layout for {' '.join(missing)}")
# cells of the libraries that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"gds: {len(layout.top_cells())} top cells")

# the routes' vias must survive the merge
vias = 0
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("VIA_"):
        vias += instance.size()
print(f"gds: {vias} vias in the top cell")
if vias == 0:
    raise RuntimeError("gds: no vias in the merged layout")

layout.write(out)
print(f"gds: wrote {out}, top cell {top.name}")
