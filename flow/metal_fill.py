#!/usr/bin/env python3
"""Draws Activ, GatPoly, Metal1 to Metal5 and TopMetal1 fill into the streamed GDS, flat in its top cell."""

import argparse
import multiprocessing
import os
import shutil
import sys
import tempfile
import time

import klayout.db as db

FILLER = 22
NOFILL = 23
SLIT = 24

# Data types that carry real shapes of a layer: drawing, pin, mask, resistor and current probes
DRAWN = (0, 2, 20, 29, 33, 34)

ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
PSD = 14
TRANS = 26
SALBLOCK = 28
NWELL = 31
NBULAY = 32
PWELL = 46
TOP_METAL_1 = 126
NO_METAL_FILL = 160

# The kit's filler rules in um, from its layout rules (sections 5.6, 5.9, 5.18 and 5.23)
RULES = {
    "AFil.a": 5.0, "AFil.a1": 1.0, "AFil.b": 0.42, "AFil.c": 1.1, "AFil.c1": 0.42, "AFil.d": 1.0, "AFil.e": 1.0,
    "AFil.i": 1.5,
    "GFil.a": 5.0, "GFil.b": 0.7, "GFil.c": 0.8, "GFil.d": 1.1, "GFil.e": 1.1, "GFil.f": 1.1, "GFil.j": 0.18,
    "MFil.a1": 1.0, "MFil.a2": 5.0, "MFil.b": 0.42, "MFil.c": 0.42, "MFil.d": 1.0,
    "TM1Fil.a": 5.0, "TM1Fil.a1": 10.0, "TM1Fil.b": 3.0, "TM1Fil.c": 3.0, "TM1Fil.d": 4.9,
}

# Metal fill: Metal1 to Metal5 and their preferred directions. The fill keeps a distance from every shape of
# its layer, wires and cell pins alike, which the layout settings give for each outline (metal_fill_keep_out):
# more than MFil.c limits the capacitance that the fill adds to the signal wires.
METALS = {"Metal1": (8, "x"), "Metal2": (10, "y"), "Metal3": (30, "x"), "Metal4": (50, "y"), "Metal5": (67, "x")}
METAL_KEEP_OUT = None

# Rectangles, each polygon of the free space with its own grid: squares first, then bars along the layer's
# direction and across it, no longer than MFil.a2 and no narrower than MFil.a1, then short bars and squares.
# Passes stop once the layer, fill included, reaches the target density, which leaves room under the
# maximum of Mn.k.
METAL_GAP = 0.5
METAL_SQUARE = 4.4
METAL_BAR_WIDTHS = (3.6, 3.0, 2.4, 2.0, 1.6, 1.3, 1.0)
METAL_SHORT_BAR_WIDTHS = (2.0, 1.6, 1.3, 1.0)
METAL_TARGET = 0.40

# TopMetal1: bars of TM1Fil.a by twice that, then squares. The kit's own generator notes random markers at a
# space of exactly TM1Fil.b, so the fill keeps a little more to the straps and between its shapes.
TOP_METAL_SPACE = 3.2
TOP_METAL_SHAPES = ((5.0, 10.0), (5.0, 5.0))

# Front end: an Activ square with a GatPoly bar across it, as the kit's own generators draw them, in a large
# and two smaller sizes: (Activ side, GatPoly bar width, gaps between tiles across and along the bars). The bar
# overhangs the square by a little more than GFil.j on both sides.
ACTIV_TILES = ((4.6, 1.4, 0.9, 0.6), (2.4, 1.0, 0.9, 0.6), (1.2, 0.8, 0.9, 0.6))
GATPOLY_END_CAP = 0.2

MANUFACTURING_GRID = 0.005

# Clearance from the die edge, so that the chip's shapes and fill outside meet the rules against ours (the
# largest of those spacings is AFil.i), and around the signal pins on the edge
EDGE_MARGIN = 1.5
TOP_METAL_EDGE_MARGIN = 3.2
PIN_CLEARANCE = 2.0

