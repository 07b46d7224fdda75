"""Writes the antenna check's test layouts: one gate on a long Metal3 wire,
the same gate with a diode on its Metal1, and the same gate with a diode
that only Metal4 joins.

Run: $PYTHON_EXE tests/antenna/make_cases.py OUT_DIR
"""

import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0),
}


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))


def via_stack(cell, layout, x, y, top):
    """Contact and vias from GatPoly or Activ up to the named metal at (x, y)"""
    box(cell, layout, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    stack = [("Metal1", None), ("Metal2", "Via1"), ("Metal3", "Via2"), ("Metal4", "Via3")]
    for metal, via in stack:
        if via:
            box(cell, layout, via, x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        box(cell, layout, metal, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        if metal == top:
            break


def gate(cell, layout):
    """A 0.13 x 0.5 um gate whose poly reaches Metal3 at (0.47, 1.2)"""
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, "GatPoly", 0.405, -0.3, 0.535, 1.0)
    box(cell, layout, "GatPoly", 0.27, 1.0, 0.67, 1.4)
    via_stack(cell, layout, 0.47, 1.2, "Metal3")
    # 100 um of Metal3 gives a ratio of about 300 on Metal3
    box(cell, layout, "Metal3", 0.37, 1.0, 100.47, 1.2)


def diode(cell, layout, x, top):
    """A 1 x 1 um n diffusion joined up to the named metal"""
    box(cell, layout, "Activ", x - 0.5, 4.0, x + 0.5, 5.0)
    via_stack(cell, layout, x, 4.5, top)


def write(path, build):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    build(cell, layout)
    layout.write(path)


def long_wire(cell, layout):
    gate(cell, layout)


def diode_on_metal1(cell, layout):
    gate(cell, layout)
    diode(cell, layout, 0.47, "Metal1")
    box(cell, layout, "Metal1", 0.27, 1.0, 0.67, 4.7)


def diode_on_metal4(cell, layout):
    gate(cell, layout)
    via_stack(cell, layout, 100.27, 1.1, "Metal4")
    diode(cell, layout, 100.27, "Metal1")
    box(cell, layout, "Metal4", 100.07, 0.9, 100.47, 4.7)
    via_stack(cell, layout, 100.27, 4.5, "Metal4")


if __name__ == "__main__":
    out = sys.argv[1]
    write(f"{out}/long_wire.gds", long_wire)
    write(f"{out}/diode_on_metal1.gds", diode_on_metal1)
    write(f"{out}/diode_on_metal4.gds", diode_on_metal4)
