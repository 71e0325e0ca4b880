Runs
====

Each routed run of ``sfbc_decoder`` that decided something, with its record.
Slack and hold are the sign-off's where it ran that far, else those of the
flow's own extraction at the slow (setup) and fast (hold) corner. Overflow is
the global routes' count of gcell edges over their adjusted capacity after
global routing (before hold repair), all of them with free tracks; rows 16
and 17 had carried 0 and were corrected from run 17's log. ``signoff.csv``
holds the figures of the last run made
with ``--record``, which the sign-off's record check compares against.

===== ============================ ========= ===== ========= ======== ===== ============== =====================
Run   Stage reached                WNS       TNS   Hold      Overflow DRC   Cell area      Record
===== ============================ ========= ===== ========= ======== ===== ============== =====================
P     Placement, ideal clocks      +1.195 ns 0     n/a       n/a      n/a   907,868 um2    ``place_1.rst``
1     Sign-off, FAIL               +1.177 ns 0     +0.044 ns 3        0     1,129,587 um2  ``route_1.rst``
2     Sign-off, stopped at power   +1.104 ns 0     +0.092 ns 3        0     1,146,906 um2  ``route_2.rst``
3     Sign-off, PASS               +1.188 ns 0     +0.060 ns 3        0     1,142,932 um2  ``route_3.rst``
4     Sign-off, PASS (clean)       +1.188 ns 0     +0.060 ns 3        0     1,142,932 um2  ``route_3.rst``
5     Sign-off, PASS (clean)       +1.188 ns 0     +0.060 ns 3        0     1,142,932 um2  below
6     DRC with the extra rules     n/a       n/a   n/a       n/a      0     1,142,932 um2  below
7     Sign-off, FAIL (record only) +0.519 ns 0     +0.063 ns 4        0     1,139,349 um2  below
8     DRC with the extra rules     n/a       n/a   n/a       n/a      0     1,139,349 um2  below
9     DRC with fill and density    n/a       n/a   n/a       n/a      117   1,139,349 um2  below
10    Sign-off, PASS, release 1.0  +0.519 ns 0     +0.063 ns 4        0     1,139,349 um2  ``release_1.rst``
11    ECO trial, FAIL (record)     +0.924 ns 0     +0.063 ns 4        0     1,150,061 um2  below
12    ECO, FAIL (record only)      +1.319 ns 0     +0.063 ns 4        0     1,154,710 um2  below
13    Sign-off, PASS, release 1.1  +1.319 ns 0     +0.063 ns 4        0     1,154,710 um2  ``release_1_1.rst``
14    Idle power of release 1.1    n/a       n/a   n/a       n/a      n/a   1,154,710 um2  below
15    Sign-off, FAIL (1.2 trial)   +1.239 ns 0     +0.079 ns 0        0     1,168,700 um2  below
16    Sign-off PASS, check miss    +1.181 ns 0     +0.072 ns 7        0     1,163,729 um2  below
17    Sign-off, PASS, release 1.2  +1.181 ns 0     +0.072 ns 7        0     1,163,729 um2  ``release_1_2.rst``
C0    Compact, placement           n/a       n/a   n/a       n/a      n/a   n/a            ``compact_trials.rst``
C1    Compact, global route        +0.879 ns 0     n/a       16       n/a   n/a            ``compact_trials.rst``
C2    Compact, global route        +1.036 ns 0     n/a       46       n/a   n/a            ``compact_trials.rst``
C3    Compact, global route        +0.839 ns 0     n/a       40       n/a   n/a            ``compact_trials.rst``
C4    Compact, routed              +1.454 ns 0     +0.094 ns 17       0     1,159,862 um2  ``compact_trials.rst``
C5    Compact, global route        +0.970 ns 0     n/a       11       n/a   n/a            ``compact_trials.rst``
18    Compact sign-off, FAIL power +1.520 ns 0     +0.093 ns 17       0     1,159,862 um2  below
19    Compact sign-off, no record  +1.133 ns 0     +0.087 ns 17       0     1,150,495 um2  below
20    Sign-off, PASS, release 1.3  +1.181 ns 0     +0.072 ns 7        0     1,163,729 um2  ``release_1_3.rst``
      (requirement's outline)
20    Sign-off, PASS, release 1.3  +1.133 ns 0     +0.087 ns 17       0     1,150,495 um2  ``release_1_3.rst``
      (compact outline)
21    Sign-off, PASS, release 1.3  +1.181 ns 0     +0.072 ns 7        0     1,163,729 um2  ``release_1_3.rst``
      (requirement's outline)
21    Sign-off, PASS, release 1.3  +1.133 ns 0     +0.087 ns 17       0     1,150,495 um2  ``release_1_3.rst``
      (compact outline)
22    ECO sign-off, frozen FAIL    +1.181 ns 0     +0.072 ns 7        0     1,163,729 um2  ``release_1_4.rst``
      then 27 passed, no decks
      (requirement's outline)
22    ECO sign-off, 27 passed, no  +1.133 ns 0     +0.087 ns 17       0     1,150,495 um2  ``release_1_4.rst``
      decks (compact outline)
23    ECO sign-off, PASS, release  +1.181 ns 0     +0.072 ns 7        0     1,163,729 um2  ``release_1_4.rst``
      1.4 (requirement's outline)
23    ECO sign-off, PASS, release  +1.133 ns 0     +0.087 ns 17       0     1,150,495 um2  ``release_1_4.rst``
      1.4 (compact outline)
24    Grade sign-off, 29 passed,   +1.102 ns 0     +0.099 ns 6        0     1,169,100 um2  ``release_1_5.rst``
      record FAIL; abstract FAIL
25    Grade with release 1.4's     +0.902 ns 0     +0.098 ns 11       0     1,169,622 um2  ``release_1_5.rst``
      pins, routed (flow's
      figures)
26    Grade sign-off PASS, own     +0.859 ns 0     +0.091 ns 11       0     1,169,622 um2  ``release_1_5.rst``
      check FAIL (read wire);
      stopped
27    Grade, capture registers     +0.720 ns 0     n/a       n/a      0     n/a            ``release_1_5.rst``
      fixed at their pins (flow)
28    Grade, capture registers     +1.107 ns 0     +0.073 ns 13       0     1,162,717 um2  ``release_1_5.rst``
      held from the clock tree
29    Sign-off, PASS, release 1.5  +1.107 ns 0     +0.073 ns 13       0     1,162,717 um2  ``release_1_5.rst``
      (122.88 MHz grade)
29    ECO sign-off, PASS           +1.181 ns 0     +0.072 ns 7        0     1,163,729 um2  ``release_1_5.rst``
      (requirement's outline)
29    ECO sign-off, PASS (compact  +1.133 ns 0     +0.087 ns 17       0     1,150,495 um2  ``release_1_5.rst``
      outline)
30    Release 1.5 rebuild, cut     +1.107 ns 0     +0.073 ns n/a      0     1,162,717 um2  ``release_1_5_rebuild.rst``
      off in the ECO sign-offs
31    Sign-off, PASS, release 1.5  +1.107 ns 0     +0.073 ns 13       0     1,162,717 um2  ``release_1_5_rebuild.rst``
      rebuilt (122.88 MHz grade)
31    ECO sign-off, PASS           +1.181 ns 0     +0.072 ns 7        0     1,163,729 um2  ``release_1_5_rebuild.rst``
      (requirement's outline)
31    ECO sign-off, PASS (compact  +1.133 ns 0     +0.087 ns 17       0     1,150,495 um2  ``release_1_5_rebuild.rst``
      outline)
===== ============================ ========= ===== ========= ======== ===== ============== =====================

Run 4 is ``make signoff`` from an empty build folder at commit d608945. It
rebuilt synthesis to GDS in 21 minutes and gave the same setup and hold slack,
cell count, cell area, power and IR drop as run 3, and its record check passed.

Run 5 is ``make signoff`` in a fresh clone of commit 215499e, after the RTL and
outline freeze, with an empty build folder. It took 22 minutes on 8 threads
and gave the same figures again. Its sign-off lines, shortened::

    PASS  slack        42 of 42 items passed, 285 s
    PASS  clocks       16 of 16 items passed, 474 s
    PASS  power        4 of 4 items passed, 521 s
    PASS  ir           2 of 2 items passed, 664 s
            note: static, with ideal supplies: VDD over its 30 pin shapes on TopMetal1; VSS over its 29 pin shapes on TopMetal1
    PASS  gatesim      24 of 24 items passed, 719 s
    PASS  lvs          11 of 11 items passed, 888 s
    PASS  drc          3 of 3 items passed, 922 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 979 s
    PASS  rtl          7 of 7 items passed, 1128 s
            note: not a full proof: 963 of 29192 compare points rest on 20000 random cycles (u_combiner.gain[0], ...)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfbc_decoder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone had no copy of the locked limits beside it, so ``lock`` was not
applicable there; in the working tree ``signoff lock`` passes. The own checks
that followed all passed (recursion loops +2.020 to +2.525 ns), and each
failed as it must on its bad input.

Run 6 is the kit's DRC with its extra rules (``--only drc`` with
``extra_rules`` on, now ``make drc-extra``) on the GDS of run 4, which is the
layout of run 5. It took 41.5 minutes, most of it on one core::

    PASS  drc          3 of 3 items passed, 2491 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

After run 5 the bench gained the reset sweep (commit 38f771f). The sign-off's
gate-level check was run again with it on the netlists of runs 4 and 5
(``--only gatesim``, 4.9 minutes)::

    PASS  gatesim      24 of 24 items passed, 290 s

Run 7 is ``make signoff`` in a fresh clone of commit 56858c9, after two RTL
modules were rewritten so that every value of the RTL is defined (the
release sequencer's state and the output port registers). It took 26
minutes to the end of the sign-off command on 8 threads. Every check passed
but ``record``, because the new placement moved the worst setup slack::

    PASS  slack        42 of 42 items passed, 334 s
    PASS  gatesim      24 of 24 items passed, 912 s
    PASS  drc          3 of 3 items passed, 1005 s
    PASS  rtl          7 of 7 items passed, 1043 s
            note: not a full proof: 831 of 29192 compare points rest on 20000 random cycles (u_combiner.link_power[0][10], ...)
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.51946, recorded as 1.188 (within 0.174)

The worst setup path moved from +1.188 to +0.519 ns. It runs from the time
interpolator's weight register to its weighted differences, where the
timing repair strung six single-drive buffers on the weight's fanout (2.1 ns
of the path). The change in the RTL itself is small (235 fewer cells), so
the difference comes from placement. The recursions kept +2.147 to
+2.574 ns. Power fell to 58.2 mW. The own checks that followed all passed.

Run 8 showed that ``make drc-extra`` had not run the extra rules since commit
7225bb4: the shared settings carried ``extra_rules = false``, and the log of
run 7's extra-rules step said "the kit's extra rules were not run". Commit
c993202 took the setting out of the shared file. Run 8 is the extra rules
on run 7's GDS, without fill, 32 minutes on 4 threads::

    PASS  drc          3 of 3 items passed, 1922 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

Run 9 is the first density run, on a layout of the same RTL with the fill of
``flow/metal_fill.py`` at its state of that time (``--only drc`` with the
density rules, the main deck and the extra rules, 36 minutes). Density
passed on every layer but TopMetal2, and the fill broke its own spacing rule
in 116 places, where shapes of two fill passes met at a corner::

    FAIL  drc          3 of 7 items passed, 2160 s
            fail rule/M2Fil.b: 64 of 'Min. Metal2:filler space = 0.42' at (1390.07, 269.19) in sfbc_decoder, ...
            fail rule/M3Fil.b: 47 of 'Min. Metal3:filler space = 0.42' at (137.50, 586.67) in sfbc_decoder, ...
            fail rule/M4Fil.b: 5 of 'Min. Metal4:filler space = 0.42' at (1801.20, 570.24) in sfbc_decoder, ...
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1147.68, 723.87) in sfbc_decoder

The fill now puts every shape on the manufacturing grid and drops both
shapes of any pair that comes closer than its gap.

Run 10 is the release run, a clean ``make signoff`` at commit 9b30cc7 with
the fill, the density rules and the release check, recorded in
``release_1.rst``. It gave SIGNOFF PASS in both modes and with
``--release``, and its figures are the ``sfbc_decoder`` rows of
``signoff.csv``.

Runs 11 to 13 are the release 1.1 ECO on the routed layout of release 1.0
(``eco/eco1.tcl``), each signed off with ``signoff/sfbc_decoder_eco1.toml``.
Rows 11 to 13 give the ECO's layout; its overflow column is that of the base
layout's global routes, which the ECO routes incrementally.

Run 11 was the ECO with one round of timing changes, on a copy of run 10's
build. Every check passed but ``record``, which had no row for the ECO's
configuration yet. The frozen check passed with no ``except`` for the spare
cells. Setup rose from +0.519 to +0.924 ns, but the worst endpoints were now
other outputs of the BIST read multiplexer, whose ``sg13g2_a22oi_1`` cells
drove 95 fF wires with 1 ns of delay, the fault that the round had mended on
the endpoints inside its window::

    PASS  frozen       6 of 6 items passed, 277 s
    PASS  slack        42 of 42 items passed, 346 s
    PASS  power        4 of 4 items passed, 625 s
    FAIL  record       ...
            error run: runs/signoff.csv has no row for sfbc_decoder_eco1: run once with --record, and commit it

So the ECO took a second round on the paths within 0.5 ns of the new worst.
Run 12 is that ECO after a rebuild of the base layout from synthesis in the
same build folder (its final DEF equal to run 10's). Setup was +1.319 ns, and
again only ``record`` failed. The view checks first failed on the ECO's
views: the 900 open outputs of the spare cells have no net, and the flat
timing's parasitic check counted them as drivers without parasitics. That
check now counts pins without a net apart. All own checks then passed on the
ECO's views, and the density run was OPEN on TopMetal2 alone. Its extra
rules ran on two jobs, which the sign-off runs as one KLayout run, and were
stopped after 100 minutes, since run 13 ran them on eight.

Run 13 is the release 1.1 run, a clean ``make signoff`` with ``--record`` at
commit b539306, recorded in ``release_1_1.rst``. Its figures are the
``sfbc_decoder_eco1`` rows of ``signoff.csv``.

The floorplan picture of release 1.1 was drawn from run 12's DEF, which run
13 rebuilt byte for byte. ``make floorplan-picture`` draws it with
``flow/floorplan_image.tcl`` at six times 520 pixels and shrinks it.

Run 14 measures the idle power of release 1.1, the reference of the idle
target of release 1.2 (at most 40 % of this figure). ``make LAYOUT=eco1
idle-power IDLE_GATES= IDLE_BASELINE_MW=`` at commit 956f31f with the idle
script added rebuilt the release 1.1 layout (68,385 cells, the same count and
area as run 13), simulated its final netlist through reset, the settings of
the workload case's first two subframes, its first subframe and the next
symbol 0 (4,500 beats in, all 3,600 elements out bit-exact), and then 200
cycles of drain and a window of 2,048 ``clk`` cycles with ``s_axis_tvalid``
low, ``m_axis_tready`` high and no register access. The same netlist and
layout run again with the later drain of 64 cycles gave the same figures to
the last digit. Power over the window at the typical corner with the routed
parasitics, by group::

    Group                                        Cells  Internal Switching   Leakage     Total
                                                          mW        mW        mW        mW
    Port registers (free leaves)                   687     1.369     0.000    0.0005     1.370
    Other registers on free leaves                 398     0.977     0.000    0.0003     0.977
    Free clock tree and first-level gates          445     1.943     1.905    0.0002     3.848
    Gated clock tree and lower gates              1481     0.000     0.000    0.0007     0.001
    Registers behind gates                        8100     0.000     0.000    0.0057     0.006
    Logic, ties and antenna cells                57274     0.000     0.000    0.0073     0.007
    Decoupling and fill cells                   156643     0.000     0.000    0.0572     0.057
    SRAM macros                                      7     0.271     0.000    0.0020     0.273
    Total                                       225035     4.560     1.905    0.0738     6.539

    clock gates: 173, of which 0 pass edges in the window (0 at the first level)

The idle power of release 1.1 is 6.539 mW, so the target of release 1.2 is
2.616 mW. With the sign-off's workload power of run 13 (58.50 mW) and the
workload's 4,804 cycles per subframe (14,413 for three), the average at the
air interface's rate is 6.539 + (58.50 − 6.539) × 4,804 / 115,000 = 8.71 mW.
A port register here is a register on a free clock leaf whose data input a
data port reaches, or whose output reaches one, through logic alone, so the
262 registers of the register file count as port registers in release 1.1.
The gate check was not run, because release 1.1 has no region or BIST gate.
On a copy of the netlist with the enable of one bank gate
(``u_input.u_settings_gate``) tied high, ``make LAYOUT=eco1 test-idle-power``
failed as it must::

    FAIL gate u_input.u_settings_gate: 2048 rising edges passed in the idle window

Run 15 is the first sign-off of release 1.2: ``signoff run`` on a full build
of the clock-gated RTL (commit 66a5b4d) with the flow that makes the release
1.1 ECO's rules regular stages (commit 1b984bb), 8 threads. 27 checks
passed, among them ``gatesim``, ``rtl``, ``mutants``, ``power`` (48.48 mW)
and ``goals``, and three failed::

    FAIL  crossings    2 of 4 items passed, 106 s
            fail unlisted/func: 709 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_smoother.recip_done_set (clk). ...
            fail synchroniser/rst_n: rst_n reaches u_grid.g_slot[0].u_slot_gate.u_cell.GATE, which is no flip-flop, ... and 85 more
    FAIL  electrical   13 of 19 items passed, 263 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_buffer.g_bank[1].u_bank.u_macro/A_CLK 0.7524 ns (at most 0.5952), ...
    FAIL  record       14 of 17 items passed, 0 s

The bank gates took their reset term after the synchronizer's test-mode
bypass, and the crossing check followed ``rst_n`` through it (design review,
G-7). All seven SRAM clock pins hung on one net near the root, above the new
region gates, and the farthest saw 0.75 ns of slew. The record still held
release 1.0's figures. Commit 9e1e1bf takes the reset term from the second
stage (the crossing check then passed on a trial layout), and commit 1b0462a
gives each SRAM clock pin a buffer of its own (the electrical check then
passed on a trial layout). The idle power of that layout was 1.647 mW.

Run 16 is ``make signoff`` with ``--record`` in a fresh clone of commit
2d25509, beside the locked limits, on 8 threads. The sign-off command gave
SIGNOFF PASS (29 passed; setup +1.181 ns, hold +0.072 ns, 48.18 mW), and
``--release`` was started beside the own checks. Every own check passed on
the views, and the idle power was 1.771 mW with every gate closed, but one
own check passed its bad input::

    recursion slack: failed as it must: recursion slack: 8 of 8 loops failed
    clock figures: passed a bad input

That bad input delays one SRAM's clock by two delay cells, about 1 ns, which
put the SRAM after its capture registers in release 1.1. The SRAMs of release
1.2 hang above both gate levels and are clocked about 1.4 ns ahead of their
capture registers, so two cells left it early. With six cells on the same
views the check failed as it must (the SRAM 2.0 ns after the mean at the slow
corner), and commit ba4a02d makes that the bad input. Run 16 was stopped
during the fill timing, before the density rules and with the extra rules
and ``--release`` unfinished, so that the release could be run on the head
again (run 17).


Run 17 is the release 1.2 run, a clean ``make signoff`` with ``--record`` at
commit ba4a02d, recorded in ``release_1_2.rst``. Its layout and every
sign-off figure equal run 16's. The sign-off gave SIGNOFF PASS, ``--release``
gave SIGNOFF PASS with 30 checks and the record compared, and every own
check passed and failed on its bad inputs. ``make signoff`` took 59 minutes
and exited 0. Its figures are the ``sfbc_decoder`` rows of
``signoff.csv``. The ``sfbc_decoder_eco1`` rows of release 1.1 were dropped
in release 1.3, since that configuration is retired.

``layout.png`` shows the floorplan of the routed layout of release 1.2
(drawn by the commands of ``make floorplan-picture`` from run 17's DEF): macros
and their halos, the TopMetal1 and Metal5 straps and the pins, with the
placed cells dimmed and the signal routes hidden.

Runs C0 to C5 are the trial placements and global routes of the compact
outline, recorded in ``compact_trials.rst``. C4 fixed its floorplan.

Run 18 is the first sign-off of the compact outline, ``make signoff-outline
OUTLINE=compact`` in a clone of commit 68fe22f on 8 threads (sign-off on 8
jobs, the extra DRC rules on 4). It found three faults of the new build
before the layout's own. The sign-off command never ran, since
``signoff-outline`` alone had no ``build/signoff`` folder to write its log
into. The abstract LEF check wanted every south pin on Metal2. The fill
timing's target test passed its bad input, because 0.5 ns more uncertainty
left the compact layout at +0.466 ns, above the 0.40 ns target. Commit
12a1d87 mended all three (the folder is made, the check takes Metal2 or
Metal4 on the south edge in the compact outline, and the bad input has
0.8 ns in that outline), and the sign-off ran again on the same build::

    PASS  slack        42 of 42 items passed, 440 s
    PASS  power        4 of 4 items passed, 866 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 48.369 (at most 48.2)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sfbc_decoder_compact: run once with --record, and commit it
    SIGNOFF FAIL sfbc_decoder_compact (not signed off): 27 passed; failed: goals, record

The record check has no row before a run with ``--record``, as expected.
Setup was +1.520 ns and hold +0.093 ns, and the idle power 1.648 mW. The
workload power missed its target by 0.17 mW. By class against release 1.2
(the sign-off's instance power):

================= =========== ========= ========
Class             Release 1.2 Run 18    Change
================= =========== ========= ========
Clock buffers     7.438 mW    7.607 mW  +0.169
Flip-flops        19.600 mW   19.666 mW +0.066
Other logic       10.531 mW   10.655 mW +0.125
Repair buffers    1.915 mW    1.795 mW  -0.120
Decoupling, fill  0.057 mW    0.018 mW  -0.038
================= =========== ========= ========

The compact tree had 1,841 clock buffers against 1,779, with 602 of its
leaf nets driven by ``sg13g2_buf_8`` against 412. Two trials that restricted
the leaf drivers (``sg13g2_buf_2`` and ``sg13g2_buf_4``, then
``sg13g2_buf_4`` alone) gave 2,434 and 1,981 clock buffers and 0.41 and
0.47 ns of skew, so they were dropped. The setup-margin rounds had sized 644
cells up and left 1.45 ns of slack. A power recovery after the rounds,
limited to 0.5 ns of slack with 25 % more capacitance (commit 9d889a5), gave
48.067 mW in the sign-off's power check on a trial build, with setup
+1.017 ns in the flow's own timing.

Run 19 is the compact outline's sign-off again after the power recovery,
``make signoff-outline OUTLINE=compact`` in a clone of commit ea3d561 on 8
threads, with the testbench of the clock gate edges in both configurations.
The sign-off passed every check but ``record``, which still had no row::

    PASS  power        4 of 4 items passed, 878 s
    PASS  gatesim      24 of 24 items passed, 1392 s
    PASS  mutants      2 of 2 items passed, 1399 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sfbc_decoder_compact (not signed off): 28 passed; failed: record

Setup was +1.133 ns, hold +0.087 ns, and the workload 48.067 mW. Every own
check passed on its views and failed on its bad inputs, the idle power was
1.648 mW with every gate closed, and the fill margins were +0.556 ns with
25 % more capacitance and +0.964 ns with grounded fill. The extra DRC rules
passed on the GDS of run 18, whose routing equals run 19's below the fill.
The density rules on run 18's GDS (run by the same target after the first
sign-off) failed the global minimum of 35 % on three layers, beside the
TopMetal2 rule that ``signoff/pending`` lists::

    Metal2 30.2 %, Metal3 31.6 %, Metal5 34.9 % (M2.j, M3.j, M5.j)

The compact routing leaves less room for fill: the fill kept 0.8 um from
every wire of its layer and added 12.2 % on Metal2 where the requirement's
outline gets 22.5 %. A trial fill of run 19's GDS at 0.42 um (MFil.c) gave
36.8, 37.8 and 40.6 %, and at 0.45 um 36.4, 37.6 and 40.4 %. Commit 453ddd4
makes the keep-out a setting per outline, 0.45 um in the compact one.

Run 20 is the release 1.3 run, ``make signoff`` with ``--record`` at commit
0571596 with both outlines side by side, recorded in ``release_1_3.rst``.
The compact outline passed in full (sign-off, ``--release``, every own check,
the extra DRC rules and the density rules but TopMetal2). The requirement
outline's sign-off command ran out of memory beside the other one and was
run again alone on the same build, where it passed; its layout equals run
17's. Its figures are the ``sfbc_decoder`` and ``sfbc_decoder_compact`` rows
of ``signoff.csv``.

Run 21 is ``make signoff`` with ``--record`` in a fresh clone of commit
eda2de2 beside the locked files, with an empty build folder, on 8 threads:
the two flows side by side, then each outline's sign-off, extra DRC rules,
own checks and density rules one after the other. It exited 0 after 119
minutes, and ``signoff run --release`` then passed on each outline. Its final
DEF, netlist and SPEF equal run 20's byte for byte in both outlines, its GDS
record for record but for the dates, and the figures that ``--record``
wrote left ``signoff.csv`` unchanged.

Run 22 is the first build and sign-off of release 1.4's ECO, on a rebuild of
release 1.3 in the working build folder, without the DRC and LVS decks. Its
first sign-off failed the frozen check on Via3 and Metal4, which three
rerouted nets leave, and passed 27 checks in each outline once the frozen
layers were Via4 and above (``release_1_4.rst``). Overflow and cell area
are those of its start.

Run 23 is the release 1.4 run, ``make signoff`` with ``--record`` in a fresh
clone beside the locked files, with an empty build folder, on 8 threads. It
started at commit 59698ca. Twenty minutes in, while the first sign-off ran
and before any density run, the clone was moved to commit 7c34371, which
adds the ``signoff/pending`` rows for the ECO layouts' TopMetal2 density
(without them both density runs would have failed on TM2.c, as the start's
do without theirs), the picture target and documents; no file that builds a
layout changed. It rebuilt both release 1.3 layouts, equal to run 21's, applied
the ECO to each and signed off the ECO layouts with every own check, the
extra DRC rules, the strict antenna check and the density rules. It exited 0
after 138 minutes. Its figures are the ``sfbc_decoder_eco2`` and
``sfbc_decoder_compact_eco2`` rows of ``signoff.csv``. ``eco2_changes.png``
and ``eco2_changes_compact.png`` show the routes that its ECO added (red)
and removed (blue) over the other Metal2 and Metal3 routes, drawn from its
build by the script of ``make eco2-picture LAYOUT=eco2``. ``signoff run
--release`` then passed on both ECO configurations (31 passed each).

Run 24 is the first layout of the 122.88 MHz grade (release 1.5): the
released flow with only the clock changed, and the sign-off command on it
(``release_1_5.rst``). Its record check failed, since ``signoff.csv`` had no
row for the grade, and the grade's own abstract check failed: the pin placer
had put 299 pins elsewhere than in release 1.4's layout. Its overflow is the
global routes' before hold repair.

Run 25 is the grade with every signal pin at release 1.4's place (the pin
plan), built in a scratch folder and again in ``build/flow_122m``, with the
same final DEF each time. Its figures are the flow's own (extraction at the
slow corner for setup, fast for hold); its abstract equals release 1.4's.
``congestion_122m_run25.png`` shows the congestion of its global routes
(``make congestion GRADE=122m``, shrunk to 700 pixels). The path
classes of runs 24 and 25 and of release 1.4's layout, at 8.695 ns and timed
at 8.138 ns, are the tab-separated files in ``classes/``, written by
``flow/path_classes.tcl``.

Run 26 was the first release 1.5 run, ``make signoff`` with ``--record`` in
a fresh clone of commit 5469d21. The grade's sign-off passed (29 passed),
but the floorplan check among its own checks found a read capture register
61.6 um from its pin, and the run was stopped before the ECO layouts'
sign-offs. Run 27 fixed the capture registers in front of their pins before
placement and lost setup margin; only the flow's figures were read. Run 28
holds them where placement put them from the clock tree on; its slack and
hold are the sign-off's (``--only slack,electrical,clocks``), its overflow
and cell area the flow's. The path classes of runs 27 and 28 are in
``classes/`` too.

Run 29 is the release 1.5 run, ``make signoff`` with ``--record`` in a fresh
clone beside the locked files, with an empty build folder, on 8 threads. It
started at commit decc4e9 and was moved to commit 4cac829 17 minutes in,
before any sign-off (a bad input of the grade's fill timing and two
documents changed). It exited 0 after 168 minutes, with SIGNOFF PASS for the
grade and both ECO layouts, whose figures equal run 23's. Its figures are the
``sfbc_decoder_122m``, ``sfbc_decoder_eco2`` and
``sfbc_decoder_compact_eco2`` rows of ``signoff.csv``. ``signoff run
--release`` then passed on the grade (30 passed).
``layout_122m.png`` shows the grade's routed layout of runs 28 and 29 (equal
DEF files) in the same way as ``layout.png``.

Runs 30 and 31 rebuild release 1.5 after four unread layout settings and
four unread tool-name variables were deleted, with ``make signoff`` and
``--record`` in fresh clones. Run 30 (commit 10b5154) was cut off in the
requirement outline's ECO sign-off when its machine was shut down, and its
build folder went with it; its row gives the grade's sign-off figures as read
from its log while it ran (its overflow was not read). Run 31 (commit 9150c11) exited 0 after 154 minutes
with SIGNOFF PASS for all three layouts and ``signoff.csv`` unchanged, and
its final DEF and netlists equal those that release 1.5's commit builds.
``release_1_5_layouts.sha256`` holds the sums of its final DEF, netlist and
abstract LEF of all five layouts.

``layout_compact.png`` shows the compact outline's routed layout of run 20
in the same way as ``layout.png`` shows the requirement's (``make
floorplan-picture OUTLINE=compact``), and ``compact_units.png`` its
placement with the units marked (trial C4, whose placement run 20 rebuilt).

