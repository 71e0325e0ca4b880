Run 13: release 1.1
===================

Release 1.1 is the routed layout of release 1.0 with one ECO, made as a stage
of its own (``eco/eco1.tcl``, ``make eco1``) on the last database of the base
flow. The RTL, the testbench, the constraints and the base flow's scripts are
those of release 1.0, so ``make`` rebuilds the release 1.0 database exactly
(in run 13 its final DEF and parasitics were equal, byte for byte, to those
of run 10). The ECO is signed off with its own configuration,
``signoff/sfbc_decoder_eco1.toml``: the same limits, a frozen table against
the release 1.0 layout and two targets of its own.

Run 13 is ``make signoff`` with ``--record`` (``SIGNOFF_FLAGS``) in a fresh
clone of commit b539306, with an empty build folder, on 8 threads, followed by
``signoff run signoff/sfbc_decoder_eco1.toml --release`` on the same build.
The clone stood beside the locked limits, so ``lock`` was checked too.
It took 109 minutes in all: 15 minutes from synthesis to the filled GDS and
the views of both layouts, 28 minutes for the two sign-off runs side by
side, 4 minutes for the own checks, then the density rules (17 minutes) and
the extra rules (44 minutes) on the ECO's GDS. The release check took 27
minutes beside them.

Why
---

Release 1.0 met its clock with +0.519 ns at the slow corner, but only
+0.062 ns with 25 % more capacitance for the metal fill, which the sign-off
does not extract. Four of its ten worst paths ran through one net: the
time interpolator's weight decode, where timing repair had strung seven
``sg13g2_buf_1`` along 560 um of loads (2.1 ns of a 7.5 ns path). The BIST
read path from ``bist_en`` and the combiner's products came next. Every free
site held a fill cell, and the base layers held no spare cell.

What the ECO does
-----------------

The ECO changes cells by rule, not by a repair pass, and prints each change
with its reason and its gain. It works in two rounds. Each round reads the
setup paths within 0.5 ns of the worst at the slow corner, once with the
routed parasitics and once with every capacitance 25 % higher, and changes
the cells on them:

- Buffer trees. Where timing repair strung ``sg13g2_buf_1`` or ``buf_2`` on
  a net with eight leaf loads or more, the tree is removed. The loads are
  split by where they sit into groups of at most eight, each group gets a
  buffer at its centre sized for its load, and a second level of buffers is
  added where the root would drive more than eight. The root's driver is
  then sized for what is left on its net. Registers keep their size.
- Sizes. A cell whose load is more than 10 fF for each unit of its drive is
  given the smallest larger size that takes it, and keeps it only where the
  worst slack through it and through the cells that drive it gains 3 ps or
  more. This runs before the trees are rebuilt, while every net has its
  routed parasitics, and once more after.
- Long wires. A cell with no larger size that drives more than three times
  what it takes gets a buffer beside it.

Each round then places the new and changed cells with every other cell
locked, routes the changed nets again and extracts, so the second round
reads the paths that the first left worst. After the rounds come the spare
cells, and the fill cells make way for decoupling cells (floorplan page,
section "Release 1.1: decoupling and spare cells"). The last routing pass
takes the spare cells' tie nets and checks the new Metal1 of the decoupling
cells against the old wires. After it, the router's antenna check found no net or pin
over the kit's ratios (in the stage log), and the sign-off's ``antenna``
check passed.

=============================== ============ ============
Change                          Round 1      Round 2
=============================== ============ ============
Paths read, routed / +25 %      12 / 19      164 / 168
Buffer trees rebuilt            2            32
Cells given a larger size       75           362
Buffers at long wires           3            53
Nets routed again               202          1,191
Router violations at the end    0            0
=============================== ============ ============

The first round rebuilt the weight decode's tree as six groups of six to
eight loads under ``sg13g2_buf_4`` and ``buf_8``, driven by an
``sg13g2_inv_16``. It sized the combiner's multiplier cells along its worst
paths, and it buffered the two long wires of the BIST read multiplexer on
its worst endpoints and one more wire. The second round found the same kinds
of fault on the next paths: long wires on 40 more ``sg13g2_a22oi_1`` cells
(37 to 114 fF), like the two of the BIST read multiplexer in the first round,
and on 13 other cells, trees of up to 75 loads, and more multiplier cells.
The changes, with the slack of every changed net before the round that
changed it and after the ECO, are in ``release_1_1_changes.txt``, which the
ECO stage writes (``build/flow/eco1/eco1_changes.txt``).

Then the spare cells and the decoupling cells:

=============================== =====================================
Item                            Run 13
=============================== =====================================
Spare cell groups               150 of 8 cells, 10,070 um2 (0.88 %)
Farthest standard cell          99 um from a group
Decoupling cells                67,937 ``sg13g2_decap_8``, 8,685
                                ``sg13g2_decap_4``, 925,887 um2
