# ============================================================================
# stream_gds.py : routed DEF to GDS with the kit's cell layouts
# ============================================================================

import re
import sys

import pya

# Technology, with absolute LEF paths
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# Routed design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# The LEF views of the cells are emptied, so that the kit's layouts fill
# them in. Vias from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in cell_gds_files.split():
    layout.read(gds)

# A hardened block's GDS holds the kit's cells and its own vias as well.
# Its cells replace the emptied ones of the same name, which is safe only
# where a cell of both files has the same shapes.
def same_shapes(first, second):
    for layer in first.layout().layer_indexes():
        info = first.layout().get_info(layer)
        other = second.layout().find_layer(info)
        mine = pya.Region(first.begin_shapes_rec(layer))
        theirs = pya.Region() if other is None else pya.Region(second.begin_shapes_rec(other))
        if not (mine ^ theirs).is_empty():
            return False
    return True

block_files = globals().get("block_gds_files", "").split()
for gds in block_files:
    block = pya.Layout()
    block.read(gds)
    clashes = []
    for cell in block.each_cell():
        mine = layout.cell(cell.name)
        if mine is not None and not mine.is_empty() and not same_shapes(mine, cell):
            clashes.append(cell.name)
    if clashes:
        print(f"{gds}: cells differ from those of the same name: {clashes[:10]}")
        sys.exit(1)
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(gds, block_options)

# Only the design's tree, cells kept as instances
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

# Macros without a layout may stay empty where allow_empty names them
allowed = globals().get("allow_empty", "")
empty = [cell.name for cell in stream.each_cell()
         if cell.is_empty() and not (allowed and re.fullmatch(allowed, cell.name))]
orphans = [cell.name for cell in stream.each_cell()
           if cell.name != top_name and cell.parent_cells() == 0]
if empty or orphans:
    print(f"empty cells: {empty}, orphan cells: {orphans}")
    sys.exit(1)

stream.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in stream.each_cell())} cells")
