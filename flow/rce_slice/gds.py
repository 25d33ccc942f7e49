import os
import sys

import pya

# settings from the command line (-rd name=value)
names = globals()
def_file = names["def"]
out_file = names["out"]
lef_files = names["lefs"].split()
gds_files = names["gds"].split()
empty_cells = set(names.get("empty", "").split())

# the kit's layer map and reader settings, with the LEF files given by path
# The technology file names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere loses its vias with only a warning.
technology = pya.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell views from the kit's GDS in place of their LEF outlines; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for file in gds_files:
    layout.read(file)

# every instantiated cell must have a layout, except the register files,
# which the kit ships as abstracts only and which stay black boxes
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and cell.parent_cells() and cell.name not in empty_cells:
        missing.append(cell.name)
if missing:
    print(f"error: {len(missing)} cells have no layout, such as {sorted(missing)[:10]}")
    sys.exit(1)

# cells that the kit's GDS brought but the design does not use
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and not cell.parent_cells():
        cell.delete()

# zero time stamps, so that the same inputs give the same bytes
# GDS_TIMESTAMPS=1 writes the clock time instead, for the repeat check's selftest alone.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = os.environ.get("GDS_TIMESTAMPS") == "1"
layout.write(out_file, save)
print(f"gds: {out_file}, top {top.name}, {len(list(layout.each_cell()))} cells, black boxes {sorted(empty_cells)}")
