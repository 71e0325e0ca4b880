Runs 24 to 29: release 1.5, the 122.88 MHz grade
=================================================

Release 1.5 adds a speed grade of the block at 122.88 MHz on ``clk``
(8.138 ns, 4 x 30.72 MHz) and 61.44 MHz on ``axil_clk`` (16.276 ns), in the
requirement's outline with release 1.4's pins, built from release 1.4's RTL
without any change (specification, section "Speed grade 122.88 MHz"). The
grade's sources are the copies of the locked RTL and testbenches with the
patches of ``eco/`` that ``eco/make_sources.py`` writes into
``build/flow_122m/src``; its design description ``design_122m.json`` names
them with the grade's clocks and its own functional constraints
``constraints/sfbc_decoder_122m_func.sdc``, whose two periods are the only
difference from the locked file, and ``flow/check_grade_design.py`` checks
that nothing else differs. The configuration is
``signoff/sfbc_decoder_122m.toml`` with the locked limits of the grade.
``make ... GRADE=122m`` builds it into ``build/flow_122m``. The 115 MHz
layouts of release 1.4 are rebuilt and signed off from the same commit.

Every run of the grade reports the same path classes
(``flow/path_classes.tcl``, ``make path-classes GRADE=122m``): the worst
setup path at the slow corner in mode ``func`` with scan enable low, by
class and by the unit that it ends in, each macro's read capture and its
clock offset (the capture register's clock latency, early, with the
reconvergence credit, less the late arrival at the macro's ``A_CLK``), and
the eight recursions. The rows of each run are in ``runs/classes/``, and
``flow/class_table.py`` sets them side by side.

Baseline: run 24
----------------

Run 24 is the released flow with only the clock changed: ``make
handoff-views GRADE=122m`` on 8 threads with the flow of commit 4ec567d less
its pin plan, which did not exist yet (the pins were placed by the pin
placer, as with ``FLOW_PIN_PLAN`` empty), then the sign-off command on it. Synthesis at the grade's constraints gave 56,691
logic cells, 979 buffers and 9,194 registers (release 1.4's 115 MHz netlist:
56,548 and 1,035), 918,899 um\ :sup:`2` of standard cells. The flow took
about five minutes to the final layout.

Its path classes against the plan's budget table (the plan moved release
1.4's figures by the 0.557 ns shorter period; the column "release 1.4 at
8.138 ns" is release 1.4's layout in the requirement's outline timed with
the grade's constraints, ``runs/classes/release14_at_8138.tsv``; flow's
extraction at the slow corner):

=================================== ================ =================== ===========
Path                                Plan, same       Release 1.4 layout  Run 24
                                    layout           at 8.138 ns
=================================== ================ =================== ===========
Worst setup (combiner)              about +0.62 ns   +0.545 ns           +1.012 ns
Recursions (eight loops)            about +1.52 ns   +1.516 to +2.015 ns +1.648 to
                                                                         +2.049 ns
FFT input (``s_axis_tuser``)        about +0.81 ns   +0.785 ns           +1.354 ns
SRAM read capture, seven macros     +0.63 to +0.70   +1.969 to +2.264 ns +1.464 to
                                    ns (new tree)                        +1.905 ns
Read clock offset, seven macros     none planned     +1.211 to +1.452 ns +0.699 to
                                                                         +1.100 ns
AXI4-Lite inputs to registers       6.42 ns budget   +3.412 ns           +3.685 ns
Paths from ``axil_clk`` to itself   1.114 ns less    +11.785 ns          +12.702 ns
=================================== ================ =================== ===========

The sign-off command on run 24 passed 29 checks: setup +1.102 ns (func,
slow), hold +0.099 ns (fast), workload power 51.35 mW, 57,685 cells in the
synthesized netlist, DRC, LVS, antennas, IR drop, benches, gate-level runs,
coverage and mutants. Only its ``record`` check failed, because
``runs/signoff.csv`` had no row for the grade yet. Its fill timing at the
slow corner in ``func``: +1.012 ns with the routed parasitics, +0.575 ns with
25 % more capacitance (target +0.37 ns) and +0.933 ns with the fill
extracted as grounded metal (target +0.56 ns). The global routes left 6
gcell edges over their adjusted capacity.