# SRAM outlines keep every layer but TopMetal1 free of fill: their layout goes up to Metal4, and Metal5 runs
# right above it
SRAM_PREFIX = "RM_IHPSG13"

# Density windows of the kit's local rules (AFil.g2, MFil.h), stepped by half a window
WINDOW = 800.0


def um(value, dbu):
    return int(round(value / dbu))


def shapes(layout, top, layer, datatypes, within=None):
    """A layer's shapes, flat; within a region, only the shapes that touch it."""
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        # A Region built on the iterator: one that the iterator was inserted into gave a wrong area
        if within is None:
            region += db.Region(top.begin_shapes_rec(index))
        else:
            region += db.Region(db.RecursiveShapeIterator(layout, top, index, within, False))
    return region


def edge_band(region, distance):
    return region.sized(distance) - region.sized(-distance)


def outlines(top, srams_only):
    """Outlines of the placed SRAMs, or of every placed cell and SRAM; vias from the DEF are cells too."""
    region = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(SRAM_PREFIX) or not (srams_only or name.upper().startswith("VIA")):
            region.insert(instance.bbox())
    return region


def place(free, area, width, height, gap_x, gap_y):
    """Boxes of one size on a grid, wherever one fits whole into the free region.

    A box fits where its centre lies in the free region shrunk by half the box, so the grid's centres are
    tested as dots against that: far faster than testing boxes against the blocked shapes."""
    half_x = width // 2
    half_y = height // 2
    centres = free.sized(-(half_x + 2), -(half_y + 2), 2)
    dots = db.Region()
    for y in range(area.bottom + half_y, area.top - height + half_y + 1, height + gap_y):
        for x in range(area.left + half_x, area.right - width + half_x + 1, width + gap_x):
            dots.insert(db.Box(x, y, x + 1, y + 1))
    placed = db.Region()
    for dot in (dots & centres).each():
        x = dot.bbox().left - half_x
        y = dot.bbox().bottom - half_y
        placed.insert(db.Box(x, y, x + width, y + height))
    return placed


def fill_metal(layout, top, name):
    dbu = layout.dbu
    layer, direction = METALS[name]
    inner = top.bbox().enlarged(-um(EDGE_MARGIN, dbu), -um(EDGE_MARGIN, dbu))
    keep_out = um(METAL_KEEP_OUT, dbu)
    assert METAL_KEEP_OUT >= RULES["MFil.c"]

    # Keep-outs: the layer's shapes (MFil.c), TRANS (MFil.d), exclusion layers, SRAMs and the block's own pins
    blocked = shapes(layout, top, layer, DRAWN).sized(keep_out)
    blocked += shapes(layout, top, TRANS, (0,)).sized(um(RULES["MFil.d"], dbu))
    blocked += shapes(layout, top, layer, (NOFILL, SLIT)) + shapes(layout, top, NO_METAL_FILL, (0,))
    blocked += outlines(top, True).sized(keep_out)
    pins = layout.find_layer(layer, 2)
    if pins is not None:
        blocked += db.Region(top.shapes(pins)).sized(um(PIN_CLEARANCE, dbu))
    free = db.Region(inner) - blocked

    # Shapes in the order of the passes, as width and height
    long = RULES["MFil.a2"]
    sizes = [(METAL_SQUARE, METAL_SQUARE)]
    for widths, length in ((METAL_BAR_WIDTHS, long), (METAL_SHORT_BAR_WIDTHS, long / 2)):
        for width in widths:
            sizes += [(length, width), (width, length)] if direction == "x" else [(width, length), (length, width)]
    sizes.append((RULES["MFil.a1"], RULES["MFil.a1"]))

    # Each pass fills what the ones before left, MFil.b and more away from their shapes
    assert METAL_GAP >= RULES["MFil.b"]
    gap = um(METAL_GAP, dbu)
    scratch = db.Layout()
    scratch.dbu = dbu
    cell = scratch.create_cell("fill")
    target = scratch.layer(layer, FILLER)
    drawn = shapes(layout, top, layer, (0,)).area()
    for width, height in sizes:
        assert RULES["MFil.a1"] <= min(width, height) and max(width, height) <= RULES["MFil.a2"]
        box = db.Box(0, 0, um(width, dbu), um(height, dbu))
        pattern = scratch.create_cell(f"fill_{box.width()}_{box.height()}")
        pattern.shapes(target).insert(box)
        remaining = db.Region()
        untouched = db.Region()
        cell.fill_region(free, pattern.cell_index(), box, db.Vector(box.width() + gap, 0),
                         db.Vector(0, box.height() + gap), None, remaining, db.Vector(gap, gap), untouched)
        free = remaining + untouched
        if (drawn + db.Region(cell.begin_shapes_rec(target)).area()) / top.bbox().area() >= METAL_TARGET:
            break

    # Each shape moved whole onto the manufacturing grid, since a polygon's own grid can start anywhere
    cell.flatten(True)
    step = um(MANUFACTURING_GRID, dbu)
    fill = db.Region()
    for polygon in db.Region(cell.shapes(target)).each():
        box = polygon.bbox()
        fill.insert(box.moved(round(box.left / step) * step - box.left, round(box.bottom / step) * step - box.bottom))

    # Two polygons of the space left by a pass can touch at a corner or nearly so, and their own grids then
    # bring shapes closer than the gap: such shapes are dropped
    close = fill.space_check(gap - 2 * step).polygons(1)
    return {(layer, FILLER): fill.not_interacting(close)}


