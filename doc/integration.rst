Integration notes
=================

``sfbc_decoder`` is delivered as a flat hard macro of 2295.36 x 1447.74 um
with one supply. This page is for the chip team: what the block needs
around it and what it gives. The ports and registers are in the interface
page.

The block is delivered as release 1.5: release 1.4 at 115 MHz in two
outlines and, from the same commit, a speed grade at 122.88 MHz in the
requirement's outline (section "Speed grade 122.88 MHz"). Release 1.4 is
built in two outlines from one commit. The requirement's outline is the default. Release 1.4 adds the
read-only ``REVISION`` register to the release 1.3 layout of each outline by
a change of the metal and via layers alone, and keeps the boundary, the
clock trees and every cell of release 1.3 (section "Release 1.4"). The
function, ports, outline, pins and layout of release 1.3 are those of
release 1.2, which stopped the clock of every part of the block that has no
work (section "Idle behaviour"). The compact outline is the same netlist and
pins laid out again in 80 % of the die area, for a chip that needs the area
(section "Compact outline"). Unless a figure names another run or the
compact outline, it is the requirement outline's and comes from the release
1.2 run (run 17 in ``runs/``), whose layout release 1.3 rebuilds exactly.
The figures of the release 1.4 layouts are in the release record of release
1.4.

Views
-----

``make handoff`` writes the views of the layout into ``build/flow/final/``
and then reads them back as the chip would (``make check-views``). A
mismatch fails the target. The views of release 1.4 are made and read back
in the same way (section "Release 1.4").

=========================================== ============================================ ==========================================
File                                        Made by                                      Read back with
=========================================== ============================================ ==========================================
``sfbc_decoder.gds``                        GDS merge of the final DEF with the kit's    Sign-off ``drc`` (main deck and density),
                                            cell and SRAM layouts, then metal fill       ``make drc-extra``, sign-off ``lvs``
``sfbc_decoder.lef``                        Abstract of the final layout: outline,       Read with the kit's technology LEF: size,
                                            pins, Metal1 to TopMetal1 blocked            pin edges and layers, north order, no
                                                                                         TopMetal2 (``flow/check_views_lef.tcl``)
``sfbc_decoder.v``                          Final netlist with the scan chains stitched  Linked against the kit's Liberty and the
                                                                                         SRAM views; chains walked
                                                                                         (``flow/check_views_netlist.tcl``)
``sfbc_decoder_{slow,typical,fast}.lib``    Timing views, each written in a session      Boundary run against flat routed timing
                                            that loads that corner alone                 (``flow/check_views_boundary.tcl``)
``sfbc_decoder_{slow,typical,fast}.spef``   Extraction of the final layout               Sign-off ``parasitics``
``sfbc_decoder.sdc``                        Constraints of mode ``func``                 Sign-off ``sdc``, ``constrained``
``sfbc_decoder_north_pins.txt``             North pins west to east, as in               North pin check
                                            ``flow/north_pin_order.txt``
=========================================== ============================================ ==========================================

The abstract must have the die's size, every pin on the edge and layer of
the pin plan below and at the same place as in the DEF, the 140 north pins
in the order of the pin-order file bit for bit, and no shape on TopMetal2.
Each Liberty view is instantiated as one cell in a wrapper netlist and timed
with the hand-off constraints. The setup and hold slack of every input and
output must come within 25 ps of the flat timing of the routed layout with
the same corner's parasitics. That tolerance is half the hold uncertainty,
so an error of the view can take at most half of the margin that the chip
keeps for hold. The largest difference was 5 ps in run 17 (slow and typical
corners, input setup of ``s_axil_araddr[4]``). The netlist must
link with no unresolved cell or warning, and its nine chains are walked from
``scan_in`` to ``scan_out``. Their lengths and clocks must equal the chain
list that the scan shift simulation reads. ``make test-views`` shows every
one of these checks failing on a bad input.

Two points matter when the views are used at the top:

- The port budgets of the hand-off constraints count from a register clock
  pin inside the block, which the chip cannot see. The boundary check moves
  them onto the block's clock pins, shifted by the mean clock arrival of
  that corner (table below). The chip should budget the same way.
