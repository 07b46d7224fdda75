# Compares the layout of a metal-only change with its start, layer by layer,
# and draws the changed area with the added and removed wiring on top.
# Run from the project root:
#   klayout -zz -r eco/short_symbol/close_up.py -rd start=GDS -rd changed=GDS -rd png=PNG -rd table=TXT
import os
import sys

import pya


# KLayout's Python returns status 0 for sys.exit with a message, so a failure
# prints its reason and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

layouts = {}
for role, path in (("start", start), ("changed", changed)):
    layout = pya.Layout()
    layout.read(path)
    layouts[role] = layout
top_start = layouts["start"].top_cell()
top_changed = layouts["changed"].top_cell()
if top_start.name != top_changed.name:
    fail(f"top cells differ: {top_start.name} and {top_changed.name}")

# Difference of each layer over the whole block
# The cells' own layouts are left out: the base layers are judged by sign-off's
# frozen check, and the routing, vias and pins lie in the top cell and the via
# cells.
infos = set()
for layout in layouts.values():
    for index in layout.layer_indexes():
        infos.add((layout.get_info(index).layer, layout.get_info(index).datatype))

dbu = layouts["start"].dbu
added = pya.Region()
removed = pya.Region()
lines = []
for layer, datatype in sorted(infos):
    regions = {}
    for role, layout in layouts.items():
        index = layout.find_layer(layer, datatype)
        top = layout.top_cell()
        if index is None:
            regions[role] = pya.Region()
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells("sg13g2_*")
        shapes.unselect_cells("RM_IHPSG13_*")
        regions[role] = pya.Region(shapes)
    plus = regions["changed"] - regions["start"]
    minus = regions["start"] - regions["changed"]
    area_plus = plus.area() * dbu * dbu
    area_minus = minus.area() * dbu * dbu
    lines.append(f"{layer:4d}/{datatype:<3d} {area_plus:10.2f} {area_minus:10.2f}")
    added += plus
    removed += minus

with open(table, "w") as handle:
    handle.write("layer     added um2  removed um2\n")
    handle.write("\n".join(lines) + "\n")
print(open(table).read(), end="")
if added.is_empty() and removed.is_empty():
    fail("the two layouts are equal")

# Close-up of the changed area
view = pya.LayoutView()
view.load_layout(changed, True)
view.load_layer_props(os.path.join(flow_home, "platforms", "ihp-sg13g2", "sg13g2.lyp"))
view.max_hier()

# Only the cell outlines and the held wiring's Metal2 and Metal3 stay, in grey.
background = {(10, 0): 0xd8d8d8, (30, 0): 0xc8c8c8, (189, 4): 0x909090}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    key = (props.source_layer, props.source_datatype)
    if key in background:
        props.fill_color = background[key]
        props.frame_color = background[key]
        props.dither_pattern = 1
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(node, props)
    node.next()

layout = view.cellview(0).layout()
cell = view.cellview(0).cell
for name, region, color in (("removed", removed, 0x0050ff), ("added", added, 0xff0000)):
    index = layout.layer(pya.LayerInfo(name))
    cell.shapes(index).insert(region.merged())
    props = pya.LayerPropertiesNode()
    props.source = f"{name}@1"
    props.fill_color = color
    props.frame_color = color
    props.width = 3
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

box = (added + removed).bbox().enlarged(int(20 / dbu))
view.zoom_box(box.to_dtype(dbu))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
width = 1600
height = max(200, min(1200, int(width * box.height() / box.width())))
view.save_image(png, width, height)
