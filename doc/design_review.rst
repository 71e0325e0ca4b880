Design review
=============

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it: ordinary operation, then limits, errors
and mode changes, then the budgets. Every finding below came with a failing
case, and the plan was changed where the table says so. A second reading of
the plan against the requirements added R2-1 to R2-3, and a reading of the
design after the freeze added R3-1 to R3-7. The "Covered by" column
names the testbench run (``+test=NAME``) or flow run that shows the point.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Settings copied at symbol 0 were used for symbols 12 and 13 and for the end of the release after symbol 11, which leave after the next symbol 0. A 64QAM subframe followed by a half-QPSK one lost 288 elements, and a two-access write of the modulation could be copied half old, half new.
     - High
     - Settings go live through ``COMMIT``. The front end copies cell ID and coefficient at symbol 0, the whole set goes into a pending set, and the release of symbols 1 to 4 copies it when it is decided and makes it active when it starts, until the subframe's last release ends.
     - ``workload``, ``commit_edge``
   * - DR-2
     - A grid of 150 interpolated pair positions per slot is read twice per pair, which leaves the single port no cycle for the next reference symbol's writes (744 elements per kcycle sustained). Reference-symbol pairs also have centres that are no stored position.
     - High
     - The grid holds the 50 smoothed pilots per link and slot, and ``pair_interp`` interpolates to each pair's centre from two registered words per slot.
     - ``workload``
   * - DR-3
     - With ``m_axis_tready`` low for 280 cycles from the start of the release after symbol 4, symbol 6 overwrote symbol 1's slot before it was read. A grid slot could be rewritten while a held release still needed it.
     - High
     - A buffer write enters a word only after its release has passed it, and a grid slot is started only after the last release that uses it has ended. Either wait lowers ``s_axis_tready``.
     - ``backpressure``
   * - DR-4
     - One set of 25 noise reciprocals was replaced by symbol 7's while the release after symbol 4 still used it.
     - Medium
     - Reciprocals are kept per grid slot.
     - ``workload`` (noise differs per reference symbol)
   * - DR-5
     - Asynchronous assertion of ``axil_rst_n`` just before the copy edge gave a mixed cell ID, and asynchronous ``rst_n`` dropped an accepted beat.
     - Medium
     - Both resets pass a synchronizer and assert and release on clock edges. Port valid and ready registers drop on the   ` first edge of the internal reset.
     - ``reset_core``, ``reset_axil``, `reset_both``
   * - DR-6
     - BIST enabled during a release returned BIST words for bank 1 reads and dropped writes. A select change mid-access could write a stray word.
     - Medium
     - BIST is honoured only while the core is in reset, through a registered select.
     - ``bist``
   * - DR-7
     - Port registers behind clock gates sat two buffer levels from ungated leaves, and the tree builder balanced gated and free branches to 270 to 330 ps against a 300 ps window.
     - Medium
     - Stream and register port registers load through a hold multiplexer on ungated leaves.
     - Port skew in each routed run; sign-off ``clocks``
   * - DR-8
     - SRAM hold is 1.02 ns on A_DIN and A_BM and 0.94 ns on A_ADDR at the slow corner, not 0.85 ns. Every pin needs one or two delay cells, which the budget left out.
     - Low
     - Hold figures per pin class are in the floorplan page, with 700 to 1,400 delay cells in the budget.
     - Hold slack and delay-cell count of each routed run
   * - DR-9
     - After ``rst_n`` alone at symbol 9, the release after symbol 11 interpolated towards a grid slot not written since the reset.
     - Medium
     - After a reset or break the input discards to the next symbol 0, subcarrier 0, and a data symbol is released only if both its reference symbols arrived since then.
     - ``reset_core``, ``breaks``
   * - DR-10
     - Bank 2 stands upright, so its Metal4 supply pins run parallel to the Metal5 straps and no strap crosses its VDD! band.
     - Medium
     - Bank 2 gets a macro grid with vertical straps, and every macro grid has a strap inside the VDD! band.
     - CI supply check; sign-off ``macros`` and ``grid``
   * - DR-11
     - The throughput figure counted only inside releases, so a design that stalled its input twice per subframe still printed 1000, and one bubble per release passed.
     - High
     - Cycles are counted with both ends included, and the workload also prints ``input_stall_cycles`` (goal 0).
     - ``workload`` figures
   * - R2-1
     - A commit made during symbol 2 for the next subframe was taken when the first release started after symbol 4, so the subframe in progress was demapped with the next subframe's modulation.
     - High
     - At symbol 0 the whole committed set is copied into a pending set, and the back end never reads the committed registers. A release of symbols 1 to 4 takes the pending set when it is decided, because after a break the input can reach the next symbol 0 while that release still waits.
     - ``commit_edge`` (commit inside a subframe), ``breaks`` (held release)
   * - R2-2
     - With blocks 0 to 23 allocated, subcarriers 288 to 299 of symbol 1 were never read, so symbol 6 waited on them for ever. A break left words and a grid slot owned by a release that never ran.
     - High
     - A release walks every data position, allocated or not, and frees each word as it passes it. A dropped release frees its words and grid slot at once.
     - ``settings``, ``breaks``
   * - R2-3
     - A break in symbol 8 dropped the release after symbol 7 when it was queued but kept it when it had started, so the output depended on timing.
     - Medium
     - A release is decided when its closing reference symbol's last beat is accepted, and a later break never cancels it.
     - ``breaks`` (break right after a reference symbol)

   * - R3-1
     - Both resets together were never tested. ``rst_n`` and ``axil_rst_n`` asserted in the same or adjacent ``clk`` cycles while a commit or the symbol-0 settings copy crosses between the domains could leave the core with half an old set, or a commit that is neither lost nor whole. Resets longer than their minimum, and an access in the first cycle after a reset, were not tested either.
     - Medium
     - The specification states the outcome of both resets together, of long resets and of the first access (section "Resets"). The runs found no fault in the RTL.
     - ``reset_both`` (both resets around each transfer, long resets), ``reset_core``, ``reset_axil``
   * - R3-2
     - The equivalence proof let values that the RTL leaves open take any value (don't-care), so a fault behind such a value would not be found.
     - Medium
     - Four open values came from two registers loaded by else-if chains on exclusive conditions (release sequencer state, output port registers). Both now load through a defined select, the proof runs with free values, and the proof script refuses RTL that leaves a value open.
     - ``make equivalence``, ``make test-open-value``
   * - R3-3
     - No metal fill was drawn and the kit's density rules were never run, so the chip would find density faults over the block at tape-out.
     - High
     - A fill stage after the ECO stage draws Activ with GatPoly, Metal1 to Metal5 and TopMetal1 into the hand-off GDS from the kit's filler rules, and nothing on TopMetal2. The kit's density rules run in a configuration of their own and pass on every layer but TopMetal2, which the chip fills (integration notes). Timing with the fill's capacitance is checked with a 25 % margin and with the fill extracted.
     - ``make drc-density``, ``make fill-timing``, sign-off ``drc`` and ``lvs`` and ``make drc-extra`` on the filled GDS
   * - R3-4
     - The run records gave WNS and TNS but no paths, so what limits the frequency could not be judged from them.
     - Low
     - The sign-off record lists the ten worst setup endpoints at the slow corner and the ten worst hold endpoints at the fast corner, with their path class (``flow/worst_endpoints.py``).
     - Run record of the closing run
   * - R3-5
     - The README gave the size target as "64,000 cells planned", mixing the requirements' estimate, the plan and the specification's limit.
     - Low
     - The README gives all three (about 32,000 estimated, about 55,000 planned, 64,000 in the limits) beside the measured count.
     - README
   * - R3-6
     - The README picture showed only routed signal wires, so macros, halos, pin windows and straps could not be seen.
     - Low
     - The picture hides signal routing and shows macros, placement, pins and the TopMetal1 straps.
     - ``make picture``
   * - R3-7
     - Ordinary register and BIST traffic was untested: unaligned addresses, address and data in different cycles, a second request before the first completes, a write and a read of one address together, ``bist_dout`` after select 7, and BIST access to every word of every macro.
     - Medium
     - The interface page states each outcome (sections "Access timing" and "BIST access"). The runs found no fault in the RTL; the testbench's own register model decoded all eight address bits and was corrected.
     - ``registers``, ``bist``

Release 1.2
-----------

The plan's section on power between symbols was reviewed in the same way
before design work (R12-1 to R12-5), and the specification's section "Clock
gating" was then reviewed against the requirements by working the cases
below through it, edge by edge (G-1 to G-6). G-7 came from the sign-off of
the first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - A region enable registered from the input port register's valid rises one edge late: after a wait, symbol 0, subcarrier 0 is overwritten in the port register by subcarrier 1 before the front end gets an edge, so the settings copy and resynchronization point is lost. A memory-side enable formed only from a non-empty write queue never opens, since only a push on a memory-side edge fills the queue, so all 200 grid writes of a reference symbol are dropped.
     - High
     - Every enable is formed from register outputs without a further register and holds the valid of the stage that feeds the region from outside (input port buffer count, smoother write request, sequencer read requests), the valids inside the region and its pending work (specification, section "Clock gating").
     - ``pace`` runs of the further testbench (first beat after 2,000 idle cycles, stops in mid-symbol and after symbol 13), locked ``workload``
   * - R12-2
     - With every region gated, ``rst_n`` alone never reached the input's index state or the sequencer's record of reference symbols where their bank gates opened only on a beat or a release step, so after a reset at symbol 9 the block released symbols 8 to 11 from stale slots. Register-file banks loading on write strobes kept a cell ID committed before ``axil_rst_n``, and the commit flag stayed unknown from power-up.
     - High
     - The domain's synchronized reset, from the synchronizer's second stage without the test-mode bypass, is ORed into every gate whose registers have a reset, and the minimum reset lengths are derived again edge by edge (specification, section "Resets").
     - Further testbench, each reset alone and both together after a long wait and from a busy state, with a beat and a register access in the first cycle after each; ``make xcheck``
   * - R12-3
     - The BIST select behind a gate opened only by the registered BIST enable keeps its power-up value, so a macro stays on the BIST side and functional writes are lost, and at BIST exit it loads the old enable on the last open edge and stays 1.
     - High
     - The select and its copy one cycle later stay on a free leaf. The BIST gate opens with the select, the copy and the core reset.
     - ``make xcheck`` (every wrapper select and macro strobe known and inactive from power-up), further testbench BIST run followed by a decoded subframe
   * - R12-4
     - Release 1.1's idle was estimated at 8.6 mW, so the 40 % target came to 3.45 mW, while the port registers, the free tree that still serves them and the synchronizers put the floor at 3.4 to 3.5 mW.
     - Medium
     - The BIST port registers, which carry no functional traffic, go behind the BIST gate with unchanged access timing.
     - ``make idle-power`` on the release 1.1 layout (run 14, 6.539 mW measured) and on release 1.2
   * - R12-5
     - Nothing observes the gating: a region enable stuck high, or an OR term that the workload keeps high, changes no output of the locked testbench.
     - Medium
     - The idle script fails when any region gate or the BIST gate passes an edge in the idle window after a short drain.
     - ``make idle-power``, and ``make test-idle-power`` with one region enable tied high
   * - G-1
     - The new gate of the sequencer's fetch counters opened only when a release started or its stream took a read. A stream that filled its four words and then popped one with no read in that cycle kept its count of held words at 4, never fetched again, and the next release gave wrong elements. Its last-fetch flag also stuck at 1 and held the back end's gate open.
     - Medium
     - The fetch gate clocks only the remaining count, address and index of each stream. The count of held words and the last-fetch flag stay on the back end's clock, whose enable covers them.
     - ``workload``, further testbench runs, ``make idle-power`` (back end's gate closed after the drain)
   * - G-2
     - The BIST input and output registers, the holding registers and the ``BREAK`` clear pulse lie on port paths but sit behind gates. A gated branch that is not balanced with the free port leaves takes the 13 ps of hold margin that release 1.1 had from ``bist_din`` to the BIST write data, and the port window.
     - Medium
     - These registers are named as port registers behind gates. The clock tree builds the BIST and register-file branches to the insertion delay of the free port leaves, and hold at their inputs is repaired in the flow.
     - Sign-off ``clocks`` and ``slack`` of the release 1.2 layout, ten worst endpoints in the release record
   * - G-3
     - The wrappers drive A_REN high whenever a macro is not written, so the seven ungated macros draw 0.27 mW of clock power while the block waits (0.35 pJ and 0.32 pJ per edge in the kit's typical Liberty).
     - Low
     - A_REN is high only for a selected read, so A_MEN, A_WEN and A_REN are all low between accesses.
     - ``make idle-power`` (macro group), ``make xcheck``
   * - G-4
     - The reset term opens every gate whose registers have a reset for as long as the reset is held, so a block parked in reset draws more than release 1.1 in the same state. Only the time interpolator's valid line, the wrappers' read flags and the BIST registers, which have no reset, need edges in reset.
     - Low
     - The plan's rule stands. A copy of the RTL without the reset term on the bank and register-file gates, whose registers all have asynchronous resets, failed the locked ``registers`` run: in the testbench's simulator the synchronizer starts low, so those registers never saw a reset event or an edge and read 0 for the coefficient's reset value 16. The power of a block held in reset is stated in the integration notes.
     - Locked ``registers``, ``reset_core``, ``reset_axil``, ``reset_both``; the power held in reset is not measured
   * - G-5
     - No document gave the drain before the idle window, so the idle script could fail a correct design or hide a term that closes late.
     - Low
     - The specification gives the drain bound, and the idle script starts its window after it.
     - ``make idle-power``
   * - G-6
     - "The gated clock of a region is the clk of its modules" is wrong for the input, the output, the BIST access and the SRAM wrappers. Read literally, the input's port buffer sits on the front end's clock, which opens only once the buffer holds a beat, so the first beat after a wait is never loaded.
     - Low
     - The specification lists the modules that take both the free clock and their region's clock, and which registers use each.
     - Further testbench, first beat after 2,000 idle cycles
   * - G-7
     - The first layout of release 1.2 (run 15) failed the sign-off's crossing check. The bank gates took the reset term after the test-mode bypass, and the check followed ``rst_n`` through the bypass into 88 clock-gate latches (no flip-flop) and on to 709 registers behind them, as crossings with no entry.
     - High
     - Every gate takes the reset term from the synchronizer's second stage, without the bypass, which passed the check. In test mode the registers then leave reset from the port while a gate stays open for two more edges, which changed the holding registers in the locked ``reset_both`` run (every register read 1 after the reset), so every register behind a gate with a reset term also loads only on its own condition.
     - Sign-off ``crossings`` of run 16, locked ``reset_both`` (test mode)

Release 1.3
-----------

The plan's section on the compact outline was reviewed in the same way before
any layout at the new size: the outline, the macro stack, the pin windows,
the power grid, the densities and the budgets were recomputed against the
SRAM and cell abstracts and the released layout's scripts and figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - With bank 2 where release 1.2 puts it, the pockets above and below it shrink to 20.3 and 18.6 um between the halos, and the channel rule blocks every gap under 40 um. 97 pins of bank 1 (19 ``A_DOUT`` bits) and 104 of grid 3 then have no row in front of them, and ``A_DOUT[63]`` of bank 1 reaches its nearest legal site 240 um away, about 51 fF against the macro's 64 fF.
     - Medium
     - A gap that a macro's pin row faces stays open to placement. Where the placer pulls the read capture registers away from their pins (258 um in the first compact trial), they are fixed in front of their pins before global placement, and the farthest then sits 41 um from its pin.
     - Floorplan check (rows in front of every connected macro pin, placed read wire at most 60 um; bad inputs with the pocket blocked and a capture register moved away); ``flow/macro_read_wires.tcl`` in the own checks (routed length and capacitance of every ``A_DOUT`` net); sign-off ``electrical``
   * - R13-2
     - The compact core holds 1.43 times the cell density of release 1.0 where cells stand, with nets about 0.89 times as long, so routing demand per area rises by about a fifth. Release 1.0's tightest global-route area was already 92 % full with 4 edges over capacity, and no area is left to fall back on.
     - Medium
     - The floorplan was fixed only after six trials at the final size, judged on the congestion map, the overflow, the placed timing and the placement picture. The chosen one (C4) has south pins on Metal2 and Metal4 and reaches release 1.0's 92 %, but keeps 17 edges over capacity after global routing (8 after hold repair); that miss stands in ``signoff/pending``.
     - ``runs/compact_trials.rst``; final router violations 0 in the sign-off's ``routing``
   * - R13-3
     - The plan sent the grid words into the combiner and the bank words into the time interpolator. The grid words go through ``pair_interp`` and ``time_interp``, and the bank words through the bank multiplexer into the combiner's sample registers, so placing the interpolators toward the banks sends 4 x 28 bits across the die's height and the interpolated channel back.
     - Low
     - The plan gives the real data flow. In the compact layout the placer puts the pair interpolator above the grids, the time interpolator above it and the combiner between it and banks 1 and 2, with the read capture registers fixed at the pins.
     - Placement picture with the units marked (``runs/compact_units.png``), ten worst setup endpoints of each outline in the release record
   * - R13-4
     - Requirement 8 fixes the outline at 52 % starting utilization. The compact core starts at 65.3 %, and no outline within 80 % of the die area can meet 52 %. The floorplan check stopped testing the starting utilization once the outline was frozen, so nothing would report the departure.
     - Low
     - The compact outline is a derivative that departs from the 52 % start by design. The requirement's outline stays the default build that meets requirement 8 and every exit criterion. The README and the integration notes say so.
     - Floorplan check (reports each outline's starting utilization; holds the compact die to 2,658,400 um2 and both outlines to whole rows and sites at 1.6:1)

Release 1.4
-----------

The plan's section on the revision register by a metal-only ECO was
reviewed in the same way before the ECO was written. The register
interface, the resets, scan, the reach of the spare groups, timing, hold,
antennas and the frozen and equivalence checks were worked through concrete
cases, and the budgets were recomputed from the kit's cell and technology
LEF and its slow Liberty.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-1
     - The plan ORed the decode into the data input of the read-data flops, after their hold multiplexer. A read of ``ID`` is accepted at edge *n*, and ``s_axil_rdata`` becomes 0x53464243. The master holds ``rready`` low for two cycles while ``s_axil_araddr`` already shows 0x20 for its next read. At edge *n* + 1 bits 2 and 8 load Q OR 1, and the held response becomes 0x53464347 before the master takes it. Every register whose bit 2 or 8 reads 0 is corrupted in the same way, and a test that only reads 0x20 to 0x23 does not see it.
     - High
     - The decode enters the load side of the hold multiplexer (read select OR decode). Where synthesis merged the two, as here, each of the two bits is loaded by an O21AI whose A1 input is the inverted read-accepted term. Its A2 input takes the load side ANDed with the inverted decode, so the term acts only on an accepted read.
     - Patched testbenches: every register's response held while ``rready`` is low and ``s_axil_araddr`` shows 0x20 to 0x23, with a bad input that puts the decode after the hold (``make test-eco2-bench LAYOUT=eco2``). The ECO's change derivation refuses a change that shows while no read is accepted, with a bad input of its own (``make test-eco2-cones LAYOUT=eco2``). Sign-off ``equiv`` against the resynthesised netlist and ``rtl`` against the patched RTL.
   * - R14-2
     - The plan gave the register domain about 7 ns of setup slack. The path that the patch lengthens starts at ``s_axil_araddr`` and has 7.53 ns (17.39 − 9.6 − 0.26) to reach the read-data flops through the read select. Five or six spare gates of size 1 with 130 to 270 um of wire add roughly 1.5 to 3.5 ns at the slow corner.
     - Medium
     - The path is timed, not assumed. Its slack is reported before and after the ECO at each corner.
     - Sign-off ``slack`` and ``sdc`` (the port budgets) of each ECO configuration; the ECO path's slack before and after at each corner (``make eco2 LAYOUT=eco2``) in the release record

The frozen check compares the ECO layout only with the start that make
rebuilds, so the start is also shown equal to the release 1.3 layout of its
outline (its final DEF and netlist against those of the release 1.3 run,
``make check-start``).

Release 1.5
-----------

The plan's section on the 122.88 MHz speed grade was checked before the
grade was built: the periods, the port budgets, the scaled margins, the power
and the SRAM read path were recomputed from the slow Liberty views, and the
build and lock of the head were worked through release 1.4's ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-1
     - The plan took the SRAM read capture at about +0.83 ns at 8.138 ns from run 23's +1.39 ns. A bank bit with a 60 um read wire (15 fF) takes 6.492 ns from ``A_CLK`` to ``A_DOUT`` at the slow corner, 6.817 ns with the 5 % derate. With 0.328 ns of scan flop setup and 0.26 ns of uncertainty the slack is 0.733 ns before skew, and about 0.63 ns after the clock derates on 1.0 ns of unshared tree on each side, under the +0.75 ns target on every macro, unless the tree clocks the capture registers after their macro.
     - High
     - Every macro's capture registers are clocked at least 0.2 ns after its ``A_CLK`` at the slow corner with the derates, and the stage after them absorbs it. This flow has hung each macro's clock pin on the register tree above the clock gates of its capture registers since release 1.2 (``flow/clock_tree.tcl``), which gives the grade offsets of about 1 ns; the offset is now measured and held to 0.2 ns on every run, and every run reports each macro's read slack.
     - ``make read-offset GRADE=122m`` (each macro's offset from its worst read path, at least 0.2 ns) with its bad input, a bank clocked from its own capture registers' leaf (``make test-read-offset``); ``make path-classes``; sign-off ``slack`` and the ``setup_slack_func_slow_1p08V_125C_ns`` goal. Figures in the release record of release 1.5.
   * - R15-2
     - The plan moved ``REVISION`` into the mainline RTL and the lock. The head could then no longer rebuild release 1.4: the rebuilt start holds the ``REVISION`` gates and differs from release 1.3's netlist, and the ECO's patch is refused as already applied. Rebuilt from release 1.4's commit instead, the ECO configurations' ``lock`` check fails against the new lock, so no single clean run signs off every configuration with the lock in force.
     - Medium
     - The mainline RTL, testbenches, design description, constraints and lock stay as release 1.4 left them. The grade builds from the patched copies that ``eco/make_sources.py`` makes, with its own design description (``design_122m.json``, checked against the copies' own by ``flow/check_grade_design.py``), and the ``eco/`` patches join the lock.
     - ``make signoff`` at the head: release 1.4's start check and both ECO sign-offs and the grade's sign-off, each with ``lock`` passing (the release run of release 1.5 in ``runs/``); ``make test-grade-design GRADE=122m``.

One more fault came out of the grade's first layout (run 24). The pin placer
places the south and west pins from the netlist, so the grade, synthesized
at its own clock, got 299 pins at other places than release 1.4's layout,
and its abstract could not take release 1.4's place in the chip. The
abstract check (``make check-abstract GRADE=122m``) failed on it. The grade
now takes every signal pin from release 1.4's pin plan
(``flow/pin_plan_release14.txt``, written by ``make pin-plan GRADE=122m``
from release 1.4's final DEF), and its abstract equals release 1.4's.

Checked and found sound
-----------------------

The frame facts and element counts (3,600 per subframe, releases of 1,100,
800, 1,100 and 600), the combiner arithmetic (16 real multipliers give one
element per cycle), the memory sizes and slot rotation, the bank interleave
with its skid register, the recursion and SRAM read budgets, the port
budgets, the static IR-drop budget and the clock tree depth at a fanout of 8
were recomputed and held.

For release 1.3, the compact die (2052.00 x 1292.76 um, 79.83 % of release
1.2's) and its aspect (1.5998), the macro stack at the east edge (1227.2 of
1270.08 um), the pin pitches of the three windows (north 3.3 um, south
1.6 um, west 8.1 um), the TopMetal1 strap offset from bank 2's VDD! band,
the IR drop and current density scaled by the density, the Activ and Metal1
densities with fill, the port budgets with registers at the pins and the
workload power were recomputed and held. No failure could be shown for hold
at the fast corner, the spare cells' reach or scan shift at 25 MHz; the
compact layout's sign-off and own checks cover them.

For release 1.4, the spare gates that the patch needs (seven or eight
two-input gates and two inverters, within three groups at a pitch of
134 um), hold at the fast corner, where no path gets shorter, and antennas
without diodes were worked through and held. A gate-side Metal2 run passes
the antenna rules up to about 215 um, so a longer one needs a layer change
in the routing. The decode of the 8-bit address matches word 8 alone (0x1C
and 0x24 do not match). Resets of one domain alone, scan shift, the first
access after a reset and a read and a write of 0x20 at the same edge held
too, because the register is a constant.

For release 1.5, the periods (8.138 and 16.276 ns) and the 0.557 ns shift,
the plan's same-layout figures, the AXI4-Lite address budget (6.42 ns), the
port budgets inside the block, the scaled margins (0.75, 0.56 and 0.37 ns),
the workload and idle power (about 51.5 and 1.89 mW), hold across the 2:1
clocks and the port-register window (0.5 ns with macros) were recomputed and
held. The register clock's own paths, whether the locked testbenches take
the grade's periods, the new tree's insertion delay, the chip's clock
balancing after a swap of grades, gate-level scan, BIST and resets, and the
cell count after synthesis at the new clock were not worked through then;
the grade's sign-off and own checks measure them (release record of release
1.5).