So synthesis to the new clock alone met every timing target of the grade:
the netlist synthesized at 8.138 ns kept the combiner's products and link
power 0.47 ns ahead of release 1.4's layout timed at the new clock. The read
capture stayed far above the plan's +0.63 to +0.70 ns, because this flow has
hung each macro's ``A_CLK`` on the register tree above the clock gates of
its capture registers since release 1.2 (R15-1). The tree clocked every
macro's capture registers 0.70 to 1.10 ns after the macro at the slow corner
with the derates. The plan's figure of +1.39 ns for run 23 is lower than what
the path classes measure on release 1.4's layout: +2.526 to +2.821 ns of read
slack at 8.695 ns, with offsets of +1.211 to +1.452 ns
(``runs/classes/release14.tsv``).

Run 24 failed the grade's own abstract check (``make check-abstract
GRADE=122m``): 299 of the 469 signal pins lay at other places than in
release 1.4's layout. The north pins follow the pin-order file at fixed
places, but the pin placer places the south and west pins from the netlist,
and the grade's netlist differs. The grade could not take release 1.4's
place in the chip.

Closure: run 25
---------------

The one change that run 24 asked for is the pins. Run 25 takes every signal
pin from release 1.4's final DEF: ``flow/write_pin_plan.tcl`` writes the
layer and rectangle of each of the 469 signal pins into
``flow/pin_plan_release14.txt`` (``make pin-plan GRADE=122m``, committed with
its generator), and the floorplan stage puts each pin there when
``FLOW_PIN_PLAN`` names the plan (``GRADE=122m``). Nothing else of the flow
changed. Run 25 was built in a scratch build folder at 8 threads and then
again in ``build/flow_122m`` at 8 and at 4 threads; the three final DEF
files are equal byte for byte. Its abstract equals release 1.4's in size,
origin and all 471 pins (528 shapes), and the abstract check's bad input
(one pin moved by 0.48 um) fails it.

Before and after, with the flow's extraction at the slow corner (run 24,
run 25):

=========================================== =============== ===============
Figure                                      Run 24          Run 25
=========================================== =============== ===============
Worst setup, func, slow                     +1.012 ns       +0.902 ns
With 25 % more capacitance (target +0.37)   +0.575 ns       +0.428 ns
With grounded fill (target +0.56)           +0.933 ns       +0.776 ns
Worst recursion                             +1.648 ns       +1.814 ns
Least read slack of the seven macros        +1.464 ns       +1.781 ns
Least read clock offset (at least 0.2 ns)   +0.699 ns       +1.013 ns
Global routes, edges over capacity          6               11
Tightest global-route area                  not recorded    94 %
Abstract against release 1.4's              299 pins differ equal
=========================================== =============== ===============

Fixing the pins at release 1.4's places cost 0.11 ns of setup and 0.15 ns of
the margin with 25 % more capacitance: the worst path still ends in the
combiner's link power, now from ``u_buffer.select_valid``, and the
congestion map (``congestion_122m_run25.png``, from the global routes of run 25)
shows the densest area in the combiner's logic east of the centre, where the
tightest area lies (1886 to 1915 um in x, 763 to 792 um in y, 94 % of what
detailed routing can fill). Every target of the grade is still met, with
0.058 ns to spare on the margin with 25 % more capacitance, the tightest.
No other closure attempt was made, since no target was missed; the margin
rounds and repair of the released flow ran unchanged.

Run 26: the first release run
-----------------------------

Run 26 was ``make signoff`` with ``--record`` in a fresh clone of commit
5469d21 beside the locked files, with an empty build folder, on 8 threads.
The three flows and their views took 26 minutes. The grade's sign-off
command gave SIGNOFF PASS with 29 passed and wrote the grade's figures
(setup +0.859 ns at the slow corner, hold +0.091 ns at the fast corner,
51.52 mW), and every own check of the grade passed and failed on its bad
inputs but one: the floorplan check on the final DEF, inside ``make
own-checks``, found a read capture register 61.6 um from its macro pin
(``u_grid.g_port[0].g_link[1]``, ``A_DOUT[28]``), over its 60 um::

    FAIL macro read wires: 320 loads of A_DOUT nets, the farthest 61.6 um away (u_grid.g_port[0].g_link[1].u_link.u_macro/A_DOUT[28] to u_grid.g_port[0].g_link[1].u_link.read_data[28]$_DFF_P_), at most 60 um
    signoff: own-checks failed

The run was stopped there, before the ECO layouts' sign-offs, since make
signoff could no longer pass. The check on the DEF of each stage of the same
layout found the register 49.3 um away after global placement, 52.5 um after
legal placement and 61.6 um after the clock tree stage, whose legalizations
(after the port buffers and the tie cells) moved it. Run 25's flow had never
run the own checks.

