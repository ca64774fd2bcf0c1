# ============================================================================
# stream_gds.py : routed DEF to GDS with the kit's cell layouts
# ============================================================================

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

# Only the design's tree, cells kept as instances
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in stream.each_cell()
           if cell.name != top_name and cell.parent_cells() == 0]
if empty or orphans:
    print(f"empty cells: {empty}, orphan cells: {orphans}")
    sys.exit(1)

stream.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in stream.each_cell())} cells")
