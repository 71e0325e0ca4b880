# Jersey-SFBC: two-antenna SFBC receive decoder

`sfbc_decoder` is the space-frequency block code (Alamouti) receive decoder of
a private-LTE Cat-1 modem at 5 MHz bandwidth with two receive antennas. It
takes the FFT output as an AXI4-Stream, estimates the four transmit-receive
channels from the cell-specific reference signals, combines every pair of
data subcarriers and sends six 6-bit max-log LLRs per resource element to the
rate dematcher. It is one flat hard macro in IHP SG13G2 with seven SRAM
macros, closed at 115 MHz at the slow corner, and at 122.88 MHz in a second
speed grade in the same place of the chip.

![Floorplan: macros with their halos, TopMetal1 and Metal5 straps, pins, placed cells dimmed](runs/layout.png)
![The 122.88 MHz grade's layout in the same outline, with release 1.4's pins (run 29)](runs/layout_122m.png)

## Targets and results

The block is signed off and handed over as release 1.5, in three layouts
built from one commit: release 1.4 at 115 MHz in two outlines, and the
122.88 MHz speed grade of release 1.5 in the requirement's outline.

The grade runs `clk` at 122.88 MHz (8.138 ns, 4 x 30.72 MHz, the modem's
baseband clock) and `axil_clk` at 61.44 MHz, from release 1.4's RTL without
any change, so its function, registers and `REVISION` value (0x0000_0104)
are release 1.4's (specification, section "Speed grade 122.88 MHz"). Its
outline, pins, pin order and layers are those of release 1.4's layout in the
requirement's outline, and its abstract equals that layout's, so a chip
takes either part into the same place. Every gain came from the
implementation: synthesis at the new clock, the same flow, release 1.4's
pin plan and the read capture registers held in place from the clock tree
on (runs 24 to 28 in [runs/](runs/README.rst)).

Release 1.4 is release 1.3's two layouts with one change made by a
metal-only ECO: a read-only `REVISION` register at byte offset 0x20 that
reads 0x0000_0104 (interface page, section "Registers"), built from eight
spare gates in three spare groups. No cell was added, removed, moved or
resized, the block's pins, outline, clock trees and every base layer are
release 1.3's, and Via4 and every layer above keep their masks; seven masks
change (Metal1 to Metal4 and Via1 to Via3). The requirement's outline is the
default build: the function, ports, outline, pins and layout of release 1.2,
which stops the clock of every part that has no work (specification, section
"Clock gating"). The compact outline is the same netlist, pins and margins
laid out again in a die of at most 80 % of that area (floorplan page,
section "Compact outline"). It starts at 65.3 % utilization and so departs
from the 52 % of requirement 8 by design; the requirement's outline is the
one that meets requirement 8 and the exit criteria.

A clean `make signoff` with `--record` in a fresh clone of commit 9150c11
(run 31 in [runs/](runs/README.rst)) rebuilt release 1.3's two layouts from
synthesis, showed their final DEF and netlist equal to run 21's, applied
release 1.4's ECO to each, built the grade from release 1.4's sources and
exited 0 after 154 minutes: the grade gave SIGNOFF PASS in both modes (29
passed) and each ECO layout SIGNOFF PASS (30 passed, the frozen check
included), with every recorded figure equal to release 1.5's (run 29), every
own check passed and failed on its bad inputs, the extra DRC rules and the
strict antenna check passed on all three, and the density rules failed only
TopMetal2's global rule, which is listed as open. The final DEF, netlist
and abstract of all five layouts equal those that commit 4cac829
(release 1.5) builds. `signoff run --release`
then passed on the grade (SIGNOFF PASS, 30 passed, the record included;
37 minutes, run alone). Every figure of the grade below comes from
run 29, which run 31 reproduced; their records are
[runs/release_1_5.rst](runs/release_1_5.rst) and
[runs/release_1_5_rebuild.rst](runs/release_1_5_rebuild.rst).

