"""Antenna violations of the strict deck's report, one line for each gate.

Run: $PYTHON_EXE scripts/antenna_report.py REPORT.lyrdb GDS TOP
A gate is listed once, with the lowest layer at which its cumulative ratio
breaks the rule, that ratio, and the cell that holds it. The script fails
on any violation, and on a report that lacks one of the deck's rules.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

RULES = (
    ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
    + [f"Ant.{rule}_{layer}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
       for rule in "be"]
    + [f"Ant.{rule}_{layer}" for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2") for rule in "df"]
)
ORDER = {rule: index for index, rule in enumerate(RULES[5:])}


def ratio_tag(rule):
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    metals = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
    vias = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
    return metals.get(layer) or vias.get(layer)


def main(report_path, gds_path, top_name):
    root = ElementTree.parse(report_path).getroot()
    rules = {category.findtext("name") for category in root.iter("category") if category.findtext("name")}
    missing = [rule for rule in RULES if rule not in rules]
    if missing:
        print(f"antenna: the report lacks {', '.join(missing)}")
        return 1

    gates = {}
    for item in root.find("items").iter("item"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        polygon = None
        values = {}
        for value in item.find("values").iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
                continue
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if not match:
                print(f"antenna: unread value {text!r} in {rule}")
                return 1
            values[match.group(1)] = float(match.group(2))
        if polygon is None:
            print(f"antenna: an item of {rule} has no polygon")
            return 1
        tag = ratio_tag(rule)
        ratio = values.get(tag) if tag else None
        key = (cell, polygon)
        if key not in gates or ORDER.get(rule, -1) < ORDER.get(gates[key][0], -1):
            gates[key] = (rule, ratio)

    if not gates:
        print("antenna: no violation")
        return 0

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(top_name)
    for (cell, polygon), (rule, ratio) in sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0)):
        points = [tuple(float(number) for number in point.split(",")) for point in polygon.strip("()").split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        where = cell
        if cell == top_name:
            probe = db.DBox(x - 0.01, y - 0.01, x + 0.01, y + 0.01)
            holders = {layout.cell(instance.cell_index).name for instance in top.each_overlapping_inst(probe)}
            where = ", ".join(sorted(holders)) or top_name
        figure = f"ratio {ratio:.0f}" if ratio is not None else "no ratio"
        print(f"antenna: {rule} {figure} at gate ({x:.2f}, {y:.2f}) in {where}")
    print(f"antenna: {len(gates)} gates break the rule")
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
