#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets of sfbc_decoder."""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.52
ASPECT = 1.6
# The compact outline departs from the 52 % start by design; its die is held to 80 % of the requirement's
COMPACT_DIE_AREA = 2658400.0
SITE = 0.48
ROW = 3.78
BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
GRID = "RM_IHPSG13_1P_512x32_c2_bm_bist"
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
WEST_PORTS = re.compile(r"^(s_axil_.*|clk|axil_clk|rst_n|axil_rst_n)$")
NORTH_PORTS = re.compile(r"^[sm]_axis_")
SOUTH_PORTS = re.compile(r"^(scan_.*|test_mode|bist_.*)$")
CHAINS = {"clk": 8, "axil_clk": 1}
RESET_PORTS = {"rst_n", "axil_rst_n"}
# Cells that pass a clock, a scan enable or a chain on: input pin, output pin. Delay cells come with hold
# repair after the clock tree.
PASS_THROUGH = {"buf": ("A", "X"), "inv": ("A", "Y"), "dlygate": ("A", "X"), "slgcp": ("CLK", "GCLK")}

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_settings(paths, outline):
    """Values set at the top level, and in the branch of 'switch -- $outline' that names the outline."""
    values = {}
    for path in paths:
        in_switch = False
        branch = None
        with open(path) as handle:
            for line in handle:
                if re.match(r"\s*switch\s+(--\s+)?\$outline\s*\{\s*$", line):
                    in_switch = True
                    continue
                if in_switch:
                    opening = re.match(r"\s*(\w+)\s*\{\s*$", line)
                    if branch is None and opening:
                        branch = opening.group(1)
                        continue
                    if re.match(r"\s*\}\s*$", line):
                        if branch is None:
                            in_switch = False
                        else:
                            branch = None
                        continue
                    if branch != outline:
                        continue
                match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def read_pin_order(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, design=None):
    """Reads a DEF; a second file (an excerpt) replaces the pins and components that it names."""
    if design is None:
        design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design.setdefault("rows", []).append((int(words[3]), int(words[4])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        place = words.index("(") if "(" in words else None
        location = (int(words[place + 1]), int(words[place + 2])) if place else None
        orient = words[place + 4] if place else None
        design["components"][name] = {"master": master, "location": location, "orient": orient}
    elif section == "PINS":
        name = unescape(words[1])
        pin = {"layers": set(), "location": None, "net": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "SPECIAL":
                pin["special"] = True
        design["pins"][name] = pin
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT" and "RECT" in words:
            at = words.index("RECT")
            numbers = [int(word) for word in words[at:] if re.fullmatch(r"-?\d+", word)]
            partial = "PARTIAL" in words or "SOFT" in words
            design["blockages"].append((numbers[:4], partial))
    elif section == "NETS":
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                design["special_layers"].add(words[position + 1])
    elif section == "SPECIALNETS":
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                design["special_layers"].add(words[position + 1])


def read_lef_macros(paths):
    """Size and signal-pin box of each macro, in microns."""
    macros = {}
    for path in paths:
        name = pin = use = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": [None, None, None, None], "area": 0.0, "centres": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                    macros[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif name and pin and words[0] == "USE":
                    use = words[1]
                elif name and pin and words[0] == "RECT" and use == "SIGNAL":
                    box = macros[name]["pins"]
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    macros[name]["centres"].setdefault(pin, ((x0 + x1) / 2, (y0 + y1) / 2))
                    macros[name]["pins"] = [min(x0, box[0]) if box[0] is not None else x0,
                                            min(y0, box[1]) if box[1] is not None else y0,
                                            max(x1, box[2]) if box[2] is not None else x1,
                                            max(y1, box[3]) if box[3] is not None else y1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def placed_box(width, height, location, orient, dbu):
    """Outline of a macro in microns from its DEF origin and orientation."""
    turned = orient in ("W", "E", "FW", "FE")
    x, y = location[0] / dbu, location[1] / dbu
    return (x, y, x + (height if turned else width), y + (width if turned else height))


def transform(point, size, orient):
    """A point of the macro (LEF coordinates) in the placed frame, relative to the placed origin."""
    x, y = point
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def pin_edge(macro, orient):
    x0, y0, x1, y1 = macro["pins"]
    size = macro["size"]
    corners = [transform(point, size, orient) for point in ((x0, y0), (x1, y1))]
    px0, px1 = sorted(corner[0] for corner in corners)
    py0, py1 = sorted(corner[1] for corner in corners)
    turned = orient in ("W", "E", "FW", "FE")
    width, height = (size[1], size[0]) if turned else size
    distances = {"south": py1, "north": height - py0, "west": px1, "east": width - px0}
    return min(distances, key=distances.get)


def covered(region, blockages, tolerance=0.01):
    """True if the union of hard blockages covers the region, on a grid of sample points."""
    x0, y0, x1, y1 = region
    if x1 - x0 <= tolerance or y1 - y0 <= tolerance:
        return True
    for i in range(9):
        for j in range(9):
            x = x0 + (x1 - x0) * (i + 0.5) / 9
            y = y0 + (y1 - y0) * (j + 0.5) / 9
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
    return True


def synthesized_area(netlist, lef_macros):
    cell_area = macro_area = 0.0
    unknown = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
            if not match:
                continue
            master = match.group(1)
            if master not in lef_macros:
                unknown.add(master)
                continue
            if master.startswith("RM_"):
                macro_area += lef_macros[master]["area"]
            else:
                cell_area += lef_macros[master]["area"]
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF size for {sorted(unknown)}")
    return cell_area, macro_area


def check_outline(design, settings, lef_macros, netlist, outline):
    dbu = design["dbu"]
    rows = design.get("rows", [])
    die = [value / dbu for value in design["die"]]
    if not rows:
        report(False, "outline", "the DEF has no rows")
        return None
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    width, height = core[2] - core[0], core[3] - core[1]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    whole = abs(width / SITE - round(width / SITE)) < 1e-6 and abs(height / ROW - round(height / ROW)) < 1e-6
    report(whole, "whole rows and sites", f"core {width / SITE:.3f} sites by {height / ROW:.3f} rows")
    report(abs(float(settings["core_aspect"]) - ASPECT) < 1e-9 and abs(width - ASPECT * height) <= ASPECT * ROW + SITE,
           "aspect", f"setting {settings['core_aspect']}, core {width:.2f} x {height:.2f} um = {width / height:.4f}, "
           f"within one row and one site of {ASPECT}")
    if outline == "requirement":
        report(abs(float(settings.get("core_utilization", "nan")) - UTILIZATION) < 1e-9, "utilization setting",
               f"core_utilization {settings.get('core_utilization', 'unset')}, target {UTILIZATION}")
    else:
        report(die_area <= COMPACT_DIE_AREA, "die area", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um = "
               f"{die_area:.0f} um2, at most {COMPACT_DIE_AREA:.0f} um2")
    frozen = settings.get("core_width", "") != "" and settings.get("core_height", "") != ""
    if netlist:
        cells, macros = synthesized_area(netlist, lef_macros)
        start = (cells + macros) / (width * height)
        if outline == "requirement":
            ok = frozen or abs(start - UTILIZATION) <= 0.005 + (SITE + ROW) * (width + height) / (width * height)
            report(ok, "starting utilization",
                   f"synthesized cells {cells:.0f} um2 and macros {macros:.0f} um2 over the core: {100 * start:.2f} %"
                   + (" (outline frozen)" if frozen else ""))
        else:
            print(f"INFO starting utilization: synthesized cells {cells:.0f} um2 and macros {macros:.0f} um2 over the "
                  f"core: {100 * start:.2f} %, against the requirement's {100 * UTILIZATION:.0f} % (departs by design)")
    placed_cells = placed_macros = 0.0
    for component in design["components"].values():
        master = lef_macros.get(component["master"])
        if not master or component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if component["master"].startswith("RM_"):
            placed_macros += master["area"]
        else:
            placed_cells += master["area"]
    print(f"INFO placed utilization (cells after scan and repair, and macros): "
          f"{100 * (placed_cells + placed_macros) / (width * height):.2f} %")
    return core


def check_macros(design, lef_macros, settings, core):
    dbu = design["dbu"]
    found = {BANK: [], GRID: []}
    for name, component in design["components"].items():
        if component["master"] in found:
            found[component["master"]].append((tuple(int(n) for n in re.findall(r"\d+", name)), name, component))
    banks = [(index, name, component) for index, (_, name, component) in enumerate(sorted(found[BANK]))]
    grids = [(index, name, component) for index, (_, name, component) in enumerate(sorted(found[GRID]))]
    report(len(banks) == 3 and len(grids) == 4, "macro count", f"{len(banks)} buffer banks, {len(grids)} channel grids")
    wanted = {0: "south", 1: "south", 2: "west"}
    boxes = []
    for index, name, component in banks + grids:
        macro = lef_macros[component["master"]]
        edge = pin_edge(macro, component["orient"])
        target = wanted.get(index, "west") if component["master"] == BANK else "north"
        report(edge == target, f"orientation {name}", f"{component['orient']} puts the pins on the {edge} edge, "
               f"{target} wanted")
        boxes.append((name, edge, placed_box(*macro["size"], component["location"], component["orient"], dbu)))
    if len(banks) == 3 and len(grids) == 4:
        box = {name: b for name, edge, b in boxes}
        b0, b1, b2 = (box[name] for _, name, _ in banks)
        g = [box[name] for _, name, _ in grids]
        tol = 0.01
        report(abs(b0[0] - core[0]) < tol and abs(b0[3] - core[3]) < tol and abs(b1[2] - core[2]) < tol
               and abs(b1[3] - core[3]) < tol, "north banks", "banks 0 and 1 at the west and east ends of the north edge")
        report(abs(b2[2] - core[2]) < tol and b2[1] > max(x[3] for x in g) and b2[3] < b1[1],
               "east bank", "bank 2 at the east edge between the grids and bank 1")
        report(all(abs(x[1] - core[1]) < tol for x in g) and abs(g[0][0] - core[0]) < tol
               and abs(g[3][2] - core[2]) < tol, "south row", "grids as the south row, from the west to the east edge")
        print(f"INFO north window {b1[0] - b0[2]:.1f} um, south window {g[2][0] - g[1][2]:.1f} um")
    # Keep-outs: the pin side carries the wide halo, the others the narrow one, as hard blockages
    hard = [[value / dbu for value in rect] for rect, partial in design["blockages"] if not partial]
    pin_side = float(settings["macro_halo_pin_side"])
    other = float(settings["macro_halo_other_sides"])
    for name, edge, (x0, y0, x1, y1) in boxes:
        missing = []
        for side in ("north", "south", "east", "west"):
            depth = pin_side if side == edge else other
            region = {"north": (x0, y1, x1, y1 + depth), "south": (x0, y0 - depth, x1, y0),
                      "east": (x1, y0, x1 + depth, y1), "west": (x0 - depth, y0, x0, y1)}[side]
            clipped = (max(region[0], core[0]), max(region[1], core[1]), min(region[2], core[2]), min(region[3], core[3]))
            if not covered(clipped, hard):
                missing.append(f"{side} {depth:g} um")
        report(not missing and pin_side >= 30.0, f"keep-out {name}",
               f"halo of {pin_side:g} um on the {edge} (pin) side, {other:g} um elsewhere"
               + (f"; not blocked: {', '.join(missing)}" if missing else ""))


# A macro read wire from an A_DOUT pin to its capture register longer than this misses the read budget
READ_WIRE_MAX = 60.0


def check_pin_rows(design, lef_macros, settings, core):
    """Each connected signal pin of a macro has placement rows in front of it, just past its halo."""
    dbu = design["dbu"]
    depth = float(settings["macro_halo_pin_side"]) + ROW
    hard = [[value / dbu for value in rect] for rect, partial in design["blockages"] if not partial]
    connected = {(inst, pin) for connections in design["nets"].values() for inst, pin in connections}
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (BANK, GRID) and component["location"]}
    boxes = [placed_box(*lef_macros[c["master"]]["size"], c["location"], c["orient"], dbu) for c in macros.values()]
    step = {"south": (0, -1), "north": (0, 1), "west": (-1, 0), "east": (1, 0)}
    blocked = []
    total = 0
    for name, component in sorted(macros.items()):
        macro = lef_macros[component["master"]]
        edge = pin_edge(macro, component["orient"])
        x0, y0 = component["location"][0] / dbu, component["location"][1] / dbu
        for pin, centre in macro["centres"].items():
            if (name, pin) not in connected:
                continue
            total += 1
            px, py = transform(centre, macro["size"], component["orient"])
            x, y = x0 + px + step[edge][0] * depth, y0 + py + step[edge][1] * depth
            inside = core[0] <= x <= core[2] and core[1] <= y <= core[3]
            if not inside or any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in hard + boxes):
                blocked.append(f"{name}/{pin}")
    report(not blocked, "rows in front of pins", f"{total - len(blocked)} of {total} connected macro pins have rows "
           f"{depth:.2f} um in front of them" + (f"; none for {', '.join(blocked[:4])}" if blocked else ""))


def check_read_wires(design, lef_macros):
    """The distance from each macro's A_DOUT pin to the cells that its net reaches, after placement."""
    dbu = design["dbu"]
    components = design["components"]
    longest = (0.0, None)
    count = 0
    for net, connections in design["nets"].items():
        sources = [(inst, pin) for inst, pin in connections
                   if pin.startswith("A_DOUT") and components.get(inst, {}).get("master") in (BANK, GRID)]
        if not sources:
            continue
        inst, pin = sources[0]
        macro_component = components[inst]
        macro = lef_macros[macro_component["master"]]
        px, py = transform(macro["centres"][pin], macro["size"], macro_component["orient"])
        x = macro_component["location"][0] / dbu + px
        y = macro_component["location"][1] / dbu + py
        for load, load_pin in connections:
            if load == inst or load == "PIN" or not components.get(load, {}).get("location"):
                continue
            size = lef_macros.get(components[load]["master"], {}).get("size") or (0.0, 0.0)
            lx = components[load]["location"][0] / dbu + size[0] / 2
            ly = components[load]["location"][1] / dbu + size[1] / 2
            distance = abs(lx - x) + abs(ly - y)
            count += 1
            if distance > longest[0]:
                longest = (distance, f"{inst}/{pin} to {load}")
    report(count > 0 and longest[0] <= READ_WIRE_MAX, "macro read wires",
           f"{count} loads of A_DOUT nets, the farthest {longest[0]:.1f} um away ({longest[1]}), at most "
           f"{READ_WIRE_MAX:g} um")


def check_pins(design, pin_order):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    sides = {"north": [], "south": [], "west": [], "east": []}
    wrong = []
    layers = set()
    for name, pin in design["pins"].items():
        if pin.get("special"):
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"][0] / dbu, pin["location"][1] / dbu
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        sides[side].append((x, y, name))
        layers |= pin["layers"]
        expected = ("north" if NORTH_PORTS.match(name) else "west" if WEST_PORTS.match(name)
                    else "south" if SOUTH_PORTS.match(name) else "unknown")
        if side != expected:
            wrong.append(f"{name} on the {side} edge, {expected} wanted")
    counts = ", ".join(f"{side} {len(pins)}" for side, pins in sides.items())
    report(not wrong and not sides["east"], "pin sides", f"{counts}" + (f"; {'; '.join(wrong[:5])}" if wrong else ""))
    report(layers <= PIN_LAYERS, "pin layers", f"{', '.join(sorted(layers))}")
    north = [name for x, y, name in sorted(sides["north"])]
    if north == pin_order:
        report(True, "north pin order", f"{len(north)} pins equal to the pin-order file, bit for bit")
    else:
        first = next((i for i, (a, b) in enumerate(zip(north, pin_order)) if a != b), min(len(north), len(pin_order)))
        report(False, "north pin order", f"{len(north)} pins against {len(pin_order)} in the file; first difference "
               f"at position {first}: {north[first] if first < len(north) else '-'} in the layout, "
               f"{pin_order[first] if first < len(pin_order) else '-'} in the file")
    supply = [pin for pin in design["pins"].values() if pin.get("special")]
    report(bool(supply) and all(pin["layers"] == {"TopMetal1"} for pin in supply), "supply pins",
           "the block's VDD and VSS pins are on TopMetal1")


def check_layers(design, settings):
    routing = settings.get("routing_layers", "")
    report(routing == "Metal1-Metal5", "routing layers", f"routing_layers {routing}, Metal1-Metal5 wanted")
    used = design["special_layers"]
    report("TopMetal2" not in used and not (used - {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}),
           "top layers", f"wires on {', '.join(sorted(used)) or 'none'}; nothing on TopMetal2")
    grid_layers = {settings.get("core_strap_layer"), settings.get("mesh_layer")}
    report(grid_layers <= {"Metal5", "TopMetal1"}, "grid layers", f"straps on {', '.join(sorted(grid_layers))}")


def check_scan(design):
    components = design["components"]
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def driver(net, depth=0):
        """The input port behind a net, through buffers, inverters and clock gates."""
        if depth > 64 or net is None:
            return None
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                return pin
            master = components.get(inst, {}).get("master", "")
            for kind, (source, output) in PASS_THROUGH.items():
                if master.startswith(f"sg13g2_{kind}") and pin == output:
                    return driver(net_of.get((inst, source)), depth + 1)
        return None

    scan_flops = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdf")}
    plain = [name for name, component in components.items() if re.match(r"sg13g2_df", component["master"])]
    report(not plain, "scan flops", f"{len(scan_flops)} scan flops, {len(plain)} plain flops left")
    chains = {}
    on_chain = set()
    problems = []
    def loads(net, depth=0):
        """The pins that a net reaches, through the buffers and inverters that repair put in."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            master = components.get(inst, {}).get("master", "")
            kind = next((k for k in ("buf", "inv", "dlygate") if master.startswith(f"sg13g2_{k}")), None)
            if kind and pin == PASS_THROUGH[kind][0] and depth < 16:
                found += loads(net_of.get((inst, PASS_THROUGH[kind][1])), depth + 1)
            else:
                found.append((inst, pin))
        return found

    for index in range(sum(CHAINS.values())):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        flops = []
        while net is not None:
            reached = loads(net)
            if ("PIN", f"scan_out[{index}]") in reached:
                break
            nexts = [inst for inst, pin in reached if pin == "SCD" and inst in scan_flops]
            if len(nexts) != 1:
                problems.append(f"chain {index} breaks after {len(flops)} flops")
                flops = None
                break
            flops.append(nexts[0])
            net = net_of.get((nexts[0], "Q"))
        if not flops:
            if flops is not None:
                problems.append(f"chain {index} is empty")
            continue
        domains = {driver(net_of.get((flop, "CLK"))) for flop in flops}
        enables = {driver(net_of.get((flop, "SCE"))) for flop in flops}
        last = flops[-1]
        if len(domains) != 1:
            problems.append(f"chain {index} mixes the clocks {sorted(map(str, domains))}")
        if enables != {"scan_en"}:
            problems.append(f"chain {index} has test enables from {sorted(map(str, enables))}")
        if driver(net_of.get((last, "D"))) in RESET_PORTS:
            problems.append(f"chain {index} ends on the synchronizer stage {last}")
        chains[index] = (domains.pop() if len(domains) == 1 else None, len(flops))
        on_chain |= set(flops)
    per_domain = {domain: sorted(index for index, (clock, count) in chains.items() if clock == domain) for domain in CHAINS}
    expected = {"clk": list(range(8)), "axil_clk": [8]}
    report(per_domain == expected and not problems, "scan chains",
           ", ".join(f"{domain} {len(per_domain[domain])} (scan_in {per_domain[domain]})" for domain in CHAINS)
           + f", lengths {min(c for _, c in chains.values()) if chains else 0} to "
             f"{max(c for _, c in chains.values()) if chains else 0}" + (f"; {'; '.join(problems[:5])}" if problems else ""))
    report(on_chain == scan_flops, "scan coverage", f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain")

    # scan_en reaches thousands of pins: it must come as a buffer tree within the fanout limit
    tree = [net_of.get(("PIN", "scan_en"))]
    worst = levels = 0
    level = tree
    while level:
        following = []
        for net in level:
            loads = [(inst, pin) for inst, pin in design["nets"].get(net, []) if inst != "PIN" and pin not in ("X", "Y")]
            worst = max(worst, len(loads))
            for inst, pin in loads:
                master = components[inst]["master"]
                for kind in ("buf", "inv"):
                    output = PASS_THROUGH[kind][1]
                    if master.startswith(f"sg13g2_{kind}") and (inst, output) in net_of:
                        following.append(net_of[(inst, output)])
        levels += 1
        level = following
    report(worst <= 8, "scan enable tree", f"largest fanout {worst} over {levels} levels")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_files", action="append", required=True,
                        help="placed DEF; further files are excerpts that replace what they name")
    parser.add_argument("--settings", action="append", required=True, help="layout settings; later files win")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--outline", choices=("requirement", "compact"), default="requirement")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lef_macros = read_lef_macros([os.path.join(platform, "sg13g2_stdcell.lef"),
                                  os.path.join(srams, f"{GRID}.lef"), os.path.join(srams, f"{BANK}.lef")])
    settings = read_settings(arguments.settings, arguments.outline)
    design = None
    for path in arguments.def_files:
        design = read_def(path, design)
    print(f"INFO {' + '.join(arguments.def_files)}: {len(design['components'])} components, {len(design['pins'])} pins")

    print(f"INFO outline {arguments.outline}")
    core = check_outline(design, settings, lef_macros, arguments.netlist, arguments.outline)
    if core:
        check_macros(design, lef_macros, settings, core)
        check_pin_rows(design, lef_macros, settings, core)
    check_read_wires(design, lef_macros)
    check_pins(design, read_pin_order(arguments.pin_order))
    check_layers(design, settings)
    check_scan(design)

    if failures:
        print(f"floorplan check: {len(failures)} failed ({', '.join(failures)})")
        return 1
    print("floorplan check: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