Runs 27 and 28: holding the capture registers
---------------------------------------------

Run 27 fixed the 320 capture registers of the grade in front of their pins
before global placement, as the compact outline does. The margin rounds
ended at +0.728 ns with the routed parasitics and +0.188 ns with 25 % more
capacitance (flow's extraction), against run 25's +0.896 and +0.440 ns: the
placer arranged the combiner worse around the fixed registers (worst path
from ``u_combiner.pair_channel`` into ``link_power``, +0.720 ns), and the
margin with 25 % more capacitance fell under its target of +0.37 ns. It was
dropped.

Run 28 leaves the registers to the placer and holds them where global and
legal placement put them from the clock tree stage on: the stage sets every
register that an ``A_DOUT`` drives to FIRM before its first legalization,
so that the legalizations and the later repairs move other cells
(``capture_registers_firm_from_clock_tree`` in ``flow/settings.tcl``, for
the grade alone). Nothing else changed.

Before and after, with the flow's extraction at the slow corner unless the
row names the sign-off (run 25, run 27, run 28):

=========================================== ============ ============ ============
Figure                                      Run 25       Run 27       Run 28
=========================================== ============ ============ ============
Worst setup, func, slow                     +0.902 ns    +0.720 ns    +1.093 ns
Its class                                   combiner     combiner     ``u_pair_interp``
Margin rounds' end, 25 % more capacitance   +0.440 ns    +0.188 ns    +0.750 ns
Fill timing, 25 % more capacitance (0.37)   +0.428 ns    not run      +0.714 ns
Fill timing, grounded fill (0.56)           +0.776 ns    not run      +0.981 ns
Sign-off setup, func, slow (0.75)           +0.859 ns    not run      +1.107 ns
                                            (run 26)
Sign-off hold, fast (0.05)                  +0.091 ns    not run      +0.073 ns
                                            (run 26)
Worst recursion                             +1.814 ns    +1.805 ns    +1.781 ns
Least read slack of the seven macros        +1.781 ns    +1.525 ns    +1.549 ns
Least read clock offset (at least 0.2 ns)   +1.013 ns    +0.761 ns    +0.895 ns
Farthest capture register, final DEF        61.6 um      not checked  52.5 um
Global routes, edges over capacity          11           not kept     13
Final standard cells (decoupling left out)  69,319       not kept     68,615
=========================================== ============ ============ ============

Run 28's sign-off figures come from ``signoff run ... --only
slack,electrical,clocks`` on its build (all three passed). Holding the
registers changed the placement after the clock tree only by the cells that
no longer move around them, yet the repairs and margin rounds came out
differently: the combiner's worst path gained 0.28 ns and the worst setup path is
now in the pair interpolator (``u_pair_interp.phase`` into
``stage_difference``). Run 28 passed every own check of the grade in its
build (``make own-checks path-classes read-offset fill-timing``), the
floorplan check on the final DEF included.

The global routes leave more gcell edges over their adjusted capacity than
release 1.4's requirement layout (7) and release 1.0's (4). Every edge has
free tracks, and detailed routing ended with 0 violations. No trial was made
to bring it lower (``signoff/pending``).

Run 29: the release run
-----------------------

Run 29 is ``make signoff`` with ``--record`` in a fresh clone beside the
locked files, with an empty build folder, on 8 threads. It started at commit
decc4e9 and was moved to commit 4cac829 17 minutes in, while the flows ran
and before any sign-off: that commit changes the grade's bad input of the
fill timing's target test (0.3 ns more setup uncertainty left run 28's
+0.714 ns at +0.414 ns, above the target, so the test would have passed the
bad input and failed make signoff; 0.55 ns leaves +0.164 ns) and two
documents, and no file that builds a layout. The grade's final DEF equals
run 28's byte for byte, and release 1.3's two layouts, the ECO's starts,
equal run 21's (``make check-start``).

