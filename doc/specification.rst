SFBC receive decoder specification
==================================

The decoder takes the FFT output of a two-antenna LTE receiver at 5 MHz
bandwidth, estimates the four transmit-receive channels from the
cell-specific reference signals, undoes the two-port space-frequency block
code (Alamouti) on every pair of data subcarriers, and sends six 6-bit
max-log LLRs per resource element to the rate dematcher. It is one flat hard
macro, ``sfbc_decoder``, in IHP SG13G2 with seven single-port SRAM macros,
closed at 115 MHz at the slow corner, and in a second speed grade at
122.88 MHz (section "Speed grade 122.88 MHz").

This page fixes every format and rule, and the reference model in model/
follows it bit for bit. Ports and registers are in the interface page. The
floorplan and clock plan are in the floorplan page.

Frame structure
---------------

A subframe has 14 OFDM symbols of 300 subcarriers, which are 25 resource
blocks (RB) of 12 subcarriers. The input carries a symbol index *n* from 0 to
139 through the radio frame and a subcarrier index *k* from 0 to 299. From
the index we take:

============================ ==================================
Quantity                     Definition
============================ ==================================
Symbol in the subframe *l*   *n* mod 14
Slot number *ns*             *n* div 7 (0 to 19)
Symbol in the slot           *n* mod 7
Resource block *b*           *k* div 12
============================ ==================================

Reference symbols are *l* = 0, 4, 7 and 11. Symbol *l* = 0 also carries the
control region, which this block does not demap. The data symbols are
*l* = 1 to 13, of which 4, 7 and 11 are reference symbols whose remaining
subcarriers carry data.

Reference signals
~~~~~~~~~~~~~~~~~

Both transmit ports send reference signals in every reference symbol, on
disjoint subcarriers. With v\ :sub:`shift` = cell ID mod 6, the pilot *m*
(0 to 49) of port *p* lies at subcarrier 6\ *m* + *o*\ :sub:`p`, with the
offset

=============== ================================ ================================
Port            *l* = 0 or 7                     *l* = 4 or 11
=============== ================================ ================================
0               v\ :sub:`shift` mod 6            (v\ :sub:`shift` + 3) mod 6
1               (v\ :sub:`shift` + 3) mod 6      v\ :sub:`shift` mod 6
=============== ================================ ================================

as in 3GPP TS 36.211, section 6.10.1.2. In a reference symbol the subcarriers
with *k* mod 3 = v\ :sub:`shift` mod 3 are reference positions of one port or
the other, and the rest carry data.

The reference value of pilot *m* is given by two bits of the Gold sequence
*c* of 3GPP TS 36.211, section 7.2, with N\ :sub:`C` = 1600 and

   c\ :sub:`init` = 2\ :sup:`10` (7 (*ns* + 1) + *ls* + 1)(2 N\ :sub:`ID` + 1) + 2 N\ :sub:`ID` + 1