def fill_top_metal(layout, top):
    dbu = layout.dbu
    margin = um(TOP_METAL_EDGE_MARGIN, dbu)
    inner = top.bbox().enlarged(-margin, -margin)
    space = um(TOP_METAL_SPACE, dbu)
    assert TOP_METAL_SPACE >= max(RULES["TM1Fil.b"], RULES["TM1Fil.c"])

    # Keep-outs: the straps (TM1Fil.c), TRANS (TM1Fil.d) and exclusion layers
    blocked = shapes(layout, top, TOP_METAL_1, DRAWN).sized(space)
    blocked += shapes(layout, top, TRANS, (0,)).sized(um(RULES["TM1Fil.d"], dbu))
    blocked += shapes(layout, top, TOP_METAL_1, (NOFILL, SLIT)) + shapes(layout, top, NO_METAL_FILL, (0,))
    free = db.Region(inner) - blocked

    fill = db.Region()
    for width, height in TOP_METAL_SHAPES:
        assert RULES["TM1Fil.a"] <= min(width, height) and max(width, height) <= RULES["TM1Fil.a1"]
        placed = place(free, inner, um(width, dbu), um(height, dbu), space, space)
        free -= placed.sized(space)
        fill += placed
    return {(TOP_METAL_1, FILLER): fill}