It exited 0 after 168 minutes: the flows and views of all five layouts in
24 minutes (release 1.3's two, release 1.4's ECO on each and the grade; the
mutant proof beside them), then the grade's sign-off and own checks in 52,
the requirement outline's ECO layout in 53 and the compact outline's in 39,
each with the kit's extra DRC rules, the strict antenna check and the
density rules beside it. SIGNOFF PASS for ``sfbc_decoder_122m`` (29 passed),
``sfbc_decoder_eco2`` and ``sfbc_decoder_compact_eco2`` (30 passed each,
the frozen check included); every own check passed and failed on its bad
inputs; the extra DRC rules passed and the strict antenna check found no
marker on all three GDS files; the density rules failed TM2.c alone on each
(open, ``signoff/pending``). ``--record`` wrote the grade's 15 figures into
``signoff.csv`` and left the ECO layouts' rows as run 23 had them.

``signoff run --release`` then ran on ``sfbc_decoder_122m`` in run 29's
build, with 6 jobs and its own output folder, from 15:04, once the grade's
part of make signoff had ended and while the compact outline's own checks
and extra DRC rules still ran beside it (33 minutes)::

    PASS  drc          3 of 3 items passed, 1747 s
    PASS  gatesim      24 of 24 items passed, 1833 s
    PASS  mutants      2 of 2 items passed, 1980 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfbc_decoder_122m: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its RTL check left 940 of 29,198 compare points to 20,000 random cycles
(the registers behind the multipliers, as in release 1.4).

The grade's part, in the order of make signoff:

- Sign-off: SIGNOFF PASS sfbc_decoder_122m, 29 passed (lock, design, bench,
  coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
  parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
  goals), the record written: setup +1.107 ns (func, slow), hold +0.073 ns
  (fast), shift +29.5 ns, 51.27 mW, IR drop 0.066 %.
- Own checks: the grade's design description and its bad input; the
  abstract against release 1.4's (equal in all 471 pins) and its bad input;
  the views read back (abstract, Liberty at each corner within 25 ps of flat
  timing, netlist and nine chains) and their bad inputs; recursions
  (+1.781 to +2.235 ns), clock figures, north pins, core utilization,
  TopMetal2, read wires (floorplan check 52.5 um placed; 54.3 um and 30.1 fF
  routed) and their bad inputs; four-state check; scan shift; current
  density (at most 0.105 of the limit, on Metal1) and its bad inputs; worst
  endpoints; idle power 1.883 mW (every gate closed, 8.89 mW with both resets
  held) and its bad input; fill timing (+0.714 and +0.981 ns) and its two
  bad inputs; path classes; read offsets (+0.895 ns at least) and its bad
  input; the strict antenna check's bad input. Every one passed and failed
  on its bad inputs.
- Beside it: the kit's extra DRC rules passed (3,084 s), the strict antenna
  check found no marker (1,826 s), and the density rules failed only TM2.c,
  which ``signoff/pending`` lists (OPEN).

The idle report of run 29 gives an average at the air interface's rate of
3.95 mW, counted with 115,000 cycles a subframe, which is 1 ms at 115 MHz
alone. A later commit passes the subframe's cycles at the layout's clock
(``make idle-power``, 122,880 at 8.138 ns), and the same script on run 28's
build, whose layout is run 29's, gives 3.81 mW; the idle power itself is the
same 1.883 mW.

Path classes before and after
-----------------------------

Worst setup path of each class at the slow corner, ``func``, flow's
extraction (``flow/class_table.py`` on ``runs/classes/``): release 1.4's
requirement layout at its own 8.695 ns and timed at 8.138 ns, the grade's
baseline (run 24) and its release layout (run 29). The offset rows give each
macro's clock offset (R15-1).

