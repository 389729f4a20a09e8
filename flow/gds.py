# Layout merge into GDS

import os
import sys

import pya

env = os.environ
build = env["BUILD_DIR"]
final_def = os.path.join(build, "6_final.def")
final_gds = os.path.join(build, "6_final.gds")
cell_gds = [env["CELL_GDS"]] + env["MACRO_GDS"].split()

# read the DEF with the kit's layer map, and every LEF by its full path
technology = pya.Technology()
technology.load(env["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(env["KLAYOUT_TECH"]), lefdef.map_file)
lefdef.read_lef_with_def = False
lefdef.lef_files = [env["TECH_LEF"], env["CELL_LEF"]] + env["MACRO_LEFS"].split()

# take each cell's drawn layout from the kit's GDS, not its LEF abstract
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds

layout = pya.Layout()
layout.read(final_def, options)
top = layout.top_cell()
print(f"gds: read {final_def}, top cell {top.name}")

# Every cell placed in the block must have come with a drawn layout. Some SRAM subcells are
# empty in the kit's own GDS, so only the cells that the DEF places are checked.
placed = {inst.cell.name for inst in top.each_inst()}
empty = sorted(name for name in placed if layout.cell(layout.cell_by_name(name)).is_empty())
if empty:
    print(f"gds: {len(empty)} placed cells have no layout, first {empty[:5]}")
    sys.exit(1)

layout.write(final_gds)
print(f"gds: wrote {final_gds}, {len(placed)} kinds of cell placed in {top.name}")
