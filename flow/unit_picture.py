#!/usr/bin/env python3
"""Placement picture with the units marked: each register in its unit's colour, other cells grey, macros and
halos outlined. Writes SVG; the Makefile turns it into PNG."""

import argparse
import os
import re

COLOURS = {
    "u_input": "#1f77b4", "u_pilots": "#aec7e8", "u_smoother": "#ff7f0e", "u_noise": "#ffbb78",
    "u_grid": "#2ca02c", "u_buffer": "#98df8a", "u_sequencer": "#d62728", "u_pair_interp": "#9467bd",
    "u_time_interp": "#c5b0d5", "u_combiner": "#8c564b", "u_demapper": "#e377c2", "u_output": "#f7b6d2",
    "u_axil_regs": "#17becf", "u_bist": "#bcbd22",
}
SPACERS = re.compile(r"sg13g2_(fill|decap)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    blockages = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)][:4]
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and "(" in statement:
                at = statement.index("(")
                components.append((statement[1].replace("\\", ""), statement[2], int(statement[at + 1]) / units,
                                   int(statement[at + 2]) / units, statement[at + 4]))
            elif section == "BLOCKAGES" and "RECT" in statement and "PLACEMENT" in statement:
                at = statement.index("RECT")
                numbers = [int(word) / units for word in statement[at:] if re.fullmatch(r"-?\d+", word)]
                blockages.append(numbers[:4])
            statement = []
    return die, components, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1400)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")]
                      + [os.path.join(srams, f"RM_IHPSG13_1P_512x{bits}_c2_bm_bist.lef") for bits in (32, 64)])
    die, components, blockages = read_def(arguments.def_file)
    if not die or not components:
        raise SystemExit(f"unit_picture: {arguments.def_file} has no die or no placed components")

    scale = arguments.width / (die[2] - die[0])
    legend_height = 60
    height = (die[3] - die[1]) * scale

    def box(x0, y0, x1, y1):
        return (f'x="{(x0 - die[0]) * scale:.1f}" y="{legend_height + (die[3] - y1) * scale:.1f}" '
                f'width="{max((x1 - x0) * scale, 0.6):.1f}" height="{max((y1 - y0) * scale, 0.6):.1f}"')

    shapes = []
    counts = {unit: 0 for unit in COLOURS}
    for blockage in blockages:
        shapes.append(f'<rect {box(*blockage)} fill="#eeeeee" stroke="none"/>')
    for name, master, x, y, orient in components:
        if SPACERS.match(master) or master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, tall = tall, width
        if master.startswith("RM_"):
            shapes.append(f'<rect {box(x, y, x + width, y + tall)} fill="#555555" stroke="black"/>')
            continue
        unit = name.split(".")[0]
        registered = "_DFF" in name or "_SDFF" in name or "_DLATCH" in name
        if registered and unit in COLOURS:
            counts[unit] += 1
            shapes.append(f'<rect {box(x, y, x + width, y + tall)} fill="{COLOURS[unit]}"/>')
        else:
            shapes.insert(len(blockages), f'<rect {box(x, y, x + width, y + tall)} fill="#c8c8c8"/>')

    legend = [f'<text x="4" y="16" font-family="DejaVu Sans" font-size="14">{arguments.title}</text>']
    for index, (unit, colour) in enumerate(COLOURS.items()):
        column, row = index % 7, index // 7
        x, y = 4 + column * (arguments.width / 7), 30 + row * 16
        legend.append(f'<rect x="{x:.0f}" y="{y - 10:.0f}" width="10" height="10" fill="{colour}"/>')
        legend.append(f'<text x="{x + 14:.0f}" y="{y:.0f}" font-family="DejaVu Sans" font-size="12">'
                      f'{unit[2:]} ({counts[unit]})</text>')
    with open(arguments.out, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" '
                     f'height="{legend_height + height:.0f}">\n<rect width="100%" height="100%" fill="white"/>\n')
        handle.write("\n".join(legend + shapes))
        handle.write("\n</svg>\n")
    print(f"wrote {arguments.out}: {sum(counts.values())} registers of {len(COLOURS)} units marked")


if __name__ == "__main__":
    main()