============================= ===================== ======================= ======= =======
Class (worst setup, slow, ns) Release 1.4, 8.695 ns Release 1.4 at 8.138 ns Run 24  Run 29
============================= ===================== ======================= ======= =======
all                           +1.102                +0.545                  +1.012  +1.093
combiner                      +1.102                +0.545                  +1.012  +1.178
FFT input ports               +1.342                +0.785                  +1.354  +1.415
LLR output ports              +2.676                +2.119                  +2.257  +2.419
register inputs               +4.526                +3.412                  +3.685  +3.898
register outputs              +6.817                +5.703                  +5.752  +5.699
register clock                +12.899               +11.785                 +12.702 +13.073
clk to axil_clk               +6.308                +5.751                  +5.787  +5.760
axil_clk to clk               +4.935                +4.378                  +4.551  +4.567
other ports                   +1.568                +1.011                  +1.222  +1.165
SRAM inputs                   +2.288                +1.731                  +2.179  +2.115
read g_bank[0]                +2.561                +2.004                  +1.548  +1.549
read g_bank[1]                +2.578                +2.021                  +1.499  +1.831
read g_bank[2]                +2.526                +1.969                  +1.464  +1.826
read g_port[0].g_link[0]      +2.592                +2.035                  +1.640  +1.607
read g_port[0].g_link[1]      +2.626                +2.069                  +1.558  +1.601
read g_port[1].g_link[0]      +2.821                +2.264                  +1.593  +1.980
read g_port[1].g_link[1]      +2.793                +2.236                  +1.905  +1.887
after read capture            +4.168                +3.611                  +3.968  +3.683
recursion u_link_0_i          +2.329                +1.772                  +2.024  +2.065
recursion u_link_0_q          +2.414                +1.857                  +1.648  +1.992
recursion u_link_1_i          +2.306                +1.749                  +1.895  +1.980
recursion u_link_1_q          +2.073                +1.516                  +1.759  +1.781
recursion u_link_2_i          +2.564                +2.007                  +2.049  +2.071
recursion u_link_2_q          +2.133                +1.576                  +1.954  +2.235
recursion u_link_3_i          +2.572                +2.015                  +1.913  +1.893
recursion u_link_3_q          +2.378                +1.821                  +1.953  +2.081
unit u_bist                   +3.290                +2.733                  +1.829  +2.123
unit u_buffer                 +3.304                +2.747                  +3.531  +3.556
unit u_combiner               +1.102                +0.545                  +1.012  +1.178
unit u_core_reset             +7.407                +6.850                  +6.986  +6.986
unit u_demapper               +1.574                +1.017                  +1.231  +1.478
unit u_grid                   +2.877                +2.320                  +3.430  +3.036
unit u_input                  +1.766                +1.209                  +1.802  +2.170
unit u_noise                  +1.763                +1.206                  +1.370  +1.723
unit u_output                 +3.225                +2.668                  +1.569  +1.708
unit u_pair_interp            +1.547                +0.990                  +1.137  +1.093
unit u_pilots                 +2.372                +1.815                  +2.061  +1.863
unit u_sequencer              +2.874                +2.317                  +2.316  +2.331
unit u_smoother               +1.749                +1.192                  +1.346  +1.423
unit u_time_interp            +1.614                +1.057                  +1.163  +1.222
offset g_bank[0]              +1.251                +1.251                  +0.771  +0.913
offset g_bank[1]              +1.258                +1.258                  +0.735  +1.178
offset g_bank[2]              +1.211                +1.211                  +0.699  +1.145
offset g_port[0].g_link[0]    +1.234                +1.234                  +0.828  +0.922
offset g_port[0].g_link[1]    +1.271                +1.271                  +0.755  +0.895
offset g_port[1].g_link[0]    +1.452                +1.452                  +0.785  +1.172
offset g_port[1].g_link[1]    +1.426                +1.426                  +1.100  +1.173
============================= ===================== ======================= ======= =======

Release 1.4 against the grade
-----------------------------

The tables below were written by ``flow/compare_outlines.py`` with the
columns of ``make grade-tables`` on run 29's build (release 1.4's layout in
the requirement's outline against the grade); release 1.4's floorplan,
routes, cells, clock trees and fill windows come from its base build, whose
cells and fill the ECO keeps. The density rows give the density run's figure
for the whole die, then the range over the fill's 800 um windows. The
grade's average at the air interface's rate is run 29's, counted with
115,000 cycles a subframe; with 122,880 it is 3.81 mW (above).

Outline and utilization

============================================= =============== ================= =================
Figure                                        Unit            Release 1.4       122.88 MHz grade
============================================= =============== ================= =================
Die                                           um              2295.36 x 1447.74 2295.36 x 1447.74
Die area                                      mm2             3.323             3.323
Core                                          um              2275.20 x 1425.06 2275.20 x 1425.06
Core area                                     mm2             3.242             3.242
Core aspect ratio                             width to height 1.60              1.60
Starting utilization                          %               52.0              52.1
Placed utilization, decoupling cells left out %               59.6              59.6
Sign-off verdict                              verdict         PASS              PASS
Worst setup slack                             ns              +1.181            +1.107
Worst hold slack                              ns              +0.072            +0.073
============================================= =============== ================= =================

Setup and hold slack by mode and corner (sign-off)

