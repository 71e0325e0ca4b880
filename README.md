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

The block is signed off and handed over as release 1.1: the layout of
release 1.0 with one ECO that gains setup margin on the worst paths and adds
decoupling and spare cells (`eco/eco1.tcl`, record in
[runs/release_1_1.rst](runs/release_1_1.rst)). A clean `make signoff` in a
fresh clone of commit b539306 (run 13 in [runs/](runs/README.rst)) rebuilt
release 1.0 from synthesis, ran the ECO on it, and gave SIGNOFF PASS on both
layouts in both modes; `signoff run --release` on the ECO's configuration
passed too, and every own check passed. Every figure below comes from that
run.

| Target (specification, ECO) | Release 1.1 | Source |
| --- | --- | --- |
| 115 MHz (8.695 ns) at the slow corner, 5% OCV, 260 ps setup and 50 ps hold uncertainty | Setup +1.319 ns (func, slow), hold +0.063 ns (fast), shift mode +29.5 ns | Sign-off `slack` |
| ECO: setup at least +0.80 ns (func, slow), hold at least +0.05 ns (fast) | +1.319 ns, +0.063 ns | Sign-off `goals` |
| ECO: slow setup with the fill at least +0.40 ns with 25 % more capacitance, +0.60 ns with grounded fill | +0.774 ns and +1.147 ns in the flow's own timing | `make LAYOUT=eco1 fill-timing` |
| ECO: outline, pins, pin order, clock trees and logic of release 1.0 kept | Frozen check passed: 1,373 cells added, 113 removed, 459 resized, 324 moved, 2,255 nets rerouted; abstract and pin order equal to release 1.0's | Sign-off `frozen`, `flow/compare_abstracts.py` |
| No exception on the eight recursions; each loop's setup slack positive | No exception; +2.143 to +2.567 ns at the slow corner | `flow/recursion_slack.tcl` |
| Both streams on the north edge in the neighbours' order, bit for bit | 140 pins equal to `flow/north_pin_order.txt`, in the DEF and in the abstract LEF | `flow/check_floorplan.py`, `flow/check_views_lef.tcl` |
| Sustained workload bit-exact, one element per cycle | 10,800 elements bit-exact, 1000 elements per kcycle, 0 input stall cycles | Bench `workload`, sign-off `goals` |
| Size: about 32,000 cells estimated by the requirements, about 55,000 planned (specification, "Size"), 64,000 in the specification's limits | 55,813 logic cells (56,696 with buffers and ties) at synthesis, 68,385 placed with repair, tree, hold, ECO and 1,200 spare cells | Sign-off `size`, `placement` |
| Outline 1.6:1 at 52% starting utilization, frozen at die 2295.36 x 1447.74 um | Die 2295.36 x 1447.74 um, core 2275.20 x 1425.06 um, 51.7% at start, 59.3% placed (decoupling and fill cells left out) | Sign-off `goals`, `placement` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | Met; no TopMetal2 shape in the GDS or the LEF | Sign-off `routing`, `flow/check_gds_layers.py` |
| Static IR drop within 3% per rail | 0.069% (0.83 mV) at 58.5 mW (58.2 mW in release 1.0; 0.057 mW of the rise is decap leakage); supply current density at most 0.12 of the kit's limit | Sign-off `ir`, `power`, `flow/check_current_density.py` |
| Port budgets and registers near the mean clock arrival | Port registers within 0.095 ns of the mean (window 0.5 ns) | Sign-off `clocks` |
| DRC and LVS without waiver, on the filled GDS | 0 markers with the main deck and with the extra rules, LVS clean; density met on every layer but TopMetal2, which the chip fills | Sign-off `drc`, `lvs`, `make drc-extra`, `make drc-density` |
| Coverage and mutants | 99.65% lines, 98.81% branches; 29 of 30 and 18 of 20 mutants caught | Sign-off `coverage`, `mutants` |

Release 1.0 (commit 9b30cc7, run 10) had setup +0.519 ns, hold +0.063 ns,
+0.062 ns with 25 % more capacitance, 67,125 placed cells, 58.2 mW and an
IR drop of 0.047 %; its record is [runs/release_1.rst](runs/release_1.rst).

Open or not run: the kit's density rule for TopMetal2 fails because the
block leaves TopMetal2 to the chip, which fills it over the block
(`signoff/pending`). The slow and fast parasitics are the kit's nominal
extraction scaled by 1.12 and 0.88. The sign-off does not extract the fill;
`make fill-timing` times it with a 25 % capacitance margin and as grounded
metal. The SRAM timing rests on the kit's Liberty views. The sign-off's RTL
check proved all but 950 of 29,192 compare points (831 in release 1.0) and
covered those with 20,000 random cycles; the equivalence check proved the
ECO's netlist equal to the synthesized netlist in full. No ATPG was run, and the scan shift simulation has no
delays and does not simulate capture. There are no spare flip-flops.

## Releases

