Floorplan and clocking
======================

``sfbc_decoder`` is one flat hard macro: about 56,000 logic cells around seven
SRAM macros, with both streams on the north edge, the register interface on
the west edge and the test ports on the south edge. The outline, macro places,
pins, power grid and scan chains are all made by the scripts in ``flow/``
from the synthesized netlist, and ``flow/settings.tcl`` holds every number that
they use. This page derives those numbers.

The page describes release 1.0. Unless a figure names another run, it comes
from the release run, run 10: a clean ``make signoff`` at commit 9b30cc7 whose
layout passed the sign-off (run record "Run 10: release 1.0"). Two earlier
runs decided the floorplan, and their figures are kept where they did so,
each naming its run. The outline was sized on the synthesis of run 4 (commit
d608945) and frozen with the RTL. The placement was set up on run P, a clean
``make ci-flow place image equivalence`` on the RTL as it stood while the
units were still being written (55,817 logic cells after synthesis, run
record "Synthesis and placement before the routed runs", section "Placed
run"). The SRAM timing rests on the kit's Liberty views.

Outline
-------

The core is sized for a starting utilization of 52 %, counted as the
synthesized standard cells plus the macros over the core, at an aspect ratio
of 1.6. Synthesis gives the cell area; the macro area is that of the LEFs.
Run 10 places the core that was sized on run 4.

=================================== ===================== =====================
Item                                Run 4 (outline sized) Run 10 (release 1.0)
=================================== ===================== =====================
Standard cells after synthesis      913,086 um2           906,833 um2
Channel grids, 4 x 416.64 x 191.34  318,874 um2           318,874 um2
Symbol buffer, 3 x 784.48 x 191.34  450,313 um2           450,313 um2
Core needed at 52 %                 3,235,140 um2         outline frozen
Core, whole sites and rows          2275.20 x 1425.06 um  2275.20 x 1425.06 um
Die (margins 10.08 and 11.34 um)    2295.36 x 1447.74 um  2295.36 x 1447.74 um
Starting utilization                51.9 %                51.7 %
Placed cells, cell area             67,244, 1,142,932 um2 67,125, 1,139,349 um2
Placed utilization                  59.0 %                58.86 %
=================================== ===================== =====================

The placed figures count the cells after scan, clock trees and repair, with
the fill cells left out, and the utilization counts them with the macros
(769,187 um2) over the core.

The core height is rounded up to whole rows (3.78 um) and the width to whole
sites (0.48 um). The die margins are also whole sites and rows, so that the
rows start on the die's grid and the routing tracks (0.48 um in x, 0.42 um in
y on Metal1 to Metal5) meet the cell pins. The scan flops (64 um2 against
49 um2 for a plain flop), the port buffers, tie cells, clock trees and repair
buffers add the 7 % between the two utilizations (51.7 % to 58.86 % in
run 10).

The outline followed each synthesis until the RTL freeze. It is now frozen:
``core_width`` and ``core_height`` stand in ``flow/settings.tcl``, and the
floorplan check no longer holds the starting utilization to 52 % once they
are set. The synthesis of run 10 came out 0.7 % smaller in cell area than that
of run 4, so it starts at 51.7 %.

Macros
------

The macros sit on three sides of the core with their pin rows facing the logic
in the middle, and the floorplan script finds them by cell and name, so no
instance path is typed in.

============================== ============== ============================= ==========
Macro                          Place          Pins face                     Orient
============================== ============== ============================= ==========
Buffer bank 0                  north, west    south                         R0
Buffer bank 1                  north, east    south                         R0
Buffer bank 2                  east, upright  west                          R270
Channel grids, links 0 and 1   south, west    north                         MX
Channel grids, links 2 and 3   south, east    north                         MX
============================== ============== ============================= ==========

In the LEF all signal pins of both SRAMs lie on the bottom edge. For the
upright bank 2, R90 (counterclockwise) would turn that edge to the east, away
from the logic, and R270 turns it to the west. The script tries the
orientations in turn and takes the first that puts the pins where they must
face, so the choice is made from the LEF itself.

Each macro has a halo of 30 um on its pin side and 2 um elsewhere, both as hard
placement blockages. The rows are cut 2 um around every macro. The kit's cells
have their well ties inside, so no tap cells are placed. A gap of less
than 40 um between two halos, or between a halo and the core edge, would choke
its wires and is blocked as well. In run 10 the pockets above and below
bank 2 are 95.9 and 98.0 um high between the halos, so none was needed; a
smaller outline closes them.

