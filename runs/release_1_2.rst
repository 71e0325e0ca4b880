Run 17: release 1.2
===================

Release 1.2 stops the clock where the block has no work. At the air
interface's pace the FFT hands over one symbol every 71.4 us, so the block is
busy about 4 % of the time, and release 1.1 still clocked 1,085 flip-flops on
free leaves and the 272 buffers above its bank gates while it waited. Release
1.2 adds three region gates and a BIST gate near the root, puts 807 more
flip-flops behind gates and keeps every macro strobe low between accesses
(specification, section "Clock gating"). The function, the ports, the
outline and the pins are those of release 1.1. The RTL changed, so the whole
flow ran again, with the rules of release 1.1's ECO as stages of the flow.

Run 17 is ``make signoff`` with ``--record`` (``SIGNOFF_FLAGS``) in a fresh
clone of commit ba4a02d, beside the locked limits, with an empty build folder,
on 8 threads, followed by ``signoff run signoff/sfbc_decoder.toml --release``
on the same build as soon as the recorded run had ended. ``make signoff``
took 59 minutes and exited 0: 9 minutes from synthesis to the filled GDS and
the views, 28 minutes for the sign-off with the extra DRC rules beside it
(42 minutes for those), then the own checks, the idle power and the density
rules (16 minutes). The release check ran beside the last part, with a CI
run beside the first.
Run 16, the same at commit 2d25509, which differs only in one bad input of an
own check, gave the same layout and figures; it found that bad input too
weak (run table, run 16) and was stopped before its end.

Flow
----

=================================== ============================================================
Stage                               Run 17
=================================== ============================================================
Synthesis                           56,548 logic cells, 9,194 registers, 202 clock gates,
                                    914,913 um2
Clock trees                         ``clk`` 11 to 13 levels, the SRAMs above both gate levels
                                    with a buffer beside each clock pin; ``axil_clk`` 4 levels
Repair after routing                Nothing to repair (setup +0.874 ns, hold +0.080 ns)
Setup margin, two rounds            25 and 35 repair trees rebuilt, cells sized, buffers at long
                                    wires; 286 cells added, 465 resized, 188 removed; routed
                                    setup +0.874 to +1.112 ns, with 25 % more capacitance +0.212
                                    to +0.609 ns
Spare groups                        149 of 8 cells, 10,003 um2 (0.87 %), every cell within 99 um
Decoupling                          67,251 ``sg13g2_decap_8``, 8,743 ``sg13g2_decap_4``,
                                    917,595 um2, 56.7 uW
Final layout                        69,207 cells, 1,163,729 um2, 0 router violations
=================================== ============================================================

Sign-off
--------

The sign-off command, shortened::

    PASS  crossings    4 of 4 items passed, 457 s
    PASS  slack        42 of 42 items passed, 475 s
    PASS  clocks       16 of 16 items passed, 684 s
    PASS  lvs          11 of 11 items passed, 883 s
    PASS  rtl          7 of 7 items passed, 1171 s
            note: not a full proof: 938 of 29198 compare points rest on 20000 random cycles (u_combiner.gain[0], ...)
    PASS  drc          3 of 3 items passed, 1180 s
    PASS  power        4 of 4 items passed, 1422 s
    PASS  gatesim      24 of 24 items passed, 1432 s
    PASS  mutants      2 of 2 items passed, 1613 s
    PASS  ir           2 of 2 items passed, 1666 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfbc_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equalled run 16's. With ``--release``, which also compares
the figures with the record just written::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 518 s
    PASS  bench        16 of 16 items passed, 901 s
    PASS  lvs          11 of 11 items passed, 965 s
    PASS  drc          3 of 3 items passed, 1425 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 1858 s
    PASS  rtl          7 of 7 items passed, 1913 s
    PASS  mutants      2 of 2 items passed, 2017 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfbc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 34 minutes beside the own checks and the density rules.

The density rules, and the extra DRC rules that ran beside the sign-off::

    OPEN  drc          3 of 4 items passed, 976 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1147.68, 723.87) in sfbc_decoder [open: ...]
    SIGNOFF PARTIAL sfbc_decoder-density (not signed off): 0 passed; open: drc; ...

    PASS  drc          3 of 3 items passed, 2542 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

Density passed on every layer but TopMetal2, as ``signoff/pending`` lists
(integration notes, section "Fill and density"), and the extra rules found
no marker.

Targets
-------