Release 1.1 is commit b539306. It is release 1.0's routed layout with the
ECO of `eco/eco1.tcl` as a stage of its own, signed off with
`signoff/sfbc_decoder_eco1.toml`, which holds the same limits, a frozen
table against release 1.0 and the ECO's targets. The four exit criteria of
the requirements hold on it: both modes signed off at 115 MHz with no
exception on the recursions; all eight recursion paths positive at the slow
corner; the north pins in the neighbours' order bit for bit; and the
sustained workload bit-exact at one element per cycle. `make handoff` writes
its views to `build/flow/eco1/final/`: the filled GDS, the abstract LEF, the
scan-inserted netlist, Liberty and SPEF for the slow, typical and fast
corners, the SDC and the north pin-order file, each read back as the
integration notes describe.

Release 1.0 is commit 9b30cc7 (run 10). `make` still rebuilds its database
exactly, and `make LAYOUT=base handoff-views` writes its views to
`build/flow/final/`.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model's own tests and checks the committed cases against the
model, the sign-off command's function checks (bench, coverage, mutants),
synthesis through scan stitching with the CI gate on constraints, macros and
supplies, the floorplan and scan check and the tests of both gates on bad
inputs, the equivalence proof of the stitched netlist, the early sign-off on
the placed layout and the four-state check. It took 7 minutes on 8 threads
from a clean clone of commit df518ed.

`make signoff` rebuilds everything from a clean build folder: release 1.0's
layout to the filled GDS and its views, then the ECO and its views. It runs
the whole sign-off command on both layouts in both modes, side by side, and
then the project's own checks on the ECO's views, each of which also runs on
its bad inputs: the views read back (abstract LEF, Liberty against flat
timing, netlist and chains), the abstract and pin order against release
1.0's, the setup slack of the eight recursion loops, the clock figures, the
north pin order, the core utilization, the absence of TopMetal2, the
four-state check, the scan shift simulation, the supply current density and
the timing with the fill (with the ECO's targets). It then lists the worst
setup and hold endpoints of both layouts, runs the kit's density rules
(`make drc-density`) and last the kit's extra DRC rules (`make drc-extra`) on
the ECO's GDS. It runs outside CI (109 minutes on 8 threads in run 13).
`make LAYOUT=base ...` or `make LAYOUT=eco1 ...` runs any view, check or rule
target on one layout.

| Target | Result |
| --- | --- |
| `make synth` | Netlist and cell count per unit |
| `make place` | Floorplan, power grid, scan, placement, placed timing |
| `make route`, `make eco1` | Clock trees and routing of release 1.0; the release 1.1 ECO on it |
| `make handoff` | Release 1.1's fill, GDS, abstract LEF, Liberty per corner, SPEF, SDC, scan-inserted netlist, pin-order file, in `build/flow/eco1/final/`, then the views read back and compared with release 1.0's |
| `make floorplan-picture`, `make picture` | PNG of the floorplan (the one above), PNG of the routed layout |
| `make xcheck`, `make scan-sim` | Four-state check, scan shift simulation |
| `make fill-timing`, `make current-density` | Timing with the fill's capacitance, supply current density |
| `make drc-density`, `make drc-extra` | The kit's density rules, the kit's extra DRC rules |

The build folder `build/` is meant to be a link to a scratch disk; it is
never committed.

## What is needed

- The `signoff` command, the project's sign-off. Its configurations are
  `signoff/sfbc_decoder_eco1.toml` (release 1.1) and
  `signoff/sfbc_decoder.toml` (release 1.0), which both include the
  specification's limits in `signoff/sfbc_decoder.limits.toml`. Open items
  stand in `signoff/pending`.
- The synthesis, place-and-route, simulation and equivalence tools. Which
  tool runs each step, their versions and options are in
  [tools/README.rst](tools/README.rst); nothing outside `tools/` names them.
- OpenROAD (pictures; OpenSTA links the hand-off netlist) and KLayout with its
  Python module (GDS merge, metal fill), the IHP
  SG13G2 kit in `$PDK_ROOT` and its platform in `$FLOW_HOME`, Python 3 with
  NumPy, and pytest (which `.ci/run` installs when it is missing).

## Documents

| Page | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | Formats, arithmetic, releases, settings, resets, modes, size |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, access timing, requests that meet, BIST |
| [doc/floorplan.rst](doc/floorplan.rst) | Outline, macros, pins, power grid, scan, clocks |
| [doc/integration.rst](doc/integration.rst) | Views, power, clocks, ports and test for the chip |
| [doc/verification.rst](doc/verification.rst) | Test plan, figures, own checks, what is not covered |
| [doc/model.rst](doc/model.rst) | Reference model, cases and their file formats |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the tests that cover them |
| [runs/](runs/) | Run table and a record of each run that decided something |

## Layout of the repository

`rtl/` (one module per file), `tb/` (top-level testbench and unit benches),
`model/` (reference model and case generator), `tests/` (cases, own checks'
benches and bad inputs), `constraints/` (SDC by mode), `flow/` (layout stages
and own checks), `eco/` (the release 1.1 ECO), `tools/`, `signoff/`, `doc/`,
`runs/`.
