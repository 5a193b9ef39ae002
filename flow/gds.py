# klayout -zz -rd design=DEF -rd gds=OUT -rd top=TOP -rd lefs="..." -rd cells="..." -rd tech=LYT -r flow/gds.py
import os
import sys

import pya

# LAYOUT FROM THE DEF
# The LEF and map files are named in full, because the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), options.lefdef_config.map_file)
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# The cells that the DEF brought hold only their LEF shapes; the kit's GDS replaces them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# Only the cells that the DEF places need a layout; some of the macro's own subcells are empty in the kit.
placed = [merged.cell(index) for index in merged.top_cell().each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in empty:
    print(f"gds: cell {name} has no layout")
for name in orphans:
    print(f"gds: cell {name} is placed nowhere")
if empty or orphans:
    sys.exit(1)

merged.write(gds)
print(f"gds: wrote {gds} with {merged.cells()} cells")
