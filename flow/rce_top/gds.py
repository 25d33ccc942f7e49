import os
import sys

import pya

# settings from the command line (-rd name=value)
names = globals()
def_file = names["def"]
out_file = names["out"]
lef_files = names["lefs"].split()
cell_files = names["gds"].split()
block_files = names["blocks"].split()
empty_cells = set(names.get("empty", "").split())

# routed top, read with every LEF given by its path
technology = pya.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells and slices as ghost cells, filled by the first file that holds them
# A file read into a layout adds to any cell of the same name, so each standard cell that the top shares
# with the slice would be laid twice. Other cells of a known name are skipped, and compared below.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for file in cell_files + block_files:
    layout.read(file, merge)


# shapes by layer, boxes as polygons, since a box read from DEF is a polygon
# The block's top cell, filled from that file as a ghost, is compared by its counts alone to save time.
def content(owner, cell, exact):
    result = {}
    for index in owner.layer_indexes():
        layer = cell.shapes(index)
        if layer.is_empty():
            continue
        info = owner.get_info(index)
        if exact:
            result[(info.layer, info.datatype)] = sorted(
                str(shape.text if shape.is_text() else shape.polygon) for shape in layer.each())
        else:
            result[(info.layer, info.datatype)] = layer.size()
    return result


# every cell skipped for its name must match the block's own
differ = []
for file in block_files:
    block = pya.Layout()
    block.read(file)
    for cell in block.each_cell():
        kept = layout.cell(cell.name)
        exact = cell.parent_cells() > 0
        if kept is None:
            differ.append(f"{cell.name} (missing)")
        elif cell.child_instances() != kept.child_instances() or content(block, cell, exact) != content(layout, kept, exact):
            differ.append(cell.name)
if differ:
    print(f"error: {len(differ)} cells differ from their blocks' layouts, such as {sorted(differ)[:10]}")
    sys.exit(1)

# every instantiated cell must have a layout, except the register files
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in empty_cells and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    print(f"error: {len(missing)} cells have no layout, such as {sorted(missing)[:10]}")
    sys.exit(1)

# cells that the kit's GDS brought but nothing uses
layout.delete_cells([cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()])

# zero time stamps, so that the same inputs give the same bytes
# GDS_TIMESTAMPS=1 writes the clock time instead, for the repeat check's selftest alone.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = os.environ.get("GDS_TIMESTAMPS") == "1"
layout.write(out_file, save)
print(f"gds: {out_file}, top {top.name}, {len(list(layout.each_cell()))} cells, "
      f"blocks {[os.path.basename(file) for file in block_files]}, black boxes {sorted(empty_cells)}")
