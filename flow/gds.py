import os
import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd design=NAME -rd def_file=DEF
#   -rd lef_files="TECH.lef CELLS.lef ..." -rd gds_files="CELLS.gds ..."
#   -rd tech_file=PLATFORM.lyt -rd out_file=OUT.gds
# Every name comes in through -rd, so the globals below are KLayout's.

# READ THE DEF
# The technology's layer map is kept (metal on datatype 0, pins on 251,
# labels on 2), but its LEF list is replaced: the .lyt names the technology
# LEF relative to the DEF's folder, and a DEF read from anywhere else loses
# its vias with only a warning. Relative LEF names would count from the
# DEF's folder too, so they are made absolute here.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} holds no cell {design}")

via_count = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
if via_count == 0:
    sys.exit(f"gds: no via came in with {def_file}; check the LEF list")

# CELL LAYOUTS
# The cells that the DEF brought are LEF abstracts. They are emptied and
# filled again from the kit's and the hardened blocks' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds_file in gds_files.split():
    layout.read(gds_file)

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The SRAMs are black boxes without a layout in the kit, so they alone may
# stay empty.
missing = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[0]}")
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: cells outside the top cell: {orphans[0]}")

result.write(out_file)
print(f"gds: {out_file} written, {result.cells()} cells, {via_count} vias")
