#!/usr/bin/env python3
"""Capacitance between VDD and VSS of the kit's decap cells, from ngspice with the kit's models."""
import math
import os
import re
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]
FREQUENCIES = [1e6, 109.714e6]

# Model library section, supply and temperature of each Liberty corner
CORNERS = {
    "typ": ("mos_tt", 1.20, 25),
    "slow": ("mos_ss", 1.08, 125),
    "fast": ("mos_ff", 1.32, -40),
}


def deck(cell, section, volts, celsius):
    osdi = " ".join(os.path.join(KIT, "libs.tech/ngspice/osdi", name) for name in ("psp103.osdi", "psp103_nqs.osdi"))
    models = os.path.join(KIT, "libs.tech/ngspice/models/cornerMOSlv.lib")
    cells = os.path.join(KIT, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    analyses = "\n".join(f"ac lin 1 {frequency} {frequency}\nprint real(frequency) real(i(vsupply)) imag(i(vsupply))"
                         for frequency in FREQUENCIES)
    return f"""* {cell} between VDD and VSS, {section} {volts} V {celsius} C
.lib {models} {section}
.include {cells}
.temp {celsius}
vsupply vdd 0 dc {volts} ac 1
xcell vdd 0 {cell}
.control
pre_osdi {osdi}
{analyses}
.endc
.end
"""


def run(cell, corner):
    section, volts, celsius = CORNERS[corner]
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "decap.cir")
        with open(path, "w") as file:
            file.write(deck(cell, section, volts, celsius))
        result = subprocess.run(["ngspice", "-b", path], capture_output=True, text=True, cwd=folder, timeout=300)
    text = result.stdout + result.stderr
    frequencies = [float(value) for value in re.findall(r"^real\(frequency\)\s*=\s*(\S+)", text, re.M)]
    reals = [float(value) for value in re.findall(r"^real\(i\(vsupply\)\)\s*=\s*(\S+)", text, re.M)]
    imaginaries = [float(value) for value in re.findall(r"^imag\(i\(vsupply\)\)\s*=\s*(\S+)", text, re.M)]
    if result.returncode != 0 or not (len(frequencies) == len(reals) == len(imaginaries) == len(FREQUENCIES)):
        sys.exit(f"{cell} {corner}: ngspice gave no AC current\n{text[-2000:]}")
    rows = []
    for frequency, real, imaginary in zip(frequencies, reals, imaginaries):
        # The source's current is the negative of the cell's
        admittance = complex(-real, -imaginary)
        rows.append((frequency, admittance.imag / (2 * math.pi * frequency)))
    return rows


def main():
    corners = sys.argv[1:] or list(CORNERS)
    unknown = [corner for corner in corners if corner not in CORNERS]
    if unknown:
        sys.exit(f"unknown corner {unknown[0]}")
    print(f"{'cell':16} {'corner':6} {'model':7} {'V':>5} {'C':>5} {'MHz':>9} {'fF':>8}")
    for corner in corners:
        section, volts, celsius = CORNERS[corner]
        for cell in CELLS:
            for frequency, capacitance in run(cell, corner):
                print(f"{cell:16} {corner:6} {section:7} {volts:5.2f} {celsius:5d} {frequency / 1e6:9.3f} {capacitance * 1e15:8.2f}")


if __name__ == "__main__":
    main()
