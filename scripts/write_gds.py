"""Streams the routed DEF to GDS with KLayout, merging the kit's cell and
SRAM layouts.

Run as: klayout -zz -r scripts/write_gds.py -rd def_file=... -rd gds_file=...
        -rd lef_files="tech.lef cells.lef ..." -rd gds_files="a.gds b.gds"

The flow's layer technology is read from its .lyt, but the LEF files are
given here with absolute paths: a .lyt's LEF paths count from the DEF's
folder, and a DEF read with missing LEFs loses its vias with only a warning.
Every cell of the DEF must find its layout, and nothing may be left over.
"""

import os
import sys

import pya

top_name = "depth_cal"
lyt_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyt")

def_file = globals().get("def_file")
gds_file = globals().get("gds_file")
lef_files = globals().get("lef_files", "").split()
gds_files = globals().get("gds_files", "").split()

errors = []
for name, value in (("def_file", def_file), ("gds_file", gds_file)):
    if not value:
        errors.append(f"{name} is not given")
for path in [def_file] + lef_files + gds_files:
    if path and not os.path.isfile(path):
        errors.append(f"missing input {path}")
if not lef_files or not gds_files:
    errors.append("no LEF or no GDS files given")
if errors:
    for error in errors:
        print(f"write_gds: ERROR {error}")
    sys.exit(1)

tech = pya.Technology()
tech.load(lyt_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"write_gds: ERROR the DEF has no cell {top_name}")
    sys.exit(1)

# The DEF reader makes a placeholder for each LEF macro; they are emptied and
# filled from the layouts. Vias that the DEF itself defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in result.each_cell()
           if cell.name != top_name and cell.parent_cells() == 0]
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
for name in empty:
    print(f"write_gds: ERROR cell {name} has no layout")
for name in orphans:
    print(f"write_gds: ERROR orphan cell {name}")
if vias == 0:
    print("write_gds: ERROR the layout has no vias; the DEF was read without its LEFs")
if empty or orphans or vias == 0:
    sys.exit(1)

result.write(gds_file)
print(f"write_gds: {gds_file}, {sum(1 for _ in result.each_cell())} cells, {vias} via cells")