| Target (specification) | Release 1.4, requirement's outline | Release 1.4, compact outline | Release 1.5, 122.88 MHz grade | Source |
| --- | --- | --- | --- | --- |
| Clocks at the slow corner, 5% OCV, 260 ps setup and 50 ps hold uncertainty: 115 MHz (8.695 ns), the grade 122.88 MHz (8.138 ns) | Setup +1.181 ns (func, slow), hold +0.072 ns (fast), shift mode +29.7 ns | Setup +1.133 ns, hold +0.087 ns, shift mode +30.0 ns | Setup +1.107 ns, hold +0.073 ns, shift mode +29.5 ns | Sign-off `slack` |
| Setup at least +0.80 ns (the grade: +0.75 ns), func, slow; hold at least +0.05 ns (fast) | Met | Met | Met | Sign-off `goals` |
| Workload power at most 57.0 mW (requirement's outline and grade) and 48.2 mW (compact), typical corner | 48.17 mW | 48.05 mW | 51.27 mW | Sign-off `power`, `goals` |
| Idle power at most 40 % of release 1.1's, measured by the same script (6.539 mW, so 2.616 mW) | 1.771 mW, every region gate and the BIST gate closed; 8.57 mW with both resets held (no target) | 1.649 mW, every gate closed; 8.55 mW with both resets held | 1.883 mW, every region gate and the BIST gate closed; 8.89 mW with both resets held | `make idle-power` |
| Average at the air interface's rate, idle + (workload − idle) × 4,804 / clock rate | 3.71 mW | 3.59 mW | 3.81 mW, with 122,880 cycles a subframe (run 29's report counted 115,000 and printed 3.95 mW) | `make idle-power` |
| Slow setup with the fill, with 25 % more capacitance and with grounded fill: at least +0.40 and +0.60 ns (the grade: +0.37 and +0.56 ns) | +0.597 ns and +0.998 ns | +0.556 ns and +0.844 ns | +0.714 ns and +0.981 ns | `make fill-timing` |
| No exception on the eight recursions; each loop's setup slack positive | No exception; +2.073 to +2.572 ns | No exception; +2.114 to +2.559 ns | No exception; +1.781 to +2.235 ns | `flow/recursion_slack.tcl` |
| Every macro's read capture registers clocked at least 0.2 ns after its `A_CLK` at the slow corner (R15-1) | +1.211 to +1.452 ns (path classes, timed again) | not measured | +0.895 to +1.178 ns; read slack +1.549 to +1.980 ns | `make read-offset`, `make path-classes` |
| Both streams on the north edge in the neighbours' order, bit for bit | 140 pins equal to `flow/north_pin_order.txt`, in the DEF and the abstract LEF | The same | The same | `flow/check_floorplan.py`, `flow/check_views_lef.tcl` |
| The grade in release 1.4's place: outline, every pin's layer and rectangle, pin order, layers | n/a | n/a | Abstract equal to release 1.4's requirement layout: size, origin and all 471 pins (528 shapes) | `make check-abstract GRADE=122m` |
| Sustained workload bit-exact, one element per cycle | 10,800 elements bit-exact, 1000 elements per kcycle, 0 input stall cycles | The same netlist and result | The same at 8.138 ns, on the RTL and both netlists | Bench `workload`, sign-off `goals` |
| Outline 1.6:1; the requirement's at 52 % starting utilization, frozen at die 2295.36 x 1447.74 um; the compact die at most 2,658,400 um² | Die 2295.36 x 1447.74 um, 51.95 % at the start, 59.62 % placed | Die 2052.00 x 1292.76 um (2,652,744 um², 79.8 %), 65.27 % at the start, 74.39 % placed | Die 2295.36 x 1447.74 um, 52.1 % at the start, 59.58 % placed | Sign-off `goals`, `placement`, `flow/check_floorplan.py` |
| Size: about 32,000 cells estimated by the requirements, about 55,000 planned, 64,000 in the specification's limits | 56,548 logic cells at synthesis, 69,207 placed | The same netlist, 68,320 placed | 56,691 logic cells at synthesis, 68,615 placed | Sign-off `size`, `placement` |
| Static IR drop within 3% per rail; current density within the kit's limits | 0.061 % on VDD, 0.059 % on VSS; at most 0.17 of the limit | 0.046 % on VDD, 0.049 % on VSS; at most 0.12 of the limit | 0.066 % on VDD, 0.052 % on VSS; at most 0.11 of the limit | Sign-off `ir`, `flow/check_current_density.py` |
| Macro read wires: a row in front of every macro pin, each capture register within about 60 um | Every connected pin has a row; farthest register 59.4 um placed, 63.0 um and 17.2 fF routed at most (against 64 fF) | Every connected pin has a row; farthest register 40.8 um placed, 48.3 um and 12.6 fF routed at most | Every connected pin has a row; farthest register 52.5 um placed, 54.3 um routed and 30.1 fF at most | `flow/check_floorplan.py`, `flow/macro_read_wires.tcl` |
| Global routes no fuller than release 1.0's (92 %, 4 gcell edges over capacity) | 91 %, 7 edges | 92 %, 17 edges (pending) | 94 %, 13 edges (pending) | Global route log, `runs/compact_trials.rst` |
| Spare groups within about 100 um of every cell, at most 1 % of the cell area | 149 groups, 0.87 % of the cell area, every cell within 99 um; release 1.4 uses 8 gates of 3 groups | 116 groups, 0.68 %, every cell within 98 um; 8 gates of 3 groups used | 148 groups, 0.86 %, every cell within 100 um; all free | Spare-cell stage, ECO change list |
| Port registers near the mean clock arrival | Within 0.133 ns of the mean (window 0.5 ns) | Within 0.111 ns | Within 0.098 ns | Sign-off `clocks`, `flow/clock_figures.tcl` |
| DRC and LVS without waiver, on the filled GDS | 0 markers with the main deck and the extra rules, LVS clean; density met on every layer but TopMetal2; antennas met by the routing alone, 0 markers also with the diode counted by layer | The same | 0 markers with the main deck and the extra rules, LVS clean; density met on every layer but TopMetal2; antennas met by the routing alone, 0 markers also with the diode counted by layer | Sign-off `drc`, `lvs`, `antenna`, `make drc-extra`, `make drc-density`, `make antenna-strict` |
| Coverage and mutants | 99.7 % lines, 98.8 % branches with the three patched testbenches; 30 of 30 and 19 of 20 mutants caught, the survivor proved to change no output | The same | The same at 8.138 ns | Sign-off `coverage`, `mutants`, `make mutant-proofs` |
| `REVISION` reads 0x0000_0104 at 0x20 to 0x23 and 0 at 0x24 and above; writes change nothing; a held response never changes while `s_axil_araddr` shows 0x20 (R14-1) | Every run of the three patched testbenches passes on the RTL and on both netlists; 18 bad inputs each fail their run; the patched unit testbench of the register block passes and fails on 9 bad inputs | The same | Every run of the three patched testbenches passes at 8.138 ns on the RTL and both netlists | Sign-off `bench`, `gatesim`; `make test-eco2-bench`, `make test-eco2-unit-bench` |
| Metal-only change on release 1.3's layout: no cell added, removed, moved or resized; ports, pins, pin order, outline, base layers, clock trees, Via4 and above unchanged | 0, 0, 0 and 0 cells; 20 nets rerouted; 7 masks change (Metal1 to Metal4, Via1 to Via3) | The same | n/a: a layout of its own | Sign-off `frozen`, `goals`; ECO change list |
| The ECO's start is release 1.3's layout | Final DEF and netlist equal to run 21's | The same | n/a | `make check-start` |
| The layout equal to its synthesis, and to its RTL | Proved with each register's clock, edge and reset; RTL check as in release 1.3 (938 of 29,198 points on random cycles) | The same (934 points on random cycles) | Proved against the grade's synthesis; RTL check against release 1.4's patched RTL passed (940 of 29,198 points on random cycles in the `--release` run) | Sign-off `equiv`, `rtl` |
| The address path into the changed bits timed against its 7.53 ns (R14-2); the grade's 6.42 ns | Through the spare gates +4.679 ns setup (slow), +0.306 ns hold (fast); worst into the two bits +4.907 ns before, +4.526 ns after | +4.833 ns and +0.390 ns; +5.068 ns before, +4.400 ns after | Register inputs +3.898 ns (slow, flow's extraction) | `make eco2 LAYOUT=eco2`, `make path-classes GRADE=122m` |