Their leakage, typical corner   57.2 uW
=============================== =====================================

Sign-off
--------

The sign-off command on the ECO's configuration, shortened::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  bench        16 of 16 items passed, 318 s
    PASS  slack        42 of 42 items passed, 332 s
    PASS  frozen       6 of 6 items passed, 384 s
    PASS  clocks       16 of 16 items passed, 488 s
    PASS  lvs          11 of 11 items passed, 1165 s
    PASS  power        4 of 4 items passed, 1232 s
    PASS  drc          3 of 3 items passed, 1336 s
    PASS  gatesim      24 of 24 items passed, 1549 s
    PASS  rtl          7 of 7 items passed, 1574 s
            note: not a full proof: 950 of 29192 compare points rest on 20000 random cycles (u_combiner.gain[0], u_combiner.gain[10], u_combiner.gain[11] and 947 more)
    PASS  ir           2 of 2 items passed, 1662 s
    PASS  mutants      2 of 2 items passed, 1685 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfbc_decoder_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

With ``--release``, which also compared the figures with the record just
written::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 308 s
    PASS  bench        16 of 16 items passed, 350 s
    PASS  slack        42 of 42 items passed, 418 s
    PASS  lvs          11 of 11 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 1212 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 1551 s
    PASS  rtl          7 of 7 items passed, 1582 s
    PASS  mutants      2 of 2 items passed, 1608 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfbc_decoder_eco1: 31 passed; not applicable: rebuilt, levels, faults

The equivalence check (``equiv``), which fails on any undecided point,
proved the ECO's netlist equal to the synthesized netlist. The RTL check left
950 of 29,192 compare points to 20,000 random cycles, against 831 in release
1.0, led by the combiner's gain registers (``u_combiner.gain[0]`` and on),
whose fan-in the ECO resized. Why its proof gave up on them was not analysed.
They passed those cycles. ``make equivalence`` in CI also proves the netlist
after scan stitching, which is made from the same synthesized netlist, equal
to the RTL with scan enable held low.

The frozen check compared the final layout with the DEF of release 1.0 and
kept ports, pins, pin order, outline, clock trees and logic. It counted 1,373
cells added (1,200 spare cells and 173 buffers), 113 removed (the repair's
buffers), 459 resized and 324 moved, and 2,255 nets rerouted. It reported
neither the spare cells nor the decoupling cells as a change of logic, so
the configuration needs no ``except``.

The base configuration, run beside it on the release 1.0 layout of the same
build, passed with its record of run 10::

    PASS  slack        42 of 42 items passed, 289 s
    PASS  lvs          11 of 11 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1066 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfbc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The density rules and then the extra rules on the ECO's filled GDS::

    OPEN  drc          3 of 4 items passed, 1000 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1147.68, 723.87) in sfbc_decoder [open: ...]
    SIGNOFF PARTIAL sfbc_decoder-density (not signed off): 0 passed; open: drc; ...

    PASS  drc          3 of 3 items passed, 2666 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

Density passed on every layer but TopMetal2, as ``signoff/pending`` lists
(integration notes, section "Fill and density"), and the extra rules found
no marker. ``make signoff`` ended with exit 0 after 6,527 s.

Targets
-------

=========================================== ================= ================= =================
Target                                      Release 1.0       Release 1.1       Bound
=========================================== ================= ================= =================
Setup slack, func, slow (sign-off)          +0.519 ns         +1.319 ns         +0.80 ns or more
Hold slack, fast (sign-off)                 +0.063 ns         +0.063 ns         +0.05 ns or more
Setup, slow, capacitance +25 % (flow)       +0.062 ns         +0.774 ns         +0.40 ns or more
Setup, slow, grounded fill (flow)           +0.347 ns         +1.147 ns         +0.60 ns or more
Recursion loops, slow                       +2.147 to +2.574  +2.143 to +2.567  positive
Workload power, typical                     58.2 mW           58.5 mW           within 2 %
Static IR drop                              0.047 %           0.069 %           3 % or less
Current density, worst ratio                0.119             0.117             1 or less
Placed cells                                67,125            68,385
Cell area                                   1,139,349 um2     1,154,710 um2
=========================================== ================= ================= =================

The fill figures are the flow's own timing (``make fill-timing``), which
read +1.240 ns where the sign-off read +1.319 ns on the routed layout.
Power rose by 0.27 mW (0.46 %): 0.057 mW is the leakage of the decoupling
cells, the rest is the internal power of the larger cells. The worst drop
moved to the VDD rails under the demapper's registers (0.83 mV at
(1477.5, 1263.0) um); its cause was not analysed further, since it stays 40
times under the limit. Hold did not move: the ten worst hold endpoints are
the BIST port inputs and the grid SRAMs' data inputs, which the ECO did not
touch.

