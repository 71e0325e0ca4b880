#!/usr/bin/env python3
"""Worst current density of the supply grid on each metal and via layer, against the kit's limits."""

import argparse
import csv
import os
import sys

# Limits of SG13G2 Process Specification, section 2.15 Maximum Current Densities, for 11 years at 105 C.
# The specification gives no figure at 125 C and no rule to derate them, so they are used at 125 C
# unchanged. Metal1 to Metal5 lines up to a certain width have a current limit of their own.
# Routing layer: mA per um of width, narrow-line limit in mA, widest narrow line in um
LINE_LIMITS = {
    "Metal1": (1.0, 0.36, 0.36),
    "Metal2": (2.0, 0.6, 0.3),
    "Metal3": (2.0, 0.6, 0.3),
    "Metal4": (2.0, 0.6, 0.3),
    "Metal5": (2.0, 0.6, 0.3),
    "TopMetal1": (15.0, None, 0.0),
    "TopMetal2": (16.0, None, 0.0),
}
# Cut layer: mA per cut
CUT_LIMITS = {
    "Cont": 0.3,
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}
CITATION = "SG13G2 Process Specification, section 2.15 Maximum Current Densities (105 C)"

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10000


class CheckError(Exception):
    pass


def statements(handle):
    """DEF text as statements ending in ';', with END lines on their own; the signal nets are skipped."""
    words = []
    skip = False
    for line in handle:
        if line.startswith("NETS "):
            skip = True
        elif skip:
            skip = not line.startswith("END NETS")
            continue
        if line.lstrip().startswith("#"):
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
        if words and words[0] == "END":
            yield words
            words = []
    if words:
        yield words


def read_lef(path, tech):
    """Layers with their limits, vias, and the pin boxes of each macro, in um."""
    if not os.path.isfile(path):
        raise CheckError(f"no LEF file {path}")
    block = name = pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block, name = key, words[1]
                    if key == "VIA":
                        tech["vias"][name] = []
                    elif key == "MACRO":
                        tech["macros"][name] = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
                elif key in ("UNITS", "PROPERTYDEFINITIONS"):
                    block, name = key, key
                continue
            if key == "END":
                closing = words[1] if len(words) > 1 else None
                if closing == name:
                    block = name = pin = None
                elif closing == pin or (pin == "OBS" and closing is None):
                    pin = None
                continue
            if block == "LAYER":
                if key == "TYPE":
                    tech["layers"].append((name, words[1]))
                elif key == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                    tech["lef_limits"][name] = float(words[2])
            elif block == "VIA":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    tech["vias"][name].append((layer, *[float(value) for value in words[1:5]]))
            elif block == "MACRO":
                cell = tech["macros"][name]
                if key == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    cell["origin"] = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = []
                elif key == "OBS":
                    pin = "OBS"
                elif pin is not None and pin != "OBS":
                    if key == "LAYER":
                        layer = words[1]
                    elif key == "RECT":
                        cell["pins"][pin].append((layer, *[float(value) for value in words[1:5]]))
                    elif key in ("POLYGON", "VIA"):
                        cell["pins"][pin].append((key, 0.0, 0.0, 0.0, 0.0))


def transform(x, y, orient, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orient]


def place_rect(rect, orient, width, height, dx, dy):
    x0, y0 = transform(rect[0], rect[1], orient, width, height)
    x1, y1 = transform(rect[2], rect[3], orient, width, height)
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def generated_via(words, name):
    """Cut count and metal boxes of a DEF via made by a via rule."""
    fields = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            fields[words[index + 1]] = words[index + 2:index + 8]
        index += 1
    if "CUTSIZE" not in fields:
        raise CheckError(f"via {name} is not made by a via rule, which this check does not read")
    if "PATTERN" in fields:
        raise CheckError(f"via {name} has a cut pattern, which this check does not read")
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"][:2])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"][:2])
    bottom, cut, top = fields["LAYERS"][:3]
    enclosure = [int(value) for value in fields["ENCLOSURE"][:4]]
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"])[:2])
    origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])[:2]]
    offset = [int(value) for value in fields.get("OFFSET", ["0"] * 4)[:4]]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    rects = []
    for layer, (enc_x, enc_y), (off_x, off_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                    (top, enclosure[2:4], offset[2:4])):
        x = origin[0] + off_x
        y = origin[1] + off_y
        rects.append((layer, round(x - half_x - enc_x), round(y - half_y - enc_y),
                      round(x + half_x + enc_x), round(y + half_y + enc_y)))
    return {"cut": cut, "cuts": rows * columns, "rects": rects}


