Runs 20 and 21: release 1.3
===========================

Release 1.3 signs off the block in two outlines from one commit. The
requirement's outline keeps the function, ports, outline, pins and layout of
release 1.2 and stays the default build. The compact outline lays the same
netlist out again in a die of 2052.00 x 1292.76 um, 79.8 % of the area, for
a chip that needs it. It starts at 65.3 % utilization and so departs from
the 52 % of requirement 8 by design (design review, R13-4). The RTL, the
testbenches, the constraints, the model and both limits files are locked and
unchanged. The compact floorplan came from six trial placements and global
routes (``compact_trials.rst``), and its closure needed a power recovery
after the setup-margin rounds and a closer metal fill (runs 18 and 19 in the
run table).

Run 20 is ``make signoff`` with ``--record`` (``SIGNOFF_FLAGS``) in a fresh
clone of commit 0571596 beside the locked files, with an empty build folder,
on 8 threads, the two outlines side by side (each sign-off on 4 jobs and its
extra DRC rules on 4). It took 77 minutes. The compact outline's part passed
in full. The requirement outline's sign-off command was stopped by the
kernel for want of memory after 925 s, while the two sign-offs and the eight
jobs of their extra DRC rules ran together on the machine's 47 GB::

    PASS  corners      12 of 12 items passed, 925 s
    Killed

so ``make signoff`` exited 1. The sign-off command was then run again alone
on the same build, with ``--record`` and 6 jobs, and passed. The own checks
of that outline had passed in run 20 on the same views, except the three
that read the sign-off's reports (current density, worst paths, and the
workload figure in the idle report), which were run again after it and
passed. ``signoff run --release`` then ran on each outline. A later commit
runs the two outlines' sign-offs one after the other in ``make signoff``
(the flows and views still side by side).

Run 21 is that target, ``make signoff`` with ``--record`` in a fresh clone
of commit eda2de2 beside the locked files, with an empty build folder, on 8
threads. It exited 0 after 119 minutes: both flows and views in 11 minutes,
then the requirement's outline in 57 (sign-off 34 minutes beside its extra
DRC rules, 51) and the compact outline in 52 (sign-off 27, extra DRC rules
44). Each sign-off gave SIGNOFF PASS (29 passed), every own check passed on
the views and failed on its bad inputs, the extra DRC rules passed, and the
density rules failed only TM2.c. The final DEF, netlist and SPEF of both
outlines equal run 20's byte for byte and the GDS record for record but for
its dates, so every figure below, taken from run 20, is run 21's too; the
figures that ``--record`` wrote left ``signoff.csv`` unchanged. ``signoff run
--release`` then ran on each outline of run 21's build:

Requirement's outline (``--release``, 6 jobs, 40 minutes)::

    PASS  gatesim      24 of 24 items passed, 2246 s
    PASS  mutants      2 of 2 items passed, 2372 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfbc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

Compact outline (``--release``, 5 jobs, 35 minutes, beside the other)::

    PASS  gatesim      24 of 24 items passed, 1945 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfbc_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off
--------

