Interface
=========

The decoder ``sfbc_decoder`` has two clocks, two AXI4-Stream interfaces, one
AXI4-Lite slave, and test ports for scan and SRAM BIST. Every port is
synchronous to one of the two clocks, and no port is asynchronous. This page
gives everything that is seen at the ports and registers. Formats of the
numbers carried are defined in the specification, section "Number formats".

Ports
-----

Clocks and resets (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ========= ===================================================
Port           Dir   Width     Description
============== ===== ========= ===================================================
``clk``        in    1         Core clock, 115 MHz
``axil_clk``   in    1         Register clock, 57.5 MHz, rising edges aligned with
                               every second rising edge of ``clk``
``rst_n``      in    1         Core reset, active low, sampled on ``clk``
``axil_rst_n`` in    1         Register reset, active low, sampled on ``axil_clk``
============== ===== ========= ===================================================

FFT input stream, ``clk`` domain (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ======= ==================================================
Port                 Dir   Width   Description
==================== ===== ======= ==================================================
``s_axis_tdata``     in    64      Four 16-bit lanes: [15:0] antenna 0 I, [31:16]
                                   antenna 0 Q, [47:32] antenna 1 I, [63:48] antenna 1
                                   Q. Each lane carries a 12-bit signed value in its
                                   bits 11:0. Bits 15:12 of each lane are not read.
``s_axis_tuser``     in    17      [8:0] subcarrier 0 to 299, [16:9] symbol 0 to 139
                                   in the radio frame
``s_axis_tlast``     in    1       Not read (the index in ``s_axis_tuser`` is used)
``s_axis_tvalid``    in    1       Beat valid
``s_axis_tready``    out   1       Beat accepted when high together with ``tvalid``
==================== ===== ======= ==================================================

LLR output stream, ``clk`` domain (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ======= ==================================================
Port                 Dir   Width   Description
==================== ===== ======= ==================================================
``m_axis_tdata``     out   36      Six 6-bit signed LLRs, LLR *i* in bits
                                   [6i+5:6i]
``m_axis_tuser``     out   17      [8:0] subcarrier, [16:9] symbol of the element
``m_axis_tlast``     out   1       High on the last element of a release
``m_axis_tvalid``    out   1       Element valid
``m_axis_tready``    in    1       Element taken when high together with ``tvalid``
==================== ===== ======= ==================================================

AXI4-Lite register slave, ``axil_clk`` domain (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ======= ==================================================
Port                 Dir   Width   Description
==================== ===== ======= ==================================================
``s_axil_awaddr``    in    8       Write byte address
``s_axil_awvalid``   in    1
``s_axil_awready``   out   1
``s_axil_wdata``     in    32
``s_axil_wstrb``     in    4       Byte enables
``s_axil_wvalid``    in    1
``s_axil_wready``    out   1
``s_axil_bresp``     out   2       Always OKAY (0)
``s_axil_bvalid``    out   1
``s_axil_bready``    in    1
``s_axil_araddr``    in    8       Read byte address
``s_axil_arvalid``   in    1
``s_axil_arready``   out   1
``s_axil_rdata``     out   32
``s_axil_rresp``     out   2       Always OKAY (0)
``s_axil_rvalid``    out   1
``s_axil_rready``    in    1
==================== ===== ======= ==================================================

Scan (south edge)
~~~~~~~~~~~~~~~~~

============== ===== ======= =====================================================
Port           Dir   Width   Description
============== ===== ======= =====================================================
``scan_en``    in    1       Shift enable, also the test enable of every clock gate
``test_mode``  in    1       Bypasses the reset synchronizers from their ports
``scan_in``    in    9       Chain inputs: [7:0] ``clk`` chains, [8] ``axil_clk``
                             chain
``scan_out``   out   9       Chain outputs, same order. Tied low in the RTL and
                             connected when the chains are stitched.
============== ===== ======= =====================================================

SRAM BIST, ``clk`` domain (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ======= =====================================================
Port           Dir   Width   Description
============== ===== ======= =====================================================
``bist_en``    in    1       Requests BIST access. Honoured only while the core
                             domain is held in reset.
``bist_sel``   in    3       Macro: 0 to 3 channel grid of link 0 to 3, 4 to 6
                             symbol buffer bank 0 to 2. Codes 7 selects nothing.
``bist_addr``  in    9       Word address
``bist_din``   in    64      Write data (grids use bits 31:0)
``bist_bm``    in    64      Write bit mask, 1 writes the bit
``bist_wen``   in    1       Write strobe
``bist_ren``   in    1       Read strobe
``bist_dout``  out   64      Read data of the selected macro (grids in bits 31:0,
                             upper bits 0)
============== ===== ======= =====================================================

Streams
-------

A beat is accepted at a rising edge of ``clk`` at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. The input holds up to two accepted
beats and checks them in the order in which it accepted them, each one
``clk`` edge after its acceptance or after the check of the beat ahead of it,
whichever is later. A beat that needs a buffer word or grid slot still owned
by a release (specification, section "Memories and flow control") is checked
only once the word or slot is free, so the beats behind it wait too, a break
beat among them. ``s_axis_tready`` is low while the core is in reset and
while two beats wait. Once the input has checked a break, it accepts the
beats that it discards at full rate. The
input never takes back a ready that it has given, and a beat that was
accepted is never lost.

The output follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is high,
the element and its ``tuser`` and ``tlast`` hold until ``m_axis_tready`` is
high. ``m_axis_tready`` may be low for any number of cycles. Nothing is lost
or overwritten, and the input is held back only through ``s_axis_tready``.

Registers
---------

Byte addresses, 32-bit registers. Bits not listed read 0 and ignore writes.
Addresses 0x24 to 0xFF are not mapped. They read 0 and ignore writes.
Every response is OKAY. ``wstrb`` selects the bytes written. ``COMMIT`` and
the ``BREAK`` clear act only when byte 0 is written.

======= ============ ====== ====== =============== ================================================
Offset  Name         Bits   Access Reset           Description
======= ============ ====== ====== =============== ================================================
0x00    ``ID``       31:0   RO     0x53464243      Block identifier ("SFBC")
0x04    ``CELL_ID``  8:0    RW     0               Cell ID N\ :sub:`ID` (holding)
0x08    ``COEFF``    5:0    RW     16              Smoother coefficient *a* (holding)
0x0C    ``MOD_LO``   31:0   RW     0               Modulation code of blocks 0 to 15, block *b*
                                                   in bits 2\ *b* + 1 to 2\ *b* (holding)
0x10    ``MOD_HI``   17:0   RW     0               Modulation code of blocks 16 to 24, block *b*
                                                   in bits 2 (*b* − 16) + 1 to 2 (*b* − 16) (holding)
0x14    ``ALLOC``    24:0   RW     0x1FFFFFF       Allocation, bit *b* for block *b* (holding)
0x18    ``COMMIT``   0      WO     0               Writing 1 copies all holding registers into
                                                   the committed set. Reads 0.
0x1C    ``STATUS``   0      RW1C   0               ``BREAK``: set by an index break, cleared by
                                                   writing 1 or by ``rst_n``
                      1     RO     0               ``SYNCED``: the input follows a subframe. The
                                                   bit changes at the edge at which the input
                                                   checks a beat that starts or breaks a
                                                   subframe, so it reads 0 while the input
                                                   discards and while a start beat after
                                                   discarding waits for its grid slot.
0x20    ``REVISION`` 15:8   RO     1               Major number of the RTL's release
                     7:0    RO     4               Minor number of the RTL's release
======= ============ ====== ====== =============== ================================================

Modulation codes are 0 for QPSK, 1 for 16QAM, 2 for 64QAM and 3 reserved (the
block is treated as not allocated). The committed set is not readable.

``REVISION`` names the release of the RTL (register map and behaviour) and
reads 0x00000104 in release 1.4, in both of its outlines, and in the
122.88 MHz grade of release 1.5, which is built from release 1.4's RTL. Every
layout built from one RTL reads the same value; the chip tells the speed
grades apart by its own identification and clock plan. It is a constant with no flip-flop behind it, so it reads the same in
the first access after either reset and while the core is held in reset.
A write to it changes nothing. A layout before release 1.4 reads 0 at 0x20,
so software takes a 0 there to mean a release before 1.4.

Access timing
~~~~~~~~~~~~~

A write takes effect at the ``axil_clk`` edge at which both its address and
data have been accepted (they may be accepted in the same cycle or in either
order). The write response follows in the next cycle. A read is answered
with the register value at the edge that accepts its address, in the next
cycle. The slave takes one write and one read at a time, and a write and a
read go on side by side.

Address bits 1:0 are not decoded, so an unaligned address reaches the
register of its word. A write to 0x05, for example, writes ``CELL_ID`` with
``wstrb`` applied to that register's bytes as given, a read of 0x1F
returns ``STATUS``, and reads of 0x21 to 0x23 return ``REVISION``.

Once the slave has accepted a write address, ``awready`` stays low until the
write response has been taken, and the same holds for ``wready`` once it has
accepted write data. ``arready`` stays low from the edge that accepts a read
address until the read data has been taken. A second request presented
earlier waits with its valid high and is accepted at the first edge after
that handshake. With ``bready`` and ``rready`` held high, a write and a
read can each complete every second cycle.

If ``axil_rst_n`` is first seen high at ``axil_clk`` edge 0, ``awready``,
``wready`` and ``arready`` rise after edge 2, and the first request is
accepted at edge 3 (specification, section "Resets").

Where requests meet
~~~~~~~~~~~~~~~~~~~~

========================================================= ================================================
Case                                                      Outcome
========================================================= ================================================
Write and read of one register accepted at the same edge  The read returns the value from before the write
Read accepted at the edge after a write took effect       The read returns the written value
Read of 0x20 to 0x23 accepted at the edge at which a      The read returns 0x00000104, and the write
write to 0x20 takes effect                                changes nothing
Response held while ``rready`` is low, with the next      The held response does not change. The read
read address (0x20 to 0x23) already on                    data register loads only at the edge that
``s_axil_araddr``                                         accepts an address.
Write of ``COMMIT`` at the edge that accepts symbol 0,     The copy takes the committed set from before the
subcarrier 0                                               commit. The commit counts from the next subframe.
Write of a holding register at that edge                   No effect on the copy, which reads the committed
                                                           set only
``BREAK`` set by the core and cleared by a write at the   Set wins: the bit reads 1 afterwards. The core
same edge                                                 sets the bit one ``clk`` edge after the input
                                                           checks the break beat, which is two edges
                                                           after it accepts the beat unless it or a beat
                                                           ahead of it waits (section "Streams").
``bist_en`` high while the core is out of reset           Ignored. Traffic and memory contents are not
                                                           touched, and ``bist_dout`` reads 0.
Buffer write and release read on one bank in one cycle    The read goes first and the write waits one
                                                           cycle in a skid register. Not visible at the
                                                           ports while the buffer has room.
Grid write from the smoother and grid read for a release  The read goes first and the write waits in a
on one macro in one cycle                                 small queue. Not visible at the ports.
A request accepted at the edge at which its domain's      The request is dropped with no response. The
synchronized reset takes effect                           master must be reset together with the block.
Input needs a buffer word or grid slot still owned by a   The beat waits, and ``s_axis_tready`` is low
release                                                    once a second beat waits behind it, until the
                                                           release has passed the word or ended. The
                                                           ready is high again no later than the edge
                                                           at which that release sends the element of
                                                           the word's subcarrier (at a reference
                                                           position, of the next position that it
                                                           walks) or, for a grid slot, its last element
                                                           where block 24 is sent. An element that is
                                                           not sent gives no bound. Nothing is lost.
========================================================= ================================================

BIST access
-----------

BIST works only while the core domain is held in reset (``rst_n`` low, after
its synchronizer). ``bist_en`` is registered together with the core reset
into a select that switches the macro inputs, so the switch happens only
while the functional inputs are idle. A ``bist_wen`` or ``bist_ren`` strobe
performs one access on the macro named by ``bist_sel`` when it is sampled
with ``bist_en`` high while the core domain is in reset after its
synchronizer, which for ``rst_n`` at its minimum are edges −2 to 1
(specification, section "Reset edges with clock gating"). The inputs are
registered once before they reach the macro. A read strobe sampled at rising edge *t* of ``clk`` gives its data on
``bist_dout`` from edge *t* + 3 until the next read's data replaces it. A
write and read strobe together write the word and return the new contents.
Select code 7 accesses nothing: a write with it changes no macro, and a read
with it returns 0 on ``bist_dout`` at edge *t* + 3. Every word of every
macro can be written and read back (addresses 0 to 511, grids in bits 31:0).
A read whose data would come after access ends is dropped. ``bist_dout``
is 0 from the first edge that samples ``bist_en`` low, or from edge 2 when the
core reset ends.