The arrangement fits when the core is at least as high as two macro rows, the
upright bank and two pin-side halos:
2 x 191.34 + 784.48 + 2 x 30 = 1227.2 um. This core is 1425.1 um high, and
bank 2 is centred in the space that is left, to the nearest row. The windows
between the macros take the pins. The north and south windows are measured
between the macros, the west window between their pin-side halos, where the
pin placement puts the pins:

======================= ============ ======
Window                  Run 10       Pins
======================= ============ ======
North, banks 0 and 1    706.2 um     140
South, grid pairs       608.6 um     227
West, bank 0 and grids  982.4 um     102
======================= ============ ======

Pins
----

========= =========================================== ======== ======
Edge      Ports                                       Layer    Count
========= =========================================== ======== ======
North     ``s_axis_*``, then ``m_axis_*``             Metal4   140
West      ``s_axil_*``, clocks, resets                Metal3   102
South     ``scan_*``, ``test_mode``, ``bist_*``       Metal2   227
East      none                                                 0
========= =========================================== ======== ======

The north order, west to east, is the file ``flow/north_pin_order.txt``: the
input stream's ``tdata``, ``tuser`` (both from bit 0 up), ``tlast``,
``tvalid`` and ``tready``, then the output stream's ``tvalid``, ``tready``,
``tlast``, ``tuser`` and ``tdata``, again from bit 0 up. The pin placement
reads this file and spreads the 140 pins evenly over the north window
(5.02 um apart in run 10, each pin then snapped to a routing track), and the
floorplan check compares the layout with it bit for bit. The west and south
pins are placed by wire length inside their windows.

Power grid
----------

The standard cells take VDD and VSS on Metal1 rails, 0.44 um wide along each
row boundary. TopMetal1 straps, 4 um wide, alternate VDD and VSS every 37.8 um
(75.6 um per pair) over the whole core, 30 for VDD and 29 for VSS, with a via
stack down to every rail they cross. These straps are the block's VDD and VSS
pins, so the chip feeds them from above, and nothing of the block is drawn on
TopMetal2. Signals route on Metal1 to Metal5.

Each SRAM has its supply pins on Metal4: VSS! over its whole height, VDDARRAY!
above a band of 38.8 um next to the pin row, and VDD! in that band alone
(apart from four full-height VDD! columns at the macro's ends). The macros
therefore get grids of their own:

- The six macros in R0 or MX have upright pins. Metal5 straps, 4 um wide,
  alternate VDD and VSS every 20 um across them, placed so that the first VDD
  strap runs through the middle of the VDD! band. Vias join them to the Metal4
  pins below and to the TopMetal1 straps above.
- Bank 2 is turned, so its Metal4 pins run across and no Metal5 strap would
  cross them. The core's TopMetal1 straps cross it instead, with via stacks
  down to Metal4, and their offset is set from the position of this bank's
  VDD! band, so that a VDD strap runs through its middle.

The power grid stage checks after building that every VDD! band has a VDD
strap across it, and the CI gate checks that both supply nets are one
connected grid reaching every macro pin.

Metal5 straps across the rows themselves were tried first. Running parallel to
the Metal1 rails, they left no room for the rails' via stacks up to TopMetal1
over a band of about 15 um around each strap, and the grid generator could not
connect those rails, so Metal5 is used over the macros only.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is 3 % per rail, 36 mV of the typical 1.2 V supply,
as the sign-off computes it. Because the TopMetal1 straps are the block's pins,
the drop inside the block is that of the rails and their via stacks. A VDD
rail is fed from both ends by straps 75.6 um apart and carries the current of
one row height (3.78 um), so for a current density *j* the worst point of a
rail drops

- along the rail: *j* x 3.78 x 0.135 ohm x 75.6\ :sup:`2` / (8 x 0.44) = *j* x 829 ohm um2
- in the via stack that feeds 75.6 um of rail, at about 10 ohm for the stack
  of cut arrays: *j* x 3.78 x 75.6 x 10 ohm = *j* x 2858 ohm um2

so about *j* x 3700 ohm um2 in all. At 0.1 W/mm2 in the cell area
(*j* = 8.3e-8 A/um2) that is 0.3 mV, or 0.03 %. This hand estimate is what the
grid was planned on.

The sign-off's drop analysis ran in run 10 on the routed layout, with the power
of every cell and SRAM from the sustained workload (58.2 mW at the typical
corner). It is static, with ideal supplies at the block's pins: each net is held
at its voltage over all of its TopMetal1 pin straps, 30 for VDD and 29 for VSS,
along their whole length over the core, and the grid below them is solved down
to the supply pins of the cells and SRAMs. The straps themselves therefore show
no drop here.

===== ================= =========== ==========================
Net   Worst drop        Mean drop   Worst point
===== ================= =========== ==========================
VDD   0.454 mV, 0.038 % 0.095 mV    (1446.9, 915.1) um
VSS   0.568 mV, 0.047 % 0.097 mV    (1417.6, 918.3) um
===== ================= =========== ==========================

The worst drop is 0.047 % (0.568 mV, on VSS) against the limit of 3 %. Both
worst points lie on the rails of one row east of the middle, each within
about 10 um of one of the largest clock buffers (``sg13g2_buf_16``, 27 and
50 uW in the workload, where the median cell draws 0.15 uW). At the mean
density of the cells (42.1 mW, the total less the SRAMs' 16.1 mW, in 1.14 mm2
of cells, so 0.037 W/mm2) the hand estimate gives 0.11 mV, which is of the
order of the mean drop. The two levels' drops add, so the chip's grid down to
the block's pins can take up to 2.95 % of the 3 %.

The same analysis gives the current in every piece of the grid, and
``flow/check_current_density.py`` (``make current-density``) holds it to the
kit's limits (SG13G2 Process Specification, section "Maximum Current
Densities", given there for 105 C and used unchanged at 125 C). In run 10 the
worst ratio was 0.119, on a Metal1 VSS rail at (1468.3, 918.5) um, on the same
row where the rail meets a VSS strap: 0.0525 mA in the 0.44 um rail against
1 mA/um. The via stacks, the SRAM pins on Metal4 and the Metal5 straps over
the macros stayed at 0.011 or below. TopMetal1 is not judged, since the
analysis feeds it along its whole length. The integration notes, section
"Power", give the figures of every layer.

Scan
----

After the floorplan, every flop is swapped for its scan twin
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, and likewise for the other drive
strengths and for the flops with an inverted output). After global placement
the chains are stitched by place: the flops of each clock domain are split
into vertical strips of equal count, and each chain runs up the west half of
its strip and down the east half, so it starts and ends near the south edge
where the scan ports are.