============================= ==== =========== ================
Figure                        Unit Release 1.4 122.88 MHz grade
============================= ==== =========== ================
Hold, func, fast_1p32V_m40C   ns   +0.072      +0.073
Hold, func, slow_1p08V_125C   ns   +0.248      +0.291
Hold, func, typ_1p20V_25C     ns   +0.164      +0.157
Hold, shift, fast_1p32V_m40C  ns   +0.072      +0.073
Hold, shift, slow_1p08V_125C  ns   +0.248      +0.291
Hold, shift, typ_1p20V_25C    ns   +0.164      +0.157
Setup, func, fast_1p32V_m40C  ns   +3.104      +2.524
Setup, func, slow_1p08V_125C  ns   +1.181      +1.107
Setup, func, typ_1p20V_25C    ns   +2.571      +2.000
Setup, shift, fast_1p32V_m40C ns   +33.280     +33.032
Setup, shift, slow_1p08V_125C ns   +29.697     +29.475
Setup, shift, typ_1p20V_25C   ns   +31.985     +31.721
============================= ==== =========== ================

Physical and logical checks (sign-off, strict antenna check)

========================== ======= =============== ================
Figure                     Unit    Release 1.4     122.88 MHz grade
========================== ======= =============== ================
DRC, main deck             markers PASS, 0         PASS, 0
Router violations          markers 0               0
LVS                        verdict PASS            PASS
Antenna rules              verdict PASS            PASS
Strict antenna check       verdict PASS, no marker PASS, no marker
Routing                    verdict PASS            PASS
Equivalence with synthesis verdict PASS            PASS
Equivalence with the RTL   verdict PASS            PASS
Benches on the RTL         verdict PASS            PASS
Benches on the netlists    verdict PASS            PASS
========================== ======= =============== ================

Cells

================================================ ====== =========== ================
Figure                                           Unit   Release 1.4 122.88 MHz grade
================================================ ====== =========== ================
Synthesized logic cells                          cells  56,548      56,691
Synthesized buffers                              cells  1,035       979
Synthesized tie cells                            cells  15          15
Synthesized registers                            cells  9,194       9,194
Synthesized standard cell area                   um2    914,913     918,898
SRAM macros                                      macros 7           7
Placed standard cells, decoupling cells left out cells  69,207      68,615
Placed standard cell area                        um2    1,163,729   1,162,717
Inverters in the final layout                    cells  7,924       7,822
Buffers in the final layout                      cells  7,224       6,827
Delay cells in the final layout                  cells  419         105
Antenna diodes in the final layout               cells  1           1
Macro area                                       um2    769,187     769,187
================================================ ====== =========== ================

Decoupling and spare cells

===================================== ====== ============== ================
Figure                                Unit   Release 1.4    122.88 MHz grade
===================================== ====== ============== ================
Spare groups                          groups 149 of 8 cells 148 of 8 cells
Spare cells                           cells  1,192          1,184
Spare cell area                       um2    10,003         9,936
Spare share of the standard cell area %      0.87           0.86
Spare group pitch                     um     134            134
Farthest standard cell from a group   um     99             100
Decoupling cells                      cells  75,994         76,534
Decoupling cell area                  um2    917,595        924,725
Decoupling leakage, typical corner    uW     56.7           57.1
===================================== ====== ============== ================

Routed wire length by layer

========== ==== =========== ================
Figure     Unit Release 1.4 122.88 MHz grade
========== ==== =========== ================
Metal1     um   80,185      77,626
Metal2     um   865,706     865,058
Metal3     um   1,355,346   1,338,977
Metal4     um   860,936     826,958
Metal5     um   738,511     766,204
TopMetal1  um   0           0
TopMetal2  um   0           0
All layers um   3,900,686   3,874,824
Vias       vias 514,043     513,675
========== ==== =========== ================

Global routes

====================================================== =========== ================================== ==================================
Figure                                                 Unit        Release 1.4                        122.88 MHz grade
====================================================== =========== ================================== ==================================
Edges over capacity after the routes                   gcell edges 7                                  13
Tracks over capacity after the routes                  tracks      7                                  13
Edges over capacity after hold repair                  gcell edges 3                                  7
Tracks over capacity after hold repair                 tracks      3                                  8
Tightest area                                          um          (1468.8, 504.0) to (1497.6, 532.8) (1886.4, 763.2) to (1915.2, 792.0)
Tightest area, share of what detailed routing can fill %           91                                 94
Die above what detailed routing can fill               %           0.0                                0.0
====================================================== =========== ================================== ==================================

Ten worst setup endpoints, Release 1.4, slow_1p08V_125C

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