The release 1.4 figures are run 23's, which run 29 reproduced (their figures in `runs/signoff.csv` are equal).
Release 1.3 (commit eda2de2, run 21) had the figures of release 1.4 but for
the new rows and a workload power of 48.18 and 48.07 mW; it read 0 at 0x20.
Release 1.2 (commit ba4a02d, run 17) had the requirement outline's layout
and figures above, with 27 of 30 and 17 of 20 mutants caught. Release 1.1
(commit b539306, run 13) had setup +1.319 ns, 58.5 mW in the workload and
6.539 mW idle (run 14); release 1.0 (commit 9b30cc7, run 10) had setup
+0.519 ns and 58.2 mW. Their records are
[runs/release_1_4.rst](runs/release_1_4.rst),
[runs/release_1_3.rst](runs/release_1_3.rst),
[runs/release_1_2.rst](runs/release_1_2.rst),
[runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/release_1.rst](runs/release_1.rst).

Open or not run: the compact outline's global routes keep 17 gcell edges over
their adjusted capacity after global routing, against release 1.0's 4, and
the grade's keep 13, with the tightest area at 94 % (both with detailed
routing clean; `signoff/pending`, [runs/compact_trials.rst](runs/compact_trials.rst);
no trial was made for the grade). The kit's density rule for TopMetal2 fails
in every layout because the block leaves TopMetal2 to the chip, which fills
it over the block (`signoff/pending`). The slow and fast parasitics are the
kit's nominal extraction scaled by 1.12 and 0.88. The sign-off does not
extract the fill; `make fill-timing` times it with a 25 % capacitance margin
and as grounded metal. The SRAM timing rests on the kit's Liberty views. The
sign-off's RTL check proved all but about 930 of 29,198 compare points and
covered those with 20,000 random cycles; they are the registers behind the
multipliers. The idle power comes from a simulation without cell delays, so
glitches are left out. No ATPG was run, and the scan shift simulation has no
delays and does not simulate capture. There are no spare flip-flops. The
testbench of the clock gate edges reads the gated clocks inside the block
through a bound counter, which the other testbenches never do. Release
1.4's ECO changes seven masks where five would do: four of the nets that it
routes again had short Metal4 wires, which went with their old routes. Its
held-response test (R14-1) is in the main testbench and the register
block's unit testbench only, and the address-path slack of release 1.4 comes
from the flow's extraction. The grade's path classes and read offsets come
from the flow's extraction too (the sign-off's slack covers every path). The
locked unit testbench of the register block does not elaborate against the
RTL of release 1.2 and later (a missing `gate_reset_n` port); its patch for
release 1.4 adds the port, and the other unit testbenches are run by no
target.