def fill_front_end(layout, top):
    dbu = layout.dbu
    inner = top.bbox().enlarged(-um(EDGE_MARGIN, dbu), -um(EDGE_MARGIN, dbu))

    # No device layer over a placed cell or an SRAM: their outlines are kept free. Only shapes that reach
    # the space left, or come within the largest spacing of it, are read, since the cells hold millions.
    free = db.Region(inner) - outlines(top, False)
    near = free.sized(um(2 * max(RULES["AFil.i"], RULES["GFil.d"]), dbu))
    activ = shapes(layout, top, ACTIV, DRAWN, near)
    gatpoly = shapes(layout, top, GATPOLY, DRAWN, near)
    contact = shapes(layout, top, CONT, (0,), near)
    wells = shapes(layout, top, NWELL, (0,), near) + shapes(layout, top, NBULAY, (0,), near)
    trans = shapes(layout, top, TRANS, (0,), near)
    implants = shapes(layout, top, PSD, (0,), near) + shapes(layout, top, NSD, (21,), near)
    implants += shapes(layout, top, SALBLOCK, (0,), near)

    # Activ:filler to Activ (AFil.c1), to Cont and GatPoly (AFil.c), to well edges (AFil.d), to TRANS (AFil.e),
    # and to PWell:block (AFil.i), whose inside stays unfilled since AFil.j would need implant blocks there
    blocked = activ.sized(um(RULES["AFil.c1"], dbu))
    blocked += (contact + gatpoly).sized(um(RULES["AFil.c"], dbu))
    blocked += edge_band(wells, um(RULES["AFil.d"], dbu))
    blocked += trans.sized(um(RULES["AFil.e"], dbu))
    blocked += shapes(layout, top, PWELL, (21,), near).sized(um(RULES["AFil.i"], dbu))
    blocked += shapes(layout, top, ACTIV, (NOFILL,), near)

    # GatPoly:filler to Activ, GatPoly, Cont and implants (GFil.d), to well edges (GFil.e), to TRANS (GFil.f)
    blocked += (activ + gatpoly + contact + implants).sized(um(RULES["GFil.d"], dbu))
    blocked += edge_band(wells, um(RULES["GFil.e"], dbu))
    blocked += trans.sized(um(RULES["GFil.f"], dbu))
    blocked += shapes(layout, top, GATPOLY, (NOFILL,), near)
    free -= blocked

    # Tiles: the Activ square and the GatPoly bar across it. Across the bars the gap is GFil.c and more,
    # along them AFil.b and more.
    activ_fill = db.Region()
    gatpoly_fill = db.Region()
    cap = um(GATPOLY_END_CAP, dbu)
    for side, bar, gap_x, gap_y in ACTIV_TILES:
        assert RULES["AFil.a1"] <= side <= RULES["AFil.a"] and gap_x >= RULES["GFil.c"] and gap_y >= RULES["AFil.b"]
        assert RULES["GFil.b"] <= bar <= side and side + 2 * GATPOLY_END_CAP <= RULES["GFil.a"]
        assert GATPOLY_END_CAP >= RULES["GFil.j"]
        width = um(side, dbu) + 2 * cap
        height = um(side, dbu)
        tiles = place(free, inner, width, height, um(gap_x, dbu), um(gap_y, dbu))
        free -= tiles.sized(um(gap_x, dbu), um(gap_y, dbu), 2)
        bar_bottom = (height - um(bar, dbu)) // 2
        for tile in tiles.each():
            box = tile.bbox()
            activ_fill.insert(db.Box(box.left + cap, box.bottom, box.right - cap, box.top))
            gatpoly_fill.insert(db.Box(box.left, box.bottom + bar_bottom, box.right,
                                       box.bottom + bar_bottom + um(bar, dbu)))
    return {(ACTIV, FILLER): activ_fill, (GATPOLY, FILLER): gatpoly_fill}