======== ================== ====== =========================
Domain   Ports              Chains Flops per chain, run 10
======== ================== ====== =========================
clk      ``scan_in[7:0]``   8      1,115 or 1,116
axil_clk ``scan_in[8]``     1      264
======== ================== ====== =========================

The first stage of each reset synchronizer (its data comes from the reset
port, and it feeds one flop) is stitched straight in front of its second
stage, so no chain ends on it. The clock gates take ``scan_en`` as their test
enable, so they pass the clock while shifting. ``scan_en`` then reaches some
9,390 pins (9,187 flops and 202 clock gates in run 17; 9,185 and 173 in run
10) and is buffered into a tree within the kit's fanout limit of 8 (largest
fanout 8 over 14 levels in the CI run of commit ba4a02d). The RTL ties
``scan_out`` low; stitching replaces each tie cell by the chain's last flop.

Clocks
------

``clk`` (8.695 ns) and ``axil_clk`` (17.39 ns) come from one source with
rising edges aligned, and every path between them is timed as a synchronous
path. Both enter on the west edge. The trees are built in the clock tree stage
after placement, to the following plan:

- Leaves of at most 8 sinks, since the kit's Liberty limits every net,
  clock nets included, to a fanout of 8. ``clk`` reaches 8,921 flops, 173
  clock gates and 7 macros in run 10 (five buffer levels at least, 9 to 11
  in that run), ``axil_clk`` 264 flops (three levels). The trees are built
  from buffers alone, so that every net of a path carries the clock's own
  polarity and an SRAM can hang on any of them.
- From release 1.2 there are two levels of gates (specification, section
  "Clock gating"). The three region gates and the BIST gate sit near the
  root of ``clk``, the bank gates below them. While the block waits, only
  the part of the tree above the region gates runs: the way to the gates, the
  leaves of the port registers and the SRAM clocks.
- Both trees end at the same insertion delay. The shorter ``axil_clk`` tree
  gets the difference as delay at its root, so that the register-clock paths
  between the two domains see no more skew than a path inside one domain.
- The stream and register port registers load through a hold multiplexer and
  sit on ungated leaves (DR-7), so they stay within the sign-off's window around
  the mean clock arrival (300 ps, 500 ps with macros) that the port budgets
  count from. The constraints take the port delays from that mean once the
  tree is built (``at_mean_arrival``).
- The SRAM clock pins are taken off the net before the tree and hung on it
  afterwards, on the first ungated net above the leaf of the registers that
  capture their read data. Each SRAM is then clocked ahead of those
  registers, never after them, which the 6.6 ns read needs. The capture
  registers sit behind a clock gate, and the SRAM must not. From release
  1.2 that net lies above the memory side's region gate, near the root, so
  each SRAM clock pin gets a buffer of its own beside it and the long way
  there is buffered like any long clock wire. Without them the farthest
  pins saw 0.75 ns of slew at the slow corner.
