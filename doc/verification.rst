Verification
============

The decoder is verified at its ports by one self-checking testbench,
``tb/sfbc_decoder_tb.sv`` (top ``sfbc_decoder_tb``), written from the
specification and the interface page. It instantiates the design once as
``dut`` with its default parameters and sees nothing inside it. Expected
outputs come from the reference model. ``model/make_cases.py`` writes each
case of ``tests/cases/`` from its description in ``tests/cases/specs/``, and
the testbench reads the case files with ``$readmemh``.

Testbench
---------

``clk`` runs at the period given by ``+period_ns`` (8.695 ns when it is
missing) and ``axil_clk`` at exactly twice that, rising with every second
rising edge of ``clk``. ``scan_en`` is held at 0, and so is ``test_mode``
except in the last phase of ``reset_both``. Each run is chosen by
``+test=NAME`` and ``+seed=N``. The seed drives the testbench's
own random generator, so a run repeats exactly in any simulator.

The testbench samples every port at the rising edge of ``clk``, where it
counts handshakes and compares. The test program acts a quarter period later
and drives the register port, the resets and the BIST port, and the two
stream drivers act at the falling edge. A decision made after edge *n* is
therefore seen by the design at edge *n* + 1.

Settings follow the case's settings rows. A row gives the set that must be
committed when a given beat (symbol 0, subcarrier 0 of a subframe) is
accepted. The testbench writes the holding registers once the previous row is
committed and writes ``COMMIT`` no earlier than the edge that accepts the
previous row's beat. That row's beat is held back until the commit has taken
effect, so a late register port can slow the input but never changes the
expected stream. Where a run places a commit at a chosen edge, it waits until
the input is idle with ``s_axis_tready`` high, offers the beat and the write
for the edges it wants, and checks afterwards that they were taken there.

These checks run in every run:

=================================== ===============================================================
Check                               Rule
=================================== ===============================================================
Output stream                       Every element equals the next expected one in ``tdata``,
                                    ``tuser`` and ``tlast``. An element beyond the expected count
                                    fails, and so does a count that is short at the end.
AXI4-Stream output                  An offered element, its ``tuser`` and ``tlast`` hold until
                                    ``m_axis_tready`` is high.
Input ready                         ``s_axis_tready`` does not fall while no beat is offered.
Register reads                      Every read equals a model of the register file at the edge that
                                    accepted the address (reset values, field widths, byte strobes,
                                    RO and WO registers, unmapped addresses). ``STATUS`` is checked
                                    by each run where its value is known.
AXI4-Lite timing                    The write response comes in the cycle after the write takes
                                    effect, read data in the cycle after the address, both hold
                                    until taken, and every response is OKAY.
Reset windows                       ``s_axis_tready`` and ``m_axis_tvalid`` are low at the third to
                                    sixth edge after the first edge that samples ``rst_n`` low, and
                                    the AXI4-Lite readies and valids at the third and fourth
                                    ``axil_clk`` edge after the first that samples ``axil_rst_n``
                                    low. With ``test_mode`` at 1 they are low from that first edge
                                    on, for as long as the reset is sampled low, and the readies
                                    are high again at the second edge of their clock after it
                                    rises.
BIST output                         ``bist_dout`` is 0 once ``bist_en`` has been low for four
                                    edges, or ``rst_n`` high for six.
Settings rows                       Each row's ``COMMIT`` takes effect before its beat is accepted
                                    and not before the previous row's beat.
Watchdog                            Each run has a cycle limit, and a stream that makes no progress
                                    for 4,000 cycles fails.
=================================== ===============================================================

Runs
----