- The views' clock-to-output arcs carry no derate, while their setup and
  hold arcs already include the 5 % of the constraints. The chip must apply
  the 5 % derate to the block's arcs too. Without it, output slacks come out
  optimistic by up to 0.17 ns at the slow corner (0.10 ns typical, 0.07 ns
  fast).

The slow and fast parasitics are the kit's nominal extraction scaled by 1.12
and 0.88, as the sign-off extracts them, because the kit ships nominal rules
only. The SRAM timing rests on the kit's Liberty views of the macros.

Compact outline
---------------

``make handoff OUTLINE=compact`` writes the same views for the compact
outline into ``build/flow_compact/final/`` and reads them back with the same
checks. The block is then 2052.00 x 1292.76 um. It starts at 65.3 %
utilization, not at the 52 % of requirement 8, by design: the requirement's
outline is the one that meets requirement 8 and the exit criteria, and the
compact one is a derivative for a tighter floorplan. Both have the same
ports on the same edges, the same north order bit for bit, the same modes,
constraints and port budgets, and the same supply straps on TopMetal1.

=================================== ============================== ==============================
Item                                Requirement's outline          Compact outline
=================================== ============================== ==============================
Die                                 2295.36 x 1447.74 um           2052.00 x 1292.76 um
Core                                2275.20 x 1425.06 um           2031.84 x 1270.08 um
North pins (``s_axis_*``,           Metal4, x from 799.20 to       Metal4, x from 798.24 to
``m_axis_*``)                       1496.16 um, about 5.0 um apart 1253.76 um, about 3.3 um apart
West pins                           Metal3, y from 233.1 to        Metal3, y from 233.9 to
                                    1104.2 um                      1059.7 um
South pins                          Metal2, x from 846.2 to        Metal2 and Metal4 in turn, x
                                    1449.1 um                      from 846.2 to 1206.2 um
Supply straps on TopMetal1          30 VDD, 29 VSS                 27 VDD, 26 VSS
Workload power, typical corner      48.18 mW                       48.07 mW
Idle power (``make idle-power``)    1.771 mW                       1.648 mW
Average at the air interface's rate 3.71 mW                        3.59 mW
Static IR drop, VDD and VSS         0.061 %, 0.059 %               0.046 %, 0.049 %
Current density, worst ratio        0.170 (Metal1)                 0.122 (Metal1)
Setup, hold                         +1.181 ns slow, +0.072 ns fast +1.133 ns slow, +0.087 ns fast
=================================== ============================== ==============================

The compact figures come from the release run (run 20 in ``runs/``). The pins are placed by the same rules (section "Placement"),
so the north pins keep their order and only their pitch changes. The south
pins alternate between Metal2 and Metal4, so the chip must reach them on
both layers. The compact layout's fill keeps 0.45 um from the wires instead
of 0.8 um, because its denser wires left Metal2 and Metal3 under the kit's
global density with the wider keep-out. Its slow setup slack with the fill
is +0.556 ns with 25 % more capacitance and +0.844 ns with the fill extracted
as grounded metal (targets 0.40 and 0.60 ns), and its density after fill is
in the release record.

Placement
---------

The outline is fixed: die 2295.36 x 1447.74 um, core 2275.20 x 1425.06 um,
1.6:1. The pins lie on three edges, each pin a rectangle on the die edge:

========= =========================================== ========== ======
Edge      Ports                                       Layer      Count
========= =========================================== ========== ======
North     ``s_axis_*``, then ``m_axis_*``             Metal4     140
West      ``s_axil_*``, clocks, resets                Metal3     102
South     ``scan_*``, ``test_mode``, ``bist_*``       Metal2     227
East      none                                                   0
Top       ``VDD``, ``VSS`` straps                     TopMetal1  59
========= =========================================== ========== ======

The north pins follow ``flow/north_pin_order.txt`` from west to east (a copy
is handed over as ``sfbc_decoder_north_pins.txt``), 4.80 to 5.28 um apart
(5.01 um on average, each pin on a routing track), so the FFT
and the rate dematcher can abut with straight wires. The abstract blocks
Metal1 to TopMetal1 over the whole die, so the chip routes nothing across
the block below TopMetal2. TopMetal2 is left free for the chip's grid and
signals. The chip must leave the routing channels in front of the three pin
edges free on the pins' layers. The block needs no keep-out of its own
beyond its outline, because its cells stop at the core edge, 10.08 um inside
the die on the west and east and 11.34 um on the north and south.