- The port registers of ``clk`` sit on free leaves, while most registers lie
  behind one or two gates, which the builder balances only coarsely. A free
  leaf whose port registers come more than a quarter of the port window
  ahead of the mean arrival at the slow corner gets a buffer after its
  driver, one pass at a time.

Hold into the SRAMs is long at the slow corner: 1.02 ns on A_DIN and A_BM of
the 512x64, 0.88 ns on the 512x32, 0.94 ns on A_ADDR and 0.5 ns on the
controls. A launch through the BIST multiplexer arrives after about 0.53 ns,
so each of the 724 functional input pins (4 x 76 and 3 x 140) needs one or two
delay cells: 700 to 1,400 cells, 11,500 to 23,000 um2 (DR-8). Hold repair after
the tree is to keep a margin of 0.1 ns into the SRAMs. The delay cells
are barred from synthesis and from placement repair, so that only hold repair
places them.

Placed timing
-------------

At placement the clocks are still ideal, with the constraints of the
functional mode (scan enable left free, so that the scan paths are timed too),
the 5 % derates and the slow corner with placement parasitics.

=========================== ================== ================================
Figure                      Run P              Run 10
=========================== ================== ================================
Worst setup slack           +1.195 ns          +0.734 ns
Total negative slack        0                  0
Worst path                  bank 1 read data   time interpolator's weight
                            to its capture     register to its weighted
                            register           differences
=========================== ================== ================================

In run P the worst path was an SRAM read: 6.6 ns of clock to output, then the
wire to a register at the pin row, which kept 1.2 ns. In run 10 the weight
register of the time interpolator comes first, since it drives every product
of the eight interpolations through a chain of single-drive buffers (run
record "Run 10: release 1.0", section "Worst paths"). The SRAM reads follow
it at +0.771 ns, from a channel grid to its capture register.

Run times on 8 threads in run P: synthesis 10 s, the counting build 5 s,
floorplan, scan swap and power grid 1 s together, global placement 5 s,
stitching and repair 1 s, legal placement and timing 1 s, the CI gate under
1 s, the equivalence proof of the stitched netlist 20 s and the sign-off's
early run 54 s.

Checks
------

``make ci-flow`` ends with two checks on the stitched layout. The first fails
on an endpoint or port without a constraint, an SDC pattern that matches
nothing, a macro that overlaps another, leaves the core or is off the 5 nm
grid, and a supply pin that is off its net or cut off from the grid.
``flow/check_floorplan.py`` then holds the layout and ``flow/settings.tcl`` to
the targets of this page: utilization, aspect, macro places and orientations,
keep-outs, pin edges and layers, the north order, the chains of each domain,
the scan enable tree and the layers. Since release 1.3 it reads the settings
of the outline that it checks and also holds the core to whole rows and
sites, the compact die to 2,658,400 um2, every connected macro pin to a row
in front of it and every macro read wire to 60 um between the pin and the
cells on its net, and it reports the starting utilization of both outlines.
CI runs it, with its bad inputs, on both outlines. ``make test-ci-checks`` and
``make test-check-floorplan`` run both on the bad inputs in ``tests/cases/``,
where each must fail at the check that the case names. In run P both passed
on the layout and failed on every bad input. In run 10 the floorplan check
also passed on the final DEF, with all targets met.

``make equivalence`` proves the stitched netlist equal to the RTL with scan
enable held low and the scan outputs left out (20 s, equivalent, in run P).
Every value of the RTL is defined, so the proof runs with no don't-care
value, and the script refuses RTL that leaves one open (``make
test-open-value``). ``make test-equivalence`` shows the proof failing on a
netlist with one wrong tie cell. ``make early`` passed the sign-off's constraint checks
(lock, sdc, constrained, exceptions) on the placed DEF in both modes in run P.

Clock trees
-----------

``flow/clock_tree.tcl`` builds both trees after legal placement. Port buffers
go in first (``buffer_ports``), so that each port that switches meets one
buffer, as the sign-off asks. The SRAM clock pins are taken off, the builder
makes leaves of 8 sinks at most, and the SRAMs are hung back on as above.
Without a fixed buffer distance the builder buffers the long way from the west
ports itself; in a trial that is not in the run table, a distance of 100 um
gave paths of 27 to 32 cells and a later tree. ``axil_clk`` then gets buffers
after its port, one at a time, until its mean arrival meets that of ``clk``
at the slow corner (16 buffers in run 10). The constraints are read
again with ``clock_tree_built`` set, so the port delays count from the new mean
arrival, and setup and hold are repaired. Hold repair may use the delay cells
and keeps 0.1 ns in hand.

