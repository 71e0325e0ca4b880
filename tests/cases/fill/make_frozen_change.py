#!/usr/bin/env python3
"""Writes a bad input for the ECO fill: a copy of a streamed layout with one wire added on a layer that the ECO
keeps frozen (Metal5 unless told)."""

import argparse
import os

import klayout.db as db

LAYERS = {"Metal4": 50, "Metal5": 67}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True, help="streamed layout without fill")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layer", choices=sorted(LAYERS), default="Metal5")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"no cell {arguments.top} in {arguments.gds}")

# A wire 0.2 um wide and 60 um long in the middle of the die
centre = top.dbbox().center()
top.shapes(layout.layer(LAYERS[arguments.layer], 0)).insert(db.DBox(centre.x - 0.1, centre.y - 30.0, centre.x + 0.1, centre.y + 30.0))
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
layout.write(arguments.out)
print(f"wrote {arguments.out}: {arguments.gds} with a {arguments.layer} wire at {centre.x:.1f}, {centre.y:.1f} um")
