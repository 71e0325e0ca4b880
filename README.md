# Jersey-SFBC: two-antenna SFBC receive decoder

`sfbc_decoder` is the space-frequency block code (Alamouti) receive decoder of
a private-LTE Cat-1 modem at 5 MHz bandwidth with two receive antennas. It
takes the FFT output as an AXI4-Stream, estimates the four transmit-receive
channels from the cell-specific reference signals, combines every pair of
data subcarriers and sends six 6-bit max-log LLRs per resource element to the
rate dematcher. It is one flat hard macro in IHP SG13G2 with seven SRAM
macros, closed at 115 MHz at the slow corner.

![Floorplan: macros with their halos, TopMetal1 and Metal5 straps, pins, placed cells dimmed](runs/layout.png)

## Targets and results

The block is signed off and handed over as release 1.4, in two outlines
built from one commit. Release 1.4 is release 1.3's two layouts with one
change made by a metal-only ECO: a read-only `REVISION` register at byte
offset 0x20 that reads 0x0000_0104 (interface page, section "Registers"),
built from eight spare gates in three spare groups. No cell was added,
removed, moved or resized, the block's pins, outline, clock trees and every
base layer are release 1.3's, and Via4 and every layer above keep their
masks; seven masks change (Metal1 to Metal4 and Via1 to Via3). The
requirement's outline is the default build: the function, ports, outline,
pins and layout of release 1.2, which stops the clock of every part that has
no work (specification, section "Clock gating"). The compact outline is the
same netlist, pins and margins laid out again in a die of at most 80 % of
that area (floorplan page, section "Compact outline"). It starts at 65.3 %
utilization and so departs from the 52 % of requirement 8 by design; the
requirement's outline is the one that meets requirement 8 and the exit
criteria. A clean `make signoff` with `--record` in a fresh clone (run 23
in [runs/](runs/README.rst)), started at commit 59698ca and moved to
commit 7c34371 twenty minutes in, before its first density run (that commit
adds the open rows for the ECO layouts' TopMetal2 density, a picture target
and documents, and changes no file that builds a layout), rebuilt both
release 1.3 layouts from synthesis, showed their final DEF and netlist equal to run
21's, applied the ECO to each and exited 0 after 138 minutes: each ECO
layout gave SIGNOFF PASS in both modes (30 passed, the frozen check
included), every own check passed and failed on its bad inputs, the extra
DRC rules and the strict antenna check passed, and `signoff run --release`
then passed on each (31 passed, the record included).
Every figure below comes from run 23; the record is
[runs/release_1_4.rst](runs/release_1_4.rst).

