# Writes the [power] sources of a sign-off configuration: a feed point on
# each TopMetal1 supply strap wherever the chip's TopMetal2 straps of the same
# net cross it, every 201.6 um up the block, VDD from y = 61.74 um and VSS
# from y = 162.54 um.
# Usage: openroad -python -exit scripts/feed_points.py DB OUT
import sys

from openroad import Design, Tech

FIRST = {"VDD": 61.74, "VSS": 162.54}
PITCH = 201.6
LAYER = "TopMetal1"


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDefUnits()
    top = block.getDieArea().yMax() / dbu
    text = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        straps = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != LAYER:
                    continue
                if box.getDY() > box.getDX():
                    straps.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
        if not straps:
            sys.exit(f"no {LAYER} straps on {name}")
        heights = []
        y = FIRST[name]
        while y < top:
            heights.append(y)
            y += PITCH
        lines = []
        for y in heights:
            # A strap that pdngen added in a narrow gap may stop short of a crossing.
            crossed = sorted({x for x, bottom, top in straps if bottom <= y <= top})
            points = ", ".join(f'["{LAYER}", {x:.1f}, {y:.2f}]' for x in crossed)
            lines.append(f"    {points},")
        text += [f"sources.{name} = ["] + lines + ["]"]
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(text) + "\n")


main()