Power
-----

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 4 um wide, running
north to south over the whole core. They alternate every 37.8 um (75.6 um
per pair), 30 for ``VDD`` and 29 for ``VSS``. The chip joins them from
TopMetal2 with TopVia2 arrays wherever its own straps cross them. The block
has one supply, 1.2 V typical, for the cells and the SRAM arrays alike.

The sign-off measured 48.2 mW in the sustained workload at the typical
corner (58.5 mW in release 1.1), a current of about 40 mA on each rail. Most
of the fall comes from the SRAM macros, whose strobes now stay low between
accesses, and the rest from the flip-flops that stopped clocking (section
"Idle behaviour"). The static drop from the TopMetal1 pins down to the cells
was 0.061 % on VDD (0.73 mV) and 0.059 % on VSS (0.71 mV), against 0.069 %
and 0.056 % in release 1.1. Of the specification's 3 % per rail, the chip's
grid down to these pins can therefore take up to 2.93 %. The sign-off feeds
the block along the whole length of its straps, so the chip's straps should
cross every block strap.

The supply currents of that run were held to the kit's current-density
limits (SG13G2 Process Specification, section "Maximum Current Densities",
given there for 105 C; no 125 C figure or derating rule is given, so the
105 C figures are used unchanged). The worst ratio per layer, from
``make current-density``:

============ ============ ============ ======= =========== ======= =================================
Layer        Worst        Width        Density Limit       Ratio   Where
============ ============ ============ ======= =========== ======= =================================
Metal1       0.0613 mA    0.26 um      0.236   1.385 mA/um 0.170   VDD at (1045.9, 778.7) um
Via1 to Via4 0.0449 mA    10 cuts      0.0045  0.4 mA/cut  0.011   VDD via stack at (826.2, 967.7)
Metal4       0.0231 mA    2.81 um pin  0.008   2 mA/um     0.004   VSS SRAM pin at (783.3, 1322.5)
Metal5       0.0511 mA    4 um strap   0.013   2 mA/um     0.006   VDD macro strap at (448.2, 1262.5)
TopVia1      0.0449 mA    4 cuts       0.011   1.4 mA/cut  0.008   VDD via stack at (826.2, 967.7)
TopMetal1    not judged   4 um strap                               fed along its length (below)
============ ============ ============ ======= =========== ======= =================================

The density column is in mA/um for metal and mA per cut for vias.

TopMetal1 carries no current in that run, because the run feeds each strap
along its whole length. Estimated by hand, 40 mA per rail over 30 straps fed
from one end is about 0.33 mA/um on a 4 um strap, 2 % of its limit. Signal
and clock nets are not covered by this check, and only average current is
checked, not RMS or peak.

Idle behaviour
--------------

At the air interface's pace the FFT hands over one symbol of 300 beats every
71.4 us, and the block needs about 4,800 of the 115,000 cycles of a
subframe (4.2 %). In between it waits, and from release 1.2 it stops the
clock of every part that has no work. Three region gates near the root of
``clk`` (front end, memory side, back end) and one for the BIST registers
close when nothing in their part is pending, and the bank gates below them
close on their own enables (specification, section "Clock gating"). While
the block waits, only the part of the clock trees above those gates runs:
the way to the gates, the leaves of the 278 port registers, synchronizers
and BIST select that stay on free clocks, and the SRAM clocks, whose macros
see no access and draw no clock power.

Nothing is asked of the chip for this. The block wakes on the first stream
beat or the first register access with no latency of its own:
``s_axis_tready`` stays high through a wait, the first beat is taken at the
first edge it is offered, and the first release after a wait starts on the
same cycle as in release 1.1. Its first element then leaves 42 ``clk``
cycles after the last pilot of its closing symbol (specification, section
"Releases"). With ``m_axis_tready`` high, every region gate and the BIST
gate are closed from 64 ``clk`` cycles after the later of the last accepted
beat and the last element of the last release. If the rate
dematcher holds ``m_axis_tready`` low, the back end stays clocked while an
element waits at the port.

