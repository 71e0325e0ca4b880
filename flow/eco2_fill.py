#!/usr/bin/env python3
"""Redraws the metal fill of a metal-only ECO around its changed wires and keeps the base layout's fill elsewhere."""

import argparse
import multiprocessing
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_fill
from check_floorplan import read_settings
from metal_fill import (ACTIV, CONT, DRAWN, FILLER, GATPOLY, METAL_GAP, METALS, NBULAY, NO_METAL_FILL, NOFILL, NSD,
                        NWELL, PIN_CLEARANCE, PSD, PWELL, RULES, SALBLOCK, SLIT, TOP_METAL_1, TOP_METAL_SPACE, TRANS,
                        um)

# Metal and via layers of the kit: the masks that a metal-only ECO may change. Every other layer is a base layer.
STACK = {"Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66,
         "Metal5": 67, "MIM": 36, "Vmim": 129, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134}
BASE_NAMES = {ACTIV: "Activ", GATPOLY: "GatPoly", CONT: "Cont", NSD: "nSD", PSD: "pSD", TRANS: "TRANS",
              SALBLOCK: "SalBlock", NWELL: "NWell", NBULAY: "nBuLay", PWELL: "PWell", NO_METAL_FILL: "NoMetFiller"}
NAMES = {**BASE_NAMES, **{number: name for name, number in STACK.items()}}

# Layers with fill, in the order of the fill's report
FILLED = {"Activ": ACTIV, "GatPoly": GATPOLY, **{name: number for name, (number, _) in METALS.items()},
          "TopMetal1": TOP_METAL_1}

# Data types that the fill's density counts
DENSITY_DATATYPES = {ACTIV: (0, 20)}

# prBoundary, which gives the local layouts of the refill the die's bounding box
BOUNDARY = (189, 4)


def layer_name(number):
    return NAMES.get(number, f"layer {number}")


def stack_order(number):
    """Base layers first by number, then the metal and via layers from Metal1 up."""
    order = list(STACK.values())
    return (1, order.index(number)) if number in order else (0, number)


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in {path}")
    return layout, top


def differences(first, first_top, second, second_top, threads, ignore=()):
    """The XOR of two layouts for every layer and data type that differs, with the merged area of each side there.

    The layouts are compared cell by cell first. Where only the top cell's own shapes and instances differ, the
    XOR is taken flat within the bounding boxes of those shapes and instances alone; a layer that differs in
    another cell, or exists in one layout only, is compared whole, hierarchically."""
    name = first_top.name
    windows = {}
    whole = set()
    labels = set()
    state = {}

    def begin_cell(cell_a, cell_b):
        state["top"] = cell_a is not None and cell_a.name == name

    def begin_layer(info, index_a, index_b):
        state["key"] = (info.layer, info.datatype)

    def shape(item, properties):
        if state["top"]:
            windows.setdefault(state["key"], db.Region()).insert(item.bbox())
        else:
            whole.add(state["key"])

    def instance(layout):
        def report(array, properties):
            child = layout.cell(array.cell_index)
            for index in layout.layer_indexes():
                if child.bbox_per_layer(index).empty():
                    continue
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                if state["top"]:
                    windows.setdefault(key, db.Region()).insert(array.bbox_per_layer(layout, index))
                else:
                    whole.add(key)
        return report

    def text(item, properties):
        labels.add(state["key"])

    def one_sided(layout, top):
        def report(info):
            index = layout.find_layer(info.layer, info.datatype)
            if index is not None and not top.bbox_per_layer(index).empty():
                whole.add((info.layer, info.datatype))
        return report

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "edge", "edge_pair", "point"):
        for side in ("a", "b"):
            if hasattr(diff, f"on_{kind}_in_{side}_only"):
                setattr(diff, f"on_{kind}_in_{side}_only", shape)
    diff.on_text_in_a_only = text
    diff.on_text_in_b_only = text
    diff.on_instance_in_a_only = instance(first)
    diff.on_instance_in_b_only = instance(second)
    diff.on_layer_in_a_only = one_sided(first, first_top)
    diff.on_layer_in_b_only = one_sided(second, second_top)
    if first.dbu != second.dbu:
        sys.exit(f"database units differ: {first.dbu} and {second.dbu}")
    diff.compare(first, second, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties)

    store = db.DeepShapeStore()
    store.threads = threads
    result = {}
    for key in sorted(key for key in set(windows) | whole | labels if key[1] not in ignore):
        sides = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(*key)
            if index is None:
                sides.append(db.Region())
            elif key in whole:
                sides.append(db.Region(top.begin_shapes_rec(index), store))
            elif key in windows:
                window = windows[key].merged()
                sides.append(db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window)
            else:
                sides.append(db.Region())
        xor = (sides[0] ^ sides[1]).merged()
        if not xor.is_empty() or key in labels:
            result[key] = (db.Region(list(xor.flatten().each())), sides[0].area(), sides[1].area(), key in labels)
    return result


