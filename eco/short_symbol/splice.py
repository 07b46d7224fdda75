# Copies the routed changed nets from the scratch database into the connected
# one, whose other nets keep their run 23 wires as they are
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import entries, patches, routing  # noqa: E402

connect_dir = os.environ["CONNECT_DIR"]
scratch_dir = os.environ["SCRATCH_DIR"]
out_dir = os.environ["OUT_DIR"]
os.makedirs(out_dir, exist_ok=True)

tech = Tech()
design = Design(tech)
top = design.evalTclString("source flow/settings.tcl; set top")
design.readDb(f"{connect_dir}/{top}.odb")
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
tech_vias = {via.getName(): via for via in block.getTech().getVias()}

scratch_db = odb.dbDatabase.create()
odb.read_db(scratch_db, f"{scratch_dir}/{top}.odb")
scratch = scratch_db.getChip().getBlock()

with open(f"{connect_dir}/changed_nets.txt") as handle:
    changed = handle.read().split()

# The routed nets' patches, in the order of their wires
scratch_nets = entries(f"{scratch_dir}/{top}.def")
missing = [name for name in changed if name not in scratch_nets]
if missing:
    sys.exit(f"changed nets not in the scratch DEF: {missing}")

decoder = odb.dbWireDecoder
total = 0
for name in changed:
    net_patches = patches(scratch_nets[name])
    source = scratch.findNet(name).getWire()
    net = block.findNet(name)
    if net.getWire() is not None:
        sys.exit(f"{name} still has its old wire")
    if source is None:
        sys.exit(f"{name} has no wire in the scratch database")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    reader = decoder()
    reader.begin(source)
    junctions = {}
    length = 0
    last = None
    while True:
        opcode = reader.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode == decoder.PATH:
            encoder.newPath(layers[reader.getLayer().getName()], reader.getWireType())
            last = None
        elif opcode == decoder.JUNCTION:
            encoder.newPath(junctions[reader.getJunctionValue()], reader.getWireType())
            last = None
        elif opcode == decoder.SHORT:
            encoder.newPathShort(junctions[reader.getJunctionValue()], layers[reader.getLayer().getName()],
                                 reader.getWireType())
            last = None
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            if opcode == decoder.POINT:
                x, y = reader.getPoint()
                junctions[reader.getJunctionId()] = encoder.addPoint(x, y)
            else:
                x, y, extension = reader.getPoint_ext()
                junctions[reader.getJunctionId()] = encoder.addPoint(x, y, extension)
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        elif opcode == decoder.TECH_VIA:
            junctions[reader.getJunctionId()] = encoder.addTechVia(tech_vias[reader.getTechVia().getName()])
        elif opcode == decoder.RECT:
            # A patch is encoded against the path's last point.
            if not net_patches:
                sys.exit(f"{name}: more patches in the wire than in the scratch DEF")
            layer, x, y, x1, y1, x2, y2 = net_patches.pop(0)
            if last != (x, y):
                sys.exit(f"{name}: patch at {x} {y} in the DEF, after the point {last} in the wire")
            encoder.addRect(x1, y1, x2, y2)
        elif opcode == decoder.ITERM:
            iterm = reader.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == decoder.BTERM:
            encoder.addBTerm(block.findBTerm(reader.getBTerm().getName()))
        else:
            sys.exit(f"{name}: wire opcode {opcode} is not copied")
    encoder.end()
    if net_patches:
        sys.exit(f"{name}: {len(net_patches)} patches of the scratch DEF not in the wire")
    total += length
    print(f"eco: {name:40s} {length / 1000:8.1f} um copied")

print(f"eco: {len(changed)} nets copied, {total / 1000:.1f} um of wire")

# Each copied net must read in DEF exactly as the router left it.
odb.write_def(block, f"{out_dir}/{top}.def")
spliced_nets = entries(f"{out_dir}/{top}.def")
differ = [name for name in changed if routing(spliced_nets[name]) != routing(scratch_nets[name])]
if differ:
    sys.exit(f"nets whose copied wiring differs from the router's: {differ}")
print(f"eco: {len(changed)} nets equal to the router's wiring in DEF")
design.writeDb(f"{out_dir}/{top}.odb")