``make idle-power`` measures it on the final netlist: reset, the settings of
the workload case written and committed, one subframe and the next symbol 0
decoded (all 3,600 elements bit-exact), 64 cycles of drain, then a window of
2,048 ``clk`` cycles with ``s_axis_tvalid`` low, ``m_axis_tready`` high and
no register access, with both clocks at speed. Power over the window comes
from its activity, with the routed parasitics at the typical corner. The
script fails if a region gate or the BIST gate passes an edge in the
window. Run 17 gave:

=========================================== ======= ==========
Group, idle window of run 17                Cells   Power
=========================================== ======= ==========
Port registers and other free flip-flops    278     0.585 mW
Free clock tree and first-level gates       127     1.113 mW
Behind the gates (tree, gates, registers)   10,771  0.007 mW
Logic, ties, antenna, decoupling and fill   213,620 0.064 mW
SRAM macros                                 7       0.002 mW
Total                                               1.771 mW
=========================================== ======= ==========

=========================================== ============ ============
Power, typical corner                       Release 1.1  Release 1.2
=========================================== ============ ============
Workload (sign-off, sustained stream)       58.50 mW     48.18 mW
Idle (``make idle-power``)                  6.539 mW     1.771 mW
Average at the air interface's rate         8.71 mW      3.71 mW
=========================================== ============ ============

The average is idle + (workload − idle) × 4,804 / 115,000, with the
workload's 14,413 cycles for three subframes. Run 14 measured release 1.1
with the same script. A block held in reset keeps
every gate with a reset term open, so it draws 8.57 mW (the idle script with
``+hold_reset`` on the layout of run 16, which run 17 rebuilt), more than
release 1.1 drew while it waited. The power of release 1.1 held in reset was
not measured.

Fill and density
----------------

The block is filled. ``flow/metal_fill.py`` draws fill into the GDS after
the last routing stage, in the block's top cell, following the kit's filler rules
(layout rules, sections 5.6, 5.9, 5.18 and 5.23): Activ squares with a
GatPoly bar outside the cell outlines, Metal1 to Metal5 in rectangles of 1
to 5 um kept 0.8 um from every shape of their layer, and TopMetal1 in
5 x 10 um bars and 5 um squares, 3.2 um from the straps and the die edge,
over the SRAMs too. Nothing is filled inside the SRAM outlines below
TopMetal1, within 1.5 um of the die edge, or within 2 um of the edge pins.
The chip's fill must stay out of the block outline below TopMetal2.
Activ fill fits only in the die margin and the macro halos. In release 1.0
that left Activ just over its minimum; the decoupling cells, from release
1.1 on, raise it by about 3.5 points. The database holds no fill, so the DEF, the abstract
and the extraction do not see it.

Density over the die after fill in run 17, as the fill stage counts it (the
windows are 800 um squares), with release 1.1's total for comparison:

========= ======= ======= ======= ============= ============== ============ ===========
Layer     Drawn   Fill    Total   Lowest window Highest window Kit's range  Release 1.1
========= ======= ======= ======= ============= ============== ============ ===========
Activ     36.53 % 2.76 %  39.29 % 38.77 %       40.11 %        35 to 55 %   39.28 %
GatPoly   22.96 % 1.02 %  23.98 % 22.65 %       26.58 %        15 % or more 24.04 %
Metal1    37.70 % 2.49 %  40.18 % 38.66 %       41.16 %        35 to 60 %   40.17 %
Metal2    14.74 % 22.51 % 37.25 % 30.46 %       40.03 %        35 to 60 %   37.55 %
Metal3    18.12 % 19.34 % 37.46 % 29.27 %       39.41 %        35 to 60 %   37.84 %
Metal4    16.60 % 23.97 % 40.57 % 32.24 %       44.18 %        35 to 60 %   41.30 %
Metal5    8.79 %  31.78 % 40.57 % 30.68 %       56.89 %        35 to 60 %   41.07 %
TopMetal1 10.12 % 27.14 % 37.26 % 36.94 %       38.39 %        25 to 70 %   37.26 %
TopMetal2 0 %     0 %     0 %     0 %           0 %            25 to 70 %   0 %
========= ======= ======= ======= ============= ============== ============ ===========