Ten worst setup endpoints, 122.88 MHz grade, slow_1p08V_125C

==== ======== ==================== ============================================
Rank Slack ns Class                Endpoint
==== ======== ==================== ============================================
1    +1.107   port                 u_bist.bist_dout[9]$_SDFFE_PP0P_/D
2    +1.150   register to register u_pair_interp.stage_difference[13]$_DFF_P_/D
3    +1.189   register to register u_pair_interp.stage_difference[14]$_DFF_P_/D
4    +1.190   register to register u_pair_interp.stage_difference[43]$_DFF_P_/D
5    +1.226   register to register u_pair_interp.stage_difference[44]$_DFF_P_/D
6    +1.267   port                 u_bist.bist_dout[62]$_SDFFE_PP0P_/D
7    +1.271   register to register u_combiner.product_imag[2][25]$_DFF_P_/D
8    +1.271   register to register u_time_interp.channel[69]$_DFF_P_/D
9    +1.273   register to register u_combiner.product_imag[2][26]$_DFF_P_/D
10   +1.274   register to register u_combiner.product_imag[2][24]$_DFF_P_/D
==== ======== ==================== ============================================

Ten worst hold endpoints, Release 1.4, fast_1p32V_m40C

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

Ten worst hold endpoints, 122.88 MHz grade, fast_1p32V_m40C

==== ======== ==================== =========================================================
Rank Slack ns Class                Endpoint
==== ======== ==================== =========================================================
1    +0.073   register to register u_pair_interp.g_stream[1].g_entry[0].word[16]$_DFF_P_/SCD
2    +0.081   register to register u_pair_interp.g_stream[1].g_entry[0].word[17]$_DFF_P_/SCD
3    +0.081   register to register u_sequencer.fetch_held[5]$_DFF_PP0_/SCD
4    +0.086   register to register u_combiner.product_tag[11]$_DFF_P_/SCD
5    +0.086   register to register u_sequencer.fetch_remaining[26]$_DFFE_PP0P_/SCD
6    +0.087   register to register u_sequencer.control_valid$_DFF_PP0_/SCD
7    +0.088   register to register u_buffer.skid_data[24]$_DFF_P_/SCD
8    +0.089   register to register u_combiner.pair_channel[67]$_DFF_P_/SCD
9    +0.090   register to register u_buffer.g_bank[2].macro_data[36]$_DFF_P_/SCD
10   +0.090   register to register u_buffer.pair_first[39]$_DFF_P_/SCD
==== ======== ==================== =========================================================

Clock trees

============================== ====== ========================== ==========================
Figure                         Unit   Release 1.4                122.88 MHz grade
============================== ====== ========================== ==========================
axil_clk tree levels           levels 4 to 4                     4 to 4
axil_clk insertion delay, slow ns     2.577 to 2.616, mean 2.601 2.120 to 2.168, mean 2.146
axil_clk skew, slow            ns     0.040                      0.048
axil_clk insertion delay, fast ns     1.075 to 1.094, mean 1.085 0.885 to 0.906, mean 0.897
axil_clk skew, fast            ns     0.020                      0.021
clk tree levels                levels 11 to 13                   11 to 12
clk insertion delay, slow      ns     2.372 to 2.576, mean 2.464 1.934 to 2.118, mean 2.021
clk skew, slow                 ns     0.203                      0.183
clk insertion delay, fast      ns     0.905 to 1.008, mean 0.957 0.780 to 0.858, mean 0.826
clk skew, fast                 ns     0.103                      0.078
Sign-off clock skew            ns     0.253                      0.193
Sign-off clock latency         ns     2.587                      2.138
Sign-off port register skew    ns     0.133                      0.098
============================== ====== ========================== ==========================

Workload power by class, typ_1p20V_25C

============= ==== =========== ================
Figure        Unit Release 1.4 122.88 MHz grade
============= ==== =========== ================
Total         mW   48.17       51.27
Internal      mW   33.91       36.24
Switching     mW   14.19       14.96
Leakage       mW   0.073       0.074
Clock network mW   8.00        8.48
Registers     mW   19.59       20.92
Logic         mW   12.42       13.17
SRAM macros   mW   8.15        8.71
============= ==== =========== ================

Idle power by group

