# Stream a routed DEF to GDS

import os
import re
import sys

import pya

# Read the kit's layer map and the LEF views by absolute path
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram_dir = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]
blocks = [path for path in globals().get("block_gds", "").split() if path]
block_lefs = [path for path in globals().get("block_lef", "").split() if path]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] \
    + [f"{sram_dir}/lef/{sram}.lef" for sram in srams] + block_lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_pin_names = False
lefdef.dbu = 0.001

# Read the DEF
print(f"gds: reading {def_file}")
layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    sys.exit(f"gds: no cell {top_cell} in {def_file}")

# Empty the LEF abstracts, keeping the vias that the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cells' own layouts
sources = [f"{platform}/gds/sg13g2_stdcell.gds"] + [f"{sram_dir}/gds/{sram}.gds" for sram in srams] + blocks
for path in sources:
    print(f"gds: merging {path}")
    layout.read(path)

# Keep the top cell's tree only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell).copy_tree(top)

# Check for cells without layout
# The SRAM bit-cell kit holds empty placeholder cells by design
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
orphans = [cell.name for cell in result.each_cell() if cell.name != top_cell and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: orphan cells {', '.join(orphans[:5])}")

result.write(out_file)
print(f"gds: wrote {out_file} with {result.cells()} cells")