Synthesis and repair lead the constant RESET_B of the registers without reset
from a few tie cells through buffers and inverters. In run 1 one such net ran
from the combiner to three SRAM pin rows after repair, and the sign-off's
timer gave its far pins 3.07 ns of slew against a limit of 2.51 ns. The stage
therefore gives every constant load a tie cell near it (at most 8 loads within
a square of 30 um) and removes the cells behind the old ties. In run 10 that
was 9,007 loads on 1,922 tie cells, with 2,116 cells removed.

``flow/clock_report.tcl`` measures the trees: the arrival at every register
clock pin midway between early and late, as the port budgets count it, the
port registers and each SRAM against that mean, the fanout of every clock net
and the slew at the clock pins. The constraints set no slew limit on clock
paths, so the slew is reported and not held to a limit. ``make own-checks``
runs the same figures on the final layout with its extracted parasitics
(``flow/clock_figures.tcl``):

=============================== ================== ==================
Figure (final layout, run 10)   slow corner        fast corner
=============================== ================== ==================
``clk`` insertion delay         1.770 to 1.974 ns  0.693 to 0.774 ns
``clk`` mean arrival, skew      1.880 ns, 0.204 ns 0.739 ns, 0.081 ns
``axil_clk`` insertion delay    2.057 to 2.070 ns  0.868 to 0.871 ns
``axil_clk`` against ``clk``    +0.183 ns          +0.131 ns
Port registers, widest offset   -0.096 ns          -0.038 ns
SRAMs ahead of the mean         0.470 to 0.680 ns  0.186 to 0.278 ns
SRAMs ahead of capture regs.    0.500 to 0.693 ns  0.205 to 0.273 ns
Largest clock net fanout        8                  8
Largest clock pin slew          0.152 ns           (both corners)
=============================== ================== ==================

The second SRAM row counts from the earliest of the registers that capture
each SRAM's read data. The sign-off's clock check measures the same trees in
its own way. In run 10 it gives mean arrivals of 1.917 ns for ``clk`` and
2.062 ns for ``axil_clk`` at the slow corner, the figures of the integration
notes, with a clock skew of 0.185 ns and the port registers within 0.095 ns
of the mean.

The SRAMs hang three or four levels above the leaves of their capture
registers (four for the buffer banks and three for the channel grids in
run 10), since the nets between are full or lie behind the capture clock
gate, so they are clocked 0.5 to 0.7 ns early at the slow corner. That leaves
the read path its time and the SRAM inputs most of their hold, and costs the
address and data paths into the SRAMs as much of their setup, of which they
have several nanoseconds. From release 1.2 the SRAMs hang above both gate
levels, eight or nine levels above the leaves of their capture registers,
each behind a buffer of its own, and are clocked 1.3 to 1.6 ns ahead of them
at the slow corner (run 17). The paths into them keep over a nanosecond of
setup. The 122.88 MHz grade's tree, built the same way, clocks each macro's
capture registers about 1 ns after the macro's ``A_CLK`` at the slow corner
with the derates (``make read-offset GRADE=122m``, which holds every macro to
at least 0.2 ns; design review, R15-1).

The window for the port registers is 0.5 ns for ``clk`` and 0.52 ns for
``axil_clk`` (3 % of the period or 500 ps, the block having macros). The stage
stops when a clock net exceeds the fanout limit or an SRAM is clocked after
its capture registers.

Hold cells
~~~~~~~~~~

================================= ============================================
Step (run 10)                     Cells
================================= ============================================
After the tree (placement RC)     171: 4 during setup repair, then 129 delay
                                  cells and 38 buffers
On the global routes              48
Repair on the extracted routes    none needed
================================= ============================================

That is 219 cells, well below the 700 to 1,400 planned under DR-8, because
the SRAMs are clocked 0.5 to 0.7 ns ahead of the registers that launch into
them. The final netlist holds 130 delay cells.

Routing
-------

