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

The block is signed off and handed over as release 1.2. It has the function,
ports, outline and pins of releases 1.0 and 1.1, and it stops the clock of
every part that has no work, since at the air interface's pace the block is
busy about 4 % of the time (specification, section "Clock gating"). A clean
`make signoff` in a fresh clone of commit ba4a02d (run 17 in
[runs/](runs/README.rst)) rebuilt it from synthesis and gave SIGNOFF PASS in
both modes; `signoff run --release` passed too (30 passed, with the record
compared), and every own check passed. Every figure below comes from that run;
the record is [runs/release_1_2.rst](runs/release_1_2.rst).

| Target (specification, release 1.2) | Release 1.2 | Source |
| --- | --- | --- |
| 115 MHz (8.695 ns) at the slow corner, 5% OCV, 260 ps setup and 50 ps hold uncertainty | Setup +1.181 ns (func, slow), hold +0.072 ns (fast), shift mode +29.7 ns | Sign-off `slack` |
| Setup at least +0.80 ns (func, slow), hold at least +0.05 ns (fast) | +1.181 ns, +0.072 ns | Sign-off `goals` |
| Workload power at most 57.0 mW (typical corner) | 48.18 mW (release 1.1: 58.5 mW) | Sign-off `power`, `goals` |
| Idle power at most 40 % of release 1.1's, measured by the same script (6.539 mW, so 2.616 mW) | 1.771 mW (27.1 % of release 1.1's); every region gate and the BIST gate closed over the window | `make idle-power` |
| Average at the air interface's rate, idle + (workload − idle) × 4,804 / 115,000 | 3.71 mW (release 1.1: 8.71 mW) | `make idle-power` |
| Slow setup with the fill at least +0.40 ns with 25 % more capacitance, +0.60 ns with grounded fill | +0.597 ns and +0.998 ns in the flow's own timing | `make fill-timing` |
| No exception on the eight recursions; each loop's setup slack positive | No exception; +2.073 to +2.572 ns at the slow corner | `flow/recursion_slack.tcl` |
| Both streams on the north edge in the neighbours' order, bit for bit | 140 pins equal to `flow/north_pin_order.txt`, in the DEF and in the abstract LEF | `flow/check_floorplan.py`, `flow/check_views_lef.tcl` |
| Sustained workload bit-exact, one element per cycle | 10,800 elements bit-exact, 1000 elements per kcycle, 0 input stall cycles | Bench `workload`, sign-off `goals` |
| Size: about 32,000 cells estimated by the requirements, about 55,000 planned (specification, "Size"), 64,000 in the specification's limits | 56,548 logic cells (57,598 with buffers and ties) at synthesis, 69,207 placed with repair, tree, hold and 1,192 spare cells | Sign-off `size`, `placement` |
| Outline 1.6:1 at 52% starting utilization, frozen at die 2295.36 x 1447.74 um | Die 2295.36 x 1447.74 um, core 2275.20 x 1425.06 um, 59.62 % placed (decoupling and fill cells left out) | Sign-off `goals`, `placement` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | Met; no TopMetal2 shape in the GDS or the LEF | Sign-off `routing`, `flow/check_gds_layers.py` |
| Static IR drop within 3% per rail | 0.061 % (0.73 mV) on VDD and 0.059 % on VSS at 48.2 mW; supply current density at most 0.17 of the kit's limit | Sign-off `ir`, `power`, `flow/check_current_density.py` |
| Port budgets and registers near the mean clock arrival | Port registers within 0.133 ns of the mean (window 0.5 ns) | Sign-off `clocks` |
| DRC and LVS without waiver, on the filled GDS | 0 markers with the main deck and with the extra rules, LVS clean; density met on every layer but TopMetal2, which the chip fills | Sign-off `drc`, `lvs`, `make drc-extra`, `make drc-density` |
| Coverage and mutants | 99.65% lines, 98.80% branches with both testbenches; 27 of 30 and 17 of 20 mutants caught, the survivors argued or covered by the idle check (verification page, section "Mutants") | Sign-off `coverage`, `mutants` |

Release 1.1 (commit b539306, run 13) had setup +1.319 ns, hold +0.063 ns,
+0.774 ns with 25 % more capacitance, 68,385 placed cells, 58.5 mW in the
workload and 6.539 mW idle (run 14); release 1.0 (commit 9b30cc7, run 10) had
setup +0.519 ns, 67,125 placed cells and 58.2 mW. Their records are
[runs/release_1_1.rst](runs/release_1_1.rst) and
[runs/release_1.rst](runs/release_1.rst).

