# Picture of a placed database: each bin coloured by the unit that holds
# most of its cell area and shaded by its density, SRAMs in grey.
# Usage: openroad -python -exit scripts/placement_map.py DB PNG [BIN_UM]
import struct
import sys
import zlib
from collections import defaultdict

from openroad import Design, Tech

UNIT_COLOURS = {
    "u_canceller": (220, 60, 60),
    "u_tx_return": (240, 150, 40),
    "u_framer": (150, 80, 200),
    "u_fft": (40, 120, 220),
    "u_ifft": (40, 190, 200),
    "u_chan_est": (60, 170, 70),
    "u_equalizer": (200, 200, 40),
    "u_remod": (230, 90, 180),
    "u_scheduler": (120, 120, 120),
    "u_apb_regs": (120, 70, 30),
    "spare": (0, 0, 0),
}
OTHER = (170, 170, 220)
SRAM = (90, 90, 90)


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("spare_"):
        return "spare"
    for unit in UNIT_COLOURS:
        if head.startswith(unit):
            return unit
    return "other"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1:3]
    bin_size = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDefUnits()
    die = block.getDieArea()
    columns = int(die.dx() / dbu / bin_size) + 1
    rows = int(die.dy() / dbu / bin_size) + 1
    area = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            srams.append(box)
            continue
        if not master.isCore() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        key = (int(x / bin_size), int(y / bin_size))
        cell_area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
        area[key] += cell_area
        by_unit[key][unit_of(inst.getName())] += cell_area
    pixels = bytearray([255] * columns * rows * 3)
    for (column, row), total in area.items():
        density = min(1.0, total / (bin_size * bin_size))
        unit = max(by_unit[(column, row)].items(), key=lambda item: item[1])[0]
        colour = UNIT_COLOURS.get(unit, OTHER)
        shade = [int(255 - density * (255 - channel)) for channel in colour]
        offset = ((rows - 1 - row) * columns + column) * 3
        pixels[offset:offset + 3] = bytes(shade)
    for box in srams:
        for column in range(int(box.xMin() / dbu / bin_size), int(box.xMax() / dbu / bin_size) + 1):
            for row in range(int(box.yMin() / dbu / bin_size), int(box.yMax() / dbu / bin_size) + 1):
                if 0 <= column < columns and 0 <= row < rows:
                    offset = ((rows - 1 - row) * columns + column) * 3
                    pixels[offset:offset + 3] = bytes(SRAM)
    write_png(picture, columns, rows, pixels)
    core = block.getCoreArea()
    free = core.dx() * core.dy() / dbu / dbu - sum((box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) for box in srams) / dbu / dbu
    print(f"{picture}: {columns} x {rows} bins of {bin_size} um, cells {sum(area.values()):.0f} um2, "
          f"{100 * sum(area.values()) / free:.1f}% of the core outside the SRAMs")
    for unit in sorted(set(UNIT_COLOURS) | {"other"}):
        total = sum(units.get(unit, 0.0) for units in by_unit.values())
        print(f"  {unit:12s} {total:9.0f} um2 colour {UNIT_COLOURS.get(unit, OTHER)}")


main()
