import os
import sys

import pya

# KLayout's -rd values arrive as globals.
settings = {name: globals()[name] for name in ("def_file", "gds_file", "lefs", "layouts", "layer_map", "top")}

# The LEF paths are made absolute: a relative one counts from the DEF's folder, and a LEF that is not found only
# warns and leaves the design without its vias.
lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]
layout_files = [os.path.abspath(path) for path in settings["layouts"].split()]
for path in lef_files + layout_files + [settings["layer_map"], settings["def_file"]]:
    if not os.path.exists(path):
        sys.exit(f"stream: {path} does not exist")

# DEF WITH THE KIT'S LAYER MAP
# The map draws each pin on its layer's drawing and pin datatypes and puts the port name on the label datatype,
# where LVS looks for the ports.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(settings["layer_map"])
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.cell(settings["top"])
masters = {layout.cell(index).name for index in top.each_child_cell()}

# CELL LAYOUTS
# The DEF reader leaves each placed master as its LEF abstract; the kit's GDS overwrites it.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layout_files:
    layout.read(path, merge)

# TOP CELL ONLY
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = sorted(name for name in masters if layout.cell(name).is_empty())
if empty:
    sys.exit(f"stream: no layout for {', '.join(empty[:10])}")

layout.write(settings["gds_file"])
print(f"stream: {settings['gds_file']} with {len(masters)} masters under {top.name}")
