Compact outline: trial placements and global routes
===================================================

The compact outline is the largest core in whole rows and sites at 1.6:1
whose die stays within 80 % of the requirement's: 4,233 sites by 336 rows,
core 2031.84 x 1270.08 um, die 2052.00 x 1292.76 um (2,652,744 um2). The
synthesized cells and the macros fill 65.27 % of that core at the start.
Before the outline and its floorplan were fixed, each arrangement below was
placed and globally routed from the same netlist (``make
build/flow_compact/8_global_route.odb OUTLINE=compact``, 4 threads, about a
minute each) and judged on the congestion map, the global routes' overflow,
the placed timing and the placement picture with the units marked (``make
congestion unit-picture OUTLINE=compact``). Release 1.0's global routes, the
bar for this outline, had 4 gcell edges over their adjusted capacity after
global routing and 2 after hold repair, and a tightest area 92 % full.
Release 1.2 on the requirement's outline has 7 and 3, and 91 %.

Overflow is the count of gcell edges over their adjusted capacity (every one
with free tracks), after global routing and after hold repair. Setup is the
flow's own estimate on the global routes at the slow corner, about 0.5 ns
below what extraction gives later. The read wire is the placed distance from
an ``A_DOUT`` pin to the farthest cell on its net.

===== ============================================= ============ ========= ========== =========
Trial Floorplan                                     Overflow     Tightest  Setup (GR) Read wire
===== ============================================= ============ ========= ========== =========
C0    Release 1.0's arrangement, pockets beside     placement    n/a       n/a        258 um
      bank 2 open, read capture registers free      only
C1    C0 with the read capture registers fixed in   16, then 10  92 %      +0.879 ns  41 um
      front of their pins
C2    C1 with the south window held to 50 % cell    46, then 33  100 %     +1.036 ns  41 um
      density
C3    C1 with the window west of all four grids     40, then 21  90 %      +0.839 ns  41 um
C4    C1 with the south pins on Metal2 and Metal4   17, then 8   92 %      +1.363 ns  41 um
C5    C4 with the read capture registers free       11, then 8   92 %      +0.970 ns  249 um
===== ============================================= ============ ========= ========== =========

C0 kept the arrangement of releases 1.0 to 1.2 (banks 0 and 1 at the ends of
the north edge, bank 2 upright at the east edge, the grids as two pairs along
the south edge) in the smaller core. The floorplan script places every macro
from the core's size, not from release 1.2's coordinates. Bank 2 then leaves pockets of
20.3 and 18.6 um between the halos above and below it. The channel rule of
the floorplan had blocked every gap under 40 um, which here would have left
97 pins of bank 1 and 104 of grid 3 without a row in front of them. The rule
now leaves a gap open where a macro's pin row faces it, and the floorplan
check fails where a connected macro pin has no row 33.78 um in front of it
(bad input: the pocket above bank 2 blocked). With the pockets open, the
placer still pulled the read capture registers towards the bank multiplexer
and the interpolators: the farthest sat 258 um from its pin behind a repair
buffer, against the read budget's 60 um.

C1 fixes each read capture register before global placement, centred on its
pin in the first two rows (or, for the turned bank, the first column) past
the pin-side halo. The farthest register is then 41 um from its pin. The
congestion map showed two kinds of hot area. The first lies at the two top
corners of the south window, where the wires along the grids' pin rows meet
the wires of 227 scan and BIST pins, 1.6 um apart on Metal2, that rise
through the 365 um window. A 50 um square there holds only 48 cells, so the
cause is the wires that pass through. The second is dense logic of the time
interpolator and the combiner, about 270 cells in a 60 um square, at the
tightest area (1310, 720).

C2 held the south window to half density, to keep the placer's cells out of
the funnel. The pair interpolator moved north out of the window and made the
area just above it 100 % full, so the limit was dropped. C3 moved the window
to the west end of the south edge, with the four grids side by side east of
it. The hot area followed the window into the corner beside grid 0, and the
overflow grew to 40 edges. C4 returned to the window between the grid pairs
and put the south pins on Metal2 and Metal4 in turn, since the global routes
may use only 35 % of Metal2's tracks and the pin wires alone took most of
them across the window. The overflow after hold repair fell to 8 edges, and
the placed setup rose by about 0.5 ns. C5 showed what the fixed read
registers cost: with them free, 11 edges after global routing instead of 17,
but a read wire of 249 um.

C4 fixed the floorplan. It routed with 0 router violations, setup +1.454 ns
and hold +0.094 ns in the flow's own timing after the setup-margin rounds.
Its tightest area equals release 1.0's 92 %, but it keeps 17 gcell edges over
capacity after global routing (8 after hold repair) against release 1.0's 4.
Every one has free tracks, and detailed routing finishes clean. No trial
reached 4: the edges that remain lie at the window's corners and in the
combiner's logic, at a cell density where a limit anywhere pushes the cells
into the next area (C2). This miss stands in ``signoff/pending``.

C4's placement with the units marked is ``compact_units.png`` (only the
registers keep their unit's name after synthesis, so the other cells are
grey). The pair interpolator sits above the east grids and in the south
window, the time interpolator above it, and the combiner between the time
interpolator and banks 1 and 2, whose words reach its sample registers
through the bank multiplexer. The output fills the north window under its
pins, and the read capture registers line every pin row.
