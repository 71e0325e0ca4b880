#!/usr/bin/env python3
"""Writes the bad input of the strict antenna check: two of the kit's sg13g2_inv_1, the first driving the second
through 200 um of Metal2 on the load's side that meets the driver only on Metal3. While Metal2 is etched the load's
gate stands alone with that wire, a ratio of about 400 against Ant.b's 200; the kit's own deck passes the net,
since with every layer joined it reaches the driver's drain. The check must report Ant.b_Metal2."""

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
library = db.Layout()
library.read(kit)
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("late_driver")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell(library.cell_by_name("sg13g2_inv_1")))


def um(value):
    return int(round(value / layout.dbu))


top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(um(20), 0)))
# Metal1, Via1, Metal2, Via2 and Metal3 in the kit's layer map
METAL1, VIA1, METAL2, VIA2, METAL3 = (layout.layer(number, 0) for number in (8, 19, 10, 29, 30))


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))


# The driver's output Y (Metal1 at x 0.855 to 1.085) goes up to Metal3 at once
box(VIA1, 0.875, 1.0, 1.065, 1.19)
box(METAL2, 0.82, 0.95, 1.12, 201.5)
box(VIA2, 0.875, 201.2, 1.065, 201.39)
# The load's input A (Metal1 at x 20.31 to 20.625, y 1.52 to 1.85) runs 200 um on Metal2 to Metal3
box(VIA1, 20.375, 1.59, 20.565, 1.78)
box(METAL2, 20.22, 1.5, 20.72, 201.5)
box(VIA2, 20.375, 201.2, 20.565, 201.39)
box(METAL3, 0.8, 201.1, 20.74, 201.5)
layout.write(sys.argv[1])
