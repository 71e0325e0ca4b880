#!/usr/bin/env python3
"""Utilization of the core in a DEF as the floorplan counts it: standard cells (fill and decoupling cells left
out) and macros over the core, which is the die less the margins of the layout settings."""

import argparse
import os
import re
import sys

SPACERS = re.compile(r"^sg13g2_(fill|decap)_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_margins(path):
    margins = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+core_margin_([xy])\s+([0-9.]+)", line)
            if match:
                margins[match.group(1)] = float(match.group(2))
    return margins.get("x"), margins.get("y")


def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        die = tuple(map(int, match.groups()))
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x, y, x + count_x * step_x, y + max(count_y * step_y, 1)))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                components.append(words[2])
    return units, die, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")]
                      + [os.path.join(srams, f"RM_IHPSG13_1P_512x{width}_c2_bm_bist.lef") for width in (32, 64)])

    units, die, rows, components = read_def(arguments.def_file)
    margin_x, margin_y = read_margins(arguments.settings)
    if not units or not die or not rows or not components or margin_x is None or margin_y is None:
        print(f"FAIL core utilization: {arguments.def_file} lacks units, die, rows or components "
              f"({units}, {die}, {len(rows)} rows, {len(components)} components), or the settings lack the margins")
        return 1
    unknown = sorted({master for master in components if master not in sizes})
    if unknown:
        print(f"FAIL core utilization: no LEF size for {', '.join(unknown[:5])}")
        return 1

    core_width = (die[2] - die[0]) / units - 2 * margin_x
    core_height = (die[3] - die[1]) / units - 2 * margin_y
    cells = sum(sizes[master][0] * sizes[master][1] for master in components
                if not SPACERS.match(master) and not master.startswith("RM_"))
    macros = sum(sizes[master][0] * sizes[master][1] for master in components if master.startswith("RM_"))
    count = sum(1 for master in components if not SPACERS.match(master) and not master.startswith("RM_"))
    spacers = sum(1 for master in components if SPACERS.match(master))
    utilization = 100 * (cells + macros) / (core_width * core_height)
    print(f"PASS core utilization: {utilization:.2f} % ({count} standard cells {cells:.0f} um2, "
          f"macros {macros:.0f} um2, core {core_width:.2f} x {core_height:.2f} um; "
          f"{spacers} fill and decoupling cells left out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