Requirement's outline (the command run again alone, 38 minutes)::

    PASS  slack        42 of 42 items passed, 1450 s
    PASS  power        4 of 4 items passed, 1750 s
    PASS  rtl          7 of 7 items passed, 1792 s
            note: not a full proof: 938 of 29198 compare points rest on 20000 random cycles (u_combiner.gain[0], ...)
    PASS  routing      6 of 6 items passed, 1832 s
    PASS  lvs          11 of 11 items passed, 2115 s
    PASS  gatesim      24 of 24 items passed, 2119 s
    PASS  ir           2 of 2 items passed, 2132 s
    PASS  mutants      2 of 2 items passed, 2258 s
    SIGNOFF PASS sfbc_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Compact outline (in run 20)::

    PASS  slack        42 of 42 items passed, 1398 s
    PASS  power        4 of 4 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1686 s
    PASS  lvs          11 of 11 items passed, 1818 s
    PASS  rtl          7 of 7 items passed, 1935 s
            note: not a full proof: 933 of 29198 compare points rest on 20000 random cycles (u_combiner.gain[15], ...)
    PASS  routing      6 of 6 items passed, 2137 s
    PASS  ir           2 of 2 items passed, 2223 s
            note: static, with ideal supplies: VDD over its 27 pin shapes on TopMetal1; VSS over its 26 pin shapes on TopMetal1
    PASS  gatesim      24 of 24 items passed, 2539 s
    PASS  mutants      2 of 2 items passed, 2723 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS sfbc_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` on the same build, compact outline (49 minutes)::

    PASS  mutants      2 of 2 items passed, 2923 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfbc_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the requirement's outline (61 minutes, beside the compact one's end)::

    PASS  rtl          7 of 7 items passed, 3388 s
    PASS  gatesim      24 of 24 items passed, 3466 s
    PASS  mutants      2 of 2 items passed, 3623 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfbc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules passed on both filled GDS files (51 and 43
minutes). The density rules were OPEN on TopMetal2 alone in both outlines,
which ``signoff/pending`` lists. The proof of mutant 93 passed and failed as
it must on its bad input. With ``--record`` the compact outline's figures
joined ``signoff.csv``; the requirement outline's rows did not change.

The requirement outline's layout equals release 1.2's: the final DEF of this
build and run 17's are the same, and so is every figure in the tables below.
Its mutant figures rose from 27 of 30 and 17 of 20 to 30 of 30 and 19 of 20
with the testbench of the clock gate edges (verification page, section
"Mutants").

Own checks
----------

Every own check passed on both outlines and failed on each of its bad
inputs: the views read back (abstract LEF, Liberty within 25 ps of the flat
timing at each corner, netlist and nine chains), the recursion loops (+2.073
to +2.572 ns in the requirement's outline, +2.114 to +2.559 ns in the
compact one), the clock figures, the north pins bit for bit, the core
utilization, TopMetal2, the macro read wires, the four-state check, the scan
shift simulation, the supply current density, the idle power with every gate
closed, and the fill timing:

=================================== ======================= =======================
Fill timing, slow corner, func      Requirement's outline   Compact outline
=================================== ======================= =======================
Routed parasitics                   +1.102 ns               +1.017 ns
25 % more capacitance (target 0.40) +0.597 ns               +0.556 ns
Fill extracted as grounded metal    +0.998 ns               +0.844 ns
  (target 0.60)
=================================== ======================= =======================

The floorplan check on the compact outline's final DEF held its die to
2,658,400 um2, its core to whole rows and sites at 1.6:1, every connected
macro pin to a row in front of it, and every placed read wire to 60 um, and
reported its starting utilization of 65.27 %.

Outline tables
--------------

The tables below were written by ``make outline-tables``
(``flow/compare_outlines.py``) from run 20's build and the reports of the
sign-off runs above. Clock tree levels come from the clock tree stage;
placed utilization leaves decoupling and fill cells out.

Outline and utilization

============================================= =============== ================= =================
Figure                                        Unit            Requirement       Compact
============================================= =============== ================= =================
Die                                           um              2295.36 x 1447.74 2052.00 x 1292.76
Die area                                      mm2             3.323             2.653
Core                                          um              2275.20 x 1425.06 2031.84 x 1270.08
Core area                                     mm2             3.242             2.581
Core aspect ratio                             width to height 1.60              1.60
Starting utilization                          %               52.0              65.3
Placed utilization, decoupling cells left out %               59.6              74.4
Sign-off verdict                              verdict         PASS              PASS
Worst setup slack                             ns              +1.181            +1.133
Worst hold slack                              ns              +0.072            +0.087
============================================= =============== ================= =================

Cells

================================================ ====== =========== =========
Figure                                           Unit   Requirement Compact
================================================ ====== =========== =========
Synthesized logic cells                          cells  56,548      56,548
Synthesized buffers                              cells  1,035       1,035
Synthesized tie cells                            cells  15          15
Synthesized registers                            cells  9,194       9,194
Synthesized standard cell area                   um2    914,913     914,913
SRAM macros                                      macros 7           7
Placed standard cells, decoupling cells left out cells  69,207      68,320
Placed standard cell area                        um2    1,163,729   1,150,495
Inverters in the final layout                    cells  7,924       7,880
Buffers in the final layout                      cells  7,224       6,853
Delay cells in the final layout                  cells  419         262
Antenna diodes in the final layout               cells  1           0
Macro area                                       um2    769,187     769,187
================================================ ====== =========== =========

Decoupling and spare cells

===================================== ====== ============== ==============
Figure                                Unit   Requirement    Compact
===================================== ====== ============== ==============
Spare groups                          groups 149 of 8 cells 116 of 8 cells
Spare cells                           cells  1,192          928
Spare cell area                       um2    10,003         7,787
Spare share of the standard cell area %      0.87           0.68
Spare group pitch                     um     134            134
Farthest standard cell from a group   um     99             98
Decoupling cells                      cells  75,994         27,196
Decoupling cell area                  um2    917,595        299,764
Decoupling leakage, typical corner    uW     56.7           18.2
===================================== ====== ============== ==============

Routed wire length by layer

========== ==== =========== =========
Figure     Unit Requirement Compact
========== ==== =========== =========
Metal1     um   80,189      80,556
Metal2     um   864,234     811,700
Metal3     um   1,354,984   1,352,023
Metal4     um   860,973     779,909
Metal5     um   738,511     742,992
TopMetal1  um   0           0
TopMetal2  um   0           0
All layers um   3,898,892   3,767,181
Vias       vias 513,949     523,754
========== ==== =========== =========

Global routes

====================================================== =========== ================================== ==================================
Figure                                                 Unit        Requirement                        Compact
====================================================== =========== ================================== ==================================
Edges over capacity after the routes                   gcell edges 7                                  17
Tracks over capacity after the routes                  tracks      7                                  20
Edges over capacity after hold repair                  gcell edges 3                                  8
Tracks over capacity after hold repair                 tracks      3                                  8
Tightest area                                          um          (1468.8, 504.0) to (1497.6, 532.8) (1339.2, 691.2) to (1368.0, 720.0)
Tightest area, share of what detailed routing can fill %           91                                 92
Die above what detailed routing can fill               %           0.0                                0.0
====================================================== =========== ================================== ==================================

Ten worst setup endpoints, requirement outline, slow_1p08V_125C

==== ======== ==================== ============================================
Rank Slack ns Class                Endpoint
==== ======== ==================== ============================================
1    +1.181   register to register u_combiner.link_power[0][27]$_DFF_P_/D
2    +1.256   register to register u_combiner.link_power[0][22]$_DFF_P_/D
3    +1.310   register to register u_combiner.link_power[0][24]$_DFF_P_/D
4    +1.332   register to register u_combiner.product_imag[1][22]$_DFF_P_/D
5    +1.332   register to register u_combiner.product_real[0][23]$_DFF_P_/D
6    +1.334   register to register u_combiner.link_power[0][26]$_DFF_P_/D
7    +1.357   register to register u_combiner.product_real[3][24]$_DFF_P_/D
8    +1.368   port                 u_input.pending_modulation[15]$_DFFE_PP0P_/D
9    +1.368   port                 u_input.pending_modulation[13]$_DFFE_PP0P_/D
10   +1.389   register to register u_combiner.product_real[2][25]$_DFF_P_/D
==== ======== ==================== ============================================

Ten worst setup endpoints, compact outline, slow_1p08V_125C

==== ======== ==================== ============================================
Rank Slack ns Class                Endpoint
==== ======== ==================== ============================================
1    +1.133   register to register u_combiner.product_real[2][24]$_DFF_P_/D
2    +1.156   register to register u_combiner.product_imag[2][21]$_DFF_P_/D
3    +1.192   register to register u_combiner.product_real[2][25]$_DFF_P_/D
4    +1.210   register to register u_combiner.product_real[2][22]$_DFF_P_/D
5    +1.212   register to register u_demapper.half_q_high[23]$_DFF_P_/D
6    +1.246   register to register u_combiner.product_real[2][26]$_DFF_P_/D
7    +1.274   port                 u_input.u_settings_gate.u_cell/GATE
8    +1.277   register to register u_pair_interp.stage_difference[58]$_DFF_P_/D
9    +1.284   register to register u_combiner.product_real[3][20]$_DFF_P_/D
10   +1.289   register to register u_combiner.product_real[0][23]$_DFF_P_/D
==== ======== ==================== ============================================

Ten worst hold endpoints, requirement outline, fast_1p32V_m40C

==== ======== ==================== ===========================================================
Rank Slack ns Class                Endpoint
==== ======== ==================== ===========================================================
1    +0.072   register to register u_pilots.delay_sample[0][8]$_DFF_P_/SCD
2    +0.075   register to register u_pilots.delay_sample[0][3]$_DFF_P_/SCD
3    +0.087   register to register u_pilots.delay_sample[0][10]$_DFF_P_/SCD
4    +0.088   register to register u_smoother.g_set[0].g_block[13].entry[2]$_DFF_P_/SCD
5    +0.091   register to register u_input.pilot_sample[15]$_DFF_P_/SCD
6    +0.091   register to register u_output.m_axis_tuser[14]$_DFFE_PP_/SCD
7    +0.096   port                 u_grid.g_port[0].g_link[1].u_link.read_data[19]$_DFF_P_/SCD
8    +0.096   register to register u_input.write_data[41]$_DFF_P_/SCD
9    +0.096   register to register u_input.entry_data[0][37]$_DFFE_PP_/SCD
10   +0.097   register to register u_output.m_axis_tdata[28]$_DFFE_PP_/SCD
==== ======== ==================== ===========================================================

Ten worst hold endpoints, compact outline, fast_1p32V_m40C

==== ======== ==================== ============================================
Rank Slack ns Class                Endpoint
==== ======== ==================== ============================================
1    +0.087   register to register u_grid.g_slot[1].offset_0[0]$_DFFE_PP0P_/SCD
2    +0.093   port                 u_axil_regs.held_data[8]$_DFFE_PP_/D
3    +0.095   port                 u_axil_regs.held_data[19]$_DFFE_PP_/D
4    +0.096   port                 u_axil_regs.held_data[9]$_DFFE_PP_/D
5    +0.096   register to register u_smoother.recip_done$_DFF_PP0_/SCD
6    +0.096   register to register u_buffer.skid_data[7]$_DFF_P_/SCD
7    +0.097   port                 u_axil_regs.held_strobe[2]$_DFFE_PP_/D
8    +0.097   register to register u_combiner.product_tag[32]$_DFF_P_/SCD
9    +0.097   register to register u_combiner.product_tag[36]$_DFF_P_/SCD
10   +0.099   register to register u_output.g_entry[12].element[8]$_DFF_P_/SCD
==== ======== ==================== ============================================

Clock trees

============================== ====== ========================== ==========================
Figure                         Unit   Requirement                Compact
============================== ====== ========================== ==========================
axil_clk tree levels           levels 4 to 4                     4 to 4
axil_clk insertion delay, slow ns     2.576 to 2.615, mean 2.600 2.507 to 2.555, mean 2.529
axil_clk skew, slow            ns     0.039                      0.047
axil_clk insertion delay, fast ns     1.075 to 1.094, mean 1.085 1.051 to 1.071, mean 1.062
axil_clk skew, fast            ns     0.019                      0.021
clk tree levels                levels 11 to 13                   10 to 12
clk insertion delay, slow      ns     2.372 to 2.576, mean 2.464 2.374 to 2.571, mean 2.462
clk skew, slow                 ns     0.203                      0.196
clk insertion delay, fast      ns     0.905 to 1.008, mean 0.957 0.901 to 0.989, mean 0.950
clk skew, fast                 ns     0.103                      0.088
Sign-off clock skew            ns     0.253                      0.199
Sign-off clock latency         ns     2.587                      2.517
Sign-off port register skew    ns     0.133                      0.111
============================== ====== ========================== ==========================

Workload power by class, typ_1p20V_25C

============= ==== =========== =======
Figure        Unit Requirement Compact
============= ==== =========== =======
Total         mW   48.18       48.07
Internal      mW   33.92       33.92
Switching     mW   14.19       14.11
Leakage       mW   0.073       0.035
Clock network mW   8.00        8.18
Registers     mW   19.60       19.63
Logic         mW   12.43       12.10
SRAM macros   mW   8.15        8.15
============= ==== =========== =======

Idle power by group

===================================== ==== =========== =======
Figure                                Unit Requirement Compact
===================================== ==== =========== =======
Port registers (free leaves)          mW   0.575       0.577
Other registers on free leaves        mW   0.010       0.009
Free clock tree and first-level gates mW   1.113       1.029
Gated clock tree and lower gates      mW   0.001       0.001
Registers behind gates                mW   0.006       0.006
Logic, ties and antenna cells         mW   0.007       0.007
Decoupling and fill cells             mW   0.057       0.018
SRAM macros                           mW   0.002       0.002
Idle power                            mW   1.771       1.648
Idle leakage                          mW   0.0735      0.0348
Average at the air interface's rate   mW   3.71        3.59
===================================== ==== =========== =======

Static IR drop

============== ==== =========== =======
Figure         Unit Requirement Compact
============== ==== =========== =======
VDD worst drop %    0.061       0.046
VDD worst drop mV   0.730       0.558
VDD limit      %    3.0         3.0
VSS worst drop %    0.059       0.049
VSS worst drop mV   0.707       0.590
VSS limit      %    3.0         3.0
============== ==== =========== =======

Worst current density of the supply grid, of its limit, and their ratio

========= ============================== ==============================
Layer     Requirement                    Compact
========= ============================== ==============================
Metal1    0.2357 of 1.385 mA/um (0.170)  0.1215 of 1.000 mA/um (0.122)
Via1      0.0045 of 0.400 mA/cut (0.011) 0.0059 of 0.400 mA/cut (0.015)
Via2      0.0045 of 0.400 mA/cut (0.011) 0.0059 of 0.400 mA/cut (0.015)
Via3      0.0045 of 0.400 mA/cut (0.011) 0.0059 of 0.400 mA/cut (0.015)
Metal4    0.0082 of 2.000 mA/um (0.004)  0.0084 of 2.000 mA/um (0.004)
Via4      0.0045 of 0.400 mA/cut (0.011) 0.0059 of 0.400 mA/cut (0.015)
Metal5    0.0128 of 2.000 mA/um (0.006)  0.0132 of 2.000 mA/um (0.007)
TopVia1   0.0112 of 1.400 mA/cut (0.008) 0.0149 of 1.400 mA/cut (0.011)
TopMetal1 0.0000 of 15.000 mA/um (0.000) 0.0000 of 15.000 mA/um (0.000)
Check     PASS                           PASS
========= ============================== ==============================

Density after fill, %, whole die and the range over 800 um windows

============= ============== ===================== =====================
Layer         Kit limits     Requirement           Compact
============= ============== ===================== =====================
Activ         35.00 to 55.00 39.29, 38.77 to 40.11 39.00, 38.83 to 40.04
GatPoly       min 15.00      23.98, 22.65 to 26.58 20.38, 20.12 to 20.94
Metal1        35.00 to 60.00 40.18, 38.66 to 41.16 40.12, 39.31 to 40.60
Metal2        35.00 to 60.00 37.25, 30.46 to 40.03 36.41, 33.41 to 37.41
Metal3        35.00 to 60.00 37.46, 29.27 to 39.41 37.60, 33.82 to 37.93
Metal4        35.00 to 60.00 40.57, 32.24 to 44.18 40.06, 32.67 to 44.88
Metal5        35.00 to 60.00 40.57, 30.68 to 56.89 40.40, 31.72 to 50.87
TopMetal1     25.00 to 70.00 37.26, 36.94 to 38.39 36.93, 36.84 to 38.45
TopMetal2     25.00 to 70.00 0.00, not filled      0.00, not filled
LBE           max 20.00      0.00, not filled      0.00, not filled
Violations    all layers     1                     1
Rules failing all layers     TM2.c (pending)       TM2.c (pending)
============= ============== ===================== =====================

Macro read wires at the slow corner

=================== ==== ==================================================== ============================================
Figure              Unit Requirement                                          Compact
=================== ==== ==================================================== ============================================
Read data nets      nets 320                                                  320
Longest wire        um   63.0                                                 48.3
Its capacitance     fF   15.30                                                9.97
Its pin             pin  u_grid.g_port[0].g_link[1].u_link.u_macro/A_DOUT[28] u_buffer.g_bank[2].u_bank.u_macro/A_DOUT[36]
Largest capacitance fF   17.18                                                12.61
Its pin             pin  u_grid.g_port[0].g_link[1].u_link.u_macro/A_DOUT[29] u_buffer.g_bank[2].u_bank.u_macro/A_DOUT[22]
=================== ==== ==================================================== ============================================

The compact outline trades the requirement outline's room for density: its
placed cells stand at 74.4 % of the core against 59.6 %, it holds a third
of the decoupling cells, and its global routes come closer to capacity (17
gcell edges over it against 7, the tightest area 92 % against 91 %). Its
nets are shorter (3.77 against 3.90 m of wire), its clock tree one level
shallower, and its read capture registers sit closer to their pins (48.3
against 63.0 um at most). The workload power is 0.12 mW lower only because
of the power recovery: the compact tree draws 0.18 mW more, and the smaller
cells after the recovery 0.33 mW less. The worst setup paths are the
combiner's multipliers in both, fed by the pair channel and sample registers
(R13-3).

Antennas with the diode counted by layer
----------------------------------------

The kit's antenna deck asks once, with every layer joined, whether a gate's
net reaches a diffusion, and then holds every layer to the limit with a
diode (Ant.e, 20,000), so a gate whose driver joins it only through a
higher metal passes. ``make antenna-strict`` (``flow/strict_antenna.py``)
runs a run-time variant of the deck that counts a diffusion only through
the layers up to each one and holds every gate to Ant.b (200). It was run
after run 21, outside ``make signoff``, on the filled GDS of each outline of
run 21's build, by the script itself with the target's arguments on 4
threads::

    requirement: PASS strict antenna: no marker in sfbc_decoder, ... (1867 s)
    compact:     PASS strict antenna: no marker in sfbc_decoder, ... (1628 s)

Its bad input (``make test-antenna-strict``, two inverters whose load meets
its driver only on Metal3 after 200 um of Metal2) gives 12 markers from
Ant.b_Metal2 up; the kit's own deck, run once on the same file outside the target,
gave none.

Not run
-------

- The compact global routes' 17 gcell edges over capacity stand in
  ``signoff/pending``; six trials did not reach release 1.0's 4.
- TopMetal2 density is left to the chip in both outlines (pending).
- The RTL check leaves 938 and 933 of 29,198 compare points to random
  cycles, the registers behind the multipliers, as in release 1.2.
- Parasitics are the kit's nominal extraction scaled by 1.12 and 0.88; the
  fill is extracted only by ``make fill-timing``. No ATPG; the scan shift
  simulation has no delays or capture. The idle power has no glitches.
