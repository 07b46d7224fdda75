"""Hold a placed database and the flow's settings to the floorplan and scan targets.

Run from the project root: openroad -python -exit scripts/check_floorplan.py DATABASE
"""

import os
import re
import sys

import odb
from openroad import Design, Tech

SETTINGS = "flow/settings.tcl"
SRAM_SLOTS = {
    "u_rxbuf0": (1, "north"),
    "u_rxbuf1": (1, "south"),
    "u_pilots": (2, "north"),
    "u_weights": (2, "south"),
    "u_txbuf0": (3, "north"),
    "u_txbuf1": (3, "south"),
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def bus(name, high):
    return [f"{name}[{bit}]" for bit in range(high, -1, -1)]


def interleave(first, second, high):
    return [name for bit in range(high, -1, -1) for name in (f"{first}[{bit}]", f"{second}[{bit}]")]


# Pin order along each edge: west to east on north and south, south to north on west and east
RECEIVE = ["rx_clk", "rx_valid", "rx_sym_start"] + bus("rx_guard", 1) + interleave("rx_i", "rx_q", 11)
TRANSMIT = ["tx_sym_start", "tx_valid"] + interleave("tx_i", "tx_q", 11) + ["tx_clk"]
CLOCKS = ["osc_a_clk", "osc_b_clk", "scan_clk"]
WEST = (bus("scan_in", 7) + ["scan_en", "scan_mode", "core_rst_n", "apb_pslverr", "apb_pready"]
        + bus("apb_prdata", 31) + bus("apb_pwdata", 31) + bus("apb_paddr", 11)
        + ["apb_pwrite", "apb_penable", "apb_psel", "apb_presetn", "pclk"])
EAST = bus("scan_out", 7)


def read_settings(path):
    """The flow's 'set NAME VALUE' lines, with braced values joined."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\"[^\"]*\"|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}\"").split() if match.group(2)[0] == "{" else match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print(f"{'pass' if passed else 'FAIL'}  {name}{'  ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def main():
    settings = read_settings(SETTINGS)
    # A derivative's settings replace some of the base ones, as in the flow.
    derivative = read_settings(os.environ["DERIVATIVE_SETTINGS"]) if os.environ.get("DERIVATIVE_SETTINGS") else {}
    settings.update(derivative)
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDefUnits()
    um = lambda value: value / dbu
    result = Checker()

    core = block.getCoreArea()
    die = block.getDieArea()
    core_x0, core_y0, core_x1, core_y1 = (um(v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0
    middle = (core_x0 + core_x1) / 2

    # Outline
    aspect = core_width / core_height
    if "die_size" in derivative:
        # A derivative is held to its own outline instead of the 4:1 strip.
        die_width, die_height = (float(value) for value in settings["die_size"])
        found = (um(block.getDieArea().xMax() - block.getDieArea().xMin()), um(block.getDieArea().yMax() - block.getDieArea().yMin()))
        result.check("outline of the derivative", abs(found[0] - die_width) < 0.01 and abs(found[1] - die_height) < 0.01,
                     f"die {found[0]:.2f} x {found[1]:.2f} um, {found[0] * found[1]:.0f} um2, core {aspect:.2f}:1")
    else:
        result.check("outline is a 4:1 strip", 3.5 <= aspect <= 4.5, f"{core_width:.1f} x {core_height:.1f} um, {aspect:.2f}:1")

    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["sram_master"]]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
    macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in srams)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["utilization"])
    result.check("utilization within 10 points above the starting figure",
                 target - 0.02 <= utilization <= target + 0.10,
                 f"{100 * utilization:.1f}% placed, {100 * target:.0f}% at the start")

    # SRAMs
    result.check("six SRAMs", len(srams) == len(SRAM_SLOTS), f"{len(srams)} found")
    boxes = {}
    columns = {}
    grid = tech.getDB().getTech().getManufacturingGrid()
    for inst in srams:
        wrapper = re.split(r"[./]", inst.getName())[0]
        box = inst.getBBox()
        x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
        boxes[inst.getName()] = (x0, y0, x1, y1)
        if wrapper not in SRAM_SLOTS:
            result.check(f"{inst.getName()} has a slot", False)
            continue
        column, side = SRAM_SLOTS[wrapper]
        columns.setdefault(column, set()).add(round(x0, 3))
        orientation = inst.getOrient()
        expected = "R0" if side == "north" else "MX"
        result.check(f"{wrapper} orientation {expected}", orientation == expected, orientation)
        flush = abs(y1 - core_y1) < 0.01 if side == "north" else abs(y0 - core_y0) < 0.01
        result.check(f"{wrapper} flush with the {side} core edge", flush, f"y {y0:.2f} to {y1:.2f}")
        pin = inst.findITerm("A_ADDR[0]").getBBox()
        pin_y = um(pin.yMin() + pin.yMax()) / 2
        faces = abs(pin_y - (y0 if side == "north" else y1)) < 1.0
        result.check(f"{wrapper} pins face the channel", faces, f"A_ADDR[0] at y {pin_y:.2f}")
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        result.check(f"{wrapper} on the manufacturing grid", on_grid)
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        result.check(f"{wrapper} fixed", fixed, inst.getPlacementStatus())
    for column, xs in sorted(columns.items()):
        result.check(f"column {column} stacks its pair", len(xs) == 1, ", ".join(f"{x:.2f}" for x in sorted(xs)))

    column_x = {column: min(xs) for column, xs in columns.items()}
    sram_width = um(srams[0].getMaster().getWidth()) if srams else 0
    sram_height = um(srams[0].getMaster().getHeight()) if srams else 0
    if len(column_x) == 3:
        gap_12 = column_x[2] - column_x[1] - sram_width
        gap_23 = column_x[3] - column_x[2] - sram_width
        gap_middle = (column_x[1] + sram_width + column_x[2]) / 2
        gap = float(settings["column_gap"])
        second_gap = float(settings.get("second_gap", gap))
        result.check("column gaps", abs(gap_12 - gap) < 1 and abs(gap_23 - second_gap) < 1, f"{gap_12:.2f} and {gap_23:.2f} um")
        if "middle_gap_center" in settings:
            planned = core_x0 + float(settings["middle_gap_center"])
            result.check("middle gap where the settings put it", abs(gap_middle - planned) < 1, f"{gap_middle:.2f} um against {planned:.2f}")
        else:
            result.check("middle gap at the middle of the strip", abs(gap_middle - middle) < 1, f"{gap_middle:.2f} um against {middle:.2f}")
        result.check("west region wider than the east", column_x[1] - core_x0 > core_x1 - column_x[3] - sram_width)
    channel = core_height - 2 * sram_height
    result.check("central channel", channel >= float(settings["channel_target"]), f"{channel:.2f} um")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    result.check("no SRAM overlaps another", not overlaps, str(overlaps) if overlaps else "")
    inside = all(core_x0 <= x0 and x1 <= core_x1 and core_y0 <= y0 and y1 <= core_y1 for x0, y0, x1, y1 in boxes.values())
    result.check("SRAMs inside the core", inside)

    # Keep-outs
    halo = float(settings["sram_halo"])
    pin_halo = float(settings["sram_halo_pin_side"])
    keepouts = []
    for name, (x0, y0, x1, y1) in boxes.items():
        if abs(y1 - core_y1) < 0.01:
            keepouts.append((name, x0 - halo, y0 - pin_halo, x1 + halo, y1))
        else:
            keepouts.append((name, x0 - halo, y0, x1 + halo, y1 + pin_halo))
    intruders = []
    for inst in cells:
        box = inst.getBBox()
        x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
        for name, kx0, ky0, kx1, ky1 in keepouts:
            if x0 < kx1 and kx0 < x1 and y0 < ky1 and ky0 < y1:
                intruders.append(f"{inst.getName()} in {name}")
    result.check("keep-outs around the SRAMs are free of cells", not intruders,
                 f"{len(intruders)} cells, first {intruders[:3]}" if intruders else f"{halo:g} um, {pin_halo:g} um on the pin edge")
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    result.check("every cell placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else f"{len(cells)} cells")

    # Pins
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not shapes:
            result.check(f"port {bterm.getName()} placed", False)
            continue
        box = shapes[0]
        x, y = um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
        edge = min((abs(y - um(die.yMax())), "north"), (abs(y - um(die.yMin())), "south"),
                   (abs(x - um(die.xMin())), "west"), (abs(x - um(die.xMax())), "east"))[1]
        name = bterm.getName().replace("\\[", "[").replace("\\]", "]")
        pins[name] = (edge, x, y, box.getTechLayer().getName())

    def check_group(label, names, edge, layer, region=None):
        missing = [name for name in names if name not in pins]
        result.check(f"{label} ports present", not missing, f"missing {missing[:4]}" if missing else "")
        present = [name for name in names if name in pins]
        wrong = [name for name in present if pins[name][0] != edge]
        result.check(f"{label} on the {edge} edge", not wrong, f"{wrong[:4]}" if wrong else "")
        along = [pins[name][1] if edge in ("north", "south") else pins[name][2] for name in present]
        result.check(f"{label} in order", along == sorted(along) and len(set(along)) == len(along))
        layers = {pins[name][3] for name in present}
        result.check(f"{label} on {layer}", layers == {layer}, ", ".join(sorted(layers)))
        if region:
            low, high, where = region
            outside = [name for name, position in zip(present, along) if not low <= position <= high]
            result.check(f"{label} at the {where}", not outside, f"{outside[:4]}" if outside else f"{min(along):.0f} to {max(along):.0f} um")

    vertical = settings["pin_layer_vertical"]
    horizontal = settings["pin_layer_horizontal"]
    if len(column_x) == 3:
        check_group("receive port", RECEIVE, "north", vertical, (core_x0, column_x[1], "west end"))
        check_group("transmit port", TRANSMIT, "south", vertical, (column_x[3], core_x1, "east end"))
        check_group("clock ports", CLOCKS, "north", vertical, (column_x[1] + sram_width, column_x[2], "middle gap"))
    check_group("APB, reset and test ports", WEST, "west", horizontal)
    check_group("scan outputs", EAST, "east", horizontal)
    listed = set(RECEIVE + TRANSMIT + CLOCKS + WEST + EAST)
    extra = sorted(set(pins) - listed)
    result.check("every port has a place in the plan", not extra, f"{extra[:4]}" if extra else f"{len(pins)} ports")

    # Layers
    result.check("signal routing on Metal2 to Metal5",
                 settings["min_routing_layer"] == "Metal2" and settings["max_routing_layer"] == "Metal5",
                 f"{settings['min_routing_layer']} to {settings['max_routing_layer']}")
    high_pins = [name for name, (_, _, _, layer) in pins.items() if layer not in SIGNAL_LAYERS]
    result.check("signal ports on Metal1 to Metal5", not high_pins, f"{high_pins[:4]}" if high_pins else "")
    top_metal2 = 0
    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layer = via.getTopLayer() if via else None
                else:
                    layer = shape.getTechLayer()
                if layer is not None and layer.getName() == "TopMetal2":
                    top_metal2 += 1
    result.check("TopMetal2 left empty", top_metal2 == 0, f"{top_metal2} shapes" if top_metal2 else "")
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = set()
        if bterm:
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        result.check(f"{name} pins on {settings['top_layer']}", layers == {settings["top_layer"]}, ", ".join(sorted(layers)))
    for inst in srams:
        open_supplies = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                         if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
        result.check(f"{inst.getName()} supplies on the grid", not open_supplies, str(open_supplies) if open_supplies else "")

    # Scan
    flops = [inst for inst in cells if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    result.check("every flop is a scan flop", not plain and flops, f"{len(plain)} plain of {len(flops)}" if plain else f"{len(flops)} scan flops")
    scan_enable = block.findNet("scan_en")

    def source_net(net):
        while net is not None:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
                return net
            inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
        return net

    stray = [inst.getName() for inst in flops if source_net(inst.findITerm("SCE").getNet()) != scan_enable]
    result.check("every scan enable on scan_en", not stray, f"{len(stray)} off, first {stray[:3]}" if stray else "")
    stitched = [inst for inst in flops if inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        print("note  scan chains are not stitched yet")
    else:
        result.check("every scan input stitched", len(stitched) == len(flops), f"{len(stitched)} of {len(flops)}")

    print(f"{result.failures} failed")
    sys.exit(1 if result.failures else 0)


main()