## Releases

Release 1.5 is commit 4cac829 (run 29 built and signed off all three layouts with it). Commit 9150c11
builds the same five layouts (run 31, with sign-off again): since 4cac829 the layout settings lost four
Metal5 core-mesh values and the make include four tool-name variables, none of which any stage read. The
release 1.4 ECO scripts still build the ECO layouts from their bases in `make signoff`, so none of them
became unneeded. Besides those, the commits after 4cac829 add
the run records, documents, the generators of the release record's tables,
and the idle report's count of a subframe's cycles at the layout's clock,
which changes the grade's printed average at the air interface's rate from
3.95 to 3.81 mW and no layout or check. `make handoff GRADE=122m`
writes the grade's views to `build/flow_122m/final/`: the filled GDS, the
abstract LEF, the scan-inserted netlist, Liberty and SPEF for the slow,
typical and fast corners at the grade's clocks, each Liberty view written in
a session that loads its corner alone, the SDC and the north pin-order file,
each read back as the integration notes describe (section "Speed grade
122.88 MHz"). Since release 1.4 the grade is new: its own design description
(`design_122m.json`) and functional constraints
(`constraints/sfbc_decoder_122m_func.sdc`, the periods alone differ), the
sources of release 1.4 (the locked RTL and testbenches with the patches of
`eco/`, copied into the build folder), synthesis at its clock, release 1.4's
pin plan (`flow/pin_plan_release14.txt`) and the read capture registers held
in place from the clock tree on. Release 1.4's layouts and views are rebuilt
by the same commit unchanged (`make check-start` shows their starts equal to
release 1.3's), and the register block's unit testbench got its `REVISION`
patch. The grade meets the four exit criteria of the requirements at
122.88 MHz: both modes signed off with no exception on the recursions; all
eight recursion paths positive at the slow corner; the north pins in the
neighbours' order bit for bit; and the sustained workload bit-exact at one
element per cycle.

Release 1.4 is built by the same commit: `make handoff LAYOUT=eco2` writes
the requirement outline's release 1.4 views to `build/flow/eco2/final/`, and
`make handoff LAYOUT=eco2 OUTLINE=compact` the compact outline's to
`build/flow_compact/eco2/final/`, with the ECO's change list for the chip. Its
RTL and testbench changes are the patches in `eco/`, and the locked sources
are those of release 1.3. The requirement's outline meets requirement 8 and
the four exit criteria at 115 MHz; the compact outline meets the same four
criteria but not the 52 % start of requirement 8. Release 1.3's layouts,
the ECO's start, are rebuilt too: `make handoff` and `make handoff
OUTLINE=compact` write them to `build/flow/final/` and
`build/flow_compact/final/`, and `make signoff-outline` (with
`OUTLINE=compact` for the other) signs them off with the release 1.3
configurations.

Earlier releases rebuild from their commits, each in a clone with `build/`
linked to a scratch folder: release 1.4 is commit 7c34371 (`make signoff`
signs off both ECO layouts; its views are in `build/flow/eco2/final/` and
`build/flow_compact/eco2/final/`), release 1.3 is commit eda2de2 (`make
signoff` signs off both outlines; its views are in `build/flow/final/` and
`build/flow_compact/final/`), release 1.2 is commit ba4a02d (`make handoff`
writes its views to `build/flow/final/`), release 1.1 is commit b539306
(`make handoff` writes its views to `build/flow/eco1/final/`, and `make
signoff` signs off releases 1.0 and 1.1 together), and release 1.0 is commit
9b30cc7 (`make handoff` writes its views to `build/flow/final/`).

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model's own tests and checks the committed cases against the
model, the sign-off command's function checks (the three testbenches,
coverage, mutants), synthesis through scan stitching with the CI gate on
constraints, macros and supplies, the floorplan and scan check and the tests
of both gates on bad inputs, the equivalence proof of the stitched netlist,
the early sign-off on the placed layout, the four-state check, the idle
window on the RTL with its bad inputs, the strict antenna check on its bad
input, the compact outline through placement with its floorplan check, bad
inputs and early sign-off, release 1.4's patched sources (the sign-off's
function checks on them, the patched testbenches' 18 bad inputs, the
register block's patched unit testbench with its 9 bad inputs and the bad
input of the ECO's change derivation), and the 122.88 MHz grade through
placement with its design description's check and bad input, the CI gate,
the floorplan check with its bad inputs and the early sign-off. Its 15 steps took 16 minutes from a clean clone of commit 7fcc4de with an
empty home folder (later commits change documents and run records only).

Every layout target takes `OUTLINE=requirement` (the default) or
`OUTLINE=compact`, builds into `build/flow/` or `build/flow_compact/`, and
signs off with `signoff/sfbc_decoder.toml` or
`signoff/sfbc_decoder_compact.toml`. Every setting in which the two differ
stands in the outline's branch at the top of `flow/settings.tcl`. With
`LAYOUT=eco2` the same targets work on release 1.4's ECO of that outline's
layout, in `build/flow/eco2/` or `build/flow_compact/eco2/`, and sign off with
`signoff/sfbc_decoder_eco2.toml` or `signoff/sfbc_decoder_compact_eco2.toml`.
With `GRADE=122m` they work on release 1.5's 122.88 MHz grade in
`build/flow_122m/`, which signs off with `signoff/sfbc_decoder_122m.toml`;
the grade's settings stand in the grade's branch of `flow/settings.tcl`, its
clocks in `design_122m.json` and `constraints/sfbc_decoder_122m_func.sdc`.

`make signoff` rebuilds every layout from a clean build folder: synthesis to
the filled GDS and the views of release 1.3's two layouts side by side,
release 1.4's ECO on each with the ECO's views, and the 122.88 MHz grade from
release 1.4's sources with its views. For the grade and then each ECO layout
it runs the whole sign-off command in both modes with the kit's extra DRC
rules and the strict antenna check beside it, then the project's own checks
with the density rules beside them. Each own check also runs on its bad
inputs: the grade's design description and its abstract against release
1.4's; for the ECO layouts the start against release 1.3, the change
derivation, the patched testbenches and the register block's unit
testbench, the ECO's fill and the change list; and for every layout the
views read back (abstract LEF, Liberty against flat timing, netlist and
chains), the setup slack of the eight recursion loops, the clock figures,
the north pin order, the core utilization, the absence of TopMetal2, the
macro read wires, the four-state check, the scan shift simulation, the
supply current density, the idle power and its gate check (and the power
with both resets held, without a target), the timing with the fill at the
layout's targets, and for the grade the path classes and the read offsets.
It lists the worst setup and hold endpoints. Beside the flows it runs the
proof of the mutant that changes no output and its bad input. It runs
outside CI. In run 31 it took 154 minutes on 8
threads: the flows and views (17 minutes), then the grade's sign-off and
checks (45 minutes), the requirement outline's ECO layout (50) and the
compact outline's (42), one after the other, since two sign-offs at once
with their extra DRC rules needed more than the machine's 47 GB (run 20).

| Target | Result |
| --- | --- |
| `make synth` | Netlist and cell count per unit |
| `make place` | Floorplan, power grid, scan, placement, placed timing |
| `make route` | Clock trees, routing, repair, setup-margin rounds, spare and decoupling cells, last routes |
| `make handoff` | Fill, GDS, abstract LEF, Liberty per corner, SPEF, SDC, scan-inserted netlist, pin-order file, in `build/flow/final/` (`build/flow_compact/final/`), then the views read back |
| `make congestion`, `make unit-picture` | Congestion map of the global routes, placement with the units marked |
| `make idle-power`, `make idle-rtl` | Idle power of the final netlist by group with the gate check; the same window on the RTL |
| `make floorplan-picture`, `make picture` | PNG of the floorplan (the one above), PNG of the routed layout |
| `make xcheck`, `make scan-sim` | Four-state check, scan shift simulation |
| `make fill-timing`, `make current-density` | Timing with the fill's capacitance, supply current density |
| `make drc-density`, `make drc-extra` | The kit's density rules, the kit's extra DRC rules |
| `make antenna-strict` | The kit's antenna rules with a diode counted only through the layers below each gate (about 35 minutes) |
| `make eco2 LAYOUT=eco2` | Release 1.4's ECO: patched sources, their synthesis, the change derived, spare gates and routes, the spliced layout and its address-path slack |
| `make check-start LAYOUT=eco2`, `make eco2-change-list LAYOUT=eco2`, `make eco2-picture LAYOUT=eco2` | The start against release 1.3, the ECO's change list, a picture of its added and removed routes |
| `make handoff GRADE=122m`, `make signoff-outline GRADE=122m` | The 122.88 MHz grade's views, read back; its sign-off with every own check |
| `make check-abstract GRADE=122m`, `make pin-plan GRADE=122m` | The grade's abstract against release 1.4's; the pin plan from release 1.4's final DEF |
| `make path-classes GRADE=122m`, `make read-offset GRADE=122m` | The worst setup path of each class and each macro's read offset (`CLASS_STAGE` picks a stage) |
| `make grade-tables` | Release 1.4's requirement layout and the grade side by side, from the builds of make signoff |

The build folder `build/` is meant to be a link to a scratch disk; it is
never committed.

## What is needed

- The `signoff` command, the project's sign-off. Its configurations are
  `signoff/sfbc_decoder_122m.toml` for release 1.5's 122.88 MHz grade, which
  includes the grade's limits in `signoff/sfbc_decoder_122m.limits.toml`,
  `signoff/sfbc_decoder_eco2.toml` for release 1.4 in the requirement's
  outline and `signoff/sfbc_decoder.toml` for its start, release 1.3, both of
  which include the specification's limits in
  `signoff/sfbc_decoder.limits.toml`, and `signoff/sfbc_decoder_compact_eco2.toml`
  and `signoff/sfbc_decoder_compact.toml` for the compact outline, which
  include the compact limits in `signoff/sfbc_decoder_compact.limits.toml`;
  the `_density` and `_extra_drc` files of each run the kit's density and
  extra DRC rules. Open items stand in `signoff/pending`.
- The synthesis, place-and-route, simulation and equivalence tools. Which
  tool runs each step, their versions and options are in
  [tools/README.rst](tools/README.rst); nothing outside `tools/` names them.
- OpenROAD (pictures; OpenSTA links the hand-off netlist) and KLayout with its
  Python module (GDS merge, metal fill), the IHP
  SG13G2 kit in `$PDK_ROOT` and its platform in `$FLOW_HOME`, Python 3 with
  NumPy, pytest (which `.ci/run` installs when it is missing), SymbiYosys
  with z3 (the mutant proof) and ImageMagick (the unit picture).

## Documents

| Page | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | Formats, arithmetic, releases, settings, resets, clock gating, modes, size |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, access timing, requests that meet, BIST |
| [doc/floorplan.rst](doc/floorplan.rst) | Outline, macros, pins, power grid, scan, clocks, decoupling and spare cells |
| [doc/integration.rst](doc/integration.rst) | Views, power, idle behaviour, clocks, ports and test for the chip |
| [doc/verification.rst](doc/verification.rst) | Test plan, figures, own checks, what is not covered |
| [doc/model.rst](doc/model.rst) | Reference model, cases and their file formats |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the tests that cover them |
| [runs/](runs/) | Run table and a record of each run that decided something |

## Layout of the repository

`rtl/` (one module per file), `tb/` (top-level testbench and unit benches),
`model/` (reference model and case generator), `tests/` (cases, the further
testbenches at the air interface's pace and of the clock gate edges, the
proofs of mutants that change no output, own checks' benches and bad inputs),
`constraints/` (SDC by mode), `flow/` (layout stages and own checks),
`tools/`, `signoff/`, `doc/`, `runs/`.