def densities(layout, top, name, layer, fill):
    """Global and window density of a layer with its fill, counted as the kit's density deck counts it."""
    die = top.bbox()
    drawn = shapes(layout, top, layer, (0, 20) if layer == ACTIV else (0,))
    drawn.merge()
    window = um(WINDOW, layout.dbu)
    starts_x = sorted(set(range(die.left, die.right - window + 1, window // 2)) | {die.right - window})
    starts_y = sorted(set(range(die.bottom, die.top - window + 1, window // 2)) | {die.top - window})
    ratios = []
    for y in starts_y:
        for x in starts_x:
            box = db.Region(db.Box(x, y, x + window, y + window))
            ratios.append(((drawn & box).area() + (fill & box).area()) / box.area())
    return (f"{name:10s} {100 * drawn.area() / die.area():8.2f} {100 * fill.area() / die.area():8.2f} "
            f"{100 * (drawn.area() + fill.area()) / die.area():8.2f} {100 * min(ratios):8.2f} "
            f"{100 * max(ratios):8.2f}")


def work(job):
    """One fill job in its own process: reads the layout, writes its fill to an OASIS file."""
    global METAL_KEEP_OUT
    name, gds, top_name, folder, METAL_KEEP_OUT = job
    start = time.time()
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if name == "front end":
        result = fill_front_end(layout, top)
        names = {ACTIV: "Activ", GATPOLY: "GatPoly"}
    elif name == "TopMetal1":
        result = fill_top_metal(layout, top)
        names = {TOP_METAL_1: "TopMetal1"}
    else:
        result = fill_metal(layout, top, name)
        names = {METALS[name][0]: name}

    output = db.Layout()
    output.dbu = layout.dbu
    cell = output.create_cell(top_name)
    table = []
    for (layer, datatype), region in result.items():
        cell.shapes(output.layer(layer, datatype)).insert(region)
        table.append(densities(layout, top, names[layer], layer, region))
    path = os.path.join(folder, name.replace(" ", "_") + ".oas")
    output.write(path)
    return name, path, time.time() - start, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="streamed layout without fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--shapes", help="also list the metal fill as rectangles, for an extraction that sees it")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with metal_fill_keep_out")
    parser.add_argument("--outline", default="requirement")
    arguments = parser.parse_args()

    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from check_floorplan import read_settings
    settings = read_settings([arguments.settings], arguments.outline)
    if "metal_fill_keep_out" not in settings:
        sys.exit(f"{arguments.settings} sets no metal_fill_keep_out for the {arguments.outline} outline")
    keep_out = float(settings["metal_fill_keep_out"])
    if keep_out < RULES["MFil.c"]:
        sys.exit(f"metal_fill_keep_out {keep_out} um is under MFil.c ({RULES['MFil.c']} um)")
    print(f"metal fill keeps {keep_out} um from the shapes of its layer ({arguments.outline} outline)")

    start = time.time()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.gds}")
    existing = [str(layout.get_info(index)) for index in layout.layer_indexes()
                if layout.get_info(index).datatype == FILLER and not top.bbox_per_layer(index).empty()]
    if existing:
        sys.exit(f"{arguments.gds} holds fill already ({', '.join(existing)})")

    # One process for each metal, TopMetal1 and the front end, each on its own copy of the layout
    jobs = ["front end"] + list(METALS) + ["TopMetal1"]
    folder = tempfile.mkdtemp(dir=os.path.dirname(os.path.abspath(arguments.out)))
    try:
        with multiprocessing.Pool(arguments.threads) as pool:
            results = pool.map(work, [(job, arguments.gds, arguments.top, folder, keep_out) for job in jobs])
        table = []
        for name, path, seconds, rows in results:
            part = db.Layout()
            part.read(path)
            source = part.cell(arguments.top)
            count = 0
            for index in part.layer_indexes():
                info = part.get_info(index)
                region = db.Region(source.begin_shapes_rec(index))
                top.shapes(layout.layer(info.layer, info.datatype)).insert(region)
                count += region.count()
            print(f"fill {name}: {count} shapes, {seconds:.0f} s")
            table += rows
    finally:
        shutil.rmtree(folder)

    layout.write(arguments.out)
    print(f"wrote {arguments.out} in {time.time() - start:.0f} s")

    # Rectangles in database units, one a line: layer, then the lower left and upper right corner
    if arguments.shapes:
        layers = {number: name for name, (number, _) in METALS.items()}
        layers[TOP_METAL_1] = "TopMetal1"
        with open(arguments.shapes, "w") as handle:
            for number, name in layers.items():
                region = db.Region(top.shapes(layout.layer(number, FILLER)))
                for box in region.decompose_trapezoids_to_region().each():
                    box = box.bbox()
                    handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
    print(f"{'density %':10s} {'drawn':>8s} {'fill':>8s} {'total':>8s} {'min ' + str(int(WINDOW)):>8s} "
          f"{'max ' + str(int(WINDOW)):>8s}")
    print("\n".join(table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
