# Decoupage GDS stream

import sys

import pya

# Read the routed DEF
# The LEF files are named in full, because the technology file would look for them beside the DEF and drop the vias without them.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = layer_map
layout = pya.Layout()
layout.read(routed_def, options)
top_index = layout.cell(top).cell_index()
print(f"stream: read {routed_def}")

# Replace the cell abstracts with their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for file in cells.split():
    layout.read(file)
    print(f"stream: merged {file}")

# Keep the design's own hierarchy
# Only cells that the design places must have a layout, because the SRAM layouts hold a few empty cells of their own.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))
empty = [result.cell(index).name for index in result_top.each_child_cell() if result.cell(index).is_empty()]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: {len(empty)} cells without layout {empty[:5]}, {len(orphans)} orphan cells {orphans[:5]}")
    sys.exit(1)

result.write(output)
print(f"stream: wrote {output} with {result.cells()} cells")
