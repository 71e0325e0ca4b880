#!/usr/bin/env python3
"""Tables of two layouts side by side, from their builds and sign-off runs: by default the requirement's and the
compact outline; with --labels and --*-base also release 1.4's ECO layout against the 122.88 MHz grade, where the
ECO's floorplan, routes, cells and clock trees are those of its base build"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
import pnr_log  # noqa: E402

OUTLINES = ("requirement", "compact")
# Column titles of the two layouts; --labels changes them
LABELS = {"requirement": "Requirement", "compact": "Compact"}
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
RAILS = ("VDD", "VSS")
CORNERS = ("slow", "fast")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise LookupError(f"{path}: cannot be read ({error.strerror})")


def read_json(path):
    try:
        report = json.loads(read(path))
    except ValueError as error:
        raise LookupError(f"{path}: not JSON ({error})")
    if not isinstance(report, dict):
        raise LookupError(f"{path}: not a report")
    return report


def search(pattern, text, path, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise LookupError(f"{path}: no {what}")
    return match


def number(value, path, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise LookupError(f"{path}: no number for {what}")
    return value


def check_items(report, check):
    return {item.get("name"): item for item in report.get("checks", {}).get(check, {}).get("items", [])}


# Sign-off run
def read_signoff(folder):
    path = folder / "report.json"
    report = read_json(path)
    names = ["die_width_um", "die_height_um", "die_area_um2", "core_width_um", "core_height_um", "core_area_um2",
             "utilisation_pct", "placed_cells", "cell_area_um2", "macro_area_um2", "wire_length_um", "vias",
             "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "clock_skew_ns",
             "clock_latency_ns", "port_skew_ns", "setup_slack_ns", "hold_slack_ns"]
    names += [f"wire_length_{layer}_um" for layer in LAYERS]
    figures = {name: number(report.get("figures", {}).get(name), path, name) for name in names}
    figures["die_area_mm2"] = figures["die_area_um2"] / 1e6
    figures["core_area_mm2"] = figures["core_area_um2"] / 1e6
    figures["core_aspect"] = figures["core_width_um"] / figures["core_height_um"]
    # Setup and hold of each mode at each corner, and the state of the physical checks
    for name, value in report.get("figures", {}).items():
        if re.fullmatch(r"(setup|hold)_slack_(func|shift)_\w+_ns", name):
            figures[name] = number(value, path, name)
    figures["timing views"] = tuple(sorted(name for name in figures if re.fullmatch(r"(setup|hold)_slack_(func|shift)_\w+_ns", name)))
    if len(figures["timing views"]) != 12:
        raise LookupError(f"{path}: {len(figures['timing views'])} mode and corner slacks, not 12")
    for check in ("drc", "lvs", "antenna", "routing", "equiv", "rtl", "bench", "gatesim"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if not isinstance(status, str):
            raise LookupError(f"{path}: no status of the check {check}")
        figures[f"check {check}"] = status.upper()
    for name in ("drc_violations", "router_violations"):
        figures[name] = number(report.get("figures", {}).get(name), path, name)
    figures["verdict"] = report.get("verdict")
    if not isinstance(figures["verdict"], str) or not figures["verdict"]:
        raise LookupError(f"{path}: no verdict")

    items = check_items(report, "ir")
    for rail in RAILS:
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", items.get(f"drop/{rail}", {}).get("text", ""))
        if not match:
            raise LookupError(f"{path}: no IR drop of {rail}")
        drop, limit, millivolts = map(float, match.groups())
        figures.update({f"{rail} drop pct": drop, f"{rail} limit pct": limit, f"{rail} drop mv": millivolts})

    text = check_items(report, "power").get("total", {}).get("text", "")
    match = re.search(r" corner (\S+)$", text)
    if not match:
        raise LookupError(f"{path}: no corner of the workload power")
    figures["power corner"] = match.group(1)
    return figures


# Density run on the filled GDS: each layer's density from the kit's deck, and the rules that fail
def read_density(folder):
    path = folder / "report.json"
    report = read_json(path)
    items = check_items(report, "drc")
    if not items:
        raise LookupError(f"{path}: no DRC section")
    failing = [name.removeprefix("rule/") + (" (pending)" if item.get("pending") else "")
               for name, item in items.items() if item.get("status") == "fail"]
    figures = {"density violations": number(report.get("figures", {}).get("drc_violations"), path, "drc_violations"),
               "density failing": ", ".join(failing) or "none"}

    path = folder / "drc" / "density.log"
    layers = {}
    for match in re.finditer(r"(\w+)\s+Density % =\s*([\d.]+)%\s+\[([^]]*)\]", read(path)):
        limits = dict(re.findall(r"(Min|Max) = ([\d.]+)%", match.group(3)))
        if not limits:
            raise LookupError(f"{path}: no density limits of {match.group(1)}")
        layers[match.group(1)] = (float(match.group(2)), limits)
    if not layers:
        raise LookupError(f"{path}: no layer densities")
    figures["density layers"] = layers
    figures["density layer names"] = tuple(layers)
    return figures


def read_floorplan(build):
    path = build / "logs" / "floorplan.log"
    match = search(r"^cells \d+ um2, macros \d+ um2, utilization ([\d.]+) %$", read(path), path, "starting utilization")
    return {"start utilization": float(match.group(1))}


def read_global_route(build):
    path = build / "logs" / "global_route.log"
    text = read(path)
    overflow = [match.groups() for match in pnr_log.ROUTE_OVERFLOW.finditer(text)]
    if len(overflow) != 2:
        raise LookupError(f"{path}: {len(overflow)} overflow lines, not two (after the routes and after hold repair)")
    area = pnr_log.TIGHTEST_AREA.search(text)
    if not area:
        raise LookupError(f"{path}: no tightest area")
    return {"routes edges": overflow[0][0], "routes tracks": overflow[0][1],
            "hold edges": overflow[1][0], "hold tracks": overflow[1][1],
            "tightest area": "({}, {}) to ({}, {})".format(*area.groups()[:4]),
            "tightest fill": area.group(5), "die over capacity": area.group(6)}


def read_cells(build):
    path = build / "synth" / "cells.txt"
    text = read(path)
    figures = {}
    for name in ("logic cells", "buffers", "tie cells", "registers", "macros"):
        figures[f"synth {name}"] = int(search(rf"^{name}\s+(\d+)$", text, path, name).group(1))
    figures["synth area"] = float(search(r"^standard cell area\s+([\d.]+) um2$", text, path, "cell area").group(1))

    path = build / "logs" / "final.log"
    match = search(r"^final: \d+ standard cells, \d+ um2 \(([^)]*)\)$", read(path), path, "cell count")
    # The final stage lists only the kinds that it found
    kinds = dict(re.findall(r"(\w+) (\d+)", match.group(1)))
    for kind in ("inverter", "buffer", "delay", "diode"):
        figures[f"final {kind}"] = int(kinds.get(kind, 0))
    return figures


def read_spares_decap(build):
    path = build / "logs" / "spares_decap.log"
    text = read(path)
    match = search(r"^spare cells: (\d+) groups of (\d+) cells \((\d+) cells, (\d+) um2, ([\d.]+) % of the \d+ um2 "
                   r"of standard cells\), pitch (\d+) um", text, path, "spare cell line")
    figures = dict(zip(["spare groups", "spare size", "spare cells", "spare area", "spare share", "spare pitch"],
                       map(float, match.groups())))
    figures["spare reach"] = float(search(r"^spare cells placed: every standard cell within (\d+) um of a group$",
                                          text, path, "spare cell reach").group(1))
    match = search(r"^decoupling cells: (.+), (\d+) um2, leakage ([\d.]+) uW at the typical corner$", text, path,
                   "decoupling cell line")
    counts = [int(count) for count in re.findall(r"\S+ (\d+)", match.group(1))]
    if not counts:
        raise LookupError(f"{path}: no decoupling cell counts")
    figures.update({"decap cells": sum(counts), "decap area": float(match.group(2)),
                    "decap leakage": float(match.group(3))})
    return figures


def read_clocks(base, build):
    path = base / "logs" / "clock_tree.log"
    figures = {}
    clocks = []
    for line in read(path).splitlines():
        if match := pnr_log.CLOCK_NET.search(line):
            clocks.append(match.group(1))
        elif (match := pnr_log.CLOCK_DEPTH.search(line)) and clocks:
            figures[f"{clocks[-1]} levels"] = "{} to {}".format(*match.groups())
    for clock in clocks:
        if f"{clock} levels" not in figures:
            raise LookupError(f"{path}: no tree levels of {clock}")
    if not clocks:
        raise LookupError(f"{path}: no clock trees")
    figures["clocks"] = tuple(sorted(clocks))

    path = build / "logs" / "clock_figures.log"
    text = read(path)
    for clock in clocks:
        for corner in CORNERS:
            match = search(rf"^clock {re.escape(clock)}\s+{corner}\s+\d+ registers: insertion delay ([\d.]+) to "
                           r"([\d.]+) ns, mean ([\d.]+) ns, skew ([\d.]+) ns$", text, path,
                           f"insertion delay of {clock} at {corner}")
            figures[f"{clock} {corner} delay"] = "{} to {}, mean {}".format(*match.groups()[:3])
            figures[f"{clock} {corner} skew"] = match.group(4)
    return figures


def read_worst_endpoints(build):
    path = build / "worst_endpoints.rst"
    lines = read(path).splitlines()
    figures = {}
    for check in ("setup", "hold"):
        titles = [index for index, line in enumerate(lines) if re.fullmatch(rf"{check.title()}, \S+", line)]
        if not titles:
            raise LookupError(f"{path}: no {check} table")
        borders = [index for index in range(titles[0] + 1, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[index])]
        if len(borders) < 3:
            raise LookupError(f"{path}: the {check} table is not closed")
        spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
        rows = []
        for line in lines[borders[1] + 1:borders[2]]:
            cells = [line[start:end].strip() for start, end in spans[:-1]] + [line[spans[-1][0]:].strip()]
            if len(cells) != 5 or not re.fullmatch(r"[+-]\d+\.\d+", cells[1]):
                raise LookupError(f"{path}: {check} row not parsed: {line.strip()}")
            rows.append([cells[0], cells[1], cells[2], cells[4]])
        if [row[0] for row in rows] != [str(rank) for rank in range(1, 11)]:
            raise LookupError(f"{path}: the {check} table does not rank ten endpoints")
        figures[f"worst {check}"] = rows
        figures[f"worst {check} corner"] = lines[titles[0]].split(", ")[1]
    return figures


def read_idle(build):
    path = build / "idle" / "report.txt"
    text = read(path)
    groups = {match.group(1): float(match.group(2)) for match in
              re.finditer(r"^(\S.*?)\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)$", text, re.MULTILINE)}
    if "Total" not in groups:
        raise LookupError(f"{path}: no group table")
    match = search(r"^idle power: ([\d.]+) mW, of which leakage ([\d.]+) mW$", text, path, "idle power line")
    average = search(r"^average at the air interface's rate: ([\d.]+) mW", text, path, "average power").group(1)
    figures = {f"idle {group}": power for group, power in groups.items()}
    figures.update({"idle groups": tuple(groups), "idle power": float(match.group(1)),
                    "idle leakage": float(match.group(2)), "idle average": float(average)})
    return figures


def read_current_density(build):
    path = build / "power_check" / "current_density.txt"
    text = read(path)
    figures = {}
    layers = []
    for match in re.finditer(r"^(\w+)\s+\d+\s+[\d.]+ mA\s+[\d.]+ (?:um|cuts)\s+([\d.]+) (mA/um|mA/cut)\s+([\d.]+) "
                             r"(?:mA/um|mA/cut)\s+([\d.]+)\s", text, re.MULTILINE):
        layer, density, unit, limit, ratio = match.groups()
        layers.append(layer)
        figures[f"{layer} current"] = f"{density} of {limit} {unit} ({ratio})"
    if not layers:
        raise LookupError(f"{path}: no layer rows")
    figures["current layers"] = tuple(layers)
    figures["current verdict"] = search(r"^(PASS|FAIL) current density", text, path, "verdict").group(1)
    return figures


def read_fill(build):
    path = build / "logs" / "metal_fill.log"
    text = read(path)
    window = search(r"^density %\s+drawn\s+fill\s+total\s+min (\d+)\s+max \d+$", text, path, "density table").group(1)
    layers = {match.group(1): (float(match.group(2)), float(match.group(3))) for match in
              re.finditer(r"^(\w+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+([\d.]+)$", text, re.MULTILINE)}
    if not layers:
        raise LookupError(f"{path}: no layer rows in the density table")
    return {"fill window": int(window), "fill layers": layers}


def read_read_wires(build):
    path = build / "macro_read_wires.txt"
    lines = read(path).splitlines()
    if not lines or not re.match(r"macro\s+pin\s+wire um\s+cap fF\s+load", lines[0]):
        raise LookupError(f"{path}: no header line")
    wires = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 4 or not all(re.fullmatch(r"\d+\.\d+", value) for value in fields[2:4]):
            raise LookupError(f"{path}: line not parsed: {line.strip()}")
        wires.append((float(fields[2]), float(fields[3]), fields[0].replace("\\", "") + "/" + fields[1]))
    if not wires:
        raise LookupError(f"{path}: no read wires")
    longest = max(wires)
    largest = max(wires, key=lambda wire: wire[1])
    return {"read wires": len(wires), "longest wire": longest[0], "longest wire cap": longest[1],
            "longest wire pin": longest[2], "largest cap": largest[1], "largest cap pin": largest[2]}


# The strict antenna check's log beside the sign-off run (make signoff-outline)
def read_antenna_strict(signoff):
    path = signoff.with_name(signoff.name + "_antenna_strict.log")
    match = search(r"^(PASS|FAIL) strict antenna: (no marker|\d+ markers)", read(path), path, "strict antenna verdict")
    return {"strict antenna": f"{match.group(1)}, {match.group(2)}"}


def read_outline(build, signoff, missing, outline, base=None):
    figures = {}
    base = base or build
    readers = [(read_signoff, signoff), (read_density, signoff.with_name(signoff.name + "_density"))]
    # An ECO layout keeps its base's fill but around its changes, so the fill windows are the base's
    readers += [(reader, base) for reader in (read_floorplan, read_global_route, read_cells, read_spares_decap,
                                              read_fill)]
    readers += [(lambda folder: read_clocks(base, folder), build)]
    readers += [(reader, build) for reader in (read_worst_endpoints, read_idle, read_current_density,
                                               read_read_wires)]
    readers += [(read_antenna_strict, signoff)]
    for reader, folder in readers:
        try:
            figures.update(reader(folder))
        except LookupError as error:
            missing.append(f"{LABELS[outline]}: {error}")
    return figures


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([title, "", rule, line(header), rule, *map(line, rows), rule, ""])


# Rows of figure, unit, the keys of its values and their format
def side_by_side(title, rows, data):
    printed = []
    for figure, unit, keys, form in rows:
        keys = (keys,) if isinstance(keys, str) else keys
        printed.append([figure, unit] + [form.format(*[data[outline][key] for key in keys]) for outline in OUTLINES])
    return table(title, ["Figure", "Unit", LABELS["requirement"], LABELS["compact"]], printed)


def same(data, key):
    values = {data[outline][key] for outline in OUTLINES}
    if len(values) != 1:
        raise LookupError(f"the layouts differ in {key}: {' and '.join(sorted(map(str, values)))}")
    return values.pop()


def tables(data):
    out = [side_by_side("Outline and utilization", [
        ("Die", "um", ("die_width_um", "die_height_um"), "{:.2f} x {:.2f}"),
        ("Die area", "mm2", "die_area_mm2", "{:.3f}"),
        ("Core", "um", ("core_width_um", "core_height_um"), "{:.2f} x {:.2f}"),
        ("Core area", "mm2", "core_area_mm2", "{:.3f}"),
        ("Core aspect ratio", "width to height", "core_aspect", "{:.2f}"),
        ("Starting utilization", "%", "start utilization", "{:.1f}"),
        ("Placed utilization, decoupling cells left out", "%", "utilisation_pct", "{:.1f}"),
        ("Sign-off verdict", "verdict", "verdict", "{}"),
        ("Worst setup slack", "ns", "setup_slack_ns", "{:+.3f}"),
        ("Worst hold slack", "ns", "hold_slack_ns", "{:+.3f}"),
    ], data)]

    rows = []
    for view in same(data, "timing views"):
        check, mode, corner = re.fullmatch(r"(setup|hold)_slack_(func|shift)_(\w+)_ns", view).groups()
        rows.append((f"{check.title()}, {mode}, {corner}", "ns", view, "{:+.3f}"))
    out.append(side_by_side("Setup and hold slack by mode and corner (sign-off)", rows, data))

    out.append(side_by_side("Physical and logical checks (sign-off, strict antenna check)", [
        ("DRC, main deck", "markers", ("check drc", "drc_violations"), "{}, {:.0f}"),
        ("Router violations", "markers", "router_violations", "{:.0f}"),
        ("LVS", "verdict", "check lvs", "{}"),
        ("Antenna rules", "verdict", "check antenna", "{}"),
        ("Strict antenna check", "verdict", "strict antenna", "{}"),
        ("Routing", "verdict", "check routing", "{}"),
        ("Equivalence with synthesis", "verdict", "check equiv", "{}"),
        ("Equivalence with the RTL", "verdict", "check rtl", "{}"),
        ("Benches on the RTL", "verdict", "check bench", "{}"),
        ("Benches on the netlists", "verdict", "check gatesim", "{}"),
    ], data))

    out.append(side_by_side("Cells", [
        ("Synthesized logic cells", "cells", "synth logic cells", "{:,}"),
        ("Synthesized buffers", "cells", "synth buffers", "{:,}"),
        ("Synthesized tie cells", "cells", "synth tie cells", "{:,}"),
        ("Synthesized registers", "cells", "synth registers", "{:,}"),
        ("Synthesized standard cell area", "um2", "synth area", "{:,.0f}"),
        ("SRAM macros", "macros", "synth macros", "{}"),
        ("Placed standard cells, decoupling cells left out", "cells", "placed_cells", "{:,.0f}"),
        ("Placed standard cell area", "um2", "cell_area_um2", "{:,.0f}"),
        ("Inverters in the final layout", "cells", "final inverter", "{:,}"),
        ("Buffers in the final layout", "cells", "final buffer", "{:,}"),
        ("Delay cells in the final layout", "cells", "final delay", "{:,}"),
        ("Antenna diodes in the final layout", "cells", "final diode", "{:,}"),
        ("Macro area", "um2", "macro_area_um2", "{:,.0f}"),
    ], data))

    out.append(side_by_side("Decoupling and spare cells", [
        ("Spare groups", "groups", ("spare groups", "spare size"), "{:.0f} of {:.0f} cells"),
        ("Spare cells", "cells", "spare cells", "{:,.0f}"),
        ("Spare cell area", "um2", "spare area", "{:,.0f}"),
        ("Spare share of the standard cell area", "%", "spare share", "{:.2f}"),
        ("Spare group pitch", "um", "spare pitch", "{:.0f}"),
        ("Farthest standard cell from a group", "um", "spare reach", "{:.0f}"),
        ("Decoupling cells", "cells", "decap cells", "{:,}"),
        ("Decoupling cell area", "um2", "decap area", "{:,.0f}"),
        ("Decoupling leakage, typical corner", "uW", "decap leakage", "{:.1f}"),
    ], data))

    rows = [(layer, "um", f"wire_length_{layer}_um", "{:,.0f}") for layer in LAYERS]
    rows += [("All layers", "um", "wire_length_um", "{:,.0f}"), ("Vias", "vias", "vias", "{:,.0f}")]
    out.append(side_by_side("Routed wire length by layer", rows, data))

    out.append(side_by_side("Global routes", [
        ("Edges over capacity after the routes", "gcell edges", "routes edges", "{}"),
        ("Tracks over capacity after the routes", "tracks", "routes tracks", "{}"),
        ("Edges over capacity after hold repair", "gcell edges", "hold edges", "{}"),
        ("Tracks over capacity after hold repair", "tracks", "hold tracks", "{}"),
        ("Tightest area", "um", "tightest area", "{}"),
        ("Tightest area, share of what detailed routing can fill", "%", "tightest fill", "{}"),
        ("Die above what detailed routing can fill", "%", "die over capacity", "{}"),
    ], data))

    for check in ("setup", "hold"):
        for outline in OUTLINES:
            corner = data[outline][f"worst {check} corner"]
            out.append(table(f"Ten worst {check} endpoints, {LABELS[outline]}, {corner}",
                             ["Rank", "Slack ns", "Class", "Endpoint"], data[outline][f"worst {check}"]))

    rows = []
    for clock in same(data, "clocks"):
        rows.append((f"{clock} tree levels", "levels", f"{clock} levels", "{}"))
        for corner in CORNERS:
            rows.append((f"{clock} insertion delay, {corner}", "ns", f"{clock} {corner} delay", "{}"))
            rows.append((f"{clock} skew, {corner}", "ns", f"{clock} {corner} skew", "{}"))
    rows += [("Sign-off clock skew", "ns", "clock_skew_ns", "{:.3f}"),
             ("Sign-off clock latency", "ns", "clock_latency_ns", "{:.3f}"),
             ("Sign-off port register skew", "ns", "port_skew_ns", "{:.3f}")]
    out.append(side_by_side("Clock trees", rows, data))

    out.append(side_by_side(f"Workload power by class, {same(data, 'power corner')}", [
        ("Total", "mW", "power_mw", "{:.2f}"),
        ("Internal", "mW", "internal_power_mw", "{:.2f}"),
        ("Switching", "mW", "switching_power_mw", "{:.2f}"),
        ("Leakage", "mW", "leakage_power_mw", "{:.3f}"),
        ("Clock network", "mW", "clock_power_mw", "{:.2f}"),
        ("Registers", "mW", "sequential_power_mw", "{:.2f}"),
        ("Logic", "mW", "combinational_power_mw", "{:.2f}"),
        ("SRAM macros", "mW", "macro_power_mw", "{:.2f}"),
    ], data))

    rows = [(group, "mW", f"idle {group}", "{:.3f}") for group in same(data, "idle groups") if group != "Total"]
    rows += [("Idle power", "mW", "idle power", "{:.3f}"), ("Idle leakage", "mW", "idle leakage", "{:.4f}"),
             ("Average at the air interface's rate", "mW", "idle average", "{:.2f}")]
    out.append(side_by_side("Idle power by group", rows, data))

    rows = []
    for rail in RAILS:
        rows += [(f"{rail} worst drop", "%", f"{rail} drop pct", "{:.3f}"),
                 (f"{rail} worst drop", "mV", f"{rail} drop mv", "{:.3f}"),
                 (f"{rail} limit", "%", f"{rail} limit pct", "{:.1f}")]
    out.append(side_by_side("Static IR drop", rows, data))

    # The limit is the one of the worst segment's width, so it can differ between the outlines
    rows = [[layer] + [data[outline][f"{layer} current"] for outline in OUTLINES] for layer in same(data, "current layers")]
    rows.append(["Check"] + [data[outline]["current verdict"] for outline in OUTLINES])
    out.append(table("Worst current density of the supply grid, of its limit, and their ratio",
                     ["Layer", LABELS["requirement"], LABELS["compact"]], rows))

    rows = []
    for outline in OUTLINES:
        for layer in data[outline]["fill layers"].keys() - data[outline]["density layers"].keys():
            raise LookupError(f"{LABELS[outline]}: the density run gives no density of the filled layer {layer}")
    for layer in same(data, "density layer names"):
        limits = data["requirement"]["density layers"][layer][1]
        if limits != data["compact"]["density layers"][layer][1]:
            raise LookupError(f"the layouts' density runs differ in the limits of {layer}")
        cells = []
        for outline in OUTLINES:
            fill = data[outline]["fill layers"].get(layer)
            windows = "{:.2f} to {:.2f}".format(*fill) if fill else "not filled"
            cells.append(f"{data[outline]['density layers'][layer][0]:.2f}, {windows}")
        limits = f"{limits['Min']} to {limits['Max']}" if len(limits) == 2 else \
            " ".join(f"{name.lower()} {value}" for name, value in limits.items())
        rows.append([layer, limits] + cells)
    rows.append(["Violations", "all layers"] + [f"{data[outline]['density violations']}" for outline in OUTLINES])
    rows.append(["Rules failing", "all layers"] + [data[outline]["density failing"] for outline in OUTLINES])
    out.append(table(f"Density after fill, %, whole die and the range over {same(data, 'fill window')} um windows",
                     ["Layer", "Kit limits", LABELS["requirement"], LABELS["compact"]], rows))

    out.append(side_by_side("Macro read wires at the slow corner", [
        ("Read data nets", "nets", "read wires", "{}"),
        ("Longest wire", "um", "longest wire", "{:.1f}"),
        ("Its capacitance", "fF", "longest wire cap", "{:.2f}"),
        ("Its pin", "pin", "longest wire pin", "{}"),
        ("Largest capacitance", "fF", "largest cap", "{:.2f}"),
        ("Its pin", "pin", "largest cap pin", "{}"),
    ], data))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--requirement-build", type=Path, default=Path("build/flow"))
    parser.add_argument("--compact-build", type=Path, default=Path("build/flow_compact"))
    parser.add_argument("--requirement-signoff", type=Path, default=Path("build/signoff/sfbc_decoder"))
    parser.add_argument("--compact-signoff", type=Path, default=Path("build/signoff/sfbc_decoder_compact"))
    parser.add_argument("--requirement-base", type=Path, help="base build of an ECO layout: floorplan, routes, cells")
    parser.add_argument("--compact-base", type=Path)
    parser.add_argument("--labels", help="the two column titles, comma-separated")
    arguments = parser.parse_args()
    if arguments.labels:
        titles = arguments.labels.split(",")
        if len(titles) != 2:
            sys.exit("--labels takes two titles")
        LABELS.update(zip(OUTLINES, titles))

    missing = []
    data = {"requirement": read_outline(arguments.requirement_build, arguments.requirement_signoff, missing,
                                        "requirement", arguments.requirement_base),
            "compact": read_outline(arguments.compact_build, arguments.compact_signoff, missing, "compact",
                                    arguments.compact_base)}
    if not missing:
        try:
            text = tables(data)
        except LookupError as error:
            missing.append(str(error))
    if missing:
        print("outline tables: FAIL, figures missing or not parsed:", file=sys.stderr)
        print("\n".join(f"  {line}" for line in missing), file=sys.stderr)
        sys.exit(1)
    print(text, end="")


if __name__ == "__main__":
    main()