The decoupling cells draw much of Metal1 themselves, so the Metal1 fill is
only 2.49 % of the die (11.93 % in release 1.0, which had no decoupling
cells).

The kit's density rules pass on every layer but TopMetal2, whose global
minimum (TM2.c) fails because the block draws nothing there. The chip must
fill TopMetal2 over the block, together with its own grid there, to at
least 25 %. That item stands in ``signoff/pending`` for the density run.

Fill adds capacitance that the extraction does not see. ``make fill-timing``
times the routed block twice more at each corner and mode: with every
capacitance of the corner's parasitics raised by 25 %, and with the fill
extracted as grounded metal. Extraction with the fill drawn raised the wire
capacitance of 95 % of the nets by up to 22 %, so 25 % is the margin. Fill
that is not tied to a supply adds less than grounded fill, so both runs err
on the safe side. From release 1.1 the block has targets here: slow setup
slack of at least +0.40 ns with the margin and +0.60 ns with grounded fill,
which ``make fill-timing`` enforces.

=================================== ============== ============== ============== ==============
Parasitics                          Setup, slow    Hold, slow     Hold, fast     Setup, slow,
                                                                                 release 1.1
=================================== ============== ============== ============== ==============
Routed, as extracted                +1.102 ns      +0.246 ns      +0.073 ns      +1.240 ns
Every capacitance +25 %             +0.597 ns      +0.206 ns      +0.080 ns      +0.774 ns
Fill extracted as grounded metal    +0.998 ns      +0.242 ns      +0.078 ns      +1.147 ns
=================================== ============== ============== ============== ==============

These are the flow's own timing of mode ``func`` in run 17 (the sign-off gives
+1.181 ns setup on the same layout). Grounded fill raised the total wire
capacitance by 10.0 % (per net median 4.2 %), and took 0.104 ns of setup
slack. Shift mode keeps over 29 ns of setup slack in every case.

Reserves for a metal-only change
--------------------------------

The block holds spare cells for a later metal-only change. There are 149
groups of eight cells over the standard-cell area (1,192 cells, 10,003 um2,
0.87 % of the cell area), so that every standard cell is within 100 um of a
group (99 um at most in run 17). Each group holds
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``, two
``sg13g2_inv_1`` and ``sg13g2_buf_2``, whose inputs hang on the group's own
``sg13g2_tielo`` (nand, nor, mux) or ``sg13g2_tiehi`` (inverters, buffer),
and whose outputs are open. The cells are named ``spare_N_nand2``,
``spare_N_nor2``, ``spare_N_mux2``, ``spare_N_inv_a``, ``spare_N_inv_b``,
``spare_N_buf``, ``spare_N_tielo`` and ``spare_N_tiehi``, and the tie nets
``spare_N_lo`` and ``spare_N_hi``. To use a spare gate, its input pins are
cut from the tie net and wired to the new signals, and its output pin is
wired to its load, in the metal and via layers alone. There are no spare
flip-flops. The floorplan page, section "Decoupling and spare cells",
derives the pitch. Release 1.4 is the first change that uses them (section
"Release 1.4").

Every free site holds a decoupling cell (67,251 ``sg13g2_decap_8`` and 8,743
``sg13g2_decap_4``, 917,595 um2, 56.7 uW of leakage at the typical corner),
except for gaps of one to three sites, which hold fill cells. They are part
of the layout and of the netlist that is handed over, and LVS compares
them. A metal-only change can take a decoupling cell's site only with a
base-layer change.

Release 1.4
-----------

Release 1.4 adds one read-only register, ``REVISION`` at byte offset 0x20,
which names the release of the layout. It reads 0x00000104 in release 1.4,
with the major number (1) in bits 15:8 and the minor number (4) in bits 7:0.
Software reads it to tell release 1.4 from the layouts before it, which read
0 at 0x20, so a 0 there means a release before 1.4. The register is a
constant and reads the same in the first access after either reset. The
streams, resets, register access timing, BIST and scan are those of release
1.3 (interface page, section "Registers").

