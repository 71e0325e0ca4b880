#!/usr/bin/env python3
"""Picture of an ECO's wires: the routes that it added and removed on the metal layers, over the other routes."""

import argparse
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def top_region(layout, top, number):
    """The routes of a layer: its shapes in the top cell itself, cells and via cells aside."""
    layer = layout.find_layer(number, 0)
    if layer is None:
        return db.Region()
    return db.Region(top.shapes(layer))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base layout before fill")
    parser.add_argument("--gds", required=True, help="the ECO layout before fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    eco = db.Layout()
    eco.read(args.gds)
    base_top = base.cell(args.top)
    eco_top = eco.cell(args.top)
    if base_top is None or eco_top is None:
        sys.exit(f"FAIL eco picture: no cell {args.top}")

    # Added and removed metal, and the base's wires around them
    picture = db.Layout()
    picture.dbu = eco.dbu
    top = picture.create_cell(args.top)
    added = db.Region()
    removed = db.Region()
    context = db.Region()
    for number in METALS.values():
        before = top_region(base, base_top, number)
        after = top_region(eco, eco_top, number)
        added += after - before
        removed += before - after
    if added.is_empty():
        sys.exit("FAIL eco picture: the layouts do not differ on Metal1 to Metal5")
    box = added.bbox().enlarged(20000, 20000)
    for number in (METALS["Metal2"], METALS["Metal3"]):
        context += top_region(eco, eco_top, number) & db.Region(box)
    layers = {"context": picture.layer(1, 0), "added": picture.layer(2, 0), "removed": picture.layer(3, 0)}
    top.shapes(layers["context"]).insert(context - added)
    top.shapes(layers["added"]).insert(added)
    top.shapes(layers["removed"]).insert(removed)

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "picture.gds")
        picture.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(path, True)
        for name, colour in (("context", 0xc8c8c8), ("removed", 0x2060ff), ("added", 0xe02020)):
            node = lay.LayerProperties()
            node.source = f"{list(layers).index(name) + 1}/0@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_box(db.DBox(box.left * eco.dbu, box.bottom * eco.dbu, box.right * eco.dbu, box.top * eco.dbu))
        height = int(args.width * box.height() / box.width())
        view.save_image(args.out, args.width, height)
    print(f"wrote {args.out}: {box.width() * eco.dbu:.0f} x {box.height() * eco.dbu:.0f} um around the changes, "
          f"added metal red, removed blue, other Metal2 and Metal3 grey")


if __name__ == "__main__":
    main()
