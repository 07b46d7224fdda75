"""Antenna figures of the block's signal pins, for the LEF abstract.

Run from the project root: openroad -python -exit scripts/pin_antenna.py DATABASE CELL_LEF OUT
Each line of OUT is a pin name and one LEF statement for that pin.
"""

import re
import sys
from collections import defaultdict

import odb

# Wire opcodes of odb
RECT_OPCODE = 14
OPERAND_OPCODE = 11


def read_cell_lef(path):
    """Gate and diffusion area of every signal pin of every cell, from the kit's LEF."""
    text = open(path).read()
    figures = {}
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M):
        for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(2), re.S | re.M):
            body = pin.group(2)
            if re.search(r"USE (POWER|GROUND) ;", body):
                continue
            # A pin that reaches its gate on two layers lists the same gate once per layer
            gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA (\S+)", body)]
            diffusion = [float(value) for value in re.findall(r"ANTENNADIFFAREA (\S+)", body)]
            figures[(macro.group(1), pin.group(1))] = (max(gate, default=0.0), max(diffusion, default=0.0))
    return figures


def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    frame = via.getBBox()
    dx = shape.xMin() - frame.xMin()
    dy = shape.yMin() - frame.yMin()
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def wire_rects(wire):
    """Every rectangle of a routed wire with its layer: segments, via boxes and patches."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                yield from via_boxes(shape)
            else:
                yield shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    # The path iterator leaves out RECT patches, and the decoder's getRect has
    # output arguments that Python can't pass, so the four offsets are read
    # from the wire's own data, relative to the last point.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            codes = [wire.getOpcode(index + k) & 0x1F for k in range(4)]
            if codes != [RECT_OPCODE] + [OPERAND_OPCODE] * 3 or x is None:
                raise SystemExit("net %s: patch at %d not readable" % (wire.getNet().getName(), index))
            x0, y0, x1, y1 = (wire.getData(index + k) for k in range(4))
            yield decoder.getLayer(), (x + x0, y + y0, x + x1, y + y1)


def union_area(rects):
    """Area covered by a set of rectangles, overlaps counted once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    database, cell_lef, out_path = sys.argv[1:4]
    cells = read_cell_lef(cell_lef)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    square = block.getDbUnitsPerMicron() ** 2

    lines = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        net = bterm.getNet()

        gate = diffusion = 0.0
        for iterm in net.getITerms():
            key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
            if key not in cells or cells[key] == (0.0, 0.0):
                raise SystemExit("pin %s: %s/%s has no antenna figure in %s" % (name, *key, cell_lef))
            gate += cells[key][0]
            diffusion += cells[key][1]

        shapes = defaultdict(list)
        layers = {}
        rects = [(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if net.getWire() is not None:
            rects.extend(wire_rects(net.getWire()))
        for layer, rect in rects:
            shapes[layer.getName()].append(rect)
            layers[layer.getName()] = layer

        for layer in sorted(layers.values(), key=lambda layer: layer.getNumber()):
            area = union_area(shapes[layer.getName()]) / square
            kind = "CUT" if layer.getType() == "CUT" else "METAL"
            lines.append("%s ANTENNAPARTIAL%sAREA %.4f LAYER %s ;" % (name, kind, area, layer.getName()))
        if bterm.getIoType() == "OUTPUT" and diffusion == 0.0:
            raise SystemExit("output %s has no driver" % name)
        if diffusion > 0.0:
            lines.append("%s ANTENNADIFFAREA %.4f ;" % (name, diffusion))
        if gate > 0.0 or bterm.getIoType() == "INPUT":
            lines.append("%s ANTENNAMODEL OXIDE1 ;" % name)
            lines.append("%s ANTENNAGATEAREA %.4f ;" % (name, gate))

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