The change is metal-only. The block's boundary (pins, pin order, outline and
abstract), its clock trees, its power grid and every cell in its place are
those of release 1.3, with the fillers, decoupling cells and spare groups.
A chip that placed release 1.3 therefore takes release 1.4 by its metal masks
alone. The patch uses eight spare gates from three spare groups: a MUX2 in
the local group, which is the nearest to the read-data registers and the
address inputs together, a NOR2, a MUX2 and a NAND2 in the next group toward
the address inputs, and a NOR2, an inverter, a NAND2 and a MUX2 in a group
near the second read-data bit. Only the nets that it touches were routed
again, on Metal1 to Metal3. A few of those nets had Metal4 wires in release
1.3, which are gone, so the masks that change are those of Metal1 to Metal4
and Via1 to Via3. Via4 and every layer above it keep their masks, as does
every base layer. The fill is drawn again only on the changed layers, around
the changed wires. The scan chains are those of release 1.3, since no flip-flop was
added.

Views and change list
~~~~~~~~~~~~~~~~~~~~~

The views of the release 1.4 layouts are those of the base layouts: the
filled GDS, the abstract LEF, the Liberty and SPEF views of each corner, the
SDC, the scan-inserted netlist and the pin-order file. They are read back
with the same checks (section "Views").

=============== ============================================ ==================================
Outline         Command                                      Views
=============== ============================================ ==================================
Requirement's   ``make handoff LAYOUT=eco2``                 ``build/flow/eco2/final/``
Compact         ``make handoff LAYOUT=eco2 OUTLINE=compact`` ``build/flow_compact/eco2/final/``
=============== ============================================ ==================================

Beside the views, each folder holds the ECO's change list,
``sfbc_decoder_eco2_changes.txt``. It gives each spare instance and pin that
changed, with its net before and after, the nets routed again with their
wire length on each layer, the masks that changed, and the spare groups
still free near the register block. ``make eco2-change-list LAYOUT=eco2``
prints it.

Next metal-only change
~~~~~~~~~~~~~~~~~~~~~~

The locked RTL and testbenches stay as they are. A change goes into patches
in ``eco/`` (``eco/rtl_revision.patch`` holds the register and its value,
and there is one patch for each of the three testbenches), which make applies to copies of the
sources in the ECO's build folder. With ``LAYOUT=eco2`` these targets run
release 1.4's ECO on the rebuilt release 1.3 layout, and each takes
``OUTLINE=compact`` for the compact outline:

==================================== ================================================
Target                               Result
==================================== ================================================
``make eco2-sources LAYOUT=eco2``    Copies of the sources with the patches applied
``make eco2 LAYOUT=eco2``            Synthesis of the copies, the read-data bits
                                     that change, their spare gates and the routes
                                     of the changed nets, spliced into the start's
                                     DEF
``make check-start LAYOUT=eco2``     The start's final DEF and netlist against
                                     those of release 1.3
``make handoff LAYOUT=eco2``         Views and change list, read back
``make signoff-outline LAYOUT=eco2`` Sign-off of the ECO configuration and the own
                                     checks
==================================== ================================================