===================================== ==== =========== ================
Figure                                Unit Release 1.4 122.88 MHz grade
===================================== ==== =========== ================
Port registers (free leaves)          mW   0.575       0.616
Other registers on free leaves        mW   0.010       0.009
Free clock tree and first-level gates mW   1.113       1.184
Gated clock tree and lower gates      mW   0.001       0.001
Registers behind gates                mW   0.006       0.006
Logic, ties and antenna cells         mW   0.007       0.007
Decoupling and fill cells             mW   0.057       0.057
SRAM macros                           mW   0.002       0.002
Idle power                            mW   1.771       1.883
Idle leakage                          mW   0.0735      0.0740
Average at the air interface's rate   mW   3.71        3.95
===================================== ==== =========== ================

Static IR drop

============== ==== =========== ================
Figure         Unit Release 1.4 122.88 MHz grade
============== ==== =========== ================
VDD worst drop %    0.061       0.066
VDD worst drop mV   0.730       0.786
VDD limit      %    3.0         3.0
VSS worst drop %    0.059       0.052
VSS worst drop mV   0.707       0.626
VSS limit      %    3.0         3.0
============== ==== =========== ================

Worst current density of the supply grid, of its limit, and their ratio

========= ============================== ==============================
Layer     Release 1.4                    122.88 MHz grade
========= ============================== ==============================
Metal1    0.2357 of 1.385 mA/um (0.170)  0.1055 of 1.000 mA/um (0.105)
Via1      0.0045 of 0.400 mA/cut (0.011) 0.0045 of 0.400 mA/cut (0.011)
Via2      0.0045 of 0.400 mA/cut (0.011) 0.0045 of 0.400 mA/cut (0.011)
Via3      0.0045 of 0.400 mA/cut (0.011) 0.0045 of 0.400 mA/cut (0.011)
Metal4    0.0082 of 2.000 mA/um (0.004)  0.0088 of 2.000 mA/um (0.004)
Via4      0.0045 of 0.400 mA/cut (0.011) 0.0045 of 0.400 mA/cut (0.011)
Metal5    0.0128 of 2.000 mA/um (0.006)  0.0136 of 2.000 mA/um (0.007)
TopVia1   0.0112 of 1.400 mA/cut (0.008) 0.0112 of 1.400 mA/cut (0.008)
TopMetal1 0.0000 of 15.000 mA/um (0.000) 0.0000 of 15.000 mA/um (0.000)
Check     PASS                           PASS
========= ============================== ==============================

Density after fill, %, whole die and the range over 800 um windows

============= ============== ===================== =====================
Layer         Kit limits     Release 1.4           122.88 MHz grade
============= ============== ===================== =====================
Activ         35.00 to 55.00 39.29, 38.77 to 40.11 39.35, 38.90 to 40.11
GatPoly       min 15.00      23.98, 22.65 to 26.58 24.03, 22.25 to 26.71
Metal1        35.00 to 60.00 40.18, 38.66 to 41.16 40.17, 38.69 to 40.93
Metal2        35.00 to 60.00 37.24, 30.46 to 40.03 37.20, 28.91 to 39.48
Metal3        35.00 to 60.00 37.45, 29.27 to 39.41 37.63, 28.79 to 40.40
Metal4        35.00 to 60.00 40.57, 32.24 to 44.18 40.84, 32.85 to 45.53
Metal5        35.00 to 60.00 40.57, 30.68 to 56.89 40.01, 30.42 to 55.98
TopMetal1     25.00 to 70.00 37.26, 36.94 to 38.39 37.26, 36.94 to 38.39
TopMetal2     25.00 to 70.00 0.00, not filled      0.00, not filled
LBE           max 20.00      0.00, not filled      0.00, not filled
Violations    all layers     1                     1
Rules failing all layers     TM2.c (pending)       TM2.c (pending)
============= ============== ===================== =====================

Macro read wires at the slow corner

=================== ==== ==================================================== ============================================
Figure              Unit Release 1.4                                          122.88 MHz grade
=================== ==== ==================================================== ============================================
Read data nets      nets 320                                                  320
Longest wire        um   63.0                                                 54.3
Its capacitance     fF   15.30                                                9.53
Its pin             pin  u_grid.g_port[0].g_link[1].u_link.u_macro/A_DOUT[28] u_buffer.g_bank[2].u_bank.u_macro/A_DOUT[47]
Largest capacitance fF   17.18                                                30.07
Its pin             pin  u_grid.g_port[0].g_link[1].u_link.u_macro/A_DOUT[29] u_buffer.g_bank[1].u_bank.u_macro/A_DOUT[27]
=================== ==== ==================================================== ============================================
