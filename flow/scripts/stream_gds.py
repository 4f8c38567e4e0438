import os
import re
import sys

import pya

env = os.environ
build = env["BUILD"]
top_name = env["LEVEL"]
definition = os.path.join(build, "final.def")
output = os.path.join(build, "final.gds")

# TECHNOLOGY
# The LEF paths are given absolute, because the platform's .lyt counts them
# from the DEF's folder and a wrong path only costs the vias, with a warning.
technology = pya.Technology()
technology.load(env["KLAYOUT_TECH"])
options = technology.load_layout_options
lef_files = [env["TECH_LEF"]] + (env["SC_LEFS"] + " " + env["MACRO_LEFS"] + " " + env.get("EXTRA_LEFS", "")).split()
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {definition}")

# CELL LAYOUTS
# Every cell but the top and the vias is emptied and filled from the cell
# libraries' GDS, so that no LEF abstract reaches the stream.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in (env["CELL_GDS"] + " " + env.get("EXTRA_GDS", "")).split():
    print(f"stream: reading {name}")
    layout.read(name)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top_name)
streamed_top.copy_tree(top)

# CHECKS
# A cell left empty has no layout. Only the register file is allowed that,
# since the kit has no GDS for it.
allowed = re.compile(env["GDS_ALLOW_EMPTY"])
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} is empty, as allowed")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != streamed_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

streamed.write(output)
print(f"stream: {output}, {len(list(streamed.each_cell()))} cells, {os.path.getsize(output)} bytes")
sys.exit(1 if errors else 0)