Worst paths
-----------

The ten worst setup endpoints at the slow corner and hold endpoints at the
fast corner, from the sign-off's own endpoint slacks
(``flow/worst_endpoints.py``). Before the ECO, release 1.0 in run 10 (and
again in run 13's base sign-off)::

    Setup, slow_1p08V_125C

    ==== ======== ==================== ====================================== ========================================
    Rank Slack ns Class                Start                                  End
    ==== ======== ==================== ====================================== ========================================
    1    +0.519   register to register u_time_interp.base_weight[1]$_DFF_P_/Q u_time_interp.channel[111]$_DFF_P_/D
    2    +0.671   register to register u_time_interp.base_weight[1]$_DFF_P_/Q u_time_interp.channel[110]$_DFF_P_/D
    3    +0.859   port                 bist_en                                u_bist.bist_dout[29]$_SDFFE_PP0P_/D
    4    +0.868   register to register u_time_interp.base_weight[1]$_DFF_P_/Q u_time_interp.channel[109]$_DFF_P_/D
    5    +0.871   port                 bist_en                                u_bist.bist_dout[30]$_SDFFE_PP0P_/D
    6    +0.884   register to register u_combiner.sample_v[25]$_DFF_P_/Q      u_combiner.product_imag[3][24]$_DFF_P_/D
    7    +0.918   port                 bist_en                                u_bist.bist_dout[53]$_SDFFE_PP0P_/D
    8    +0.920   register to register u_combiner.sample_v[25]$_DFF_P_/Q      u_combiner.product_imag[3][22]$_DFF_P_/D
    9    +0.921   register to register u_time_interp.base_weight[1]$_DFF_P_/Q u_time_interp.channel[97]$_DFF_P_/D
    10   +0.935   port                 bist_en                                u_bist.bist_dout[61]$_SDFFE_PP0P_/D
    ==== ======== ==================== ====================================== ========================================

    Hold, fast_1p32V_m40C

    ==== ======== ========== ========================================= ===================================================
    Rank Slack ns Class      Start                                     End
    ==== ======== ========== ========================================= ===================================================
    1    +0.063   port       bist_din[49]                              u_bist.write_data[49]$_DFF_P_/D
    2    +0.063   SRAM input u_grid.g_port[0].macro_data[36]$_DFF_P_/Q u_grid.g_port[0].g_link[1].u_link.u_macro/A_DIN[8]
    3    +0.068   SRAM input u_grid.g_port[0].macro_data[37]$_DFF_P_/Q u_grid.g_port[0].g_link[1].u_link.u_macro/A_DIN[9]
    4    +0.070   port       bist_din[38]                              u_bist.write_data[38]$_DFF_P_/D
    5    +0.075   port       bist_din[35]                              u_bist.write_data[35]$_DFF_P_/D
    6    +0.081   SRAM input u_grid.g_port[0].macro_data[51]$_DFF_P_/Q u_grid.g_port[0].g_link[1].u_link.u_macro/A_DIN[23]
    7    +0.082   port       bist_addr[2]                              u_bist.address[2]$_DFF_P_/D
    8    +0.083   SRAM input u_grid.g_port[0].macro_data[55]$_DFF_P_/Q u_grid.g_port[0].g_link[1].u_link.u_macro/A_DIN[27]
    9    +0.084   port       bist_bm[45]                               u_bist.mask[45]$_DFF_P_/D
    10   +0.086   port       bist_bm[22]                               u_bist.mask[22]$_DFF_P_/D
    ==== ======== ========== ========================================= ===================================================

After the ECO, run 13::

    Setup, slow_1p08V_125C

    ==== ======== ==================== ====================================== ========================================
    Rank Slack ns Class                Start                                  End
    ==== ======== ==================== ====================================== ========================================
    1    +1.319   register to register u_combiner.sample_v[27]$_DFF_P_/Q      u_combiner.product_imag[3][24]$_DFF_P_/D
    2    +1.335   register to register u_combiner.sample_u[5]$_DFF_P_/Q       u_combiner.product_imag[0][25]$_DFF_P_/D
    3    +1.385   register to register u_combiner.sample_u[5]$_DFF_P_/Q       u_combiner.product_imag[0][26]$_DFF_P_/D
    4    +1.391   register to register u_buffer.select_second$_DFF_PP0_/Q     u_combiner.link_power[0][27]$_DFF_P_/D
    5    +1.391   register to register u_combiner.pair_channel[67]$_DFF_P_/Q  u_combiner.product_imag[1][26]$_DFF_P_/D
    6    +1.392   register to register u_combiner.pair_channel[67]$_DFF_P_/Q  u_combiner.product_imag[1][25]$_DFF_P_/D
    7    +1.396   register to register u_combiner.sample_v[27]$_DFF_P_/Q      u_combiner.product_imag[3][22]$_DFF_P_/D
    8    +1.422   port                 bist_en                                u_bist.bist_dout[21]$_SDFFE_PP0P_/D
    9    +1.432   register to register u_combiner.pair_channel[67]$_DFF_P_/Q  u_combiner.product_real[1][25]$_DFF_P_/D
    10   +1.432   register to register u_time_interp.base_weight[1]$_DFF_P_/Q u_time_interp.channel[111]$_DFF_P_/D
    ==== ======== ==================== ====================================== ========================================

    Hold, fast_1p32V_m40C

    ==== ======== ========== ========================================= ===================================================
    Rank Slack ns Class      Start                                     End
    ==== ======== ========== ========================================= ===================================================
    1    +0.063   port       bist_din[49]                              u_bist.write_data[49]$_DFF_P_/D
    2    +0.063   SRAM input u_grid.g_port[0].macro_data[36]$_DFF_P_/Q u_grid.g_port[0].g_link[1].u_link.u_macro/A_DIN[8]
    3    +0.067   SRAM input u_grid.g_port[0].macro_data[37]$_DFF_P_/Q u_grid.g_port[0].g_link[1].u_link.u_macro/A_DIN[9]
    4    +0.070   port       bist_din[38]                              u_bist.write_data[38]$_DFF_P_/D
    5    +0.075   port       bist_din[35]                              u_bist.write_data[35]$_DFF_P_/D
    6    +0.080   SRAM input u_grid.g_port[0].macro_data[51]$_DFF_P_/Q u_grid.g_port[0].g_link[1].u_link.u_macro/A_DIN[23]
    7    +0.082   port       bist_addr[2]                              u_bist.address[2]$_DFF_P_/D
    8    +0.083   SRAM input u_grid.g_port[0].macro_data[55]$_DFF_P_/Q u_grid.g_port[0].g_link[1].u_link.u_macro/A_DIN[27]
    9    +0.084   port       bist_bm[45]                               u_bist.mask[45]$_DFF_P_/D
    10   +0.085   port       bist_bm[38]                               u_bist.mask[38]$_DFF_P_/D
    ==== ======== ========== ========================================= ===================================================

The weight decode that bound release 1.0 is now rank 10 at +1.432 ns. The
combiner's products bind (+1.319 ns), from the registered samples through
the multipliers; the next gain there is a register stage inside the
products, which is an RTL change. The BIST read path follows at +1.42 ns.

Own checks
----------

Every own check passed on the ECO's views, and each failed as it must on
its bad inputs (``test-views``, ``test-compare-abstracts``,
``test-own-checks``, ``test-current-density``, ``test-fill-timing``):

=========================================== =====================================================
Check                                       Result
=========================================== =====================================================
Views read back (``make check-views``)      LEF size, pins, north order and TopMetal2 pass; 880 port
                                            slacks per corner within 25 ps of flat timing (7 ps at
                                            most); every driver on a net annotated, 900 spare
                                            outputs without a net; netlist links, 9 chains
Abstract against release 1.0                3,838 lines and 140 north pins equal
Recursion slack                             All eight loops +2.143 to +2.567 ns at the slow corner
Clock figures                               ``clk`` skew 0.204 ns (slow), port registers within 0.096
                                            ns of the mean; as in release 1.0
North pin order                             140 pins equal to the pin-order file, bit for bit
Core utilization                            87.89 %, which counts the decoupling cells (see below)
TopMetal2                                   No shape
Four-state check, scan shift simulation     Pass, pass (9 chains, 1,373 bits each)
Current density                             Worst ratio 0.117 (Metal1 rail)
Fill timing, with the ECO's targets         +0.774 ns with 25 % more capacitance, +1.147 ns with
                                            grounded fill
=========================================== =====================================================

``flow/core_utilization.py`` leaves out fill cells but not decoupling cells,
so on the ECO's layout it counts every site that was free: 87.89 %. The
sign-off's placement figure, which leaves the decoupling cells out, is
59.34 % (58.86 % in release 1.0). The check only reports the figure, so this
does not change its verdict, but the figure is not the logic utilization.

Not run
-------

No spare flip-flops were added or tried: a flop would take a clock pin on
the frozen clock trees and would be a register that the RTL lacks. The
ECO's decisions rest on the flow's own timing and, for new nets before they
are routed, on a wire estimate of 0.25 fF per um; each round's result was
read from extracted parasitics. The slow and fast parasitics are the nominal
extraction scaled by 1.12 and 0.88, and the fill is extracted only by
``make fill-timing``. No ATPG was run.