Signals and clocks route on Metal1 to Metal5, on tracks of 0.48 um (x) and
0.42 um (y). The global routes leave part of each layer's capacity to the
detailed router: 80 % of Metal1, which holds the rails and cell pins, 65 % of
Metal2, 50 % of Metal3 and 15 % of Metal4 and Metal5. Crowding Metal2 slows
detailed routing most on this kit. After global routing, hold is repaired on
the route estimates with the routes updated incrementally, antennas are
repaired with diodes where the routes need them, and the rows are filled with
fill cells only (the kit's decap cells break rule M1.b). Detailed routing then
cures the remaining antennas with jumpers.

=============================== =============================================
Figure (run 10)                 Value
=============================== =============================================
Global route overflow           4 gcell edges after global routing, 2 after
                                hold repair, each with free tracks; the
                                tightest area is 92 % full
Wire length, vias               3,798,051 um, 502,788
Router violations               0
Setup, slow / fast              +0.434 ns / +2.938 ns, no negative slack
Hold, slow / fast               +0.298 ns / +0.083 ns
Standard cells, area            67,125, 1,139,349 um2 (fill left out)
=============================== =============================================

The wire of run 10 by layer:

========== ============== =========
Layer      Wire length    Share
========== ============== =========
Metal1     79,970 um      2.1 %
Metal2     852,334 um     22.4 %
Metal3     1,330,010 um   35.0 %
Metal4     814,396 um     21.4 %
Metal5     721,341 um     19.0 %
TopMetal1  0              0
TopMetal2  0              0
========== ============== =========

In run 4 the congestion picture (``make congestion``) showed the demand
highest in the combiner, east of the middle, and along the pin rows of the
south grids, with no gcell over its capacity there. In run 10 the two gcell
edges left over their adjusted capacity lie east of the middle as well, at
(1541, 713) and (1771, 1008) um. The slacks above are the flow's own, after
detailed routing, from the routes' extraction with the kit's nominal rules,
scaled by 1.12 (slow) and 0.88 (fast) as the sign-off does. The sign-off's
timing of the same layout gives +0.519 ns of setup slack at the slow corner
and +0.063 ns of hold slack at the fast corner.

Repair and setup margin after routing
-------------------------------------

``flow/eco.tcl`` reads the routed database with its extracted parasitics and
repairs what is left: setup, slew, load and fanout, and hold below 70 ps
(the sign-off's timer reads about 20 ps less hold than the flow's on the
SRAM and port inputs). Cells that the repair did not change stay locked
while the rows are legalized, and the nets of new, resized or moved cells
lose their wires and are routed again. With nothing to repair it writes the
routed design on unchanged, as in run 10 and in run 17, where it found
+0.874 ns of setup, +0.080 ns of hold and no slew, load or fanout miss. In a
trial that is not in the run table, with the SRAMs clocked only 0.15 ns
early, it added 84 hold cells at the SRAM inputs, where the detailed routes
had taken the fast corner's hold to +0.002 ns.

``flow/setup_margin.tcl`` then gains setup margin for the fill's capacitance,
by the rules that release 1.1 applied as an ECO (run record "Run 13: release
1.1"). In each of two rounds it reads the setup paths within 0.5 ns of the
worst at the slow corner, with the routed parasitics and with every
capacitance 25 % higher, rebuilds the repair's buffer trees of eight loads
or more as sized trees by location, sizes cells by their load where the
slack gains, and buffers long wires. Each round places the changed cells
with the others locked, routes their nets again and extracts. In run 17 it
took the slow setup from +0.874 to +1.112 ns, and from +0.212 to +0.609 ns
with the margin.

Hand-off views
--------------

``make handoff`` writes the views into ``build/flow/final/``:

=================================== =========================================
File                                Content
=================================== =========================================
``sfbc_decoder.def``                Routed layout, read by the sign-off
``sfbc_decoder.gds``                Layout with the kit's cells and both
                                    SRAMs merged in (KLayout), then metal
                                    fill
``sfbc_decoder.v``                  Netlist without fill cells
``sfbc_decoder.lef``                Abstract view
``sfbc_decoder_CORNER.lib``         Timing view of one corner (slow,
                                    typical, fast), each written in a
                                    session with that corner alone
``sfbc_decoder_CORNER.spef``        Parasitics of each corner
``sfbc_decoder.sdc``                Functional constraints as met
``sfbc_decoder_north_pins.txt``     North pin order
=================================== =========================================

The timing views come from the written constraints without their
``set_driving_cell`` lines, which would count a slow-corner buffer into every
arc. The GDS keeps the pins on the kit's pin data type (2) with their labels,
as the kit's decks read them.

Own checks
----------

``make own-checks`` runs on the final layout: the setup slack of the eight
smoother recursions at the slow corner (``flow/recursion_slack.tcl``, each
state register back to itself, all eight printed), the clock figures above,
the floorplan check on the final DEF (north pins bit for bit against the
pin-order file), the core utilization as this page counts it
(``flow/core_utilization.py``) and the GDS layer check
(``flow/check_gds_layers.py``: no TopMetal2 shape, and the kit's rule TM2.bR,
which is met trivially without TopMetal2). Since release 1.3 it also lists
every macro read wire with its routed length and slow-corner capacitance
(``flow/macro_read_wires.tcl``), which fails on an unrouted one or one over
the macros' 64 fF. ``make test-own-checks`` shows each failing on its bad
input in ``tests/cases/``.

=================================== =========================================
Check                               Result on the final layout, run 10
=================================== =========================================
Recursion slack, slow corner        +2.147 to +2.574 ns, all eight positive
North pins                          140 pins equal to the file, bit for bit
Core utilization                    58.86 %
TopMetal2                           no shape; TM2.bR met trivially
=================================== =========================================

Run 10 took 9 minutes on 8 threads from synthesis to the filled GDS and the
views, with 6 s for the clock tree builder and 12 s for the detailed router,
and then 23 minutes for the sign-off command.

Not run in release 1.0
----------------------

The drop analysis is static, and no dynamic drop analysis was run. Current
density is checked on the supply grid only, as average current. The SRAM
timing rests on the kit's Liberty views. The density rules and the kit's extra
DRC rules did run on the filled GDS of run 10 (run record "Run 10: release
1.0", section "Sign-off"). The extra rules passed, and density passed on every
layer but TopMetal2, which the chip fills.

Decoupling and spare cells
--------------------------

Release 1.1 added decoupling and spare cells as an ECO on the routed layout
of release 1.0. From release 1.2 they are stages of the flow after the
setup-margin rounds (``flow/spares_decap.tcl``), before the last routing
pass (``flow/final_route.tcl``).

Decoupling
~~~~~~~~~~

Every free site gets the kit's decoupling cells, ``sg13g2_decap_8`` first
and then ``sg13g2_decap_4``. Only the gaps of one to three sites that
neither fits are closed with ``sg13g2_fill_2`` and ``sg13g2_fill_1``. The
decoupling cells carry much more Metal1 than fill cells, so they go in
before the last routing pass: the router then sees them and moves any wire
that comes too close.

=============================== ==========================
Item                            Run 17
=============================== ==========================
``sg13g2_decap_8``              67,251
``sg13g2_decap_4``              8,743
Area                            917,595 um2
Leakage, typical corner         56.7 uW
=============================== ==========================

The leakage is the Liberty figure of the typical corner, at which the
sign-off takes the workload's power, and it is about 0.1 % of that power.
The decoupling cells also raise the Activ density of the core, which release
1.0 met with little to spare.

Spare cells
~~~~~~~~~~~

Spare cells are there for a later metal-only change. A group is placed
wherever there is logic, so that every standard cell is within about 100 um
of one. On a square grid of pitch *p*, no point of a square is farther than
*p*/sqrt(2) from its centre, so a reach of 100 um allows *p* = 141 um. The
groups are planned for 95 um (*p* = 134 um), since legal placement moves each
cell by a few um. Every square that holds standard cells gets one group at
its centre, moved into the box of that square's cells where the centre lies
over a macro or an empty corner. A cell still beyond the planned reach gets
a group of its own, and after legal placement so does a cell beyond 100 um
(one such group was added on the first layout of release 1.2, none in run
16).

Each group holds eight cells, with every input tied and every output open:

========================================= ====== ========== =====================
Cell                                      Count  Inputs     Use
========================================= ====== ========== =====================
``sg13g2_nand2_1``, ``sg13g2_nor2_1``     1 each low tie    gates
``sg13g2_mux2_1``                         1      low tie    select
``sg13g2_inv_1``                          2      high tie   inversion
``sg13g2_buf_2``                          1      high tie   drive
``sg13g2_tielo``, ``sg13g2_tiehi``        1 each            ties of the group
========================================= ====== ========== =====================

The low tie drives seven inputs and the high tie three, within the kit's
fanout limit of 8. A group covers 67 um2.

=============================== ======================================
Item                            Run 17
=============================== ======================================
Groups                          149 (1,192 cells)
Area                            10,003 um2, 0.87 % of the cell area
Farthest standard cell          99 um from the nearest group
=============================== ======================================

The spare cells are named ``spare_N_*`` (``N`` is the group) and are marked
dont_touch, so no repair takes them. None of them is a flip-flop: a spare
flop would be a register that the RTL lacks, for the equivalence checks to
account for, so flops were left out and not tried.

Compact outline
---------------

The compact outline is the same block, netlist, pins and margins in a die of
at most 80 % of the requirement's, for a chip that needs the area. It is
built with ``OUTLINE=compact`` into ``build/flow_compact`` by the same
scripts, and every setting in which the two outlines differ stands in the
``switch`` on the outline at the top of ``flow/settings.tcl``. The
requirement's outline stays the default build. It alone meets requirement 8,
whose 52 % starting utilization no outline within 80 % of the die area can
meet.

Sizing
~~~~~~

The release 1.2 die is 2295.36 x 1447.74 um (3,323,084 um2), so the compact
die may cover 2,658,400 um2. With the same die margins (10.08 um and
11.34 um, whole sites and rows) the largest core at 1.6:1 in whole rows of
3.78 um and sites of 0.48 um is 336 rows by 4,233 sites:

=============================== ======================== ========================
Item                            Requirement's outline    Compact outline
=============================== ======================== ========================
Core                            2275.20 x 1425.06 um     2031.84 x 1270.08 um
Die                             2295.36 x 1447.74 um     2052.00 x 1292.76 um
Die area                        3,323,084 um2            2,652,744 um2 (79.83 %)
Aspect of the core              1.5966                   1.5998
Starting utilization            51.95 %                  65.27 %
=============================== ======================== ========================

Starting utilization counts the synthesized cells (914,913 um2 before scan)
and the macros (769,187 um2) over the core. The floorplan check reports it for
both outlines and holds only the requirement's to 52 %.

Macros and windows
~~~~~~~~~~~~~~~~~~

The macros keep the arrangement of the requirement's outline, placed by the
same script from the smaller core: banks 0 and 1 at the ends of the north
edge, bank 2 upright at the east edge, the grids in two pairs along the south
edge. The stack at the east edge needs
2 x 191.34 + 784.48 + 2 x 30 = 1227.2 um of the core's 1270.08 um, so the
pockets above and below bank 2 are only 20.3 and 18.6 um high between the
halos. Bank 1's pins and grid 3's pins face them, so they stay open to
placement: the channel rule blocks a gap under 40 um only where no pin row
faces it.

======================= ============ ============ ======
Window                  Requirement  Compact      Pins
======================= ============ ============ ======
North, banks 0 and 1    706.2 um     462.9 um     140
South, grid pairs       608.6 um     365.3 um     227
West, between halos     982.4 um     827.4 um     102
======================= ============ ============ ======

The north pins stand 3.28 um apart (5.02 um in the requirement's outline), in
the same order. The south pins alternate between Metal2 and Metal4 in the
compact outline. The global routes may use only 35 % of Metal2's tracks, and
on Metal2 alone the 227 pin wires took most of them across the narrower
window (``runs/compact_trials.rst``, trials C1 and C4).

Read capture registers
~~~~~~~~~~~~~~~~~~~~~~

Each ``A_DOUT`` bit is captured by a register with no logic before it, and
the read leaves about 1 ns at the slow corner for the wire to it. In the
compact core the placer pulled these registers towards the bank multiplexer
and the interpolators that they feed, up to 258 um from their pins. The
compact outline therefore fixes each of the 320 registers before global
placement, centred on its pin in the first two rows past the pin-side halo
(for the upright bank 2, in the first column), and the placer arranges the
rest around them. The requirement's outline leaves them to the placer, which
keeps them within 60 um there. The floorplan check holds the placed distance
from each ``A_DOUT`` pin to its register to 60 um in both outlines, and
``flow/macro_read_wires.tcl`` reports the routed length and capacitance of
every read wire of the final layout.

The 122.88 MHz grade of release 1.5 lies in the requirement's outline and
leaves the registers to the placer as that outline does. In its first layout
with release 1.4's pins, the legalization after the clock tree moved one of
them from 52.5 to 61.6 um from its pin (run 26). The grade therefore holds
every capture register where global and legal placement put it from the
clock tree on (placement status FIRM, ``flow/clock_tree.tcl``), so that the
later legalizations move other cells. Fixing them in front of their pins
before placement, as the compact outline does, cost the grade 0.17 ns of
setup slack (run 27), and was dropped.

Power grid
~~~~~~~~~~

The grid keeps its structure. The TopMetal1 straps keep their pitch of
75.6 um per pair, 20 rows, which puts 27 VDD straps over the narrower core.
Their offset is derived again from bank 2's VDD! band, which lies at
1850.58 to 1889.40 um in the compact outline, so that one VDD strap runs down
its middle. The other macros take Metal5 straps across their own bands, as
before.

Power recovery
~~~~~~~~~~~~~~

The first sign-off of the compact layout (run 18) came to 48.369 mW in the
workload against its target of 48.2 mW, with 1.52 ns of setup slack. Its
clock tree had 62 more buffers than release 1.2's, and the setup-margin
rounds had sized 644 cells up where they had 0.39 ns of margin to win. In
the compact outline, cells on paths with slack to spare are therefore made
smaller once the rounds are done, judged with 25 % more capacitance on every
net and kept to at least 0.5 ns there, which leaves the fill margin above
its target of 0.40 ns. The changes are routed and extracted in the same
stage. The requirement's outline, at 48.18 mW against 57.0 mW, keeps release
1.2's layout without this step.