| Target (specification) | Requirement's outline | Compact outline | Source |
| --- | --- | --- | --- |
| 115 MHz (8.695 ns) at the slow corner, 5% OCV, 260 ps setup and 50 ps hold uncertainty | Setup +1.181 ns (func, slow), hold +0.072 ns (fast), shift mode +29.7 ns | Setup +1.133 ns, hold +0.087 ns, shift mode +30.0 ns | Sign-off `slack` |
| Setup at least +0.80 ns (func, slow), hold at least +0.05 ns (fast) | Met | Met | Sign-off `goals` |
| Workload power at most 57.0 mW (requirement's outline) and 48.2 mW (compact), typical corner | 48.17 mW | 48.05 mW | Sign-off `power`, `goals` |
| Idle power at most 40 % of release 1.1's, measured by the same script (6.539 mW, so 2.616 mW) | 1.771 mW, every region gate and the BIST gate closed; 8.57 mW with both resets held (no target) | 1.649 mW, every gate closed; 8.55 mW with both resets held | `make idle-power` |
| Average at the air interface's rate, idle + (workload − idle) × 4,804 / 115,000 | 3.71 mW | 3.59 mW | `make idle-power` |
| Slow setup with the fill at least +0.40 ns with 25 % more capacitance, +0.60 ns with grounded fill | +0.597 ns and +0.998 ns | +0.556 ns and +0.844 ns | `make fill-timing` |
| No exception on the eight recursions; each loop's setup slack positive | No exception; +2.073 to +2.572 ns | No exception; +2.114 to +2.559 ns | `flow/recursion_slack.tcl` |
| Both streams on the north edge in the neighbours' order, bit for bit | 140 pins equal to `flow/north_pin_order.txt`, in the DEF and the abstract LEF | The same | `flow/check_floorplan.py`, `flow/check_views_lef.tcl` |
| Sustained workload bit-exact, one element per cycle | 10,800 elements bit-exact, 1000 elements per kcycle, 0 input stall cycles | The same netlist and result | Bench `workload`, sign-off `goals` |
| Outline 1.6:1; the requirement's at 52 % starting utilization, frozen at die 2295.36 x 1447.74 um; the compact die at most 2,658,400 um² | Die 2295.36 x 1447.74 um, 51.95 % at the start, 59.62 % placed | Die 2052.00 x 1292.76 um (2,652,744 um², 79.8 %), 65.27 % at the start, 74.39 % placed | Sign-off `goals`, `placement`, `flow/check_floorplan.py` |
| Size: about 32,000 cells estimated by the requirements, about 55,000 planned, 64,000 in the specification's limits | 56,548 logic cells at synthesis, 69,207 placed | The same netlist, 68,320 placed | Sign-off `size`, `placement` |
| Static IR drop within 3% per rail; current density within the kit's limits | 0.061 % on VDD, 0.059 % on VSS; at most 0.17 of the limit | 0.046 % on VDD, 0.049 % on VSS; at most 0.12 of the limit | Sign-off `ir`, `flow/check_current_density.py` |
| Macro read wires: a row in front of every macro pin, each capture register within about 60 um | Every connected pin has a row; farthest register 59.4 um placed, 63.0 um and 17.2 fF routed at most (against 64 fF) | Every connected pin has a row; farthest register 40.8 um placed, 48.3 um and 12.6 fF routed at most | `flow/check_floorplan.py`, `flow/macro_read_wires.tcl` |
| Global routes no fuller than release 1.0's (92 %, 4 gcell edges over capacity) | 91 %, 7 edges | 92 %, 17 edges (pending) | Global route log, `runs/compact_trials.rst` |
| Spare groups within about 100 um of every cell, at most 1 % of the cell area | 149 groups, 0.87 % of the cell area, every cell within 99 um; release 1.4 uses 8 gates of 3 groups | 116 groups, 0.68 %, every cell within 98 um; 8 gates of 3 groups used | Spare-cell stage, ECO change list |
| Port registers near the mean clock arrival | Within 0.133 ns of the mean (window 0.5 ns) | Within 0.111 ns | Sign-off `clocks`, `flow/clock_figures.tcl` |
| DRC and LVS without waiver, on the filled GDS | 0 markers with the main deck and the extra rules, LVS clean; density met on every layer but TopMetal2; antennas met by the routing alone, 0 markers also with the diode counted by layer | The same | Sign-off `drc`, `lvs`, `antenna`, `make drc-extra`, `make drc-density`, `make antenna-strict` |
| Coverage and mutants | 99.7 % lines, 98.8 % branches with the three patched testbenches; 30 of 30 and 19 of 20 mutants caught, the survivor proved to change no output | The same | Sign-off `coverage`, `mutants`, `make mutant-proofs` |
| `REVISION` reads 0x0000_0104 at 0x20 to 0x23 and 0 at 0x24 and above; writes change nothing; a held response never changes while `s_axil_araddr` shows 0x20 (R14-1) | Every run of the three patched testbenches passes on the RTL and on both netlists; 18 bad inputs each fail their run | The same | Sign-off `bench`, `gatesim`; `make test-eco2-bench` |
| Metal-only change on release 1.3's layout: no cell added, removed, moved or resized; ports, pins, pin order, outline, base layers, clock trees, Via4 and above unchanged | 0, 0, 0 and 0 cells; 20 nets rerouted; 7 masks change (Metal1 to Metal4, Via1 to Via3) | The same | Sign-off `frozen`, `goals`; ECO change list |
| The ECO's start is release 1.3's layout | Final DEF and netlist equal to run 21's | The same | `make check-start` |
| The ECO layout equal to the patched RTL's synthesis, and to the patched RTL | Proved with each register's clock, edge and reset; RTL check as in release 1.3 (938 of 29,198 points on random cycles) | The same (934 points on random cycles) | Sign-off `equiv`, `rtl` |
| The address path into the changed bits timed against its 7.53 ns (R14-2) | Through the spare gates +4.679 ns setup (slow), +0.306 ns hold (fast); worst into the two bits +4.907 ns before, +4.526 ns after | +4.833 ns and +0.390 ns; +5.068 ns before, +4.400 ns after | `make eco2 LAYOUT=eco2` (flow's extraction) |

Release 1.3 (commit eda2de2, run 21) had the figures above but for the new
rows and a workload power of 48.18 and 48.07 mW; it read 0 at 0x20.
Release 1.2 (commit ba4a02d, run 17) had the requirement outline's layout
and figures above, with 27 of 30 and 17 of 20 mutants caught. Release 1.1
(commit b539306, run 13) had setup +1.319 ns, 58.5 mW in the workload and
6.539 mW idle (run 14); release 1.0 (commit 9b30cc7, run 10) had setup
+0.519 ns and 58.2 mW. Their records are
[runs/release_1_3.rst](runs/release_1_3.rst),
[runs/release_1_2.rst](runs/release_1_2.rst),
[runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/release_1.rst](runs/release_1.rst).

Open or not run: the compact outline's global routes keep 17 gcell edges over
their adjusted capacity after global routing, against release 1.0's 4, with
the tightest area at release 1.0's 92 % and detailed routing clean; six
trials did not bring it lower (`signoff/pending`,
[runs/compact_trials.rst](runs/compact_trials.rst)). The kit's density rule
for TopMetal2 fails in both outlines because the block leaves TopMetal2 to
the chip, which fills it over the block (`signoff/pending`). The slow and
fast parasitics are the kit's nominal extraction scaled by 1.12 and 0.88.
The sign-off does not extract the fill; `make fill-timing` times it with a
25 % capacitance margin and as grounded metal. The SRAM timing rests on the
kit's Liberty views. The sign-off's RTL check proved all but about 930 of
29,198 compare points and covered those with 20,000 random cycles; they are
the registers behind the multipliers. The idle power comes from a simulation
without cell delays, so glitches are left out. No ATPG was run, and the scan
shift simulation has no delays and does not simulate capture. There are no
spare flip-flops. The testbench of the clock gate edges reads the gated
clocks inside the block through a bound counter, which the other testbenches
never do. Release 1.4's ECO changes seven masks where five would do: four of
the nets that it routes again had short Metal4 wires, which went with their
old routes. Its held-response test (R14-1) is in the main testbench only, and
the address-path slack of release 1.4 comes from the flow's extraction.

## Releases

Release 1.4 is commit 7c34371, with which run 23 finished (it built the
layouts at commit 59698ca, whose layout files are the same). Later commits
add the run records, documents and the generator of the release record's
table of the ECO against its start (`flow/eco2_tables.py`). `make handoff
LAYOUT=eco2` writes the requirement outline's release 1.4 views to
`build/flow/eco2/final/`, and `make handoff LAYOUT=eco2 OUTLINE=compact` the
compact outline's to `build/flow_compact/eco2/final/`: the filled GDS, the
abstract LEF, the scan-inserted netlist, Liberty and SPEF for the slow,
typical and fast corners, the SDC, the north pin-order file and the ECO's
change list for the chip, each read back as the integration notes describe.
Since release 1.3 only the register `REVISION` has changed, by the metal-only
ECO on the release 1.3 layouts that the same commit rebuilds; the RTL and
testbench changes are the patches in `eco/`, and the locked sources are
those of release 1.3. The requirement's outline meets requirement 8 and the
four exit criteria of the requirements: both modes signed off at 115 MHz
with no exception on the recursions; all eight recursion paths positive at
the slow corner; the north pins in the neighbours' order bit for bit; and
the sustained workload bit-exact at one element per cycle. The compact
outline meets the same four criteria but not the 52 % start of requirement
8.

The same commit rebuilds release 1.3's layouts, which are the ECO's start:
`make handoff` and `make handoff OUTLINE=compact` write them to
`build/flow/final/` and `build/flow_compact/final/`, and `make
signoff-outline` (with `OUTLINE=compact` for the other) signs them off with
the release 1.3 configurations. Earlier releases rebuild from their
commits, each in a clone with `build/` linked to a scratch folder: release
1.3 is commit eda2de2 (`make signoff` signs off both outlines; its views are
in `build/flow/final/` and `build/flow_compact/final/`), release 1.2 is
commit ba4a02d (`make handoff` writes its views to `build/flow/final/`),
release 1.1 is commit b539306 (`make handoff` writes its views to
`build/flow/eco1/final/`, and `make signoff` signs off releases 1.0 and 1.1
together), and release 1.0 is commit 9b30cc7 (`make handoff` writes its
views to `build/flow/final/`).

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
inputs and early sign-off, and release 1.4's patched sources: the sign-off's
function checks on them, the patched testbenches' 18 bad inputs and the bad
input of the ECO's change derivation. Its 14 steps took 19 minutes from a
clean clone of commit d934570 with an empty home folder.

Every layout target takes `OUTLINE=requirement` (the default) or
`OUTLINE=compact`, builds into `build/flow/` or `build/flow_compact/`, and
signs off with `signoff/sfbc_decoder.toml` or
`signoff/sfbc_decoder_compact.toml`. Every setting in which the two differ
stands in the outline's branch at the top of `flow/settings.tcl`. With
`LAYOUT=eco2` the same targets work on release 1.4's ECO of that outline's
layout, in `build/flow/eco2/` or `build/flow_compact/eco2/`, and sign off with
`signoff/sfbc_decoder_eco2.toml` or `signoff/sfbc_decoder_compact_eco2.toml`.

`make signoff` rebuilds both outlines from a clean build folder, side by
side: synthesis to the filled GDS and the views of release 1.3's layout, then
release 1.4's ECO on it and the ECO's views. For each ECO layout it runs the
whole sign-off command in both modes with the kit's extra DRC rules and the
strict antenna check beside it, and then the project's own checks, each of
which also runs on its bad inputs: the start against release 1.3, the
change derivation, the patched testbenches, the ECO's fill, the change list,
the views read back (abstract LEF, Liberty against flat timing, netlist and
chains), the setup slack of the eight recursion loops, the clock figures,
the north pin order, the core utilization, the absence of TopMetal2, the
macro read wires, the four-state check, the scan shift simulation, the
supply current density, the idle power and its gate check (and the power
with both resets held, without a target), and the timing with the fill. It
then lists the worst setup and hold endpoints and runs the kit's density
rules. Beside the two outlines it runs the proof of the mutant that changes
no output and its bad input. It runs outside CI. In run 23 it took 138
minutes on 8 threads: the two flows with their ECOs side by side (15
minutes), then the requirement outline's sign-off and checks (67 minutes)
and the compact outline's (56 minutes), one after the other, since both at
once needed more than the machine's 47 GB (run 20).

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

The build folder `build/` is meant to be a link to a scratch disk; it is
never committed.

## What is needed

- The `signoff` command, the project's sign-off. Its configurations are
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