Open or not run: the kit's density rule for TopMetal2 fails because the
block leaves TopMetal2 to the chip, which fills it over the block
(`signoff/pending`). The slow and fast parasitics are the kit's nominal
extraction scaled by 1.12 and 0.88. The sign-off does not extract the fill;
`make fill-timing` times it with a 25 % capacitance margin and as grounded
metal. The SRAM timing rests on the kit's Liberty views. The sign-off's RTL
check proved all but 938 of 29,198 compare points and covered
those with 20,000 random cycles; they are the registers behind the
multipliers (release 1.2 run record, section "RTL check"). The idle power comes from a
simulation without cell delays, so glitches are left out, and the power of a
block held in reset is given in the integration notes. No ATPG was run, and
the scan shift simulation has no delays and does not simulate capture. There
are no spare flip-flops.

## Releases

Release 1.2 is commit ba4a02d; later commits add only run records,
documents and the picture. `make handoff` writes its views to
`build/flow/final/`: the filled GDS, the abstract LEF, the scan-inserted
netlist, Liberty and SPEF for the slow, typical and fast corners, the SDC and
the north pin-order file, each read back as the integration notes describe.
The four exit criteria of the requirements hold on it: both modes signed off
at 115 MHz with no exception on the recursions; all eight recursion paths
positive at the slow corner; the north pins in the neighbours' order bit for
bit; and the sustained workload bit-exact at one element per cycle.

Release 1.1 is commit b539306: in a clone of it, with `build/` linked to a
scratch folder, `make handoff` writes its views to `build/flow/eco1/final/`,
and `make signoff` signs off releases 1.0 and 1.1 together. Release 1.0 is
commit 9b30cc7: `make handoff` there writes its views to `build/flow/final/`.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model's own tests and checks the committed cases against the
model, the sign-off command's function checks (both testbenches, coverage,
mutants), synthesis through scan stitching with the CI gate on constraints,
macros and supplies, the floorplan and scan check and the tests of both
gates on bad inputs, the equivalence proof of the stitched netlist, the early
sign-off on the placed layout, the four-state check, and the idle window on
the RTL with its bad inputs. It took 11 minutes on 4 threads from a
clean clone of commit ba4a02d.

`make signoff` rebuilds everything from a clean build folder: synthesis to
the filled GDS and the views. It runs the whole sign-off command in both
modes with the kit's extra DRC rules beside it, and then the project's own
checks on the views, each of which also runs on its bad inputs: the views
read back (abstract LEF, Liberty against flat timing, netlist and chains),
the setup slack of the eight recursion loops, the clock figures, the north
pin order, the core utilization, the absence of TopMetal2, the four-state
check, the scan shift simulation, the supply current density, the idle power
and its gate check, and the timing with the fill. It then lists the worst
setup and hold endpoints and runs the kit's density rules. It runs outside CI
(59 minutes on 8 threads in run 17).

| Target | Result |
| --- | --- |
| `make synth` | Netlist and cell count per unit |
| `make place` | Floorplan, power grid, scan, placement, placed timing |
| `make route` | Clock trees, routing, repair, setup-margin rounds, spare and decoupling cells, last routes |
| `make handoff` | Fill, GDS, abstract LEF, Liberty per corner, SPEF, SDC, scan-inserted netlist, pin-order file, in `build/flow/final/`, then the views read back |
| `make idle-power`, `make idle-rtl` | Idle power of the final netlist by group with the gate check; the same window on the RTL |
| `make floorplan-picture`, `make picture` | PNG of the floorplan (the one above), PNG of the routed layout |
| `make xcheck`, `make scan-sim` | Four-state check, scan shift simulation |
| `make fill-timing`, `make current-density` | Timing with the fill's capacitance, supply current density |
| `make drc-density`, `make drc-extra` | The kit's density rules, the kit's extra DRC rules |

The build folder `build/` is meant to be a link to a scratch disk; it is
never committed.

## What is needed

- The `signoff` command, the project's sign-off. Its configuration is
  `signoff/sfbc_decoder.toml`, which includes the specification's limits in
  `signoff/sfbc_decoder.limits.toml`; `signoff/sfbc_decoder_density.toml`
  and `signoff/sfbc_decoder_extra_drc.toml` run the kit's density and extra
  DRC rules. Open items stand in `signoff/pending`.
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
