# Streams the final DEF to GDS with the kit's layer map and cell layouts.
# Run from the project root:
#   klayout -zz -r scripts/stream_gds.py -rd def_file=DEF -rd out=GDS -rd lefs="LEF ..." -rd gds="GDS ..."
# The LEF paths are given whole, because the technology file would look for
# them beside the DEF, and a DEF read without them loses its vias.
import os
import sys

import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
top_name = top.name

# Cell layouts replace the abstracts that the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
# KLayout's Python returns status 0 for SystemExit with a message, so the
# reason goes to stderr and the status is given as a number.
if empty or orphans:
    print(f"empty cells {empty[:5]}, orphan cells {orphans[:5]}", file=sys.stderr)
    sys.exit(1)
result.write(out)
print(f"{out}: {sum(1 for _ in result.each_cell())} cells")