The runs are listed in ``design.json``. Each prints its cycle count as
``FIGURE cycles N`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

============================== ================================================================= ===================
Run                            What it checks                                                    Covers
============================== ================================================================= ===================
``workload``                   Three whole subframes and one more symbol 0, every block          Releases, Settings,
                               allocated, all three modulations, settings changed every          DR-1, DR-2, DR-4,
                               subframe. Input back to back, output always ready. The commit     DR-11
                               for the second subframe lands in the cycle after the first
                               symbol 0, the next two in the cycle before their symbol 0.
                               Prints the throughput figures.
``backpressure``               Two subframes at full input rate with ``m_axis_tready`` random    Memories and flow
                               (70% ready) and stalls of 301 to 900 cycles, always one at the    control, Streams,
                               first release. Fails unless an offered element waited over 300    DR-3
                               cycles and the input was held back. Lane bits 15:12 and
                               ``s_axis_tlast`` are random. A holding register is written at
                               the edge that accepts the last symbol 0.
``settings``                   Partial allocation with a block at code 3, no allocation,         Settings, LLR
                               coefficients 0 and 63, v\ :sub:`shift` 3 to 5. Between each       demapper, Registers,
                               commit and its symbol 0 the holding registers get other values    DR-1, DR-2
                               and ``COMMIT`` is written without byte 0, with 0 and with bit 0
                               clear, none of which may commit. Random input gaps, 90% ready.
``fullscale``                  Samples at -2048 and 2047, innovations at their 12-bit limit,     Number formats,
                               reciprocals at 65535. Commits two ``axil_clk`` cycles after one   Settings
                               symbol 0 and two ``clk`` cycles before the next, both on
                               ``axil_clk`` edges. Lane bits 15:12 and ``s_axis_tlast`` random.
``breaks``                     A start inside a subframe, a skipped beat, a jump to symbol 0 in  Input sequence,
                               mid-symbol, subcarrier 300, a repeated beat after a reference     Settings,
                               symbol's last beat, a skip inside a reference symbol, symbol      Memories and flow
                               140. ``STATUS`` is 0 before the first subframe and 0x2 inside     control, DR-9
                               it, ``BREAK`` is set at the end, and clears only on a 1 written
                               in byte 0. Memories start random. Then the held release: a
                               break right after the last beat of symbol 4, with
                               ``m_axis_tready`` held low from inside the release of symbols 12
                               and 13 until the next symbol 0, which brings another set, has
                               been taken (at most 3,000 cycles). The decided release of
                               symbols 1 to 4 leaves after that and must keep its own set.
                               The run fails if that symbol 0 is not taken during the hold.
                               The same hold follows with ``direct_start``, where symbol 0 of
                               the next subframe comes right after the last beat of symbol 4
                               (its last pilot at subcarrier 299), with the input in step.
                               Both holds fail unless the input is then held back while that
                               symbol 0 waits for its grid slot, and unless ``BREAK``, cleared
                               inside the first subframe, is set again at the end. Last,
                               ``cut_reference``: a symbol 0 cut after one beat, a symbol 4
                               ending at its last pilot, and symbols 4 cut after one, two and
                               three beats, each followed at once by a symbol 0.
``reset_core``, seeds 1 and 2  ``rst_n`` alone for 4 cycles while the second subframe's first    Resets, DR-5, DR-9
                               release leaves, asserted on an ``axil_clk`` edge (seed 1) or
                               between two (seed 2). Elements before the reset must match the
                               workload's stream. A beat and a read of ``STATUS`` (0, so
                               ``BREAK``, set before, is cleared) come in the first cycle after
                               the reset. The registers keep their values, and a stream that
                               starts at symbol 80, subcarrier 150 then comes out bit-exact.
``reset_axil``                 ``axil_rst_n`` alone for 2 ``axil_clk`` cycles in the second       Resets, DR-5
                               subframe, with a write address offered and no data. The stream
                               stays bit-exact, a read in the first cycle after the reset and
                               all registers give reset values, ``STATUS`` reads 0x2, and the
                               next row is written and committed again.
``reset_both``                 The reset sweep below. Then both resets at their minimum lengths  Resets, DR-5, DR-9
                               in mid-traffic, first on an ``axil_clk`` edge and then between    Modes
                               two, each followed by a beat and a read in the first cycle after
                               and by reset values. Then ``test_mode`` goes to 1 for the rest of
                               the run and both resets come once more in mid-traffic, where the
                               synchronizers are bypassed (reset windows). The stream that
                               starts at symbol 80 then comes out bit-exact. Then both resets
                               together and the long resets, below.
``registers``                  Reset values, all ones and zeros, 30 random byte-strobe writes    Registers, Access
                               with address or data first, all 16 strobe patterns on each        timing, Where
                               holding register (each writing the complement of the value        requests meet
                               held), slow ``bready`` and ``rready``, a write and a read of one
                               register taken at one edge (old value), unmapped addresses one
                               address bit away from each register, ``SYNCED``, ``BREAK`` write
                               one to clear. ``BREAK`` set and cleared at one edge: reads 1 to 8
                               ``axil_clk`` edges after the break beat find the edge that sets
                               it, and a clear at each of those distances must leave it set
                               exactly where the read did not yet see it, for break beats on and
                               between ``axil_clk`` edges. No element may appear. Then the
                               register port model, below.
``bist``                       With the core in reset, writes and reads of every macro at        BIST access, DR-6
                               address 0, at each single-bit address, at 505 and 511, masked
                               writes, a write and read together, select 7, and read data from
                               edge *t* + 3 held to the next read. Then traffic with random
                               BIST requests on words 505 and 511, bit-exact with
                               ``bist_dout`` at 0, and after it those words read back
                               unchanged. Then the BIST sweep, below.
``commit_edge``                Settings differ in every subframe. The second row's commit is     Settings, Where
                               taken at the same edge as the first symbol 0, the third row's in  requests meet, DR-1
                               the cycle after the second symbol 0, and the fourth row's in the
                               cycle before its own symbol 0. Memories start random.
============================== ================================================================= ===================

Reset sweep
~~~~~~~~~~~

Three transfers cross between the clocks. The core copies the committed set
at the edge that accepts symbol 0, the register file sends the ``BREAK``
clear as a pulse of one ``axil_clk`` cycle, and the register file reads
``BREAK`` and ``SYNCED`` for ``STATUS``. The sweep at the start of
``reset_both`` asserts each reset alone for exactly its minimum length
(4 ``clk`` cycles, which is 2 ``axil_clk`` cycles) around each transfer. The
first edge that samples the reset low runs over every ``clk`` edge from six
before the transfer edge to two after it. Six edges cover the two
synchronizer stages, so both the edge at which the reset reaches its port
and the edge at which it acts pass over the transfer, in both phases of the
2:1 relation. The clear and the read sit on an ``axil_clk`` edge, where they
can only occur, and the copy under ``axil_rst_n`` is placed on one and
between two. That gives 63 trials. Each starts from a core reset with the
row of the case ``sweep_set`` committed. Before the clear and the read,
``BREAK`` is set and the input follows a subframe (``STATUS`` 0x3).

The reset windows and the other checks of every run stay on. Each trial
adds these:

============== ============ ======================================================================
Reset          Transfer     Check
============== ============ ======================================================================
``rst_n``      Every one    ``STATUS`` reads 0 in the first access after the reset. Three beats
                            from inside symbol 0 (subcarriers 1 to 3) are discarded, and
                            ``sweep_set`` then decodes bit-exact (first 100 elements).
``rst_n``      Copy         Symbol 0 is offered at the transfer edge only. It is refused there or
                            taken and then cleared, and nothing of it comes out.
``rst_n``      Clear        The write is taken at its edge and answered.
``rst_n``      Read         The read is answered with 0x3 or 0x0, nothing else. It must be 0x3
                            when taken no later than the first edge that samples ``rst_n`` low,
                            and 0x0 from the third edge after it.
``axil_rst_n`` Copy         Symbol 0 is taken at its edge. A read in the first cycle after the
                            reset gives ``STATUS`` 0x2, and every register reads its reset value.
                            The first 100 elements match ``sweep_set`` (the old set) or
                            ``sweep_reset`` (the same beats decoded with the reset values) as a
                            whole. The old set is required for a copy no later than the first
                            edge that samples the reset low, and the reset values from the
                            third ``axil_clk`` edge after the first one that samples it, where
                            the reset window starts.
``axil_rst_n`` Clear        The write stays offered until it is taken. ``BREAK`` must read 0
                            afterwards when the write was taken outside the reset, and it may read
                            1 when the write was taken while the reset was being synchronized.
``axil_rst_n`` Read         The read stays offered until it is taken. An answer must be 0x3, and
                            only a read taken during the reset may go unanswered. The next read
                            gives 0x3, because the core keeps ``BREAK`` and ``SYNCED``, and every
                            register reads its reset value.
============== ============ ======================================================================

The run also fails unless the copies took both sets, symbol 0 was both
refused and taken around ``rst_n``, and the ``STATUS`` reads around ``rst_n``
gave both values, so that each reset is seen to act on both sides of its
transfer. With seed 1 the outcomes change at these offsets of the first
sampling edge from the transfer edge:

========================================== ==========================================================
Trial                                      Outcome by offset
========================================== ==========================================================
Copy under ``axil_rst_n`` on an edge       Reset values at −6 to −4, old set from −3
Copy under ``axil_rst_n`` between edges    Reset values at −6 to −3, old set from −2
Copy under ``rst_n``                       Refused at −6 to −2, taken and cleared from −1
Clear under ``axil_rst_n``                 Taken after the reset at −6 to −4 (``BREAK`` 0), taken
                                           at the transfer edge and lost at −3 and −2 (``BREAK``
                                           1), taken and acting from −1
Read under ``axil_rst_n``                  Answered 0x3 after the reset at −6 to −4, lost at −3
                                           and −2, answered 0x3 from −1
Read under ``rst_n``                       0x0 at −6 to −2, 0x3 from −1
========================================== ==========================================================

At offsets −3 and −2 the register file takes the write or read at the very
edge at which its synchronized reset acts. The clear then never reaches the
core, and no response follows. The interface page does not state this case,
so the sweep accepts either outcome for a transfer taken while the reset is
being synchronized.

DR-7, DR-8 and DR-10 concern clock-tree balance, hold repair and the power
grid, which the routed runs and the sign-off checks cover, not the testbench.

Both resets together and long resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second part of ``reset_both`` applies both resets at their minimum
lengths around each transfer between the clocks, in 27 trials per transfer.
``rst_n`` is first sampled low from six ``clk`` edges before the transfer
edge to two after it, and ``axil_rst_n`` is driven low one ``clk`` cycle
before ``rst_n``, with it, or one cycle after. The transfers are the
``COMMIT`` write (with symbol 0 at its edge or the next), the ``BREAK`` set
and clear, and the symbol-0 settings copy on and between ``axil_clk`` edges.
The memories start random, the registers get random words with partial
strobes and a commit before each trial, and the previous stream is still
releasing when the resets come. Both ports must be not ready throughout.
The first beat and the first register access after the resets must be taken
at edge 3 (specification, section "Resets"), and a request in flight at its
own edge or at edge 3. Then ``STATUS`` must read 0x2, every register its
reset value, and 300 elements must match the reset set bit for bit; the
last stream is checked whole. In ``COMMIT`` trials the stream waits for the
write, so a commit that lands after the register reset shows in the traffic.

The third part holds each reset alone for three times its minimum in
traffic. During ``rst_n`` the register file commits the next set and reads
``STATUS`` as 0, and during ``axil_rst_n`` the beats go on and the stream
stays bit-exact. The ports are not ready throughout, and a beat, or a write
and a read, presented in the first cycle after must be taken at edge 3 and
then normally. The same follows with each reset alone at its minimum.

Register port and BIST sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second part of ``registers`` runs a model of the register port beside
the monitor, with the core idle. At every ``axil_clk`` edge it checks that
the readies stay low while a request of their channel is held, that a
request offered to an idle channel is taken at once, that ``bvalid`` and
``rvalid`` are high from the cycle after the write or read until taken, and
that every read returns the register as it stood at its accepting edge. The
run writes every register at each byte offset with all 16 strobe patterns,
reads all 256 byte addresses, clears ``BREAK`` through 0x1D to 0x1F only by
byte 0, and sends address and data up to five cycles apart in either order
with reads just before, at and after the write. It offers second and third
writes and reads while the first waits, with ``bready`` and ``rready`` low
for up to three edges, writes and reads one word at the same and at the
next edge, sends 16 writes and 16 reads back to back (each completing every
second cycle), and ends with 500 random transfers.

The second part of ``bist`` writes every word of all seven macros whole,
then with random masks from the top address down, with a select 7 write at
each address, and reads everything back, with a select 7 read giving 0 at
*t* + 3 after every fourth read. Each word then gets a masked write
followed by a read in the next cycle, or both in one cycle. Access ends once
through ``bist_en`` and once through ``rst_n``, and ``bist_dout`` must read
0 after each. Strobes sent with the core running change nothing.

The testbench has at most twelve runs, so these parts follow the first part
of their run in the same simulation, with the testbench's state cleared and
the ports idle in between.

Air interface's pace
~~~~~~~~~~~~~~~~~~~~

The locked testbench keeps the stream running, so it never lets the clock
gates of release 1.2 close. A further testbench of the same top,
``tests/pace/sfbc_decoder_pace_tb.sv``, sends the stream as the FFT does in a
modem and is run by the sign-off as ``[[extra_bench]]``, in the coverage and
mutant checks (not at a release). It was written from the specification
without the RTL. Every element is compared with the model.

================== ===============================================================================
Run                What it does
================== ===============================================================================
``pace``           The workload case, every symbol of 300 beats followed by 2,000 to 2,400
                   idle cycles with ``m_axis_tready`` high. Settings are committed in the waits.
                   Every beat must be taken at the first edge it is offered, and each release
                   must send one element per cycle.
``stops``          The ``commit_edge`` case with one stop of 2,000 to 2,600 cycles inside every
                   symbol (after subcarrier 0 of symbol 0, before subcarrier 298 or 299 of
                   reference symbols, at random elsewhere) and one before every symbol 0, with
                   a ``STATUS`` read in each (two seeds)
``core_reset``     ``rst_n`` alone at its minimum length, once after a wait of at least 2,000
                   cycles (after symbol 9, case ``resume_after_reset``) and once from a busy
                   state with random registers, output stalls and BIST noise (two seeds)
``register_reset`` ``axil_rst_n`` alone after a random commit, so the next subframe decodes
                   with the reset values (case ``register_reset``; two seeds)
``both_resets``    Both resets together after a wait and from a busy state (two seeds)
``bist_exit``      Every word of all seven macros written and read through the BIST port,
                   ``bist_en`` dropped, ``rst_n`` released with symbol 0 in the first cycle,
                   then one subframe and the next symbol 0 bit-exact; a second session ended
                   by ``rst_n`` with ``bist_en`` high, then ``sweep_set`` with BIST requests
                   that must be ignored
================== ===============================================================================

In every reset run a stream beat and a register access (a holding-register
write and a ``STATUS`` read) are presented in the first cycle after the reset
ends. They must be taken at edge 3 in a domain that was reset and at the next
edge otherwise, and every register is read afterwards. Seeds 1 and 2 swap
whether the reset starts on an ``axil_clk`` edge or between two. The ten runs
take 445,252 ``clk`` cycles and 6 to 7 s of Verilator time together.

On a copy of the RTL in which every clock gate misses its first edge after
1,900 closed edges (``tests/pace/late_wake.sh``), all runs of this testbench
failed. On the same change made to release 1.1's RTL, the locked testbench
passed all twelve runs and the six runs that this testbench had then all
failed, so it sees an enable that opens late after a wait where the locked
one cannot. The first
``SYNCED`` read after both resets is compared without that bit, because the
specification gives no latency for it.

Clock gate edges
~~~~~~~~~~~~~~~~

A gate that opens more often than its enable asks loads nothing new, so
neither testbench above can see it. A third testbench,
``tests/gates/sfbc_decoder_gates_tb.sv``, counts the edges. It binds a small
counter into every instance of the kit's clock gate cell, and each counter
files the rising edges of its gated clock under the instance's path below
``dut``, with the backslashes and spaces of an escaped name dropped. So
``u_front_gate.u_cell`` names the same gate in the RTL and in the flattened
copy that the sign-off's mutant check simulates, and a gate that the counters
do not find fails the run. The sign-off runs it as ``[[extra_bench]]``, in
the coverage and mutant checks, and every element is compared with the model.
Unlike the locked testbench and the one at the air interface's pace, which
see only the ports, this one looks inside the block: the bound counters read
the gated clocks, which no port shows. That is a departure from the rule that
a testbench drives and reads only the ports, taken only for these counts.

============= ===================================================================================
Run           What it checks
============= ===================================================================================
``gates``     The workload case symbol by symbol, each symbol's 300 beats back to back with
              ``m_axis_tready`` high. After every symbol, with the release that it closes, and
              after every commit, the block drains for 64 cycles and then waits for 256, and no
              gate may pass an edge in the wait (specification, section "Drain"). In a
              reference symbol the weight gate of each of the eight recursions passes exactly
              one edge, and none in a data symbol (section "Enables"). Each of the 13 releases
              has its first element taken 42 edges after the edge that accepts the last pilot
              of its closing symbol (section "Releases").
``test_mode`` ``test_mode`` at 1 and ``axil_rst_n`` low for its minimum, then a write presented
              in the first cycle after the reset, which is taken at the second ``axil_clk`` edge
              after it, where every register-file gate still passes the clock for its reset
              term. Each of the five holding registers gets all 16 strobe patterns, each after
              a reset of its own, and all registers are read after every write, so a lane that
              the strobe leaves out must keep its reset value.
============= ===================================================================================

The two runs take 42,418 ``clk`` cycles and about 1 s of Verilator time.

Revision register
~~~~~~~~~~~~~~~~~

Release 1.4 adds the read-only ``REVISION`` register at 0x20 (interface
page, section "Registers"), where the three testbenches above expect 0.
They stay locked, so their changes are patches that make applies to copies.
``eco/tb_main.patch`` changes ``tb/sfbc_decoder_tb.sv`` and
``tb/sfbc_decoder_tb_ports.svh``, and ``eco/tb_gates.patch`` and
``eco/tb_pace.patch`` change the gates and pace testbenches.
``eco/make_sources.py`` copies the RTL and the testbench folders to
``build/flow/eco2/src``, applies these three patches, the unit testbench's
patch below and the RTL patch ``eco/rtl_revision.patch`` there, and writes a
``design.json`` that names the copies. A patch that does not apply exactly
stops it. No run was added, and the main testbench keeps its twelve runs,
the most that the sign-off takes.

The patched main testbench expects 0x00000104 at 0x20 to 0x23 and 0 from
0x24 up, in its monitor and in its register port model, and adds these
checks:

============================ =====================================================================
Run                          Check
============================ =====================================================================
Every run                    The first access after power-up, in the first ``axil_clk`` cycle
                             after the resets, is a read of ``REVISION``. Wherever a run reads
                             all the registers together, it ends with a read of ``REVISION``,
                             whose byte address steps from 0x20 to 0x23 from one such read to
                             the next.
``reset_core``, seed 2       ``REVISION`` is the first access after ``rst_n`` in mid-traffic.
                             Seed 1 keeps ``STATUS`` first.
``reset_axil``               ``REVISION`` is the first access after ``axil_rst_n`` in
                             mid-traffic.
``reset_both``               ``REVISION`` is the first access after each of the three pairs of
                             resets in mid-traffic (on an ``axil_clk`` edge, between two, and in
                             test mode).
``registers``                ``REVISION`` from each byte address from 0x20 to 0x23 after reset.
                             0 at 0x24 to 0x34, 0x3C, 0x80 and 0xFC, and at the addresses one
                             bit away from 0x20 in bits 2 to 7 (0x24, 0x28, 0x30, 0x60 and
                             0xA0, while 0x00 reads ``ID``). All ones and all zeros written to
                             0x20 along with the other registers. Then the held-response test
                             below, and 16 writes to 0x20 to 0x23, one with each strobe
                             pattern, of all ones or random data, with address and data up to
                             two cycles apart in either order. Each is answered OKAY, and the
                             nine words from 0x00 to 0x20 must read as before.
``registers``, port model    Each address from 0x20 to 0xFF is written with random data and
                             read. 0x20 to 0x23 must read ``REVISION``, every address above
                             them 0, and the registers below 0x20 keep their values.
============================ =====================================================================

The held-response test covers finding R14-1 (design review, section
"Release 1.4"). It runs after the zeros have been written, so bits 2 and 8 of
the holding registers are clear. Each of the 64 word addresses and 0x21 to
0x23 in turn is read with ``rready`` low, and the value loaded at the
accepting edge must be the model's (``STATUS`` excepted, which the run does
not know there). For four ``axil_clk`` cycles ``s_axil_arvalid`` then stays
low while ``s_axil_araddr`` walks through 0x20 to 0x23, and for two more the
next read, of ``REVISION``, is offered. At each of these six edges
``s_axil_rvalid`` must be high and ``s_axil_rdata`` must still hold the
loaded value. Then ``rready`` rises, and the offered read must be taken and
answered with 0x00000104.

The gates testbench compares every read with 0x00000104 at 0x20 to 0x23 and
with 0 from 0x24 up. Each time it reads the registers (after each of the 80
writes of ``test_mode`` and at the end of ``gates``), it also reads
``REVISION`` and the word after it, at a byte offset that steps with each
read answered. The pace testbench expects the same map. Each of its register
reads adds one of ``REVISION`` at a stepping byte address, ahead of the read
of a random word from 0x20 to 0xFC that it already had.

``make eco2-bench LAYOUT=eco2`` runs the 24 runs of the three patched
testbenches on the patched RTL in the simulator of ``tools/tools.mk``
(``SIMULATE_RUN``), outside the sign-off, which runs the same runs through
the ECO's configuration.

The unit testbench of the register block, ``tb/unit/axil_regs_tb.sv``, is
patched by ``eco/tb_unit_regs.patch``. Its register model reads 0x00000104
at 0x20 to 0x23 and leaves every register as it was on a write there. A
directed case runs before the random traffic. ``REVISION`` is the first
access after reset, then 0x21 to 0x23, 0x24 (0) and 0x1C are read. A read
of ``ID`` is held with ``rready`` low for three cycles while
``s_axil_araddr`` shows 0x20, and ``s_axil_rdata`` must not change. All ones
are then written to 0x20 with every strobe, the response must be OKAY, and
0x20 to 0x23, the eight words from 0x00 to 0x1C and 0x24 are read again.
The random traffic must write and read word 8 at least 20 times each. The
patch also connects ``gate_reset_n``, the port for the clock gates' reset
that release 1.2 added, to ``reset_n``, which is what the reset
synchronizer gives outside test mode. The locked testbench lacks that port
and does not elaborate.

``make eco2-unit-bench LAYOUT=eco2`` runs the patched unit testbench on the
patched copy of ``axil_regs.sv`` in the simulator (``SIMULATE_RUN``, through
``tests/eco2/eco2_bench.py --unit``). It passes only when the simulator
exits 0 and the last line is ``axil_regs_tb: PASS``. The run of 20,000
cycles takes about a second and made 58 resets, 114 commits, and 564 writes
and 715 reads of word 8. On sources made without the patch it fails, since
the testbench does not elaborate.

Run 22 was the first sign-off of the ECO, on the requirement's outline with
``signoff/sfbc_decoder_eco2.toml`` and every check but the DRC and LVS
decks. Its checks gave these results, and its mutants are in section
"Mutants". The ECO of the compact outline gave the same counts, also in
run 22. Run 23, the release run, gave them again in both outlines with the
DRC and LVS decks as well, where the compact outline's RTL check left 934
compare points to the random cycles.

============== ======================================================================
Check          Run 22
============== ======================================================================
``bench``      16 of 16 items
``coverage``   99.7 % of lines and 98.8 % of branches, by the main testbench alone
``gatesim``    24 of 24
``equiv``      6 of 6, against the resynthesised netlist of the patched RTL
``rtl``        7 of 7, against the patched RTL. 938 of 29,198 compare points rest on
               20,000 random cycles, as in release 1.3.
``frozen``     12 of 12, with 0 cells added, removed, moved or resized and 20 nets
               routed again
============== ======================================================================

Figures
-------

The workload run prints two figures. For ``elements_per_kcycle`` every
release is timed from the handshake of its first element to the handshake of
the element with ``tlast``, both edges included, and the figure is
⌊1000 × elements / cycles⌋ over all releases. ``input_stall_cycles`` counts
the edges with ``s_axis_tvalid`` high and ``s_axis_tready`` low from the first
accepted beat to the last. The testbench prints both and does not judge them.

Random start state
------------------

The runs marked DR-9 and ``commit_edge`` fill all seven macros with random
words through the BIST port, seeded, before the core leaves reset, so their
bit-exact streams show that no word unwritten since the reset is used. The
testbench cannot set the design's flip-flops. Under Verilator they start from
the simulator's initial values unless it is built with ``--x-initial unique``
and run with ``+verilator+rand+reset+2``. A random flip-flop state ahead of the
first reset is covered by the four-state simulator's random two-state start of
the design and by the gate-level runs from random starts, not by the
testbench.

Not covered
-----------

- Scan shift mode in this testbench. ``scan_en`` stays at 0, because the
  chains exist only after layout, and ``test_mode`` is 1 only for the reset
  bypass in ``reset_both``. The scan shift simulation below covers shift
  mode on the stitched netlist.
- A random flip-flop state at each reset trial. The testbench cannot reach
  inside the design, so the state at a reset is the traffic state plus
  random output back-pressure, and the memories are filled at random once
  per run, not per trial.
- The effect of an unaligned ``COMMIT`` (0x19 to 0x1B) on the stream. The
  register port model writes those addresses with the core idle.
- The exactness checks of ``bvalid`` and ``rvalid`` in the register port
  model were not seen to fail on a fault of their own.
- Timing. The runs are zero-delay RTL with the kit's functional SRAM model.
- A held response (R14-1) in the gates and pace testbenches. Only the main
  testbench has the held-response test.
- The register port model's updated check of 0x20 to 0xFF was not seen to
  fail on a bad input. On each bad input that runs ``registers``, the run
  stops at 20 errors before that part starts.
- A fault of the register block that shows only after ``rst_n`` alone. No
  such fault can be made, because the core reset reaches that block only
  through the ``STATUS`` inputs. The check of ``REVISION`` after ``rst_n``
  alone is therefore seen to fail only on a wrong value
  (``value_0103.patch`` in ``reset_core``, seed 2).
- 0x24 in the pace testbench, which reads it only when its random read of an
  unmapped word lands there.
- Test mode in the unit testbench of the register block, which ties
  ``gate_reset_n`` to ``reset_n``, so the case where the two differ is not
  run. (CI's ``ci-eco2`` and the ECO steps of ``make signoff`` run
  ``eco2-unit-bench`` and ``test-eco2-unit-bench``.) The other unit
  testbenches in ``tb/unit/`` are run by no target, and may no longer
  elaborate against the RTL of release 1.2 and later, as the register
  block's did not.
- Large cones in the change derivation. ``flow/eco2_cones.py`` evaluates
  each read-data register's cones over every value of their leaves (at most
  17 here). Above 20 leaves it falls back to 12,288 sampled vectors, where a
  pass is evidence, not proof. It also passes a wrong value unless given
  ``--value``, which make sets to 0x104 (``ECO2_VALUE``).

Checks seen to fail
-------------------

Each of these faults was put into a copy of the design, and the run named
failed on it.

=============================================================== ================ ===============================
Fault                                                           Run              First failure
=============================================================== ================ ===============================
``tlast`` of buffered elements held at 0                        ``backpressure`` element compare
``COEFF`` read from the committed set                           ``registers``    register read
``COMMIT`` acting without byte 0 strobed                        ``settings``     element compare
Clear winning over set of ``BREAK`` at one edge                 ``registers``    ``BREAK`` clear at distance 1
BIST honoured with the core running                             ``bist``         ``bist_dout`` outside access
``m_axis_tvalid`` not cleared by ``rst_n``                      ``reset_core``   element compare
Pending set taking the reset allocation                         ``commit_edge``  element compare
Active set taken at every release                               ``workload``     element compare
``m_axis_tvalid`` reloaded while the element waits              ``backpressure`` AXI4-Stream rule
Buffer word written while a release owns it                     ``backpressure`` element compare
``s_axil_awready`` high in reset                                ``reset_axil``   reset window
BIST address bit 1 stuck at 0                                   ``bist``         BIST read data
Write address bit 5 ignored                                     ``registers``    register read
Byte 0 strobe of data taken before its address stuck at 1       ``registers``    register read
Release of symbols 1 to 4 taking the pending set when it starts ``breaks``       element compare, first element
instead of when it is decided                                                    of the held release
Symbol 0 not waiting for its grid slot                          ``breaks``       element compare
Committed cell ID left out of the register file reset           ``reset_both``   reset sweep, copy under
                                                                                 ``axil_rst_n`` at offset −6:
                                                                                 element 0 matches neither set
``BREAK`` not cleared by ``rst_n``                              ``reset_both``   reset sweep, read under ``rst_n``
                                                                                 at offset −6: 0x1
Core reset synchronizer not bypassed in test mode               ``reset_both``   reset window, first edge
Test mode bypassing the resets on assertion only                ``reset_both``   readies two edges after the
                                                                                 reset rises
``COEFF`` holding register written without byte 0 strobed       ``registers``    register read
Expected symbol index taken from a beat that waits at the head  ``breaks``       element compare in
                                                                                 ``direct_start``
Gold generator of the design before its fix for a start right   ``breaks``       design assertion (pilot walked
after a symbol's last pilot                                                      before its sequence) in
                                                                                 ``cut_reference``
Committed modulation and allocation cleared by the first reset  ``reset_both``   element compare after a commit
only                                                                             taken before both resets
``COMMIT`` copying modulation and allocation from shadow         ``reset_both``   element compare after a commit
registers that no reset clears                                                   taken at edge 3
Register reset synchronizer with one stage                       ``reset_both``   reset window, acceptance edge
Unaligned reads returning 0                                      ``registers``    register port model, read value
Unaligned write ignored                                          ``registers``    register port model, read value
``s_axil_arready`` high while read data waits                    ``registers``    register port model, ready
``s_axil_wready`` high while write data is held                  ``registers``    register port model, ready
Write data held from an earlier cycle not used                   ``registers``    register port model, read value
BIST read with select 7 returning bank 2                         ``bist``         BIST sweep, select 7 read
BIST word 300 written inverted                                   ``bist``         BIST sweep, read-back
Bank and register-file gates without the reset term (1.2)        ``registers``    register read: ``COEFF`` 0, not 16
Registers behind reset-term gates loading on every open edge     ``reset_both``   register read after the test-mode
(1.2)                                                                             reset: every register 1
Every clock gate missing its first edge after 1,900 closed      ``pace`` and     element compare
edges (1.2)                                                      every further
                                                                 run
=============================================================== ================ ===============================

The two faults of the reset sweep were run in copies of the design in the
four-state simulator. The copy in which ``rst_n`` leaves ``BREAK`` alone
was started from random two-state values, because the bit has no reset
there and is otherwise unknown from the start. Its first failure is a torn
``STATUS`` read (``SYNCED`` cleared, ``BREAK`` kept), and every later read
after ``rst_n`` gives 0x1.

The last fault is the generator from before the design was changed to
prepare a new symbol while it serves the old one. It shows only as the
design's own assertion: with assertions left out, every element of
``cut_reference`` still matched.

The grid slot wait is reached only after a break (specification, section
"Memories and flow control"). In the held release the input is held back at the
next symbol 0 until the release of symbols 12 and 13 has ended (274 cycles
with seed 1, and 137 in ``direct_start``). The ``backpressure`` run does not
reach it. The check that the input is held back there failed, as it must, in
a copy of the testbench that holds the output only after that release has
ended, for both holds.

The BIST read latency one cycle short and ``s_axis_tready`` withdrawn
without a beat were caught the same way on a stand-in for the design.

The faults marked 1.2 belong to the clock gating of release 1.2. The first
two are versions of the RTL that were run before the present one (design
review, G-4 and G-7). The own checks of release 1.2 fail on their own bad
inputs: the idle power check on a netlist with the front end's region
enable tied high (``make test-idle-power``), the idle window on the RTL on
two copies that each hold a region gate open (``make test-idle-rtl``), and
the four-state check on a BIST select that keeps its power-up value
(section "Four-state check").

The checks of release 1.4 have bad inputs of their own.
``tests/cases/eco2/bench_cases.txt`` lists 18 cases over 9 patches of
``rtl/axil_regs.sv``, each applied after ``eco/rtl_revision.patch``.
``make test-eco2-bench LAYOUT=eco2`` runs each case's run of a patched
testbench on its copy in the simulator. A case passes only when that run
fails and its log holds the text that the case's line gives, and each did.

=============================================== ============================= ==============================
Fault (patch in ``tests/cases/eco2/``)          Run                           Failure
=============================================== ============================= ==============================
Read select of release 1.3, 0 at 0x20           ``workload``                  ``REVISION`` reads 0 in the
(``no_revision``)                                                             first access after power-up
Decode ORed in after the hold mux (R14-1,       ``registers``                 Held read of ``ID`` gives
``decode_after_hold``)                                                        0x53464347
Value 0x103 (``value_0103``)                    ``registers``                 ``REVISION`` at 0x23 after
                                                                              reset, the read offered while
                                                                              a response waits, and
                                                                              ``REVISION`` read with the
                                                                              other registers
Value 0x103 (``value_0103``)                    ``reset_core``, seed 2        First access after ``rst_n``
                                                                              in mid-traffic
Value 0x004 (``value_0004``)                    ``test_mode`` (gates),        Read value 0x00000004
                                                ``register_reset`` (pace)
Address bits 1:0 decoded, so that only 0x20     ``registers``, ``test_mode``  0 at 0x21
reads ``REVISION`` (``byte_decoded``)           (gates)
Address bits 1:0 decoded (``byte_decoded``)     ``register_reset`` (pace)     0 at 0x23
Address bits 7:3 decoded alone, so that 0x24    ``registers``                 Read of 0x24, and the held
to 0x27 read ``REVISION`` (``alias_0x24``)                                    read of 0x24 loading
                                                                              0x00000104
Address bits 7:3 decoded alone (``alias_0x24``) ``test_mode`` (gates)         Read of 0x24
A write to 0x20 also writing ``COEFF``          ``registers``                 ``COEFF`` (0x08) changed by a
(``write_hits_coeff``)                                                        write to ``REVISION``
``REVISION`` only after the first write since   ``registers``                 ``REVISION`` reads 0 in the
the register reset (``revision_after_write``)                                 first access after power-up
``REVISION`` only after the first read since    ``reset_axil``,               ``REVISION`` reads 0 in the
the register reset (``revision_after_read``)    ``reset_both``                first access after
                                                                              ``axil_rst_n`` and after both
                                                                              resets in mid-traffic
=============================================== ============================= ==============================

``make test-eco2-unit-bench LAYOUT=eco2`` runs the patched unit testbench
of the register block on nine of these patches, each applied to a copy of
the patched ``axil_regs.sv``. ``tests/cases/eco2/unit_cases.txt`` gives the
text that each failure must print, and each failed with it.

================================================ ===================================================
Patch in ``tests/cases/eco2/``                   Failure
================================================ ===================================================
``no_revision``, ``revision_after_write``,       REVISION at 0x20 in the first access after reset:
``revision_after_read``                          expected 0x00000104, seen 0x00000000
``value_0103``                                   The same read, seen 0x00000103
``value_0004``                                   The same read, seen 0x00000004
``byte_decoded``                                 REVISION at 0x21 after reset: expected 0x00000104,
                                                 seen 0x00000000
``alias_0x24``                                   0x24 after reset: expected 0x00000000, seen
                                                 0x00000104
``decode_after_hold``                            held read of 0x00 while araddr shows 0x20: rvalid 1
                                                 rdata 0x53464347
``write_hits_coeff``                             0x08 after a write to 0x20: expected 0x00000010,
                                                 seen 0x0000003f
================================================ ===================================================

The change derivation ``flow/eco2_cones.py`` compares the next-state cones
of the read-data registers in the base and the patched synthesis, and passes
only a change that is the old function ORed with the decode of one word
address and the address handshake. ``make test-eco2-cones LAYOUT=eco2``
applies ``tests/cases/eco2/cones_after_hold.patch`` after the RTL patch,
which ORs the decode in after the hold mux, synthesizes that copy and runs
the script on it. The script must fail at ``u_axil_regs.s_axil_rdata[2]``
with "changes outside the decode of word 8 with the handshake".
``tests/cases/eco2/cones_default_arm.patch``, which gives every unlisted
word the value of ``REVISION``, is a second bad input of the script, and
no make target runs it.

The ECO's fill must leave the frozen layers alone.
``make test-eco2-fill LAYOUT=eco2`` adds a Metal5 wire, 0.2 um wide and
60 um long at the middle of the die, to a copy of the ECO's unfilled layout
(``tests/cases/fill/make_frozen_change.py``), and the fill refuses it with
"frozen layer Metal5 differs from the base layout".

``make check-start LAYOUT=eco2`` compares the rebuilt base layout's final
DEF and netlist with the hashes of release 1.3 in
``runs/release_1_3_layouts.sha256``. ``make test-check-start LAYOUT=eco2``
moves the first ROW of a copy of that DEF, and the check must report the
DEF as differing and the netlist as matching.

Mutants
-------

The sign-off's mutant check changes one bit of the design at a time and runs
all twelve runs on each change. A mutant that survived got a test where an
input can show it: a reset bypass in test mode (``reset_both``), every strobe
pattern on every holding register (``registers``), and the symbol 0 that
follows a release's closing beat at once and waits for its grid slot
(``direct_start`` in ``breaks``). In the last run of the check, 29 of the 30
mutants drawn over all modules and 18 of the 20 drawn in control logic were
caught. The three survivors change nothing that any input can show at the
ports, for the reasons below.

- The coefficient register of a smoother recursion (``sample_weight`` in
  ``smoother_recursion``) loading in every cycle instead of with pilot 0.
  Its input comes from the pilot register of the pilot extraction, which
  changes only at a pilot, and all pilots of one walk carry the same
  coefficient, cut reference symbols included. A recursion uses the weight
  only at pilots 1 to 49 of its port, and pilot 0 of the same walk comes
  before them, so the register holds the walk's coefficient either way.
- ``stream_advance`` of the release sequencer stepped in the first cycle of a
  pair as well as in the second. It then differs only in the second cycle,
  where ``issue_first`` is low, so the changed ``pop`` goes into
  ``control_pop`` with ``control_valid`` low, which the frequency
  interpolation ignores. The pair that follows sees the value written at
  the end of the pair, which is the same.
- ``recip_done`` pulsing after every block's reciprocal instead of after
  block 24. A release can then start before the last reciprocals of its
  closing symbol are stored, but it begins with a data symbol and reaches
  block *b* no earlier than 12 *b* cycles after it starts, while block 24 is
  stored 16 cycles after the closing symbol's last beat leaves the input
  buffer. Every element is the same, and every release starts 9 cycles
  earlier in the workload. The specification does not fix the time from the
  deciding beat to the first element, so no check at the ports can tell the
  two apart.

Copies of the design with the first two changes gave the same port values in
every cycle of all twelve runs. The copy with the third gave the same
elements in every run and only moved the release starts.

Release 1.2
~~~~~~~~~~~

With the clock gating of release 1.2 the check draws from the new enables
too, and the further testbench (section "Air interface's pace") counts
beside the locked one. In the CI run of commit 2d25509, 27 of the 30 mutants
drawn over all modules and 17 of the 20 drawn in control logic were caught.
The survivors:

- ``setup_stage != '0`` stuck at 1 in the CRS generator's activity term, and
  ``phase != 4'd0`` inverted in the pair interpolator's activity term. Both
  keep a region gate open where no register of the region loads, which no
  output shows. ``make test-idle-rtl`` (in CI) runs the idle window on a
  copy of the RTL with each of them and fails at the region clock that they
  hold open (``front_clk``, ``back_clk``), while the RTL passes.
- The weight gate of a smoother recursion opened in every cycle
  (``u_weight_gate.enable`` stuck at 1). It is the same weight register as
  release 1.1's first survivor above, now loaded through its gate, and it
  holds the walk's coefficient either way. Its gate lies below the front
  end's gate, so it costs nothing while the block waits, and no check sees
  the power it costs while the block works.
- ``write_strobe[0]`` stuck at 1 in the coefficient register's own load
  condition. That condition repeats the enable of the register's gate, which
  keeps the real strobe, so the register still loads only on a write with
  the strobe set. The two differ only at an edge that the gate passes for
  its reset term, in the two edges after a register reset in test mode, and
  no write can complete that early.
- ``pair_phase`` and ``noise_block == 5'd24``, the second and third survivors
  of release 1.1 above.

Release 1.3
~~~~~~~~~~~

Each survivor of release 1.2 now has a check that the mutant run counts,
in the testbench of section "Clock gate edges", or a proof that no input can
show it. In the sign-off run on the RTL of release 1.2 with the three
testbenches (``--only lock,design,bench,coverage,mutants``, same draw), all
30 mutants drawn over all modules and 19 of the 20 drawn in control logic
were caught. Each check also failed on a copy of the RTL with its mutant
alone.

===== ============================================ ============= ===================================
No.   Mutant                                       Run           First failure
===== ============================================ ============= ===================================
15    ``setup_stage != '0`` stuck at 1 in the CRS  ``gates``     ``u_front_gate`` passes 256 of 256
      generator's activity term                                  edges in the first wait
17    ``u_link_1_i.u_weight_gate.enable`` stuck    ``gates``     316 edges in symbol 0, where the
      at 1                                                       enable gives one
25    ``write_strobe[0]`` stuck at 1 in the        ``test_mode`` ``COEFF`` reads 0x11 after a write
      coefficient register's load condition                      without byte 0, not 0x10
98    ``phase != 4'd0`` inverted in the pair       ``gates``     ``u_back_gate`` passes 256 of 256
      interpolator's activity term                               edges in the first wait
108   ``noise_block == 5'd24`` stuck at 1 in       ``gates``     The release closed by symbol 4
      ``recip_done``                                             starts 33 cycles after the last
                                                                 pilot, not 42
===== ============================================ ============= ===================================

The reason given above for the coefficient register was wrong. In test mode
the register file leaves reset from its port, so ``s_axil_awready`` is high
at the second ``axil_clk`` edge after the reset, and a write presented in the
first cycle is taken there. The coefficient gate still passes that edge for
its reset term, and only the load condition keeps the strobe.

For ``recip_done`` the specification now says when a release starts
(section "Releases"): once its grid slots are complete and the reciprocal set
of its closing symbol is stored. That has its first element taken 42 edges
after the edge that accepts the closing symbol's last pilot when the back end
waits, a figure that the chip can plan on. The mutant starts each release as soon as the grid slots
are complete, 9 cycles before the last reciprocal. Its elements stay right
only because a release reaches block *b* no earlier than 12 *b* cycles after
it starts.

``stream_advance`` stepped in the first cycle of a pair (93) stays a
survivor, because it changes no output in any cycle. ``make mutant-proofs``
proves that for each patch in ``tests/cases/mutants/unseen/``. The script
``tests/mutants/prove_unseen.tcl`` puts the patched copy of the module beside
the module itself in ``tests/mutants/release_sequencer_miter.sv``, both on the
same free inputs, clock and resets, from a start of zeros as in the
sign-off's own proof, with ``scan_en`` at 0. Every output must match in every
cycle, except ``control_pop``, which is compared only where ``control_valid``
is high, because ``pair_interp`` reads it only through ``control_valid``. The
design's own assertions on its inputs are left out, so the proof holds for
any input. The clock gates are modelled as the kit's cell, a latch open while
the clock is low. SymbiYosys proves it by k-induction on z3, with every
register of the two copies asserted equal except ``stream_advance`` in the
second cycle of a pair or outside a run and ``control_pop`` while
``control_valid`` is low. Where that fails, pdr decides on the outputs alone.
The proof of 93 took 40 s. ``make test-mutant-proofs`` runs the script on
``tests/cases/mutants/seen/stream_delta_first_cycle.patch``, in which the
pair's place between two pilots also moves in the first cycle. The induction
fails there, and pdr found a differing output 19 steps (10 ``clk`` cycles)
from the start, after about three minutes. Neither target runs in CI;
``make signoff`` runs both.

Release 1.4
~~~~~~~~~~~

The check ran on the patched RTL with the three patched testbenches
(section "Revision register"). In run 22 it set aside 11 mutants by rule and
drew others in their place. The main testbench alone caught 86.7 % of the 30
mutants drawn over all modules and 85.0 % of the 20 drawn in control logic,
and with the further testbenches 30 of the 30 and 19 of the 20 were caught.
The one survivor is 93, ``u_sequencer.pair_phase`` stuck at 1 in line 580
of ``release_sequencer.sv``, in the logic of ``u_sequencer.stream_advance``.
It is the ``stream_advance`` mutant of release 1.3 above, which
``make mutant-proofs`` proves on the unpatched RTL to change no output. The
patches leave ``release_sequencer.sv`` as it is, so the proof holds for the
patched RTL too.

Release 1.5
~~~~~~~~~~~

The 122.88 MHz grade runs release 1.4's patched RTL and testbenches at its
own periods: the sign-off adds ``+period_ns=8.138`` to every run of the main
testbench and of the two further testbenches, from the grade's design
description, and each run prints it (``run workload seed 1, clk period
8.138 ns``, ``run bist_exit seed 1, clk period 8.138 ns, minimum resets 4 clk
and 2 axil_clk cycles``). The testbenches generate ``axil_clk`` from ``clk``
at half its rate, so the register clock runs at 16.276 ns. The gate-level
runs of the sign-off take the same plusargs, and the idle testbench runs
the final netlist at the design description's period (``make idle-power
GRADE=122m``). Coverage and mutants are those of release 1.4's patched
sources at the new period: 99.7 % of lines and 98.8 % of branches, 30 of 30
and 19 of 20 mutants (runs 24 and 26), the survivor being release 1.4's
(93, ``u_sequencer.pair_phase`` stuck at 1, in run 24's log).

The grade's own checks, each seen to fail on its bad input in make signoff:

================================ ============================================ ==========================================
Check                            What it holds                                Bad input
================================ ============================================ ==========================================
``make test-grade-design``       The grade's design description equals the    ``tests/cases/grade/design_stale.json``:
(``flow/check_grade_design.py``) patched sources' own but for its clocks      a source left out and the core clock at
                                 (8.138 and 16.276 ns) and constraints        8.695 ns; both faults must be reported
``make check-abstract``          The grade's abstract LEF equals release      ``tests/cases/abstract/make_moved_pin.py``:
(``flow/compare_abstracts.py``)  1.4's in the requirement's outline: size,    one pin moved by 0.48 um; exactly that
                                 origin, every pin's name, direction, use,    one difference must be reported
                                 layer and rectangle
``make read-offset``             Every macro's capture registers clocked at   ``tests/cases/read_offset/macro_on_leaf.tcl``:
(``flow/path_classes.tcl``)      least 0.2 ns after its ``A_CLK`` at the      the first bank clocked from its own
                                 slow corner with the derates (R15-1)         capture registers' leaf; it must fail there
``make fill-timing``             With the grade's targets: +0.37 ns with      ``tests/cases/fill/target_uncertainty_122m.tcl``:
                                 25 % more capacitance, +0.56 ns with         0.55 ns more setup uncertainty, positive
                                 grounded fill                                but under the target
================================ ============================================ ==========================================

The path classes (``make path-classes GRADE=122m``) fail when a class finds
no path, but hold no slack to a target; the sign-off's ``slack`` and
``goals`` do that.

Four-state check
----------------

``tests/xcheck/sfbc_decoder_xcheck_tb.sv`` is a short testbench of its own,
run by ``make xcheck`` in the four-state simulator. The design starts with
every flip-flop, latch and memory word unknown, while the inputs are known
from time zero. Both resets are low from the start for exactly their minimum
lengths, 4 ``clk`` and 2 ``axil_clk`` cycles. A register write, a commit and a
read follow, then one subframe and the next symbol 0 of the workload case
with ``m_axis_tready`` low in one cycle of five. The run takes 6,574 ``clk``
cycles and about a second.

From the second edge of its own clock after the first edge that samples its
reset low, each domain's control outputs are checked at every rising edge of
``clk``. An unknown or floating bit fails the run.

============ ==========================================================================================
Domain       Outputs
============ ==========================================================================================
``clk``      ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``bist_dout``, ``scan_out``
``axil_clk`` ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
============ ==========================================================================================

That edge is the first at which the reset has acted, because the two
synchronizer stages start unknown and have no reset of their own. The run
also fails when no element with ``tlast`` comes out or the stream is not
through in 12,000 cycles, and it passes only when the simulator exits 0 and
the last line is ``XCHECK PASS``.

The check also watches the seven SRAM macros with ``bist_en`` low. At every
checked edge each wrapper's BIST select and the macro's own BIST pins must
be known and 0, and A_MEN, A_WEN and A_REN must be known. From the reset to
the first beat, and from 200 edges after the last element, A_MEN, A_WEN and
A_REN must also be 0 (335 edges), so that a waiting macro draws no clock
power. On release 1.1's RTL this part failed as it should: every macro held
A_REN high while idle. A copy of the RTL whose BIST select goes through a
register without reset that loads only while ``bist_en`` is high
(``tests/cases/xcheck/held_select.py``, finding R12-3) failed with the select
unknown at all seven macros from edge 3. On the RTL of release 1.2 the
whole check passes.

A copy of the design in which the register file's held write address
(``address_held``) has no reset failed as it must. ``s_axil_awready`` was
unknown from ``clk`` edge 11, ``s_axil_wready`` and ``s_axil_bvalid`` from edge 13,
and the first register write never completed.

The check starts both resets together from time zero and in one phase of the
2:1 relation only. Random two-state starts are otherwise left to the
gate-level runs of sign-off, with one exception. The ``reset_both`` run,
reset sweep included, passed in the four-state simulator with the design
started from random two-state values, for two seeds of that start (11 with
``+seed=1`` and 12 with ``+seed=2``), in about 25 s each. Its sweep outcomes
were the same as in Verilator.

Scan shift simulation
---------------------

``make scan-sim`` loads the scan-stitched netlist of the layout flow (written
by its placement stage, so after ``make place`` or ``make ci-flow``) with the
kit's cell models and functional SRAM models into
``tests/scan/sfbc_decoder_scan_tb.sv``. Both clocks run at the shift period of
40 ns, ``test_mode`` and ``scan_en`` are 1, and both resets are held high at
their ports, which test mode takes past the synchronizers. The length of
each chain is taken from the stitching's report (``scan_chains.txt`` in the
flow's build folder) and passed to the testbench.

Every chain gets the same pattern: 256 alternating bits starting with a 1,
then a single 1 followed by as many zeros as the longest chain has flops.
Each ``scan_out`` bit is read at the falling edge and must equal the bit
shifted in exactly its chain's length earlier, for the whole pattern. A chain
one flop longer or shorter moves the single 1, a broken link gives unknown
bits, and an inverting link flips the pattern, so each of these fails. The
flops start unknown, and their contents leave the chain before the first
compared bit.

=============== ============ =========== ==================================
Chains          Clock        Flops       Result
=============== ============ =========== ==================================
0 to 7          ``clk``      1,115 or    1,373 bits delivered by each
                             1,116
8               ``axil_clk`` 264         1,373 bits delivered
=============== ============ =========== ==================================

These are the figures on the stitched netlist of the current RTL (9,185 scan
flops, all of them in the report's chains). The run takes 2,490 shifts and
about two seconds.

Three bad inputs failed as they must. With one flop's scan input left open
in a copy of the netlist, all 1,373 bits of chain 6 were wrong. With one flop
of chain 6 bypassed, 257 bits were wrong (the alternating bits and the single
1). With the report giving chain 8 one flop more than it has, 257 bits of
chain 8 were wrong.

The simulation has no cell delays, so it shows the connections of the chains
but not the shift timing, which the sign-off's timing checks cover in shift
mode. Capture is not simulated. The routed netlist can be given in place of
the placed one (``SCAN_NETLIST``).

Running
-------

Sign-off runs every entry of ``design.json`` in Verilator
(``signoff run signoff/sfbc_decoder.toml --only design,bench``). The twelve
runs take 307,288 ``clk`` cycles and about 6 s of simulation together, of
which ``reset_both`` takes 96,952 cycles (78,556 of them in the reset sweep)
and ``breaks`` 47,558. The same runs
go through the four-state simulator from the project root with the RTL of
``design.json``, the testbench, the kit's SRAM models with ``FUNCTIONAL``
defined and the kit's standard-cell models, through ``SIMULATE`` of
tools/tools.mk.

``make xcheck`` and ``make scan-sim`` run the four-state check and the scan
shift simulation and write their logs to ``build/sim`` (``SIM_BUILD``). Both
fail unless their testbench prints its pass line last. ``XCHECK_RTL_DIR``
runs the four-state check on a copy of the RTL with the same file names, and
``SCAN_NETLIST`` and ``SCAN_CHAINS`` give the scan simulation another netlist
and report.

``ci-eco2``, the 14th step of ``make ci``, runs the sign-off's function
checks (``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``) on the
patched sources of release 1.4 (``make eco2-function LAYOUT=eco2``), then
``test-eco2-bench``, ``eco2-unit-bench``, ``test-eco2-unit-bench`` and
``test-eco2-cones``. ``ci-grade``, the 15th and last, takes the 122.88 MHz
grade through placement with its design description's check, the floorplan
check and its bad inputs, the CI gate and the early sign-off.