=============================================== ========================================== ================ ================
Target                                          Release 1.1                                Release 1.2      Bound
=============================================== ========================================== ================ ================
Setup slack, func, slow (sign-off)              +1.319 ns                                  +1.181 ns        +0.80 ns or more
Hold slack, fast (sign-off)                     +0.063 ns                                  +0.072 ns        +0.05 ns or more
Workload power, typical (sign-off)              58.50 mW                                   48.18 mW         57.0 mW or less
Idle power (``make idle-power``)                6.539 mW                                   1.771 mW         2.616 mW or less
Average at the air interface's rate             8.71 mW                                    3.71 mW
Setup, slow, capacitance +25 % (flow) +0.774 ns +0.597 ns                                  +0.40 ns or more
Setup, slow, grounded fill (flow)               +1.147 ns                                  +0.998 ns        +0.60 ns or more
Recursion loops, slow                           +2.143 to +2.567 +2.073 to +2.572 positive
Static IR drop                                  0.069 %                                    0.061 %          3 % or less
Current density, worst ratio                    0.117                                      0.170            1 or less
Placed cells                                    68,385                                     69,207
Cell area                                       1,154,710 um2                              1,163,729 um2
=============================================== ========================================== ================ ================

The average is idle + (workload − idle) × 4,804 / 115,000 (the workload's
14,413 cycles for three subframes).

Power
-----

The sign-off's workload power by kind of cell and by clock region, from its
``power/instances.tsv`` (``flow/power_classes.py``; release 1.1's from a
``--only power`` run of the same command on its layout, which gave its
58.50 mW again):

=========================== ============== ============== =========
Kind of cell                Release 1.1    Release 1.2    Change
=========================== ============== ============== =========
Flip-flops                  21.68 mW       19.60 mW       −2.08
SRAM macros                 16.13 mW       8.15 mW        −7.98
Clock buffers               7.92 mW        7.48 mW        −0.44
Clock gates                 0.45 mW        0.46 mW        +0.01
Logic and repair            12.26 mW       12.43 mW       +0.17
Decoupling and fill         0.06 mW        0.06 mW
Total                       58.50 mW       48.18 mW       −10.32
=========================== ============== ============== =========

=========================================== ============== ==============
Clock region (registers and gates by name)  Release 1.1    Release 1.2
=========================================== ============== ==============
Front end                                   2.91 mW        2.86 mW
Memory side                                 19.14 mW       11.13 mW
Back end                                    14.47 mW       13.96 mW
BIST                                        1.12 mW        0.03 mW
Register file                               0.61 mW        0.21 mW
Clock buffers                               7.92 mW        7.48 mW
Logic without a unit name, repair, spares   12.28 mW       12.47 mW
Decoupling and fill                         0.06 mW        0.06 mW
=========================================== ============== ==============

Most of the workload's saving was not where the plan looked for it. The
wrappers of release 1.1 drove A_REN high whenever a macro was not written,
and the kit's Liberty charges 0.32 to 0.35 pJ for every clock edge of a macro
in that state, selected or not. With every strobe low between accesses
(design review, G-3) the macros fell from 16.13 to 8.15 mW. The BIST
registers (1.09 mW) and the register file's banks (0.40 mW) came next. The
regions themselves are open in most cycles of the sustained workload, so
they save little there.

Idle, by group (``make idle-power``, the same script as run 14)::

    Group                                        Cells  Internal Switching   Leakage     Total
                                                              mW        mW        mW        mW
    Port registers (free leaves)                   273     0.575     0.000    0.0002     0.575
    Other registers on free leaves                   5     0.010     0.000    0.0000     0.010
    Free clock tree and first-level gates          127     0.538     0.574    0.0001     1.113
    Gated clock tree and lower gates              1862     0.000     0.000    0.0010     0.001
    Registers behind gates                        8909     0.000     0.000    0.0062     0.006
    Logic, ties and antenna cells                58031     0.000     0.000    0.0074     0.007
    Decoupling and fill cells                   155589     0.000     0.000    0.0567     0.057
    SRAM macros                                      7     0.000     0.000    0.0020     0.002
    Total                                       224803     1.123     0.574    0.0735     1.771

    idle power: 1.771 mW, of which leakage 0.0735 mW
    clock gates: 202, of which 0 pass edges in the window (0 at the first level)

Against release 1.1 (run 14, the same script and window):

=========================================== ============ ============
Idle group                                  Release 1.1  Release 1.2
=========================================== ============ ============
Port registers on free leaves               1.370 mW     0.575 mW
Other registers on free leaves              0.977 mW     0.010 mW
Free clock tree and first-level gates       3.848 mW     1.113 mW
Behind the gates                            0.007 mW     0.007 mW
Logic, ties, antenna, decoupling and fill   0.064 mW     0.064 mW
SRAM macros                                 0.273 mW     0.002 mW
Total                                       6.539 mW     1.771 mW
=========================================== ============ ============

