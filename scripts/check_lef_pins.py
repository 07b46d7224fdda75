#!/usr/bin/env python3
"""Holds the block's LEF abstract to the pin table of the integration notes,
and checks that every signal pin carries the antenna figures the chip needs.

Usage: check_lef_pins.py LEF RST [SECTION]
The pin table is the first one in the notes, or the first one after the
title SECTION.
"""

import re
import sys

TABLE_HEADER = "Pins, in order along the edge"
TOLERANCE = 0.005
ANTENNA = re.compile(r"(ANTENNAPARTIALMETALAREA|ANTENNAPARTIALCUTAREA|ANTENNADIFFAREA|ANTENNAGATEAREA)"
                     r" (\d+\.\d+)(?: LAYER (\S+))? ;$")


def read_lef(path):
    text = open(path).read()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        body = match.group(2)
        ports = "".join(re.findall(r"^    PORT\n(.*?)^    END$", body, re.S | re.M))
        layers = re.findall(r"LAYER (\S+) ;", ports)
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", ports)]
        use = re.search(r"USE (\S+) ;", body).group(1)
        direction = re.search(r"DIRECTION (\S+) ;", body).group(1)
        antenna = []
        unread = []
        for line in body.splitlines():
            line = line.strip()
            if not line.startswith("ANTENNA") or line == "ANTENNAMODEL OXIDE1 ;":
                continue
            figure = ANTENNA.match(line)
            if figure:
                antenna.append(figure.groups())
            else:
                unread.append(line)
        pins.append({"name": match.group(1), "use": use, "direction": direction, "layers": layers,
                     "rects": rects, "antenna": antenna, "unread": unread})
    return width, height, pins


def antenna_failures(pin):
    """What a signal pin lacks of the figures the chip's antenna check reads."""
    name = pin["name"]
    failures = ["%s: antenna line not understood: %s" % (name, line) for line in pin["unread"]]
    kinds = [kind for kind, value, layer in pin["antenna"]]
    metal = {layer for kind, value, layer in pin["antenna"] if kind == "ANTENNAPARTIALMETALAREA"}
    for kind, value, layer in pin["antenna"]:
        if kind.startswith("ANTENNAPARTIAL") and layer is None:
            failures.append("%s: %s without a layer" % (name, kind))
    if pin["direction"] == "INPUT" and kinds.count("ANTENNAGATEAREA") != 1:
        failures.append("%s: input without one ANTENNAGATEAREA" % name)
    if pin["direction"] == "OUTPUT" and kinds.count("ANTENNADIFFAREA") != 1:
        failures.append("%s: output without one ANTENNADIFFAREA" % name)
    for layer in sorted(set(pin["layers"]) - metal):
        failures.append("%s: no ANTENNAPARTIALMETALAREA on its pin layer %s" % (name, layer))
    return failures


def expand(item):
    """Pin names of one table entry, in order along the edge."""
    names = re.findall(r"``([^`]+)``", item)
    if "interleaved with" in item:
        lanes = [expand("``%s``" % name) for name in names]
        return [name for bits in zip(*lanes) for name in bits]
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", names[0])
    if not match:
        return names
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return ["%s[%d]" % (base, bit) for bit in range(first, last + step, step)]


def read_table(path, section=None):
    lines = open(path).read().splitlines()
    first = 0
    if section:
        first = lines.index(section)
    start = next(i for i, line in enumerate(lines) if i > first and TABLE_HEADER in line)
    border = lines[start - 1]
    columns = [match.span() for match in re.finditer(r"=+", border)]
    rows = []
    for line in lines[start + 2:]:
        if line.startswith("="):
            break
        cells = [line[begin:end].strip() for begin, end in columns[:-1]]
        cells.append(line[columns[-1][0]:].strip())
        if cells[0]:
            rows.append(cells)
        else:
            rows[-1][-1] += " " + cells[-1]
    table = []
    for edge, place, layer, first, last, pitch, entries in rows:
        pins = []
        for item in re.split(r",\s*(?=``)", entries):
            pins.extend(expand(item))
        table.append({"edge": edge, "place": place, "layer": layer, "first": float(first),
                      "last": float(last), "pitch": float(pitch), "pins": pins})
    return table


def on_edge(rect, edge, width, height):
    x0, y0, x1, y1 = rect
    position = {"north": (x0 + x1) / 2, "south": (x0 + x1) / 2, "west": (y0 + y1) / 2, "east": (y0 + y1) / 2}
    touches = {"north": abs(y1 - height) < TOLERANCE, "south": abs(y0) < TOLERANCE,
               "west": abs(x0) < TOLERANCE, "east": abs(x1 - width) < TOLERANCE}
    return touches[edge], position[edge]


def main():
    lef_path, rst_path = sys.argv[1:3]
    section = sys.argv[3] if len(sys.argv) > 3 else None
    width, height, pins = read_lef(lef_path)
    table = read_table(rst_path, section)
    failures = []

    signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    by_name = {pin["name"]: pin for pin in signal}
    expected = [name for row in table for name in row["pins"]]
    listed = [pin["name"] for pin in signal]

    for name in sorted(set(expected) - set(listed)):
        failures.append("%s is in the table but not in the LEF" % name)
    for name in sorted(set(listed) - set(expected)):
        failures.append("%s is in the LEF but not in the table" % name)
    common = [name for name in listed if name in set(expected)]
    ordered = [name for name in expected if name in set(listed)]
    for index, (found, wanted) in enumerate(zip(common, ordered)):
        if found != wanted:
            failures.append("pin %d of the LEF is %s, the table has %s there" % (index + 1, found, wanted))
            break

    for row in table:
        place = "%s %s" % (row["edge"], row["place"])
        if abs(row["first"] + (len(row["pins"]) - 1) * row["pitch"] - row["last"]) > TOLERANCE:
            failures.append("%s: %d pins at a pitch of %g do not end at %g" % (
                place, len(row["pins"]), row["pitch"], row["last"]))
        for index, name in enumerate(row["pins"]):
            if name not in by_name:
                continue
            pin = by_name[name]
            if set(pin["layers"]) != {row["layer"]}:
                failures.append("%s is on %s, the table has %s" % (name, ", ".join(pin["layers"]), row["layer"]))
            touches, position = on_edge(pin["rects"][0], row["edge"], width, height)
            wanted = row["first"] + index * row["pitch"]
            if not touches:
                failures.append("%s is not on the %s edge" % (name, row["edge"]))
            elif abs(position - wanted) > TOLERANCE:
                failures.append("%s is at %.3f on the %s edge, the table puts it at %.3f" % (
                    name, position, row["edge"], wanted))

    for pin in signal:
        if pin["direction"] != "INOUT":
            failures.extend(antenna_failures(pin))

    for name in ("VDD", "VSS"):
        supply = [pin for pin in pins if pin["name"] == name]
        if not supply:
            failures.append("supply pin %s is missing" % name)
        elif set(supply[0]["layers"]) != {"TopMetal1"}:
            failures.append("supply pin %s is on %s, not on TopMetal1 only" % (name, ", ".join(supply[0]["layers"])))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("%s: %d signal pins in the order and places of the pin table, with antenna figures, "
          "supply pins on TopMetal1" % (
        lef_path, len(listed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