``make signoff`` rebuilds both outlines from synthesis and signs off both
ECO layouts. A later stepping gets a layout name and build folder of its
own in the same way (for example ``eco3`` and ``build/flow/eco3/``), with
its own patches, sign-off configurations and ``[frozen]`` tables, and starts
from the release 1.4 layout. The next release number goes into the RTL
patch and into the value against which the change derivation checks the
bits that change (``ECO2_VALUE`` in the Makefile for release 1.4). A
read-data bit that goes from 0 to 1 then needs one spare MUX2 from the
groups that the change list gives as free, since the decode of word 8 (net
``eco2_decode_n``, active low) can be used again. A bit that goes from 1 to
0 needs a gate of another kind (specification, section "Revision
register").

Release 1.4's ECO routed every net that it touched again in whole. Four of
those nets (three in the requirement's outline, one in the compact outline)
lost short Metal4 wires with their old routes, so seven masks changed where
five would have done, and the worst address path into read-data bit 2 lost
0.38 ns of setup slack at the slow corner (0.67 ns in the compact outline;
release record of release 1.4, path table). The next change should keep the
wires of every net that it touches and route only the new branches, from the
existing wire to each spare pin and from each spare output to its load, so
that the layers that the new branches do not need keep their masks and the
old paths their timing.

Speed grade 122.88 MHz
----------------------

Release 1.5 adds a second speed grade in the requirement's outline: the same
block at 122.88 MHz on ``clk`` (4 x 30.72 MHz, the modem's baseband clock)
and 61.44 MHz on ``axil_clk``, synchronous 2:1 with rising edges aligned as
before, and scan shift at 25 MHz on both. It is built from release 1.4's RTL
without any change, so its function, ports, registers, reset and BIST
behaviour, scan chains (as counts and clocks) and ``REVISION`` value
(0x0000_0104) are release 1.4's (specification, section "Speed grade
122.88 MHz"). The 115 MHz parts of release 1.4 stay as released and are
rebuilt and signed off from the same commit.

The grade drops into the 115 MHz part's place in the chip: its outline, its
pins (name, layer and rectangle of each), its pin order and its layers are
those of release 1.4's layout in the requirement's outline, and its abstract
LEF equals that layout's (``make check-abstract GRADE=122m``). A chip that
placed release 1.4 takes the grade with the same abstract. What the chip
sees differ:

- The timing views. The grade's Liberty views are written at its clocks, and
  its arcs, insertion delays and port timing are those of its own layout.
  The chip times the grade with the grade's views and its clocks at
  8.138 and 16.276 ns, and balances its tree against the grade's insertion
  delay, which is shorter than the 115 MHz part's. Mean arrival at the
  registers, from the sign-off of run 29:

  =============================== ============ ============ ============
  Mean clock arrival, grade       slow         typical      fast
  =============================== ============ ============ ============
  ``clk``                         2.055 ns     1.316 ns     0.891 ns
  ``axil_clk``                    2.138 ns     1.335 ns     0.904 ns
  =============================== ============ ============ ============

- The power, which scales with the clock: 51.27 mW in the workload at the
  typical corner against release 1.4's 48.17 mW, and 1.883 mW idle between subframes against 1.771 mW (the average at the air interface's rate 3.81 mW against 3.71 mW)
  (release record of release 1.5).
- The layout inside the boundary: every cell, the clock trees, the spare
  groups and the fill are the grade's own, so a later metal-only change of
  the grade starts from the grade's layout, not from release 1.4's.
- The netlist and the order of the flops in the scan chains, which the grade
  stitches by location in its own placement (``build/flow_122m/scan_chains.txt``).

The port budgets stay in nanoseconds: 3.5 ns outside the block on the FFT
input stream, 4.3 ns on the LLR output stream, 9.6 ns on the register port
and 4.3 ns on the scan and BIST ports, with the same drivers and loads as
the 115 MHz parts. The register port's address thus has 6.42 ns inside the
block at 61.44 MHz.

=============== ================================== ==========================
Part            Command                            Views
=============== ================================== ==========================
115 MHz         ``make handoff LAYOUT=eco2``       ``build/flow/eco2/final/``
122.88 MHz      ``make handoff GRADE=122m``        ``build/flow_122m/final/``
=============== ================================== ==========================

The grade's views are the same set as the 115 MHz parts' (section "Views"):
the filled GDS, the abstract LEF, the scan-inserted netlist, Liberty and SPEF
for the slow, typical and fast corners, each Liberty view written in a
session that loads its corner alone, the SDC and the north pin-order file.
They are read back with the same checks. ``make signoff`` builds and signs
off release 1.4's two layouts and the grade from one clean build folder, and
``make signoff-outline GRADE=122m`` signs off the grade alone.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``axil_clk`` (57.5 MHz) must come from one source in a
2:1 relation, with every rising edge of ``axil_clk`` aligned with a rising
edge of ``clk`` at the block's pins, because every path between them is
timed as synchronous. The block's trees are built to the same insertion
delay, with ``axil_clk`` padded at its root to match ``clk``. Mean arrival
at the registers:

=============================== ============ ============ ============
Mean clock arrival              slow         typical      fast
=============================== ============ ============ ============
``clk``                         2.483 ns     1.546 ns     1.014 ns
``axil_clk``                    2.587 ns     1.616 ns     1.092 ns
=============================== ============ ============ ============

The Liberty views carry these delays in their arcs, so the chip's clock
tree balances against them.

Both resets are active low and synchronous to their own clocks, and each
passes a two-stage synchronizer inside the block. ``rst_n`` must be held for
at least 4 ``clk`` cycles and ``axil_rst_n`` for at least 2 ``axil_clk``
cycles. ``rst_n`` alone clears the core: input sequence, buffer and grid
occupancy, releases, the output stream and ``BREAK``, while the register
file keeps its values. ``axil_rst_n`` alone clears the register file and
the AXI4-Lite handshakes, and the core keeps its copy of the settings and
carries on. Both may be applied together in any order; the block then comes
out as after power-up. A master must be reset together with the port it
talks to, since a request accepted at the edge at which the port's reset
takes effect is dropped. The specification, section "Resets", gives the
outcome of every case.

Ports
-----

Every port is registered inside the block. The budgets of the specification
hold at the pins: the FFT input stream has 3.5 ns of the period outside the
block, the LLR output stream 4.3 ns, the register port 9.6 ns of the
``axil_clk`` period, and the scan and BIST ports 4.3 ns. Drivers of
``sg13g2_buf_4`` (streams) and ``sg13g2_buf_2`` (the rest) and loads of 10 fF
(20 fF on the LLR stream) were assumed.

Test
----

Scan has eight chains on ``clk`` and one on ``axil_clk``:

============== ================== =================== ===========
Clock          Inputs             Outputs             Length
============== ================== =================== ===========
``clk``        ``scan_in[7:0]``   ``scan_out[7:0]``   1,115 or 1,116
``axil_clk``   ``scan_in[8]``     ``scan_out[8]``     264
============== ================== =================== ===========

Shift runs at 25 MHz on both clocks with rising edges aligned, with
``scan_en`` and ``test_mode`` at 1:

- ``scan_en`` selects the scan input of every flop and is the test enable of
  every clock gate, so the gates pass the clock while shifting.
- ``test_mode`` bypasses both reset synchronizers, so ``rst_n`` and
  ``axil_rst_n`` act directly from their ports, and the tester holds them
  high while shifting.
- The SRAMs see random accesses while the chains shift, so their contents
  are lost in scan test.

The order of the flops in each chain is in ``build/flow/scan_chains.txt``.
``make scan-sim`` shifts a pattern through every chain of the stitched
netlist in the simulator, without delays, and does not simulate capture.
No ATPG was run and no fault coverage is claimed.

The SRAMs are tested through the BIST port, which works only while ``rst_n``
holds the core in reset (interface page, "BIST access"). ``bist_en`` is
registered with the core reset into a select that switches every macro's
inputs, each cycle with ``bist_wen`` or ``bist_ren`` makes one access on the
macro that ``bist_sel`` names, and read data appear on ``bist_dout`` three
``clk`` cycles after the strobe. The SRAMs' own BIST inputs are tied
inactive inside the block.

Start-up
--------

Memory contents are random at power-up and are never read before they are
written. After ``rst_n`` the input discards beats until symbol 0,
subcarrier 0 of a subframe, and the first LLRs leave after symbol 4 of that
subframe. Software writes the settings and ``COMMIT`` before that symbol 0,
or the reset values apply (cell ID 0, coefficient 16, QPSK, every block
allocated).

What was not run or rests on an estimate
----------------------------------------

- Slow and fast parasitics are the nominal extraction scaled by 1.12 and
  0.88, and fill is extracted only by ``make fill-timing``, as grounded
  metal (see "Fill and density").
- SRAM timing and power rest on the kit's Liberty views of the macros.
- The scan shift simulation has no delays and does not simulate capture. No
  ATPG was run.
- Current density is checked on the supply grid only, as average current,
  with the process specification's 105 C limits.
- The setup-margin stage chooses its changes with the flow's own timing.
  The sign-off's timing of the result is in the run record of release 1.2.
- The idle and workload power come from simulations without cell delays, so
  glitches are left out. The idle power is one window after one subframe of
  the workload case; other settings or a wait in reset change it (section
  "Idle behaviour").
- There are no spare flip-flops, and none were tried.
- The ECO's scripts map only read-data bits that go from 0 to 1. A later
  stepping with a bit that goes from 1 to 0 needs a mapping of its own,
  which has not been written.
