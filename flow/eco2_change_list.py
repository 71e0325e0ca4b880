#!/usr/bin/env python3
"""The ECO's change list for the chip team: spare pins with their nets, nets rerouted, wire by layer, masks."""

import argparse
import math
import re
import sys

WIRE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
GROUP_CELLS = ("nand2", "nor2", "mux2", "inv_a", "inv_b", "buf")
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def fail(message):
    print(f"FAIL eco change list: {message}")
    sys.exit(1)


def routes(path, names):
    """Wire length by layer, in DEF units, of the named nets in a DEF."""
    wanted = set(names)
    found = {}
    units = None
    current = None
    in_nets = False
    for line in open(path):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if re.match(r"^NETS \d+", line):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1) if match.group(1) in wanted else None
            if current is not None:
                found[current] = {"wire": {}}
        if current is None:
            continue
        for layer, body in re.findall(r"(?:ROUTED|NEW) (\S+) (.*?)(?=(?:NEW |;|$))", line):
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body)
            x0 = y0 = None
            length = 0
            for x, y in points:
                x = x0 if x == "*" else int(x)
                y = y0 if y == "*" else int(y)
                if x0 is not None:
                    length += abs(x - x0) + abs(y - y0)
                x0, y0 = x, y
            record = found[current]
            record["wire"][layer] = record["wire"].get(layer, 0) + length
    if units is None:
        fail(f"{path}: no UNITS")
    return found, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="eco_def", required=True)
    parser.add_argument("--fill-log", required=True, help="the fill's log, whose 'changed layers' line it reads")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edits = [line.rstrip("\n").split("\t") for line in open(args.edits)][1:]
    if not edits or any(len(edit) != 4 for edit in edits):
        fail(f"{args.edits}: no edits, or a line without four fields")
    nets = [line.strip() for line in open(args.nets) if line.strip()]
    groups = [line.split() for line in open(args.groups) if line.strip()]
    used = {fields[1]: (fields[0], float(fields[2]), float(fields[3])) for fields in groups if fields[0] != "free"}
    free = [(fields[1], float(fields[2]), float(fields[3])) for fields in groups if fields[0] == "free"]
    if len(used) != 3:
        fail(f"{args.groups}: {len(used)} groups used, expected three")

    changed = None
    for line in open(args.fill_log):
        match = re.match(r"^changed layers: (.*)$", line.strip())
        if match:
            changed = match.group(1).split()
    if changed is None:
        fail(f"{args.fill_log}: no 'changed layers' line")

    base, units = routes(args.base_def, nets)
    eco, _ = routes(args.eco_def, nets)
    missing = [name for name in nets if name not in eco]
    if missing:
        fail(f"{args.eco_def}: no routes for {', '.join(missing)}")

    lines = [f"Release 1.4 ECO, {args.outline} outline: REVISION at byte offset 0x20 on spare gates",
             "", "Spare groups used"]
    for name, (role, x, y) in sorted(used.items()):
        lines.append(f"  {name:10s} {role:9s} at ({x:.2f}, {y:.2f}) um")
    lines += ["", "Pin changes (cell, pin, net before, net after)"]
    for cell, pin, before, after in edits:
        lines.append(f"  {cell:18s} {pin:3s} {before:22s} {after}")
    lines += ["", f"Nets rerouted or added: {len(nets)}"]
    header = "  {:24s}".format("net") + "".join(f"{layer:>10s}" for layer in WIRE_LAYERS[:5]) + "   (um, before -> after)"
    lines.append(header)
    totals_before = {}
    totals_after = {}
    for name in nets:
        row = f"  {name:24s}"
        for layer in WIRE_LAYERS[:5]:
            before = base.get(name, {"wire": {}})["wire"].get(layer, 0) / units
            after = eco[name]["wire"].get(layer, 0) / units
            totals_before[layer] = totals_before.get(layer, 0) + before
            totals_after[layer] = totals_after.get(layer, 0) + after
            row += f"{before:5.0f}>{after:<4.0f}" if before or after else f"{'':10s}"
        lines.append(row)
    lines.append("  {:24s}".format("all") + "".join(f"{totals_before[layer]:5.0f}>{totals_after[layer]:<4.0f}"
                                                    for layer in WIRE_LAYERS[:5]))
    lines += ["", f"Layers changed ({len(changed)} masks): {' '.join(changed)}"]
    frozen = [layer for layer in list(VIA_LAYERS) + list(WIRE_LAYERS) if layer not in changed]
    lines.append(f"Layers unchanged: {' '.join(sorted(frozen))}, and every base layer")
    lines += ["", "Spare cells left in the groups used"]
    used_cells = {cell for cell, _, _, _ in edits}
    for name, (role, x, y) in sorted(used.items()):
        left = [suffix for suffix in GROUP_CELLS if f"{name}_{suffix}" not in used_cells]
        lines.append(f"  {name:10s} {' '.join(left) if left else 'none'}")
    lines += ["", "Free spare groups nearest the register block (for the next stepping)"]
    local = next((x, y) for role, x, y in used.values() if role == "local")
    for name, x, y in sorted(free, key=lambda group: math.hypot(group[1] - local[0], group[2] - local[1]))[:6]:
        lines.append(f"  {name:10s} at ({x:.2f}, {y:.2f}) um, {math.hypot(x - local[0], y - local[1]):.0f} um from the local group")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
