# KLayout script: klayout -zz -rd design_name=... -rd in_def=... -rd in_files=... -rd tech_file=... -rd out_file=...
import os
import re
import sys

import pya

# DEF WITH THE TECHNOLOGY'S LEF
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# The DEF reader makes a cell for every LEF macro; their LEF shapes give way to the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in in_files.split():
    layout.read(name)

# TOP CELL ALONE
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design_name).copy_tree(layout.cell(design_name))

errors = 0
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

# The stream carries no write time, so that two builds of one database give the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out_file, options)
print(f"{out_file}: {merged.cells()} cells")
sys.exit(1 if errors else 0)