where *ls* is the symbol in the slot (0 or 4) and N\ :sub:`ID` is the cell ID.
The two bits are *c*\ (2\ *m*\ ') and *c*\ (2\ *m*\ ' + 1) with
*m*\ ' = *m* + 85, so the first pilot uses *c*\ (170). Both ports use the same
sequence. We write the signs as *s*\ :sub:`0` = 1 − 2 *c*\ (2\ *m*\ ') and
*s*\ :sub:`1` = 1 − 2 *c*\ (2\ *m*\ ' + 1).

Number formats
--------------

All values are two's complement integers. ``>>`` is an arithmetic shift
right, which rounds towards minus infinity. sat\ :sub:`N` (*x*) clips *x*
to the range of an *N*-bit signed integer.

========================= ======= ==============================================
Value                     Bits    Meaning
========================= ======= ==============================================
Input sample *y*          12 s    Each of I and Q, per antenna
Pilot estimate *x*        14 s    Least-squares estimate, I and Q
Smoothed pilot *z*        14 s    Recursion state, stored in the channel grid
Innovation *e*            12 s    sat\ :sub:`12` (*x* − *z*\ :sub:`prev`), I and Q
Block noise *N*           27 u    Sum of 16 squared innovations
Reciprocal *R*            16 u    Per block and reference symbol
Channel estimate *h*      14 s    After frequency and time interpolation
Combined symbol *s*       16 s    After scaling, I and Q
Gain *G*                  17 u    After scaling
Threshold *T1*, *T2*      17 u
LLR                       6 s     −31 to +31
========================= ======= ==============================================

With 12-bit inputs the estimates stay within ±4096, so the clips of *s* and
*G* are never reached, but they are part of the definition and the RTL keeps
them. The smoother's 14-bit saturation can never act for any 14-bit *x* and
*z*, because the new value lies between *z*\ :sub:`m−1` and *x*\ :sub:`m`
(0 ≤ *a* ≤ 63). The RTL therefore has no clip in the loop, and its result is
the saturated value by construction.

Channel estimation
------------------

Least-squares estimate
~~~~~~~~~~~~~~~~~~~~~~

For pilot *m* of port *p* received on antenna *j* with sample
*y* = *y*\ :sub:`I` + j *y*\ :sub:`Q`, the estimate of link (*p*, *j*) is
*x* = *y* (*s*\ :sub:`0` − j *s*\ :sub:`1`), that is

   *x*\ :sub:`I` = *s*\ :sub:`0` *y*\ :sub:`I` + *s*\ :sub:`1` *y*\ :sub:`Q`

   *x*\ :sub:`Q` = *s*\ :sub:`0` *y*\ :sub:`Q` − *s*\ :sub:`1` *y*\ :sub:`I`

which is √2 times the channel and fits 14 bits without clipping. The four
links are numbered *L* = 2\ *p* + *j*.

Frequency smoother
~~~~~~~~~~~~~~~~~~

Each link runs one recursion along its 50 pilots in each reference symbol,
separately on I and Q, with the coefficient *a* (0 to 63):

   *z*\ :sub:`0` = *x*\ :sub:`0`

   *z*\ :sub:`m` = sat\ :sub:`14` (*z*\ :sub:`m−1` + ((*a* (*x*\ :sub:`m` − *z*\ :sub:`m−1`) + 32) >> 6)),  *m* = 1 to 49

The recursion is computed exactly in this order, so the rounding is part of
the definition. The 50 values *z*\ :sub:`m` of each link are stored for the
reference symbol (one grid slot).

Noise estimate
~~~~~~~~~~~~~~

The innovation of pilot *m* is *e*\ :sub:`m` = sat\ :sub:`12` (*x*\ :sub:`m` −
*z*\ :sub:`m−1`) on I and Q for *m* ≥ 1, and 0 for *m* = 0. Resource block
*b* holds pilots 2\ *b* and 2\ *b* + 1 of each link, so its noise power is the
sum over the four links and both pilots

   *N*\ :sub:`b` = Σ (*e*\ :sub:`I`\ :sup:`2` + *e*\ :sub:`Q`\ :sup:`2`)

and its reciprocal is

   *R*\ :sub:`b` = min(⌊2\ :sup:`20` / ((*N*\ :sub:`b` >> 8) + 1)⌋, 65535)

Each reference symbol has its own 25 reciprocals, kept with its grid slot.

Pairs
~~~~~

Data subcarriers are paired in frequency order inside each resource block.
In a symbol that is not a reference symbol the pairs are (2\ *i*, 2\ *i* + 1),
six per block. In a reference symbol the eight data subcarriers of a block
(those with *k* mod 3 ≠ v\ :sub:`shift` mod 3, using that symbol's own cell ID)
are taken in order and paired, four pairs per block. A pair is (*k*\ :sub:`0`,
*k*\ :sub:`1`) with *k*\ :sub:`0` < *k*\ :sub:`1`, and its centre in half
subcarriers is *c* = *k*\ :sub:`0` + *k*\ :sub:`1`.

Interpolation in frequency
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a pair with centre *c*, link (*p*, *j*) and one stored reference symbol
with offset *o*\ :sub:`p`, let *u* = *c* − 2 *o*\ :sub:`p`. Then

- for *u* ≤ 0, *f* = *z*\ :sub:`0`
- otherwise *m* = *u* div 12 and Δ = *u* mod 12, and for *m* ≥ 49,
  *f* = *z*\ :sub:`49`
- otherwise *f* = *z*\ :sub:`m` + ((*W*\ :sub:`Δ` (*z*\ :sub:`m+1` − *z*\ :sub:`m`) + 32) >> 6)

with the weights *W*\ :sub:`Δ` = round(64 Δ / 12):

=== === === === === === === === === === === ===
Δ   0   1   2   3   4   5   6   7   8   9   10  11
*W* 0   5   11  16  21  27  32  37  43  48  53  59
=== === === === === === === === === === === ===

I and Q are interpolated separately. The result lies between two stored
values, so it needs no clipping.

Interpolation in time
~~~~~~~~~~~~~~~~~~~~~

A data symbol *l* lies between the reference symbol before it, *A*, and the
one after it, *B* (symbols 12 and 13 use symbol 0 of the next subframe, taken
as *l* = 14). With *f*\ :sub:`A` and *f*\ :sub:`B` from the two stored
reference symbols,

   *h* = *f*\ :sub:`A` + ((*V* (*f*\ :sub:`B` − *f*\ :sub:`A`) + 32) >> 6)

with *V* = round(64 (*l* − *l*\ :sub:`A`) / (*l*\ :sub:`B` − *l*\ :sub:`A`)):

======================= ===== ===== ===== =====
*l*                     *V*
======================= ===== ===== ===== =====
1, 2, 3, 4              16    32    48    64
5, 6, 7                 21    43    64
8, 9, 10, 11            16    32    48    64
12, 13                  21    43
======================= ===== ===== ===== =====

A reference symbol's own data uses *V* = 64, which gives *h* = *f*\ :sub:`B`.

Pair combiner
-------------

For a pair, let *r*\ :sub:`0j` and *r*\ :sub:`1j` be the samples of antenna
*j* at *k*\ :sub:`0` and *k*\ :sub:`1`, and *h*\ :sub:`pj` the channel
estimate of link (*p*, *j*) for the pair. The combiner forms, exactly,

   *S*\ :sub:`0` = Σ\ :sub:`j` (conj(*h*\ :sub:`0j`) *r*\ :sub:`0j` + *h*\ :sub:`1j` conj(*r*\ :sub:`1j`))

   *S*\ :sub:`1` = Σ\ :sub:`j` (conj(*h*\ :sub:`0j`) *r*\ :sub:`1j` − *h*\ :sub:`1j` conj(*r*\ :sub:`0j`))

   *G*\ :sub:`full` = Σ\ :sub:`j` (\|*h*\ :sub:`0j`\|\ :sup:`2` + \|*h*\ :sub:`1j`\|\ :sup:`2`)

and scales them to the demapper's widths:

   *s* = sat\ :sub:`16` (*S* >> 12) on I and Q,  *G* = min(*G*\ :sub:`full` >> 12, 131071)

*S*\ :sub:`0` belongs to the element at *k*\ :sub:`0` and *S*\ :sub:`1` to the
element at *k*\ :sub:`1`. Both elements of a pair use the same *G*. With the
estimate at √2 times the channel, *s* is *G* / 2 times the transmitted symbol
before scaling.

LLR demapper
------------

Each element is demapped with its block's modulation code, the gain *G* of
its pair and the reciprocal *R* of its block in the reference symbol that
closes its release (*B*). The constellations and bit order are those of 3GPP
TS 36.211, section 7.1, so I carries bits 0, 2, 4 and Q carries bits 1, 3, 5,
and a positive LLR favours a bit of 0.

Thresholds:

========= ========================== ==================
Code      Modulation                 Thresholds
========= ========================== ==================
0         QPSK                       none
1         16QAM                      *T1* = (*G* × 324) >> 10
2         64QAM                      *T1* = (*G* × 158) >> 10, *T2* = 2 *T1*
3         reserved                   the block is treated as not allocated
========= ========================== ==================

With the exact products *P*\ :sub:`I` = *s*\ :sub:`I` *R*, *P*\ :sub:`Q` =
*s*\ :sub:`Q` *R*, *U*\ :sub:`1` = *T1* *R* and *U*\ :sub:`2` = *T2* *R*, the
raw values are

- QPSK: *L*\ :sub:`0` = *P*\ :sub:`I`, *L*\ :sub:`1` = *P*\ :sub:`Q`, and
  *L*\ :sub:`2` to *L*\ :sub:`5` = 0.
- 16QAM: as QPSK, and *L*\ :sub:`2` = *U*\ :sub:`1` − abs(*P*\ :sub:`I`),
  *L*\ :sub:`3` = *U*\ :sub:`1` − abs(*P*\ :sub:`Q`), *L*\ :sub:`4` =
  *L*\ :sub:`5` = 0.
- 64QAM: as QPSK, and *L*\ :sub:`2` = *U*\ :sub:`2` − abs(*P*\ :sub:`I`),
  *L*\ :sub:`3` = *U*\ :sub:`2` − abs(*P*\ :sub:`Q`),
  *L*\ :sub:`4` = *U*\ :sub:`1` − abs(*U*\ :sub:`2` − abs(*P*\ :sub:`I`)),
  *L*\ :sub:`5` = *U*\ :sub:`1` − abs(*U*\ :sub:`2` − abs(*P*\ :sub:`Q`)).

and each LLR is rounded to nearest with ties away from zero and clipped:

   LLR\ :sub:`i` = clip(sign(*L*\ :sub:`i`) ⌊(abs(*L*\ :sub:`i`) + 2\ :sup:`13`) / 2\ :sup:`14`\ ⌋, −31, 31)

These are the usual piecewise-linear max-log forms. Because *R* is not
negative, scaling before the thresholds gives exactly the same result as
scaling after them.

Releases
--------

A data symbol can be decoded only when the next reference symbol has been
smoothed. The data that one reference symbol frees is a release: the data
symbols since the previous reference symbol, and the reference symbol's own
data.

=================== ===================== ============= ====================
Closing symbol *B*  Data symbols          Elements      Reference symbols
=================== ===================== ============= ====================
4                   1, 2, 3, 4            1,100         0 and 4
7                   5, 6, 7               800           4 and 7
11                  8, 9, 10, 11          1,100         7 and 11
0 (next subframe)   12, 13                600           11 and 0
=================== ===================== ============= ====================

A release is decided when the last beat of its closing reference symbol is
accepted. It goes ahead if its opening reference symbol and every one of its
data symbols were received completely since the last reset or break.
Otherwise it is dropped and its buffer words and grid slot are freed. A
decided release is never cancelled by a later break.

Only a release closed by symbol 0 can be dropped, because the closing beat
of symbols 4, 7 and 11 is accepted only in sequence after the subframe's own
symbol 0.

Releases run one at a time in the order in which they were decided. Inside a
release the elements leave in symbol order, then subcarrier order, with the
two elements of a pair in the order *k*\ :sub:`0`, *k*\ :sub:`1`. Elements of
blocks that are not allocated, or whose modulation code is 3, are not sent.
Each element carries the index *n* of its own symbol and its subcarrier in
``m_axis_tuser``. ``m_axis_tlast`` marks the last element sent by a release. A release that
sends nothing gives no ``tlast``.

A release walks every data position of its symbols, allocated or not, so it
takes the same number of cycles whatever the allocation, and it frees every
buffer word as it passes it (the reference positions of a reference symbol
are passed over without a cycle). With every block allocated and
``m_axis_tready`` high, a release sends one element in every cycle from its
first element to its last.

A decided release starts once no other release runs, both of its grid slots
hold all their words, and the reciprocal set of its closing symbol is
stored, so that it never reads a reciprocal that its own symbol has not yet
given. The reciprocal of block 24 comes last. With the back end waiting,
``m_axis_tready`` high and the closing symbol's beats back to back from its
last pilot on, if that last pilot is accepted at edge *E*, the element at
walk position *i* (the release's data positions in order, from subcarrier 0
of its first data symbol) is taken at edge *E* + 42 + *i*, if its block is
sent. The last pilot is at subcarrier 294 plus the larger offset, so 297,
298 or 299 for v\ :sub:`shift` mod 3 = 0, 1 or 2. For example, with
v\ :sub:`shift` = 0 the last pilot comes two beats before the closing beat,
so the first element is taken 40 edges after the edge that accepts the
closing beat.

Input sequence
--------------

The input expects the index to advance by one subcarrier per beat, from 299
to subcarrier 0 of the next symbol, and from symbol 139 to symbol 0. A beat
whose index is not the expected one, or is out of range (*k* > 299 or
*n* > 139), is a break. A break sets the sticky ``BREAK`` status bit.

After a reset or a break the input accepts and discards beats until a beat
with *l* = 0 and *k* = 0 arrives. That beat starts a subframe. A break beat
that itself has *l* = 0 and *k* = 0 starts a subframe at once. An
out-of-range beat never starts a subframe, even where *n* mod 14 = 0 (for
example *n* = 140, *k* = 0). While the input discards, no beat is a break, so
beats before the first symbol 0, subcarrier 0 after a reset leave ``BREAK``
alone.

Symbol 0 is used for its pilots only. Symbols 1 to 13 are stored in the
symbol buffer, all 300 subcarriers, and reference symbols also feed the
channel estimator.

Settings
--------

Cell IDs 504 to 511 are not used by the standard. They are taken as
written, in c\ :sub:`init` and in v\ :sub:`shift`.

Software writes the holding registers and then the ``COMMIT`` register,
which copies all of them into the committed set in one edge. The accepting
edge of every beat that starts a subframe (section "Input sequence") does
two things:

- the front end copies the committed cell ID and coefficient, which it then
  uses for the pilots and the smoother of the whole subframe, and
- the committed set is copied whole into a pending set.

A release of symbols 1 to 4 takes a copy of the pending set when it is
decided, and that copy becomes the active set of the back end when the
release starts. Every other release uses the active set as it is. The copy
at the decision matters after a break: the input then discards beats without
storing them, so it can reach the next symbol 0, and overwrite the pending
set, while the decided release still waits behind output back-pressure. So
every element is decoded with the set committed before symbol 0 of its own
subframe, whatever the input and output timing, and symbols 12 and 13 use
their own subframe's set although they leave after the next symbol 0. A
commit whose write is accepted at the same edge as symbol 0, subcarrier 0 is
not seen by that subframe. The cell ID that decides reference positions when
a release pairs a reference symbol's data is that symbol's own, kept with its
grid slot.

One such copy is enough, because a second release of symbols 1 to 4 cannot
be decided before the first one starts. Its four data symbols need four of
the five buffer slots, and the first release holds four slots until it runs
and passes them, so the input waits at the second symbol of the new subframe
at the latest.

Memories and flow control
-------------------------

=================== ===== ============ ============================================
Store               Count Macro        Contents
=================== ===== ============ ============================================
Channel grid        4     512 × 32     Link *L*: slot *g* (0 to 2) at words 50 *g*
                                       to 50 *g* + 49, word *m* = {4'b0, *z*\ :sub:`Q`, *z*\ :sub:`I`}
Symbol buffer       3     512 × 64     Slot *s* (0 to 4), subcarrier *k* in bank
                                       *k* mod 3 at word 100 *s* + *k* div 3, word
                                       = {16'b0, *y*\ :sub:`Q1`, *y*\ :sub:`I1`, *y*\ :sub:`Q0`, *y*\ :sub:`I0`}
=================== ===== ============ ============================================

A reference symbol takes the next grid slot in turn, and a stored symbol the
next buffer slot in turn, starting from slot 0 after ``rst_n``. A buffer
write may enter a word only after the release that owns the word has passed
it, and the smoother may start a reference symbol's slot only after the last
release that uses the slot has ended. Either wait lowers ``s_axis_tready``. With ``m_axis_tready`` high and
beats back to back in an unbroken sequence, the input is never held back.
After a break, a symbol 0 that starts a subframe may wait for its grid slot
until the releases decided before the break have ended.

Each stored reference symbol keeps the pilot offsets and v\ :sub:`shift` of
the cell ID that was copied for its own subframe. Interpolation in frequency
uses these offsets, and the pairing of its own data uses this
v\ :sub:`shift`. This matters for symbol 0 of the next subframe, which
closes the release of symbols 12 and 13 with its own cell ID.

The grid and buffer words of the design are not readable through the
registers. The BIST port reads and writes them while the core is in reset.

Resets
------

Both resets pass through a two-stage synchronizer of their own clock, so
they assert and release on clock edges, with the clocks running. In test
mode the synchronizers are bypassed from their ports.

=============== ======================================================= ================
Reset           Effect                                                  Minimum length
=============== ======================================================= ================
``rst_n``       Clears the whole core domain: input sequence (to        4 ``clk`` cycles
                discard), buffer and grid occupancy, queued and running
                releases, the output stream (``m_axis_tvalid`` low),
                the front-end copy, the pending and active sets and
                the ``BREAK`` bit. ``s_axis_tready`` is low while the
                reset is applied. Registers keep their values.
``axil_rst_n``  Clears the register file: holding registers, the        2 ``axil_clk``
                committed set and the AXI4-Lite handshakes. The core    cycles
                keeps its copies and carries on.
=============== ======================================================= ================

The minimum covers the synchronizer and one whole cycle of the slower clock,
so that a pulse between the domains is cleared on both sides. Memory
contents are not cleared. After ``rst_n`` the design never reads a grid or
buffer word that was not written since.

A reset held longer than its minimum has the same effect, and the ports of
its domain stay not ready for as long as it is applied. If the reset port
is first seen high at edge 0 of its clock, the synchronizer releases the
domain after edge 1 and the ready outputs rise after edge 2. A transfer
presented in the first cycle after a reset ends therefore waits with its
valid high and is accepted at edge 3. It is then taken normally. A stream beat taken that way
is discarded unless it is symbol 0, subcarrier 0 of a subframe (section
"Input sequence").

Both resets may be applied together, in either order and with any overlap,
also while a commit or the settings copy at symbol 0 is under way. The block
then comes out exactly as after power-up: every register at its reset
value, the committed set at its reset values (Interface, section
"Registers"), and the input discarding. The settings
copy at symbol 0 takes the committed set as it stands at one ``clk`` edge,
so it is always a whole set: the set from before a commit, the set after
it, or the reset values. A commit whose write completed before the register
reset reached the register file is lost with the rest of that set.

Reset edges with clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock gate whose registers have a reset takes the reset of its domain
into its enable, straight from the second stage of the synchronizer, without
the test-mode bypass (section "Clock gating"). The gates therefore open at
the edge after the one at which the asynchronous resets act, and stay open
until the domain is released. For ``rst_n`` at its minimum, sampled low at
``clk`` edges −4 to −1 and high from edge 0:

====== ====================================================================
Edge   Core domain
====== ====================================================================
−4     First synchronizer stage low
−3     Second stage low. The asynchronous resets act after this edge, and
       the reset term opens every core gate from the next edge on.
−2     First edge through every gate. The registers without a reset load
       from cleared registers in front of them: the time interpolator's
       valid line (first stage), the SRAM wrappers' read flags, and the
       BIST strobes, macro selects, read tracking and ``bist_dout``.
−1     Second edge through every gate. The time interpolator's valid line
       is clear.
0      First stage high.
1      Second stage high. Last edge with the reset term, so every gate is
       still open. The domain is released after this edge.
2      Each gate opens on its own enable only. The ready outputs rise after
       this edge, as without gating.
====== ====================================================================

The deepest register without a reset, the two-stage valid line of the time
interpolator, needs two edges through the back end's gate, and the minimum
reset gives four. The BIST gate and the SRAM wrappers need one. So the
minimum stays at 4 ``clk`` cycles, which the synchronizer and one whole
``axil_clk`` cycle set as before.

For ``axil_rst_n`` sampled low at ``axil_clk`` edges −2 and −1, the register
file is in reset after edge −1 and released after edge 1, and its gates are
open at edges 0 and 1 through their reset term. Every register behind them
has an asynchronous reset, and the handshake registers sit on free leaves.
The minimum stays at 2 ``axil_clk`` cycles.

In test mode the registers take each reset straight from its port, while
the gates' reset term still comes through the synchronizer, so a gate can
stay open for two edges after a register reset has ended. Every register
behind a gate with a reset term therefore also loads only on its own load
condition, so such an edge leaves it as it is.

Clock gating
------------

At the air interface's pace the block works about 4 % of the time, so its
clock is stopped wherever there is no work. Between the root of the core
clock and any flip-flop there are at most two gates. Near the root, one gate
per region and one for the BIST registers stop a whole part of the block.
Below them, the bank gates of each unit open only for the registers that
load. Every gate is a ``clock_gate`` (``sg13g2_slgcp_1``) with ``scan_en``
as its test enable, so every gate passes the clock in shift mode.

Regions
~~~~~~~

=================== ==========================================================
Gate (top level)    Registers behind it
=================== ==========================================================
``u_front_gate``    ``axis_input`` except its port registers and settings
                    copy (index check and sequence state, read pointer of
                    the port buffer, ``BREAK``, buffer write request, pilot
                    beats, release decision), ``pilot_extract`` with
                    ``crs_generator``, ``freq_smoother`` with its eight
                    recursions and the reciprocal store, ``noise_estimator``
``u_memory_gate``   ``channel_grid`` (write queues, macro input registers,
                    slot tables, read return) and ``symbol_buffer`` (skid
                    register, macro input registers, read pipeline, bank
                    multiplexer, pair register), with the read capture
                    registers of all seven SRAM wrappers
``u_back_gate``     ``release_sequencer``, ``pair_interp``, ``time_interp``,
                    ``pair_combiner``, ``llr_demapper``, and ``llr_output``
                    except its port registers (output buffer with its
                    pointers and count, credit return)
``u_bist_gate``     ``bist_access`` except the select and its copy: strobes,
                    macro selects, address, write data, mask, read tracking
                    and ``bist_dout``
=================== ==========================================================

The gated clock of a region is the ``clk`` of its modules, and their bank
gates hang below it as the second level. Four modules take the free core
clock as well, for the registers that must load without warning:

================= ===================================== ============================
Module            On the free clock                     On the gated clock
================= ===================================== ============================
``axis_input``    Port buffer, its pointers and count,  Everything else (front end)
                  ``s_axis_tready``, settings gate
``llr_output``    ``m_axis_*`` port registers           Output buffer, pointers,
                                                        count, credit (back end)
``bist_access``   ``active`` and ``active_last``        Everything else (BIST gate)
SRAM wrappers     The macro's ``A_CLK``                 Capture registers (memory
                                                        side, then the capture gate)
================= ===================================== ============================

The SRAM macros thus take the ungated core clock, and their capture
registers sit behind the memory side's gate and the wrapper's own capture
gate.

The register file has one level of gates on ``axil_clk``: one for each byte
lane of each holding register (14 in all), one for the committed set and one
for the pulse that clears ``BREAK``. A lane's gate opens on the write that
completes on its register with the lane's strobe set, the committed set's on
a commit, and the clear pulse's while the pulse is to be raised or dropped.
These enables come from the AXI4-Lite inputs through the write decode, which
the registers' hold multiplexers used in release 1.1.

Enables
~~~~~~~

A gate must be open at every edge at which a flip-flop behind it loads. We
therefore form the enable of each region gate as the OR of the enables of
all bank gates in the region and the load conditions of all flip-flops that
sit on the region's clock directly. Every term is a register output, or a
comparison of register outputs in the same cycle, and the OR goes straight
to the gate's latch with no further register. R\ :sub:`core` is the core
reset, high while the second stage of ``u_core_reset`` holds the domain in
reset. Names are those of the RTL, below the instance named first.

Front end, E\ :sub:`front` = R\ :sub:`core` OR any of:

=============================================== =============================================
Term                                            Work it stands for
=============================================== =============================================
``u_input``: ``count`` ≠ 0                      A beat in the port buffer, the valid of the
                                                stage that feeds the region
``u_axil_regs``: ``break_clear``                A ``BREAK`` clear from the register file
``u_input``: ``break_clear_last``,              ``BREAK`` being cleared or set
``break_event``, ``break_set_last``
``u_input``: ``write_valid``                    A buffer write that waits for the memory side
``u_input``: ``pilot_valid``, ``pilot_start``,  A pilot beat, a new grid slot or a release
``reference_start``, ``release_valid``          decision, to be taken and cleared
``u_pilots``: ``delay_valid`` ≠ 0,              Pilot delay line, sequence generator setup,
``pilot_valid``, ``u_crs.setup_stage`` ≠ 0      estimates
``u_smoother``: ``grid_write_valid``,           A grid write request, a finished reciprocal
``recip_done``                                  set
``u_noise``: ``beat_valid``, ``square_valid``,  Block sums and the reciprocal division
``block_done``, ``dividing``, ``out_valid``
=============================================== =============================================

Memory side, E\ :sub:`memory` = R\ :sub:`core` OR any of:

=============================================== =============================================
Term                                            Work it stands for
=============================================== =============================================
``u_smoother``: ``grid_write_valid``            The smoother's write request
``u_input``: ``write_valid``                    The input's buffer write request
``u_input``: ``reference_start``                Slot table entry of a new grid slot
``u_sequencer``: ``grid_read_valid`` (either    The sequencer's grid read requests, formed
port)                                           from its state and fetch counters
``u_sequencer``: ``buffer_read_valid``          The sequencer's buffer read request
``u_grid``, each port: ``queue_count`` ≠ 0,     Queued writes, macro access, a slot's last
``macro_select``, ``macro_write``,              write being reported, words on their way back
``written_next``, ``written``,
``return_valid_delay`` ≠ 0, ``return_valid``
``u_buffer``: ``skid_valid``, each bank's       A held write, macro access, reads in the
``macro_select`` and ``macro_write``,           capture and bank multiplexer stages
``read_valid_delay`` ≠ 0, ``select_valid``
Each SRAM wrapper: ``read_issued``, and a read  A word to capture at the macro pins
at the macro inputs (A_MEN with A_REN)
=============================================== =============================================

Back end, E\ :sub:`back` = R\ :sub:`core` OR any of:

=============================================== =============================================
Term                                            Work it stands for
=============================================== =============================================
``u_input``: ``release_valid``,                 A decided release, a grid slot and
``reference_start``                             reciprocal set started again
``u_smoother``: ``recip_done``                  A finished reciprocal set
``u_grid``: ``written`` (either port),          A finished grid slot, returned grid words
``return_valid`` (either port)
``u_buffer``: ``select_valid`` and              A pair of samples for the combiner
``select_second`` (``pair_valid``)
``u_sequencer``: ``queue_count`` ≠ 0,           A release pending or running
``state`` ≠ IDLE
``u_sequencer``: ``fetch_last`` ≠ 0,            Fetch, read and tag pipelines of the
``read_issued``, ``buffer_read_valid``,         sequencer
``control_valid``, ``tag_valid`` ≠ 0
``u_pair_interp``: ``phase`` ≠ 0,               The datapath stages
``u_time_interp``: ``valid_pipe`` ≠ 0,
``u_combiner``: ``pair_stage`` ≠ 0,
``u_demapper``: ``valid_pipe`` ≠ 0
``u_output``: ``count`` ≠ 0,                    Elements in the output buffer or at the port,
``m_axis_tvalid``, ``credit_return`` ≠ 0        and credits on their way back
=============================================== =============================================

``m_axis_tvalid`` is a port register on a free leaf, and it is a term
because the handshake that takes its element returns a credit through the
back end.

Each term covers one group of loads. A bank gate's enable is formed from the
same valids, for example ``u_request_gate`` in the input opens on a stored
beat, which needs a beat in the port buffer. The coefficient register of each
recursion has a bank gate of its own (``u_weight_gate``), which opens only at
pilot 0 of the recursion's port, so it passes exactly one edge in each
reference symbol and none in a data symbol or a wait. A flip-flop on the
region clock loads when its next value differs from its present one. For a valid flag
that happens when the stage before it is valid or the flag itself is set,
so both are terms, and a counter or pointer changes only on the push or pop
that such a valid qualifies. Data registers that move with a valid line
stage by stage (tags, bank numbers, ``read_second``, the reported grid slot,
the reciprocal set number) are clocked at the same edges as their valid, so
they hold the value of release 1.1 whenever their valid is set. With the
valid low their value can differ from release 1.1, and no logic reads it
then.

For example, when the input has been idle and a beat is accepted at edge
*t*, ``count`` is 1 after edge *t*, so E\ :sub:`front` is high in the next
cycle and the index check takes the beat at edge *t* + 1, as in release 1.1.
Its buffer write request raises E\ :sub:`memory` in the cycle before the
write enters the macro's input registers.

The settings copy of the input (front-end cell ID, shift and coefficient,
pending and earlier sets) is loaded at the edge that accepts symbol 0,
subcarrier 0, and no register announces that edge. Its bank gate
``u_settings_gate`` therefore hangs directly below the root, opened by the
accepting handshake (``s_axis_tvalid``, ``s_axis_tready`` and the index in
``s_axis_tuser``), as in release 1.1, or R\ :sub:`core`.

Besides the bank gates of release 1.1, the following registers that used to
load on free leaves get bank gates of their own below their region:

============================================= =================================================
Registers                                     Bank gate enable
============================================= =================================================
Input sequence state and port buffer read     A beat leaves the port buffer (``fire``), or
pointer                                       R\ :sub:`core`
Grid slot tables, one gate per slot           ``reference_start`` for that slot, or
                                              R\ :sub:`core`
Sequencer release registers (type, symbols,   A release starts, or R\ :sub:`core`
slots, reciprocal set, count)
Sequencer fetch position (words still to      A release starts or that stream takes a read,
fetch, address, index), one gate per port     or R\ :sub:`core`
and stream
============================================= =================================================

The count of words that each stream holds and its last-fetch flag also
change when ``pair_interp`` pops a word, with no read in that cycle, so
they stay on the back end's clock, where ``state`` ≠ IDLE covers them.

BIST gate
~~~~~~~~~

``bist_en`` is registered with the core reset into the select ``active``
(interface page, section "BIST access"), and ``active`` is copied one cycle
later into ``active_last``. Both sit on free leaves, so the select is known
from the first edges of the first core reset and falls at the first edge
after access ends. The BIST gate opens on

   E\ :sub:`bist` = ``active`` OR ``active_last`` OR R\ :sub:`core`

BIST access is honoured only while the core is in reset, so the gate is then
open through R\ :sub:`core` and the access timing of release 1.1 holds.
When access ends by the release of the core reset, ``active`` keeps the gate
open for one more edge, at which the strobes, macro selects, read tracking
and ``bist_dout`` load 0, and ``active_last`` for one edge after that. The
gate then closes with all of them at 0. The address, data and mask
registers keep their last values, which no macro takes while ``active`` is
low.

Ungated registers
~~~~~~~~~~~~~~~~~

These registers load on free leaves of the clock trees:

================= ================================================================ ======
Module            Registers                                                        Bits
================= ================================================================ ======
``axis_input``    Port buffer (two entries of 48 sample and 17 index bits), its    136
                  write pointer, fill count and count of subframe starts, and
                  ``s_axis_tready``
``llr_output``    ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,            55
                  ``m_axis_tvalid``
``axil_regs``     ``awready``, ``wready``, ``bvalid``, ``arready``, ``rvalid``,    81
                  held address and data flags, held address, data and strobe,
                  ``rdata``
``bist_access``   The select ``active`` and its copy ``active_last``               2
``reset_sync``    Both stages of each synchronizer                                 4
================= ================================================================ ======

The port registers load through a hold multiplexer and stay on free leaves,
so that they sit within the window around the mean clock arrival at which
the port budgets are timed. Some registers on port paths carry no traffic
while the block waits and sit behind gates: the BIST input registers and
``bist_dout`` behind the BIST gate, and the holding registers and the
``BREAK`` clear pulse behind the register file's gates. The clock trees give
these gated branches the insertion delay of the free port leaves, so that
they meet the same window, and hold at their inputs is repaired in the
layout. The count of subframe starts belongs to the port
buffer, since it rises at the accepting edge. The enables themselves are
combinational, and ``active_last`` is the only register added for them. The
seven SRAM macros take the ungated core clock. Outside BIST, each wrapper
holds A_MEN, A_WEN and A_REN low while its macro has no access, so a waiting
macro draws no clock power.

Reset terms
~~~~~~~~~~~

Every gate whose registers have a reset takes its domain's reset into its
enable: the three region gates, the BIST gate, the input's settings and
sequence gates, the grid's slot gates, the sequencer's release,
decided-set, active-set and fetch gates, and every register-file gate. The
term is the second stage of the domain's synchronizer, without the
test-mode bypass, because the sign-off's crossing check follows the
bypass from the reset port into the gates' latches. The registers with a
reset take it asynchronously, and in a simulation whose synchronizer
starts low the reset term also gives them an edge at which they load their
reset values. The registers without a reset behind the region and BIST
gates are loaded from reset values while the reset lasts (section
"Resets"). The bank gates of registers without a reset keep the enables of
release 1.1. A block held in reset draws the clock power of every region,
which the integration notes give.

Drain
~~~~~

With ``m_axis_tready`` high, every region gate and the BIST gate are closed
from 64 ``clk`` cycles after the later of the last accepted beat and the
last element of the last release, and stay closed until the next beat, the
next register write that raises a term, or a reset. The longest tails are
the noise estimator's division after the last beat of a reference symbol
(about 19 cycles) and the datapath after a release's last read (about 18
cycles). The idle power check starts its window 64 cycles after the last
element.

Wake-up
~~~~~~~

``s_axis_tready`` is a port register on a free leaf and is formed exactly
as in release 1.1, so no wake-up ever lowers it. Every region enable holds
the valid of each stage that feeds the region, so each step from the
accepted beat to the release decision, the start of the release and its
first element loads at the same edge as in release 1.1. The first release
after a wait therefore starts on the same cycle, and the block's outputs
are those of release 1.1 cycle for cycle.

Modes
-----

=========== ============== ================== =========================================
Mode        ``clk``        ``axil_clk``       Inputs
=========== ============== ================== =========================================
``func``    115 MHz        57.5 MHz           ``scan_en`` = 0, ``test_mode`` = 0
``shift``   25 MHz         25 MHz             ``scan_en`` = 1, ``test_mode`` = 1
=========== ============== ================== =========================================

The 122.88 MHz grade runs ``func`` at 122.88 MHz and 61.44 MHz and ``shift``
at 25 MHz (section "Speed grade 122.88 MHz").

Every flip-flop is a scan flip-flop. The clock is gated in regions and in
register banks (section "Clock gating"), with ``scan_en`` as the test enable
of every gate, so each gate passes the clock in shift mode. The registers at
the stream and register ports load through a hold multiplexer and sit on
ungated clock leaves, so that they stay within the window around the mean
clock arrival at which the port budgets are timed.

Size
----

The requirements estimated about 32,000 standard cells and the plan about
37,000 at ``COMBINER_MULTS`` = 16. Synthesis of the full design at the slow
corner (``make synth`` at commit cbdcf57) counts 55,240 logic cells without
buffers and ties, 9,192 of them registers, with 912,806 um\ :sup:`2` of
standard cells beside 769,187 um\ :sup:`2` of macros. The planned size is
therefore about 55,000 logic cells, inside the specification's 64,000. The
combiner is the largest unit, as planned, and its 16 multipliers are needed
for one element per cycle, so the width stays.

======================= ======= =============================================
Unit                    Cells   Contents
======================= ======= =============================================
``u_combiner``          15,365  16 real multipliers, 4 squarers, sums
``u_pair_interp``       7,548   Bracketing words and 16 weighted differences
``u_demapper``          5,739   Four 16 x 16 products, thresholds, rounding
``u_smoother``          5,296   Eight recursions, reciprocal store
``u_time_interp``       4,215   Eight weighted differences
``u_sequencer``         3,392   Release queue, walk, settings, credits
``u_noise``             2,724   Block sums and the reciprocal divider
``u_output``            2,392   Output buffer of 22 places
``u_grid``              1,858   Four grid wrappers, write queues, arbitration
``u_pilots``            1,695   Gold generator, least-squares estimates
``u_buffer``            1,495   Three bank wrappers, skid, occupancy
``u_input``             1,519   Port registers, index check, slot tracking
``u_axil_regs``         944     AXI4-Lite slave and registers
``u_bist``              581     BIST registers and read multiplexer
Top and synchronizers   478
======================= ======= =============================================

The unit counts come from a second synthesis that keeps the module
boundaries (55,241 cells in all, one more than the flat build).

With the clock gating of release 1.2, synthesis at commit ba4a02d (run 17)
counts 56,548 logic cells, 9,194 registers and 202 clock gates (173 before),
with 914,913 um\ :sup:`2` of standard cells. The region enables, the gates
and the load conditions that the registers behind a reset term keep (section
"Resets") add about 700 cells to release 1.1's 55,813.

Freeze
------

The RTL and the outline are frozen from the commit that writes this section.
The outline is a core of 2275.20 x 1425.06 um inside a die of
2295.36 x 1447.74 um (aspect 1.597, 51.9 % starting utilization with the
synthesized cells at commit d608945), set in ``flow/settings.tcl``. A later
change of the RTL needs a reason from a report, a review finding or a failing
test, and is recorded with it.

Release 1.2 changed the RTL for the clock gating of section "Clock gating"
and froze it again at commit 9e1e1bf, with the same outline.

Release 1.3 keeps that RTL and this outline, which stays the default build
and the one that meets requirement 8. It adds a second, compact outline for
chips that need the area: a core of 2031.84 x 1270.08 um inside a die of
2052.00 x 1292.76 um (79.8 % of the die area, aspect 1.600), which starts at
65.3 % utilization. It departs from the requirement's 52 % start by design,
since no outline within 80 % of the die area can start at 52 %. The floorplan
page, section "Compact outline", derives it.

Release 1.4 keeps the frozen RTL and both outlines. Its one change, the
``REVISION`` register, is a patch of a copy of the RTL that a metal-only
ECO puts into the release 1.3 layout of each outline (section "Revision
register"). The streams, resets, access timing, BIST and scan are those of
release 1.3.

Revision register
-----------------

``REVISION`` (interface page, section "Registers") names the release of the
RTL, that is of the register map and the block's behaviour, with the major
number in bits 15:8 and the minor number in bits 7:0, so that software can
tell a metal-only stepping from the layout before it. Every layout built from
one RTL shares its value: release 1.4's two outlines and the 122.88 MHz grade
of release 1.5, which is built from release 1.4's RTL, all read 0x0000_0104.
The chip tells the speed grades apart by its own identification and clock
plan, not by this register. In the RTL it is a constant of the register block
(``REVISION`` = 0x0000_0104 in ``axil_regs`` for release 1.4), which the read select returns
at word 8 (address bits 7:2 equal to 8). Like every register value it
enters the read-data register through the load side of that register's
hold multiplexer, at the edge that accepts the address. The decode must
never act on the flip-flop's data input after the hold multiplexer, because
a response held while ``rready`` is low would then change whenever
``s_axil_araddr`` shows 0x20 to 0x23 (design review, R14-1).

The release 1.4 layout gets the register by a metal-only ECO on the release
1.3 layout. Only the nets that the change touches were routed again, and no
cell was added, removed, moved or resized. The decode of word 8 and the two
bits that read 1 (bits 2 and 8) are made of spare gates. The new wires are
routed on Metal1 to Metal3. Via3 and Metal4 change too, because a few of the
nets that the patch touches lose their old Metal4 wires. Via4 and every layer
above, and every base layer, keep their masks.

A later metal-only stepping changes the value in the same way. The next
release number goes into the RTL patch, and synthesis of the patched RTL
shows which read-data bits change. A bit that goes from 0 to 1 is an OR of
the word's decode into that bit's load side, which one spare MUX2 does. A
bit that goes from 1 to 0 needs a gate of another kind on that bit, also
taken from the spares. The spare gates that are still free near the
register block take those bits. The decode of word 8 that release 1.4 built
(net ``eco2_decode_n``, active low) can be used again, so each bit that
goes from 0 to 1 needs one spare MUX2.

Release 1.5 keeps release 1.4's RTL, the locked RTL with the ``REVISION``
patch, unchanged, and lays it out again for a faster clock in the
requirement's outline (section "Speed grade 122.88 MHz").

Speed grade 122.88 MHz
----------------------

The modem's baseband runs from multiples of 30.72 MHz. The grade of release
1.5 takes 4 x 30.72 = 122.88 MHz on ``clk`` directly, with ``axil_clk`` at
61.44 MHz, and decodes a subframe in about 29 us instead of 31 us. The
115 MHz parts stay as released.

=========================== ======================= =======================
Item                        115 MHz parts           122.88 MHz grade
=========================== ======================= =======================
``clk`` period              8.695 ns                8.138 ns
``axil_clk`` period         17.39 ns                16.276 ns
Scan shift                  25 MHz on both          25 MHz on both
Setup uncertainty           0.26 ns                 0.26 ns
Hold uncertainty            0.05 ns                 0.05 ns
Timing derates              5 % early and late      5 % early and late
FFT input budget            3.5 ns                  3.5 ns
LLR output budget           4.3 ns                  4.3 ns
AXI4-Lite budget            9.6 ns                  9.6 ns
Other ports' budget         4.3 ns                  4.3 ns
Setup margin (slow corner)  at least 0.80 ns        at least 0.75 ns
Fill margins (slow corner)  0.60 ns grounded,       0.56 ns grounded,
                            0.40 ns at +25 % cap    0.37 ns at +25 % cap
=========================== ======================= =======================

The port budgets stay in nanoseconds, because the neighbours' clock-to-output
times and wires do not shrink with this block's clock. So the AXI4-Lite
address has 16.276 − 9.6 − 0.26 = 6.42 ns to reach the read-data registers,
against 7.53 ns at 115 MHz. The setup margin is release 1.1's 0.80 ns
(9.2 % of 8.695 ns) scaled to the shorter period, and the fill margins keep
their ratios to it (75 % and 50 %).

Function. The grade is the same block: the same ports, registers, formats,
stream protocol, latency in cycles, reset and BIST behaviour, scan chains and
``REVISION`` value (section "Revision register"). Its RTL is release 1.4's:
the locked RTL with the ``REVISION`` patch applied to a copy, as release
1.4's ECO applies it, and its testbenches are release 1.4's patched
testbenches, which run at the grade's periods (each run prints ``clk period
8.138 ns``). One element per cycle with no input stall holds at the faster
clock, since every rate of the block is counted in cycles.

What differs. Only the implementation: the grade's own design description
and functional constraints (the two periods are their only difference),
synthesis to the new clock, placement, the clock tree, repair and the margin
rounds. The outline, the pins, the pin order and the layers are those of
release 1.4's layout in the requirement's outline, and the grade's abstract
must equal that layout's, so a chip can take either grade into the same
place. The timing views, the power and the cell placement differ.

SRAM read. The macros' read takes about 6.8 ns from ``A_CLK`` to
``A_DOUT`` at the slow corner with the derate, so the read capture leaves
little at 8.138 ns unless the capture registers are clocked after their
macro (design review, R15-1). The clock tree hangs each macro's clock pin on
the register tree above the clock gates of its capture registers (floorplan
page, section "Clock trees"), and every layout of the grade must clock each
macro's capture registers at least 0.2 ns after that macro's ``A_CLK`` at the
slow corner with the derates. The stage after the capture registers absorbs
the offset.

How it is built. ``make ... GRADE=122m`` builds the grade into its own build
folder from release 1.4's patched sources, and ``make signoff`` builds and
signs it off beside release 1.4's two layouts. The integration notes,
section "Speed grade 122.88 MHz", give the views and how each part is built.