A port register counts as one when a data port reaches its input, or its
output reaches a port, through logic alone, so release 1.1's 687 include
the register file's banks. The free tree of release 1.2 still holds the
trunk to the region gates, the leaves of the 278 free flip-flops and the
SRAM clock buffers; its 127 cells draw 1.113 mW, against 445 cells and
3.848 mW before.

Ungated flip-flops
------------------

Flip-flops on free clock leaves, from the idle script's clock structure:

=================== ============ ============
Unit                Release 1.1  Release 1.2
=================== ============ ============
``u_axil_regs``     262          81
``u_bist``          222          2
``u_input``         204          136
``u_sequencer``     166          0
``u_output``        73           55
``u_grid``          70           0
``u_buffer``        24           0
``u_pair_interp``   20           0
``u_pilots``        19           0
``u_noise``         8            0
Others              17           4
Total               1,085        278
=================== ============ ============

Clock trees
-----------

============================================ =================== ===================
Figure                                       Release 1.1         Release 1.2
============================================ =================== ===================
``clk`` levels from the port (tree builder)  9 to 11             11 to 13
Gates between the root and a flip-flop       1                   2 at most
``clk`` mean arrival, slow / typical / fast  1.917 / 1.207 /     2.483 / 1.546 /
                                             0.801 ns            1.014 ns
``axil_clk`` mean arrival, slow              2.062 ns            2.587 ns
Clock skew (sign-off)                        0.186 ns            0.253 ns
Port registers from the mean (sign-off)      0.095 ns            0.133 ns
Clock pin slew, typical (sign-off)           69 ps               63 ps
SRAMs ahead of their capture registers, slow 0.5 to 0.7 ns       1.3 to 1.6 ns
============================================ =================== ===================

The region gates add a level and their own delay, so the trees are about
0.55 ns later. The SRAMs hang above both gate levels, nearer the root, so
they are clocked further ahead of their capture registers: that leaves the
6.6 ns read its time and costs the address and data paths into the SRAMs as
much of their setup, of which they keep over a nanosecond.

Worst paths
-----------

The ten worst setup endpoints at the slow corner and hold endpoints at the
fast corner of run 17 (``flow/worst_endpoints.py``; release 1.1's are in
its record)::

    Setup, slow_1p08V_125C

    ==== ======== ==================== ===================================== ============================================
    Rank Slack ns Class                Start                                 End
    ==== ======== ==================== ===================================== ============================================
    1    +1.181   register to register u_combiner.pair_channel[77]$_DFF_P_/Q u_combiner.link_power[0][27]$_DFF_P_/D
    2    +1.256   register to register u_combiner.pair_channel[77]$_DFF_P_/Q u_combiner.link_power[0][22]$_DFF_P_/D
    3    +1.310   register to register u_combiner.pair_channel[77]$_DFF_P_/Q u_combiner.link_power[0][24]$_DFF_P_/D
    4    +1.332   register to register u_combiner.pair_channel[74]$_DFF_P_/Q u_combiner.product_imag[1][22]$_DFF_P_/D
    5    +1.332   register to register u_combiner.sample_u[3]$_DFF_P_/Q      u_combiner.product_real[0][23]$_DFF_P_/D
    6    +1.334   register to register u_combiner.pair_channel[77]$_DFF_P_/Q u_combiner.link_power[0][26]$_DFF_P_/D
    7    +1.357   register to register u_combiner.pair_channel[96]$_DFF_P_/Q u_combiner.product_real[3][24]$_DFF_P_/D
    8    +1.368   port                 s_axis_tuser[13]                      u_input.pending_modulation[15]$_DFFE_PP0P_/D
    9    +1.368   port                 s_axis_tuser[13]                      u_input.pending_modulation[13]$_DFFE_PP0P_/D
    10   +1.389   register to register u_combiner.sample_u[37]$_DFF_P_/Q     u_combiner.product_real[2][25]$_DFF_P_/D
    ==== ======== ==================== ===================================== ============================================

    Hold, fast_1p32V_m40C

    ==== ======== ==================== ========================================= ===========================================================
    Rank Slack ns Class                Start                                     End
    ==== ======== ==================== ========================================= ===========================================================
    1    +0.072   register to register u_combiner.product_tag[0]$_DFF_P_/Q       u_pilots.delay_sample[0][8]$_DFF_P_/SCD
    2    +0.075   register to register u_combiner.product_tag[20]$_DFF_P_/Q      u_pilots.delay_sample[0][3]$_DFF_P_/SCD
    3    +0.087   register to register u_combiner.product_tag[1]$_DFF_P_/Q       u_pilots.delay_sample[0][10]$_DFF_P_/SCD
    4    +0.088   register to register u_combiner.pair_second_tag[19]$_DFF_P_/Q  u_smoother.g_set[0].g_block[13].entry[2]$_DFF_P_/SCD
    5    +0.091   register to register u_combiner.product_tag[19]$_DFF_P_/Q      u_input.pilot_sample[15]$_DFF_P_/SCD
    6    +0.091   register to register u_output.g_entry[1].element[5]$_DFF_P_/Q  u_output.m_axis_tuser[14]$_DFFE_PP_/SCD
    7    +0.096   port                 scan_in[2]                                u_grid.g_port[0].g_link[1].u_link.read_data[19]$_DFF_P_/SCD
    8    +0.096   register to register u_combiner.pair_first_tag[20]$_DFF_P_/Q   u_input.write_data[41]$_DFF_P_/SCD
    9    +0.096   register to register u_buffer.skid_data[23]$_DFF_P_/Q          u_input.entry_data[0][37]$_DFFE_PP_/SCD
    10   +0.097   register to register u_output.g_entry[7].element[31]$_DFF_P_/Q u_output.m_axis_tdata[28]$_DFFE_PP_/SCD
    ==== ======== ==================== ========================================= ===========================================================

