Runs 24 to 26: release 1.5, the 122.88 MHz grade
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
congestion map (``congestion_122m.png``, from the global routes of run 25)
shows the densest area in the combiner's logic east of the centre, where the
tightest area lies (1886 to 1915 um in x, 763 to 792 um in y, 94 % of what
detailed routing can fill). Every target of the grade is still met, with
0.058 ns to spare on the margin with 25 % more capacitance, the tightest.
No other closure attempt was made, since no target was missed; the margin
rounds and repair of the released flow ran unchanged.

The global routes of run 25 leave 11 gcell edges over their adjusted
capacity, against 7 in release 1.4's requirement layout and 4 in release
1.0's. Every edge has free tracks, and detailed routing ended with 0
violations. No trial was made to bring it lower (``signoff/pending``).