def tech_via(rects, tech):
    cut_layers = {name for name, kind in tech["layers"] if kind == "CUT"}
    cuts = [rect for rect in rects if rect[0] in cut_layers]
    if not cuts:
        raise CheckError("a via of the LEF has no cut")
    return {"cut": cuts[0][0], "cuts": len(cuts),
            "rects": [(rect[0], *[round(value * tech["dbu"]) for value in rect[1:]])
                      for rect in rects if rect[0] not in cut_layers]}


def read_def(path, nets, tech):
    """Supply shapes of each net by layer, and its vias by cut layer."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF file {path}")
    shapes = {net: {} for net in nets}
    vias = {net: {} for net in nets}
    net_pins = {net: set() for net in nets}
    components = []
    via_defs = {}
    section = None
    with open(path) as handle:
        for words in statements(handle):
            key = words[0]
            if key == "UNITS":
                tech["dbu"] = int(words[3])
            elif key in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                if tech["dbu"] is None:
                    raise CheckError(f"{path} gives no UNITS ahead of its {key}")
                section = key
            elif key == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and key == "-":
                via_defs[words[1]] = generated_via(words[2:], words[1])
            elif section == "COMPONENTS" and key == "-":
                placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                if placed:
                    at = placed[0]
                    components.append((words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
            elif section == "PINS" and key == "-" and "SPECIAL" in words:
                net = words[words.index("NET") + 1]
                if net in nets:
                    pin_shapes(words, shapes[net])
            elif section == "SPECIALNETS" and key == "-" and words[1] in nets:
                net = words[1]
                for index, word in enumerate(words):
                    if word == "(" and words[index + 1] == "*":
                        net_pins[net].add(words[index + 2])
                special_wires(words, shapes[net], vias[net], via_defs, tech)

    for master, x, y, orient in components:
        cell = tech["macros"].get(master)
        if cell is None:
            raise CheckError(f"no LEF macro {master}")
        width, height = cell["size"]
        origin_x, origin_y = cell["origin"]
        for net in nets:
            for pin in net_pins[net] & set(cell["pins"]):
                for layer, *box in cell["pins"][pin]:
                    if layer in ("POLYGON", "VIA"):
                        raise CheckError(f"{master} pin {pin} holds a {layer}, which this check does not read")
                    box = [round((value + (origin_x, origin_y)[index % 2]) * tech["dbu"])
                           for index, value in enumerate(box)]
                    add_rect(shapes[net], layer, place_rect(
                        box, orient, round(width * tech["dbu"]), round(height * tech["dbu"]), x, y))
    return shapes, vias


def pin_shapes(words, layers):
    index = 0
    while index < len(words):
        if words[index] == "LAYER":
            layer = words[index + 1]
            box = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            at = next(i for i in range(index, len(words)) if words[i] in ("PLACED", "FIXED", "COVER"))
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            add_rect(layers, layer, place_rect(box, orient, 0, 0, x, y))
        index += 1


def special_wires(words, layers, vias, via_defs, tech):
    routed = [index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER", "NEW")]
    routed.append(len(words))
    for start, end in zip(routed, routed[1:]):
        part = words[start + 1:end]
        while part and part[-1] == "+":
            part = part[:-1]
        if part[1:2] == ["+"] and part[2] == "RECT":
            raise CheckError("a special wire given as RECT, which this check does not read")
        layer = part[0]
        width = int(part[1])
        points = []
        via = None
        index = 2
        while index < len(part):
            if part[index] == "(":
                x = points[-1][0] if part[index + 1] == "*" else int(part[index + 1])
                y = points[-1][1] if part[index + 2] == "*" else int(part[index + 2])
                points.append((x, y))
                index = part.index(")", index) + 1
            elif part[index] == "+":
                index += 3 if part[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
            elif part[index] == "DO":
                raise CheckError("a via array in the special wiring, which this check does not read")
            else:
                via = part[index]
                index += 1
        if via is not None:
            if via in via_defs:
                definition = via_defs[via]
            elif via in tech["vias"]:
                definition = tech_via(tech["vias"][via], tech)
            else:
                raise CheckError(f"via {via} is not defined")
            x, y = points[-1]
            placed = [(rect[0], rect[1] + x, rect[2] + y, rect[3] + x, rect[4] + y)
                      for rect in definition["rects"]]
            for rect in placed:
                add_rect(layers, rect[0], rect[1:])
            box = (min(r[1] for r in placed), min(r[2] for r in placed),
                   max(r[3] for r in placed), max(r[4] for r in placed))
            add_rect(vias, definition["cut"], box, (x, y, definition["cuts"]))
            continue
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise CheckError("a diagonal special wire, which this check does not read")
            if y0 == y1:
                add_rect(layers, layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                add_rect(layers, layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1)))


def add_rect(layers, layer, box, data=None):
    """Files a box in the buckets that it touches."""
    index = layers.setdefault(layer, {"boxes": [], "buckets": {}})
    number = len(index["boxes"])
    index["boxes"].append((box, data))
    for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            index["buckets"].setdefault((bx, by), []).append(number)


def near(layers, layer, x0, y0, x1, y1):
    index = layers.get(layer)
    if index is None:
        return []
    found = set()
    for bx in range(min(x0, x1) // BUCKET, max(x0, x1) // BUCKET + 1):
        for by in range(min(y0, y1) // BUCKET, max(y0, y1) // BUCKET + 1):
            found.update(index["buckets"].get((bx, by), ()))
    return [index["boxes"][number] for number in sorted(found)]


def line_width(layers, layer, x0, y0, x1, y1):
    """Width of the net's metal along a segment, in DBU; None where the segment leaves it. At each point the
    widest shape that covers it counts with its narrower side, and the narrowest point along the segment
    sets the width. The grid solver's own widths come from merged shapes and are never narrower."""
    boxes = [box for box, _ in near(layers, layer, x0, y0, x1, y1)]
    steps = {0.0, 1.0}
    for start, end, axis in ((x0, x1, 0), (y0, y1, 1)):
        if start != end:
            for box in boxes:
                for edge in (box[axis], box[axis + 2]):
                    step = (edge - start) / (end - start)
                    if 0.0 < step < 1.0:
                        steps.add(step)
    steps = sorted(steps)
    narrowest = None
    for step in [(a + b) / 2 for a, b in zip(steps, steps[1:])]:
        x = x0 + (x1 - x0) * step
        y = y0 + (y1 - y0) * step
        covering = [min(box[2] - box[0], box[3] - box[1]) for box in boxes
                    if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        if not covering:
            return None
        narrowest = max(covering) if narrowest is None else min(narrowest, max(covering))
    return narrowest


def via_cuts(vias, cut, points):
    """Cuts of the via that holds one of the two nodes, the nearest one where several do."""
    best = None
    for x, y in points:
        for box, (vx, vy, cuts) in near(vias, cut, x, y, x, y):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                distance = abs(vx - x) + abs(vy - y)
                if best is None or distance < best[0]:
                    best = (distance, cuts)
    return None if best is None else best[1]


def check_net(path, net, shapes, vias, tech, worst):
    if not os.path.isfile(path):
        raise CheckError(f"no current file {path}")
    order = [name for name, kind in tech["layers"] if kind in ("ROUTING", "CUT")]
    dbu = tech["dbu"]
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: header is not the grid solver's current table: {header}")
        for number, row in enumerate(reader, start=2):
            where = f"{path} line {number}"
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(row[i]) * dbu) for i in (1, 2, 4, 5))
                current = abs(float(row[6])) * 1000.0
            except ValueError:
                raise CheckError(f"{where}: not parsed: {','.join(row)}")
            rows += 1
            segment = f"{net} {layer0} ({row[1]}, {row[2]}) to {layer1} ({row[4]}, {row[5]})"
            if layer0 == layer1:
                layer = layer0
                if layer not in LINE_LIMITS:
                    raise CheckError(f"{where}: no current limit for {layer}")
                width = line_width(shapes, layer, x0, y0, x1, y1)
                if not width:
                    raise CheckError(f"{where}: no {layer} shape of {net} holds the segment")
                per_um, narrow, narrow_width = LINE_LIMITS[layer]
                width_um = width / dbu
                limit = narrow if narrow and width_um <= narrow_width else per_um * width_um
                size = f"{width_um:.3f} um"
                density = f"{current / width_um:.4f} mA/um"
                allowed = f"{limit / width_um:.3f} mA/um"
            else:
                if layer0 not in order or layer1 not in order or abs(order.index(layer0) - order.index(layer1)) != 2:
                    raise CheckError(f"{where}: {layer0} and {layer1} are not neighbouring layers")
                layer = order[(order.index(layer0) + order.index(layer1)) // 2]
                if layer not in CUT_LIMITS:
                    raise CheckError(f"{where}: no current limit for {layer}")
                cuts = via_cuts(vias, layer, [(x0, y0), (x1, y1)])
                if cuts is None:
                    raise CheckError(f"{where}: no {layer} via of {net} at either node")
                limit = CUT_LIMITS[layer] * cuts
                size = f"{cuts} cuts"
                density = f"{current / cuts:.4f} mA/cut"
                allowed = f"{CUT_LIMITS[layer]:.3f} mA/cut"
            ratio = current / limit
            entry = worst.setdefault(layer, {"rows": 0, "ratio": -1.0})
            entry["rows"] += 1
            if ratio > entry["ratio"]:
                entry.update(ratio=ratio, current=current, size=size, density=density, allowed=allowed,
                             segment=segment)
    if rows == 0:
        raise CheckError(f"{path} holds no segment")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/signoff/sfbc_decoder/ir",
                        help="power-grid run folder with NET.current.csv")
    parser.add_argument("--def", dest="def_file", help="layout of that run (default: FOLDER/../layout/final.def)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    def_file = args.def_file or os.path.join(args.folder, os.pardir, "layout", "final.def")

    worst = {}
    try:
        tech = {"dbu": None, "layers": [], "lef_limits": {}, "vias": {}, "macros": {}}
        for net in args.nets:
            path = os.path.join(args.folder, f"{net}.current.csv")
            if not os.path.isfile(path):
                raise CheckError(f"no current file {path}")
        for path in args.lef:
            read_lef(path, tech)
        for layer, value in tech["lef_limits"].items():
            spec = LINE_LIMITS[layer][0] if layer in LINE_LIMITS else CUT_LIMITS.get(layer)
            if spec is None or abs(spec - value) > 1e-9:
                raise CheckError(f"technology LEF gives {value} for {layer}, the specification {spec}")
        shapes, vias = read_def(def_file, args.nets, tech)
        for net in args.nets:
            if not shapes[net]:
                raise CheckError(f"no supply shape of {net} in {def_file}")
            rows = check_net(os.path.join(args.folder, f"{net}.current.csv"), net, shapes[net], vias[net],
                             tech, worst)
            print(f"{net}: {rows} segments read")
    except (CheckError, OSError) as error:
        print(f"FAIL current density: {error}")
        return 1
    except (KeyError, IndexError, ValueError) as error:
        print(f"FAIL current density: a LEF or DEF statement was not read ({type(error).__name__}: {error})")
        return 1

    print(f"limits: {CITATION}, used unchanged at 125 C")
    print(f"{'layer':<10} {'segments':>8} {'current':>10} {'size':>10} {'density':>16} {'limit':>14} {'ratio':>7}"
          "  worst segment")
    over = []
    order = [name for name, _ in tech["layers"]]
    for layer in sorted(worst, key=order.index):
        entry = worst[layer]
        print(f"{layer:<10} {entry['rows']:>8} {entry['current']:>7.4f} mA {entry['size']:>10} "
              f"{entry['density']:>16} {entry['allowed']:>14} {entry['ratio']:>7.3f}  {entry['segment']}")
        if entry["ratio"] > 1.0:
            over.append(layer)
        if entry["current"] < 1e-6:
            print(f"note: {layer} carries no current here (under 1 nA): the run feeds the net on it, so its "
                  "real current is not judged")
    print("supply nets only: signal and clock nets are not covered")
    if over:
        print(f"FAIL current density: over the limit on {', '.join(over)}")
        return 1
    print("PASS current density: every layer within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
