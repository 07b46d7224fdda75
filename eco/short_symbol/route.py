# Routing of the changed nets with every other wire held
# The router rips up and moves the neighbours of what it routes, whatever
# their wire type. In this scratch database every unchanged net therefore
# becomes a special net, whose shapes the router keeps as they are, and only
# the changed nets are left to route, on Metal1 to Metal3. The database is
# read from the DEF, since converting the nets of a database read from .odb
# stops the router.
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import entries, patches  # noqa: E402

connect_dir = os.environ["CONNECT_DIR"]
out_dir = os.environ["OUT_DIR"]
os.makedirs(out_dir, exist_ok=True)

tech = Tech()
design = Design(tech)
setting = lambda name: design.evalTclString(f"source flow/settings.tcl; set {name}")
for lef in ("tech_lef", "cell_lef", "sram_lef"):
    tech.readLef(setting(lef))
top = setting("top")
design.readDef(f"{connect_dir}/{top}.def")
block = design.getBlock()

with open(f"{connect_dir}/changed_nets.txt") as handle:
    changed = set(handle.read().split())
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"changed nets not in the database: {missing}")

def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.shape


# Held nets
# A held net's patches come from the DEF, since the wire's path shapes leave
# them out, and the new wires must keep their spacing to them.
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
held_patches = {}
for name, entry in entries(f"{connect_dir}/{top}.def").items():
    found = patches(entry)
    if found and name not in changed:
        if block.findNet(name) is None:
            sys.exit(f"net {name} of the DEF is not in the database")
        held_patches[name] = found
held = 0
shapes = 0
patch_count = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in changed or wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for box in wire_boxes(wire):
        if box.isVia():
            x, y = box.getViaXY()
            via = box.getTechVia()
            if via is not None:
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, box.getVia(), x, y, "NONE")
        else:
            odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        shapes += 1
    for layer, x, y, x1, y1, x2, y2 in held_patches.pop(net.getName(), []):
        odb.dbSBox_create(swire, layers[layer], x + x1, y + y1, x + x2, y + y2, "NONE")
        patch_count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
if held_patches:
    sys.exit(f"patches of nets that were not held: {sorted(held_patches)[:20]}")
print(f"eco: {held} nets held as special wiring, {shapes} shapes and {patch_count} patches")

unrouted = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) > 1]
extra = sorted(set(unrouted) - changed)
if extra:
    sys.exit(f"nets without wires that are not on the changed list: {extra[:20]}")
print(f"eco: {len(unrouted)} nets to route")

# Route
design.evalTclString(f"""
set_routing_layers -signal Metal2-Metal3
global_route -allow_congestion -verbose
write_guides {out_dir}/{top}.guide
set_routing_layers -signal Metal1-Metal3
detailed_route -output_drc {out_dir}/drc.rpt -droute_end_iter 30 -verbose 1
""")

unwired = []
for name in sorted(changed):
    wire = block.findNet(name).getWire()
    used = set()
    length = 0
    for box in wire_boxes(wire) if wire is not None else []:
        if box.isVia():
            used.add((box.getTechVia() or box.getVia()).getName())
        else:
            used.add(box.getTechLayer().getName())
            length += max(box.getDX(), box.getDY())
    print(f"eco: {name:40s} {length / 1000:8.1f} um  {' '.join(sorted(used)) or 'no wire'}")
    if not used:
        unwired.append(name)

if unwired:
    sys.exit(f"nets left without wires: {unwired}")
design.writeDb(f"{out_dir}/{top}.odb")
odb.write_def(block, f"{out_dir}/{top}.def")