The combiner's products still bind. The settings copy at symbol 0 now loads
through its own condition as well as its gate, so the path from
``s_axis_tuser`` into the pending modulation appears at rank 8. The worst
hold endpoints are scan inputs of flip-flops next to registers of other
units; the BIST port inputs, which bound hold in release 1.1 (+0.063 ns),
now sit behind the BIST gate with their hold repaired.

Cells and gates
---------------

=================================== ============= =============
Count                               Release 1.1   Release 1.2
=================================== ============= =============
Logic cells at synthesis            55,813        56,548
Registers                           9,192         9,194
Clock gates                         173           202
Flip-flops on free leaves           1,085         278
Placed cells                        68,385        69,207
Clock buffers (sign-off power list) 1,737         1,767
Spare cells                         1,200         1,192
=================================== ============= =============

RTL check
---------

The sign-off's RTL check compares the final netlist with the RTL register by
register and leaves to 20,000 random cycles what its proof does not decide.
In release 1.1 these were 950 of 29,192 points in run 13 (831 in a rerun of
the same check on the same layout with 4 jobs, so the count moves with the
solver's budget per point). Their list (``rtl/points.txt`` of the rerun) is
the registers behind the multipliers: the interpolators' outputs
(``u_time_interp.channel``, ``u_pair_interp.out_early`` and ``out_late``,
327 bits), the combiner's products, link powers and symbols (246), the
demapper's products (101), the eight smoother recursions (112), the noise
estimator's antenna powers (34) and the CRS generator's product (11). An
equivalence proof of a restructured multiplier needs more effort than the
check gives each point, so these are left to simulation. Release 1.2 leaves
938 of 29,198, the same registers, so the clock gating neither adds nor
removes any. The equivalence check (``equiv``) proved the final netlist equal
to the synthesized netlist in full.

Own checks
----------

Every own check passed on the views and failed as it must on its bad
inputs:

=========================================== =====================================================
Check                                       Result
=========================================== =====================================================
Views read back (``make check-views``)      LEF size, pins, north order and TopMetal2 pass; 880 port
                                            slacks per corner within 25 ps of flat timing; netlist
                                            links, 9 chains
Recursion slack                             All eight loops +2.073 to +2.572 ns at the slow corner
Clock figures                               Port registers within the window at both corners
North pin order                             140 pins equal to the pin-order file, bit for bit
Core utilization                            59.62 % (decoupling and fill cells left out)
TopMetal2                                   No shape
Four-state check, scan shift simulation     Pass, pass (9 chains, 1,373 bits each)
Current density                             Worst ratio 0.170
Idle power and its gate check               1.771 mW, every region gate and the BIST gate closed;
                                            failed on the netlist with ``u_front_gate`` tied open
Fill timing, with the release's targets     +0.597 ns with 25 % more capacitance, +0.998 ns
                                            with grounded fill
=========================================== =====================================================

Not run
-------

The idle power comes from a simulation without cell delays, as the
sign-off's workload power does, so glitches are left out of both. No spare
flip-flops were added. The slow and fast parasitics are the nominal
extraction scaled by 1.12 and 0.88, and the fill is extracted only by
``make fill-timing``. No ATPG was run.