def drawn_area(job):
    """Merged area of a layer's drawing over the whole die, as the fill's density counts it, in its own process."""
    gds, top_name, number = job
    datatypes = DENSITY_DATATYPES.get(number, (0,))
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for logical, datatype in enumerate(datatypes):
        options.layer_map.map(db.LayerInfo(number, datatype), logical)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    top = layout.cell(top_name)
    store = db.DeepShapeStore()
    store.threads = 1
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    return number, region.area()


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def tiled_area(layout, top, number, threads):
    """The same area, merged tile by tile on several threads."""
    processor = db.TilingProcessor()
    inputs = []
    for datatype in DENSITY_DATATYPES.get(number, (0,)):
        index = layout.find_layer(number, datatype)
        if index is not None:
            inputs.append(f"drawn{datatype}")
            processor.input(inputs[-1], layout, top.cell_index(), index)
    if not inputs:
        return 0.0
    processor.tile_size(200.0, 200.0)
    processor.threads = threads
    total = Total()
    processor.output("total", total)
    processor.queue(f"_output(total, to_f(({' + '.join(inputs)}).area(_tile.bbox)))")
    processor.execute("drawn area")
    return total.total


def local_layout(layout, top, number, window, kept, srams, keep_out, gap):
    """The shapes that bear on a refill within a window, flat in a layout of their own with the die's bounding box.

    Everything outside the window and near the kept fill is marked NOFILL, so that the fill procedures of the full
    fill draw only into the freed area, with their own keep-outs from the wires, pins, TRANS and SRAMs."""
    dbu = layout.dbu
    die = top.bbox()
    reach = window.sized(um(max(keep_out, PIN_CLEARANCE, RULES["MFil.d"], RULES["TM1Fil.d"]) + 1.0, dbu))
    local = db.Layout()
    local.dbu = dbu
    cell = local.create_cell(top.name)
    cell.shapes(local.layer(*BOUNDARY)).insert(die)

    # Wires, cell shapes and exclusions near the window. Pins of the top cell keep their own clearance, those of
    # the cells below count as drawing, as in the full fill.
    for layer, datatypes in ((number, DRAWN + (NOFILL, SLIT)), (TRANS, (0,)), (NO_METAL_FILL, (0,))):
        for datatype in datatypes:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            iterator = db.RecursiveShapeIterator(layout, top, index, reach, False)
            if datatype == 2:
                iterator.min_depth = 1
                cell.shapes(local.layer(layer, 0)).insert(db.Region(iterator))
                own = db.Region(top.shapes(index)) & reach
                cell.shapes(local.layer(layer, 2)).insert(own)
            else:
                cell.shapes(local.layer(layer, datatype)).insert(db.Region(iterator))

    # NOFILL: SRAM outlines for the metals below TopMetal1, the space outside the window, the kept fill's gap
    blocked = db.Region(die) - window
    if number != TOP_METAL_1:
        blocked += srams.sized(um(keep_out, dbu))
    blocked += kept.interacting(reach).sized(um(gap, dbu))
    cell.shapes(local.layer(number, NOFILL)).insert(blocked)
    return local, cell


