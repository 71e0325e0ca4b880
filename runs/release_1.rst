Run 10: release 1.0
===================

Run 10 is the release run: ``make signoff`` with ``--record`` in a fresh
clone of commit 9b30cc7, with an empty build folder, on 8 threads, followed
by ``signoff run signoff/sfbc_decoder.toml --release`` on the same build.
The clone stood beside the locked limits, so ``lock`` was checked too.
It took 79 minutes in all: 9 minutes from synthesis to the filled GDS and the
views, 23 minutes for the sign-off command, then the own checks, the density
rules (12 minutes) and the extra rules (34 minutes). The release check took
24 minutes beside them.

Sign-off
--------

The sign-off command's lines, shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  bench        16 of 16 items passed, 459 s
    PASS  slack        42 of 42 items passed, 483 s
    PASS  clocks       16 of 16 items passed, 663 s
    PASS  coverage     3 of 3 items passed, 694 s
    PASS  lvs          11 of 11 items passed, 921 s
    PASS  power        4 of 4 items passed, 949 s
    PASS  drc          3 of 3 items passed, 1096 s
    PASS  routing      6 of 6 items passed, 1142 s
    PASS  ir           2 of 2 items passed, 1164 s
    PASS  gatesim      24 of 24 items passed, 1258 s
    PASS  mutants      2 of 2 items passed, 1277 s
    PASS  rtl          7 of 7 items passed, 1390 s
            note: not a full proof: 831 of 29192 compare points rest on 20000 random cycles (u_combiner.link_power[0][10], ...)
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfbc_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 471 s
    PASS  slack        42 of 42 items passed, 533 s
    PASS  drc          3 of 3 items passed, 1048 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 1174 s
    PASS  rtl          7 of 7 items passed, 1292 s
    PASS  gatesim      24 of 24 items passed, 1365 s
    PASS  mutants      2 of 2 items passed, 1435 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfbc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open for it: ``signoff/pending`` holds one row, for the density
configuration alone.

The density rules (``make drc-density``) and then the extra rules
(``make drc-extra``) on the same filled GDS::

    OPEN  drc          3 of 4 items passed, 742 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1147.68, 723.87) in sfbc_decoder [open: ...]
    SIGNOFF PARTIAL sfbc_decoder-density (not signed off): 0 passed; open: drc; ...

The density report: Activ 35.81 %, GatPoly 23.65 %, Metal1 40.02 %, Metal2
37.67 %, Metal3 37.93 %, Metal4 41.36 %, Metal5 40.01 %, TopMetal1 37.26 %,
TopMetal2 0 %. Only TopMetal2, which the chip fills, is under its minimum.

    PASS  drc          3 of 3 items passed, 2052 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

``make signoff`` ended with exit 0 after 4,767 s.

Own checks
----------

Every own check passed, and each failed as it must on its bad input
(``test-views``, ``test-own-checks``, ``test-current-density``,
``test-fill-timing``):

=========================================== =====================================================
Check                                       Result
=========================================== =====================================================
Views read back (``make check-views``)      LEF size, pins, north order and TopMetal2 pass; 880 port
                                            slacks per corner within 25 ps of flat timing (8 ps at
                                            most); netlist links, 9 chains of 1,115 or 1,116 and 264
Recursion slack                             All eight loops +2.147 to +2.574 ns at the slow corner
Clock figures                               ``clk`` skew 0.204 ns (slow), port registers within 0.096
                                            ns of the mean; SRAMs clocked 0.47 to 0.68 ns early
North pin order                             140 pins equal to the pin-order file, bit for bit
Core utilization                            58.86 %
TopMetal2                                   No shape
Four-state check, scan shift simulation     Pass, pass
Current density                             Worst ratio 0.119 (Metal1 rail)
Fill timing                                 Slow setup +0.062 ns with 25 % more capacitance, +0.347
                                            ns with the fill extracted as grounded metal
=========================================== =====================================================

Exit criteria
-------------

=========================================================== ==================================================
Criterion                                                   Figure
=========================================================== ==================================================
Signed off at 115 MHz in both modes, no exception on the    SIGNOFF PASS; setup +0.519 ns (func, slow), +28.8 ns
recursions                                                  (shift); hold +0.063 ns (fast); 4 exceptions, none
                                                            on the recursions
Setup slack of all eight recursion paths positive at the    +2.147 to +2.574 ns
slow corner
Both streams' pins on the north edge in the neighbours'     140 pins equal, in the DEF and in the abstract LEF
order, bit for bit
Sustained workload bit-exact at one element per cycle       1000 elements per kcycle, 0 input stall cycles, in
                                                            the RTL and in both netlists
=========================================================== ==================================================

Before and after
----------------

Against run 5, the sign-off at the freeze:

========================= =================== ===================
Figure                    Run 5               Run 10
========================= =================== ===================
Setup slack (func, slow)  +1.188 ns           +0.519 ns
Hold slack (fast)         +0.060 ns           +0.063 ns
Synthesized cells         56,931              56,696
Placed cells              67,244              67,125
Cell area                 1,142,932 um2       1,139,349 um2
Power (workload, typical) 58.7 mW             58.2 mW
IR drop                   0.05 %              0.047 %
Recursion loops           +2.020 to +2.525 ns +2.147 to +2.574 ns
Lines, branches covered   99.65 %, 98.81 %    99.65 %, 98.81 %
Mutants caught            29/30, 18/20        29/30, 18/20
Testbench cycles, 12 runs 307,288 (in run 7)  559,019
Metal fill                none                Activ to TopMetal1
========================= =================== ===================

Worst paths
-----------

The ten worst setup endpoints at the slow corner and hold endpoints at the
fast corner, from the sign-off's own endpoint slacks
(``flow/worst_endpoints.py``)::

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

What limits the frequency is not the recursions (+2.15 ns and more), nor the
SRAM reads, nor the paths between the clocks: none of these is among the
ten worst. The worst path runs from the time interpolator's weight register
to its weighted differences. The weight fans out to every product bit of
the eight interpolations, and the timing repair strung six single-drive
buffers on that fanout, 2.1 ns of the 7.5 ns path. The combiner's
multipliers (from the registered samples to the products) follow at
+0.88 ns, and the BIST read multiplexer from ``bist_en``. To gain, we would
first register the weight once per link in the RTL, so that each copy
drives a quarter of the products, or rebuild that buffer chain as a sized
tree in an ECO. Next would come a register stage inside the combiner's
products. The hold side is limited by the BIST port inputs and the grid
SRAMs' data inputs, all at +0.063 ns or more.

Not run
-------

The slow and fast parasitics are the nominal extraction scaled by 1.12 and
0.88, and the fill is not extracted by the sign-off. SRAM timing rests on
the kit's Liberty views. No ATPG was run.