def fill_shapes(layout, top, number):
    index = layout.find_layer(number, FILLER)
    region = db.Region() if index is None else db.Region(top.shapes(index))
    region.merged_semantics = False
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-gds", required=True, help="base layout with its fill")
    parser.add_argument("--base-unfilled", required=True, help="base layout before its fill")
    parser.add_argument("--gds", required=True, help="the ECO's streamed layout without fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shapes", required=True, help="list of the metal fill as rectangles, for the fill timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--frozen", nargs="*", default=[], help="metal and via layers that must not change")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with metal_fill_keep_out")
    parser.add_argument("--outline", default="requirement")
    arguments = parser.parse_args()
    start = time.time()

    unknown = [name for name in arguments.frozen if name not in STACK]
    if unknown:
        sys.exit(f"--frozen names no metal or via layer: {', '.join(unknown)}")
    frozen = {STACK[name] for name in arguments.frozen}
    settings = read_settings([arguments.settings], arguments.outline)
    if "metal_fill_keep_out" not in settings:
        sys.exit(f"{arguments.settings} sets no metal_fill_keep_out for the {arguments.outline} outline")
    metal_fill.METAL_KEEP_OUT = float(settings["metal_fill_keep_out"])
    if metal_fill.METAL_KEEP_OUT < RULES["MFil.c"]:
        sys.exit(f"metal_fill_keep_out {metal_fill.METAL_KEEP_OUT} um is under MFil.c ({RULES['MFil.c']} um)")
    keep_outs = {number: metal_fill.METAL_KEEP_OUT for number, _ in METALS.values()}
    keep_outs[TOP_METAL_1] = TOP_METAL_SPACE
    gaps = {number: METAL_GAP for number, _ in METALS.values()}
    gaps[TOP_METAL_1] = TOP_METAL_SPACE
    print(f"metal fill keeps {metal_fill.METAL_KEEP_OUT} um from the shapes of its layer ({arguments.outline} outline)")

    # Drawn areas of the base for the density table, in processes of their own while the rest goes on. Metal1,
    # where the cells' own wiring meets the routes, takes the hierarchical merge about a minute, so it is merged
    # in tiles on every thread at the end.
    metal_1 = METALS["Metal1"][0]
    pool = multiprocessing.Pool(max(1, arguments.threads - 1))
    jobs = [(arguments.base_unfilled, arguments.top, number) for number in FILLED.values() if number != metal_1]
    areas = pool.map_async(drawn_area, sorted(jobs, key=lambda job: job[2] not in (ACTIV, METALS["Metal2"][0])))

    # Changes of the ECO against the base, every data type but the fill's
    base, base_top = read(arguments.base_unfilled, arguments.top)
    eco, eco_top = read(arguments.gds, arguments.top)
    existing = [str(eco.get_info(index)) for index in eco.layer_indexes()
                if eco.get_info(index).datatype == FILLER and not eco_top.bbox_per_layer(index).empty()]
    if existing:
        sys.exit(f"{arguments.gds} holds fill already ({', '.join(existing)})")
    changes = differences(base, base_top, eco, eco_top, arguments.threads, ignore=(FILLER,))
    dbu = eco.dbu
    print(f"changes of {arguments.gds} against {arguments.base_unfilled}:")
    for (layer, datatype), (xor, _, _, labels) in sorted(changes.items(),
                                                         key=lambda item: (stack_order(item[0][0]), item[0][1])):
        note = ", labels differ" if labels else ""
        print(f"  {layer_name(layer):10s} {layer}/{datatype:<3d} {xor.count():6d} shapes "
              f"{xor.area() * dbu * dbu:10.2f} um2{note}")
    changed = sorted({layer for layer, _ in changes}, key=stack_order)
    masks = [number for number in changed if number in STACK.values()]
    if changed:
        print(f"changed layers: {' '.join(layer_name(number) for number in changed)}")
    else:
        print("no layer changed")
    print(f"masks changed: {len(masks)}")
    failures = []
    for number in changed:
        if number not in STACK.values():
            failures.append(f"FAIL eco fill: base layer {layer_name(number)} ({number}) differs from the base layout")
        elif number in frozen:
            failures.append(f"FAIL eco fill: frozen layer {layer_name(number)} differs from the base layout")
    if failures:
        print("\n".join(failures))
        pool.terminate()
        return 1

    # The base's fill: its drawing must be the unfilled base exactly
    filled, filled_top = read(arguments.base_gds, arguments.top)
    mismatch = differences(base, base_top, filled, filled_top, arguments.threads, ignore=(FILLER,))
    if mismatch:
        print(f"FAIL eco fill: {arguments.base_gds} differs from {arguments.base_unfilled} beyond the fill on "
              f"{', '.join(f'{layer}/{datatype}' for layer, datatype in mismatch)}")
        pool.terminate()
        return 1

    # Changed fill layers: base fill within the keep-out of a change removed, the freed area filled again
    refills = {}
    srams = metal_fill.outlines(eco_top, True)
    for number in changed:
        if number not in keep_outs:
            continue
        name = layer_name(number)
        keep_out = um(keep_outs[number], dbu)
        gap = um(gaps[number], dbu)
        difference = db.Region()
        for (layer, _), (xor, _, _, _) in changes.items():
            if layer == number:
                difference += xor
        grown = difference.sized(keep_out)
        fill = fill_shapes(filled, filled_top, number)
        removed = fill.overlapping(grown)
        kept = fill.not_overlapping(grown)

        # Freed area: the removed fill and the keep-out band of the changes, with the fill's gap around them
        window = (grown + removed).merged().sized(gap)
        local, local_top = local_layout(eco, eco_top, number, window, kept, srams, keep_outs[number],
                                         gaps[number])
        if number == TOP_METAL_1:
            added = metal_fill.fill_top_metal(local, local_top)[(number, FILLER)]
        else:
            added = metal_fill.fill_metal(local, local_top, name)[(number, FILLER)]
        added.merged_semantics = False
        refills[number] = (kept, removed, added)

    # The ECO's layout with the fill: copied exactly on unchanged layers, kept and added on changed ones
    fill_layers = sorted({filled.get_info(index).layer for index in filled.layer_indexes()
                          if filled.get_info(index).datatype == FILLER})
    counts = {}
    for number in fill_layers:
        target = eco_top.shapes(eco.layer(number, FILLER))
        if number in refills:
            kept, removed, added = refills[number]
            target.insert(kept)
            target.insert(added)
            counts[number] = (kept.count(), removed.count(), added.count())
        else:
            source = filled_top.shapes(filled.find_layer(number, FILLER))
            target.insert(source)
            counts[number] = (source.size(), 0, 0)
    eco.write(arguments.out)

    # Rectangles in database units, one a line: layer, then the lower left and upper right corner
    with open(arguments.shapes, "w") as handle:
        for name, number in FILLED.items():
            if number in (ACTIV, GATPOLY):
                continue
            for box in fill_shapes(eco, eco_top, number).decompose_trapezoids_to_region().each():
                box = box.bbox()
                handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
    print(f"wrote {arguments.out} and {arguments.shapes} in {time.time() - start:.0f} s")

    # Self-check on the written layout: every unchanged layer, drawing and fill, equals the filled base exactly
    output, output_top = read(arguments.out, arguments.top)
    failures = []
    passes = []
    against = differences(filled, filled_top, output, output_top, arguments.threads)
    unchanged = sorted({layer for layer, _ in against} - set(changed))
    if unchanged:
        failures.append(f"FAIL eco fill: unchanged layers differ from {arguments.base_gds}: "
                        f"{', '.join(layer_name(number) for number in unchanged)}")
    else:
        passes.append(f"PASS eco fill: every unchanged layer, drawing and fill, equals {arguments.base_gds}")

    # On each changed fill layer, taken from the written layout against the filled base: no fill within the
    # keep-out of a drawn shape, no new fill closer than MFil.b to other fill, and every new fill shape near a
    # change of the drawing, at most the largest fill shape beyond the keep-out and the gap. Only fill within the
    # keep-out of a change is checked against the drawing: elsewhere both are the base's exactly, which the full
    # fill drew with the same keep-out, and a check of the whole layer takes a minute.
    for number in (number for number in changed if number in keep_outs):
        name = layer_name(number)
        keep_out = um(keep_outs[number], dbu)
        drawing = db.Region()
        fill_change = db.Region()
        for (layer, datatype), (xor, _, _, _) in against.items():
            if layer == number:
                if datatype == FILLER:
                    fill_change += xor
                else:
                    drawing += xor
        fill = fill_shapes(output, output_top, number)
        checked = fill.interacting((drawing + fill_change).sized(keep_out))
        zone = checked.sized(keep_out).merged()
        near = db.Region()
        for datatype in DRAWN:
            index = output.find_layer(number, datatype)
            if index is not None:
                near += db.Region(db.RecursiveShapeIterator(output, output_top, index, zone, True))
        inside = checked.overlapping(near.sized(keep_out)).count()
        added = fill.overlapping(fill_change)
        space = RULES["TM1Fil.b"] if number == TOP_METAL_1 else RULES["MFil.b"]
        close = fill.interacting(added.sized(um(space, dbu))).space_check(um(space, dbu)).count()
        limit = keep_outs[number] + gaps[number] + (RULES["TM1Fil.a1"] if number == TOP_METAL_1 else RULES["MFil.a2"])
        far = added.not_interacting(drawing.sized(um(limit, dbu))).count()
        if inside or close or far:
            failures.append(f"FAIL eco fill: {name} has {inside} fill shapes within {keep_outs[number]} um of its "
                            f"drawing, {close} pairs of fill closer than {space} um and {far} new fill shapes "
                            f"farther than {limit:.2f} um from a change")
        else:
            passes.append(f"PASS eco fill: {name}, {checked.count()} fill shapes near the changes keep "
                          f"{keep_outs[number]} um from the drawing, {added.count()} not in the base keep {space} um "
                          f"from other fill and lie within {limit:.2f} um of a change")

    # Density over the whole die, drawing and fill, before and after
    die = filled_top.bbox().area()
    drawn = dict(areas.get())
    pool.close()
    pool.join()
    drawn[metal_1] = tiled_area(filled, filled_top, metal_1, arguments.threads)
    print(f"{'fill':10s} {'kept':>8s} {'removed':>8s} {'added':>8s} {'density % before':>17s} {'after':>7s}")
    for name, number in FILLED.items():
        kept, removed, added = counts.get(number, (0, 0, 0))
        change = 0
        for (layer, datatype), (_, first, second, _) in changes.items():
            if layer == number and datatype in DENSITY_DATATYPES.get(number, (0,)):
                change += second - first
        before = drawn[number] + fill_shapes(filled, filled_top, number).area()
        after = drawn[number] + change + fill_shapes(eco, eco_top, number).area()
        print(f"{name:10s} {kept:8d} {removed:8d} {added:8d} {100 * before / die:17.2f} {100 * after / die:7.2f}")

    print("\n".join(passes + failures))
    if failures:
        return 1
    print(f"eco fill done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
