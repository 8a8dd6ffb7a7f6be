=====================
Cyllene-DES interface
=====================

Cyllene-DES has three clock domains, each with its own ports. The link domain takes words from the PHY and passes
the serializer's forwarding bus through, the pixel domain drives the two panels and the PLL word, and the fabric
domain holds the AHB-Lite register slave and the interrupt. The clocks are asynchronous to each other. Software sees
the link and pixel domains only through the registers, which reach them by handshakes that never make an AHB
transfer wait.

Ports
=====

The ports are listed in the order of the top-level module. Every input is sampled and every output changes on the
rising edge of the clock given in the table.

================== ===== ========= ========== =====================================================================
port               width direction clock      meaning
================== ===== ========= ========== =====================================================================
``link_clk``       1     in                   Link clock from the CDR, 117.5 MHz.
``pix_clk``        1     in                   Pixel clock from the external PLL, at most 100 MHz.
``hclk``           1     in                   Fabric clock, 50 MHz.
``rst_n``          1     in        none       Reset, asynchronous and active low.
``phy_data``       40    in        link_clk   Link word. Bit 39 is the first bit on the wire.
``phy_valid``      1     in        link_clk   ``phy_data`` holds a word.
``fwd_in``         96    in        link_clk   Forwarding bus from the previous serializer stage.
``fwd_out``        96    out       link_clk   Forwarding bus to the next serializer stage.
``pnl0_rgb``       24    out       pix_clk    Panel 0 pixel, red in bits 23:16, green in 15:8, blue in 7:0.
``pnl0_de``        1     out       pix_clk    Panel 0 data enable, high for active pixels.
``pnl0_hs``        1     out       pix_clk    Panel 0 horizontal sync.
``pnl0_vs``        1     out       pix_clk    Panel 0 vertical sync.
``pnl1_rgb``       24    out       pix_clk    Panel 1 pixel, as ``pnl0_rgb``.
``pnl1_de``        1     out       pix_clk    Panel 1 data enable.
``pnl1_hs``        1     out       pix_clk    Panel 1 horizontal sync.
``pnl1_vs``        1     out       pix_clk    Panel 1 vertical sync.
``pll_ffw``        24    out       pix_clk    Fractional frequency word for the PLL.
``pll_ffw_upd``    1     out       pix_clk    ``pll_ffw`` has a new value in this cycle.
``ahb_hsel``       1     in        hclk       Slave select.
``ahb_haddr``      12    in        hclk       Byte address.
``ahb_htrans``     2     in        hclk       Transfer type.
``ahb_hwrite``     1     in        hclk       Write transfer.
``ahb_hsize``      3     in        hclk       Transfer size.
``ahb_hwdata``     32    in        hclk       Write data.
``ahb_hready``     1     in        hclk       The previous transfer on the bus is complete.
``ahb_hrdata``     32    out       hclk       Read data.
``ahb_hreadyout``  1     out       hclk       The slave's transfer is complete.
``ahb_hresp``      1     out       hclk       Transfer response, always OKAY (low).
``irq``            1     out       hclk       Interrupt, active high.
``scan_en``        1     in        all        Scan shift enable.
``test_mode``      1     in        all        In test mode the scan flip-flops take ``rst_n`` directly.
``scan_in``        8     in        all        Scan chain inputs, one per chain.
``scan_out``       8     out       all        Scan chain outputs, one per chain.
================== ===== ========= ========== =====================================================================

In functional mode ``scan_en`` and ``test_mode`` are held low.

Interface timing
================

PHY words
---------

``phy_data`` and ``phy_valid`` are registered at the pins on every rising edge of ``link_clk``. The PHY delivers
word-aligned words, one per cycle, and marks a cycle without a word by ``phy_valid`` low. The block applies no
backpressure. The specification gives the frame format and what a missing word does to the frame lock.

Forwarding bus
--------------

The bus passes through two registers of the serializer's pipeline, one at the west pins and one at the east pins.
A word that ``fwd_in`` holds at rising edge n of ``link_clk`` is driven on ``fwd_out`` from edge n+1 to edge n+2,
so the next stage samples it at edge n+2. The latency is exactly two cycles and the bits are passed unchanged. The
bus has no valid bit of its own, and while the link domain is in reset ``fwd_out`` is zero.

Panel outputs
-------------

All panel outputs leave from registers on ``pix_clk``, one pixel per cycle. A line starts with its active pixels,
followed by the front porch, the sync pulse and the back porch, and a frame starts with its first active line,
followed by the front porch lines, the sync lines and the back porch lines. The register fields give every length
in pixels or lines.

===================== ==================================================================================================
output                behaviour
===================== ==================================================================================================
``pnlN_de``           High for the ``h_active`` active pixels of each of the ``v_active`` active lines.
``pnlN_rgb``          The pixel while ``pnlN_de`` is high, and zero while it is low.
``pnlN_hs``           Active for ``h_sync`` cycles in every line, vertical blanking included, starting ``h_front``
                      cycles after the last active pixel.
``pnlN_vs``           Active for ``v_sync`` whole lines, starting at the first cycle of the line that follows the
                      front porch lines.
===================== ==================================================================================================

The active level of each sync is set by the stream's POLARITY register. A stream that is disabled, not yet aligned or
in reset holds ``pnlN_de`` low, ``pnlN_rgb`` at zero and both syncs at their inactive level. In reset the inactive
level follows the reset polarity, which is active high, so both syncs are low.

PLL word
--------

``pll_ffw`` changes only in a cycle in which ``pll_ffw_upd`` is high, and the PLL takes the new word on that rising
edge of ``pix_clk``. ``pll_ffw_upd`` is high for one cycle per new word and is never high in two consecutive cycles.
While tracking is enabled the loop makes at most one update per line of the master stream. While tracking is
disabled ``pll_ffw`` equals the applied nominal word, and a new nominal word appears with its update pulse at most
four ``pix_clk`` cycles after the pixel-side configuration arrives. In reset ``pll_ffw`` holds the reset nominal word
and ``pll_ffw_upd`` is low.

AHB slave
---------

The slave follows AHB-Lite with a 32-bit data bus and a 4 KiB address space. A transfer is taken on a rising edge of
``hclk`` at which ``ahb_hsel`` is high, ``ahb_htrans`` is NONSEQ or SEQ and ``ahb_hready`` is high. The address
phase is decoded from the ports in that cycle, and the data phase follows in the next cycle. Every transfer
completes with zero wait states and an OKAY response, and no transfer ever waits for the link or the pixel clock.

================== =================================================================================================
item               behaviour
================== =================================================================================================
IDLE and BUSY      Completed with zero wait states and OKAY, with no effect, also while ``ahb_hsel`` is high.
read data          Registered at the end of the address phase and driven for the whole data phase. A read returns
                   the register's value after any write whose data phase ends in the same cycle, so a read right
                   after a write to the same address returns the written value. ``ahb_hrdata`` is zero outside
                   read data phases.
write data         ``ahb_hwdata`` is taken at the end of the data phase, and the register changes on that edge.
narrow writes      Only the byte lanes addressed change. A byte (``ahb_hsize`` 0) writes lane ``ahb_haddr[1:0]``,
                   a halfword (1) writes lanes 1 and 0 or 3 and 2 as ``ahb_haddr[1]`` is 0 or 1, and a word (2)
                   writes all four. Lane 0 holds bits 7:0. Larger sizes are taken as a word. Every command and
                   status bit of APPLY, SNAP and IRQ_STATUS lies in lane 0 or 1, so a write that leaves the lane out
                   does not act on those bits.
narrow reads       Every read returns all 32 bits.
unmapped           An address outside the register map reads as zero and ignores writes. So do writes to read-only
                   registers.
``ahb_hresp``      Tied low. The slave has no error response.
================== =================================================================================================

``ahb_hreadyout``, ``ahb_hrdata`` and ``irq`` leave from registers. While the fabric domain is in reset
``ahb_hreadyout`` is low, so the slave accepts no transfer. It rises at the first rising edge of ``hclk`` after the
domain leaves reset, which is the third or fourth edge after ``rst_n`` rises, depending on where ``rst_n`` rises
against ``hclk``. An address phase in the first cycle after the domain leaves reset is performed. When
``ahb_hready`` is high in that cycle it is taken at once, and when the bus returns this slave's low
``ahb_hreadyout`` as ``ahb_hready`` it is held for one cycle and taken in the next. A transfer whose address phase
falls while the domain is in reset waits in its data phase until ``ahb_hreadyout`` rises and then completes with
OKAY and no effect, reading zero. The fabric should therefore start no transfer to the block before it leaves
reset.

Interrupt
---------

``irq`` is high while any bit of IRQ_STATUS is set together with its bit in IRQ_ENABLE. It is registered and changes
on the same rising edge of ``hclk`` as the register bit that causes the change. It is low in reset.

Scan
----

The eight chains shift while ``scan_en`` is high, at 25 MHz (40 ns) on every clock. Each chain holds flip-flops of
one clock domain only and shifts on that domain's clock, taking ``scan_in`` and changing ``scan_out`` on its rising
edge. The integration notes list the clock and length of each chain. With ``test_mode`` high the scan flip-flops
take ``rst_n`` directly instead of through the domain's reset synchronizer.

Resets
======

``rst_n`` resets every flip-flop of all three domains at once. Each domain leaves reset on its own clock, two to
three rising edges after ``rst_n`` rises, and acts from the next edge. A domain whose clock is stopped stays in reset
until its clock runs, while the domains whose clocks run go on.

=========== ======================================================== ==================================================
domain      while in reset                                           what the other domains see meanwhile
=========== ======================================================== ==================================================
link        PHY words are ignored, ``fwd_out`` is zero, the frame    The fabric domain reads STATUS bit 0 as 0 and gets
            lock and the router contexts are idle, and the counters  no link events. A link-side apply or snapshot
            are zero.                                                stays busy and completes once the domain runs.
                                                                     The pixel domain finds both line buffers empty
                                                                     and stays unaligned.
pixel       The panel outputs are inactive, ``pll_ffw`` holds the    The fabric domain reads STATUS bits 1 and 2 as 0
            reset nominal word, ``pll_ffw_upd`` is low, and the      and gets no pixel events. A pixel-side apply or
            counters are zero.                                       snapshot stays busy and completes once the
                                                                     domain runs. The link domain holds both line
                                                                     buffers clear and drops the streams' video.
fabric      ``ahb_hreadyout``, ``ahb_hrdata`` and ``irq`` are low,   The link and pixel domains keep the configuration
            and every register returns to its reset value.           that they last took, which after a reset is the
                                                                     reset configuration. An event that they raise
                                                                     meanwhile sets its IRQ_STATUS bit once the fabric
                                                                     domain leaves reset.
=========== ======================================================== ==================================================

The reset configuration of the link and pixel domains equals the reset values of the staging registers, so an APPLY
right after reset changes nothing. With both streams disabled and no context enabled, the block routes nothing until
software configures it.

Register map
============

Registers are 32 bits wide at word addresses. Bits that a table does not list read as zero and ignore writes.

========== =================================================================================================
access     meaning
========== =================================================================================================
RO         Read only.
RW         Read and write.
W1C        Read, and a write of 1 clears the bit. A write of 0 has no effect.
CMD        A write of 1 starts a command, and a read returns its busy bit.
========== =================================================================================================

======= ================ ====== ============ ===============================================================================
address name             access reset        content
======= ================ ====== ============ ===============================================================================
0x000   ID               RO     0x43590100   Block identifier and version.
0x004   APPLY            CMD    0x00000000   Configuration transfer to the link and pixel domains.
0x008   SNAP             CMD    0x00000000   Counter snapshot from the link and pixel domains.
0x00C   STATUS           RO     0x00000000   Synchronized status and the busy bits.
0x010   IRQ_STATUS       W1C    0x00000000   Events, one bit each.
0x014   IRQ_ENABLE       RW     0x00000000   Interrupt enable, one bit per IRQ_STATUS bit.
0x018   CONTEXTS         RO     ``NUM_VC``   Bits 3:0 give the number of router contexts.
0x020   STREAM_EN        RW     0x00000000   Bit 0 enables stream 0, bit 1 stream 1. Link and pixel side.
0x040   CTX0 to CTX7     RW     0x00000000   Router context i at 0x040 + 4i.
0x080   S0_H_ACT_FRONT   RW     0x00300780   Stream 0 horizontal active pixels and front porch.
0x084   S0_H_SYNC_BACK   RW     0x00500020   Stream 0 horizontal sync and back porch.
0x088   S0_V_ACT_FRONT   RW     0x000A02D0   Stream 0 active lines and vertical front porch.
0x08C   S0_V_SYNC_BACK   RW     0x000F0005   Stream 0 vertical sync and back porch.
0x090   S0_POLARITY      RW     0x00000003   Stream 0 sync polarity.
0x094   S0_FILL          RW     0x00000000   Stream 0 fill colour.
0x0C0   S1_H_ACT_FRONT   RW     0x00300780   Stream 1, the same six registers at 0x0C0 to 0x0D4.
0x100   TRK_CTRL         RW     0x0000CB00   Clock tracking control.
0x104   TRK_NOMINAL      RW     0x00E66666   Bits 23:0, the nominal FFW (15,099,494).
0x108   TRK_FFW_MIN      RW     0x00E566CF   Bits 23:0, the lowest FFW (15,034,063).
0x10C   TRK_FFW_MAX      RW     0x00E765FD   Bits 23:0, the highest FFW (15,164,925).
0x200   CNT_* (link)     RO     0x00000000   Link-side snapshot, 20 counters at 0x200 + 4k.
0x280   CNT_* (pixel)    RO     0x00000000   Pixel-side snapshot, seven words.
======= ================ ====== ============ ===============================================================================

Command and status registers
----------------------------

===================== ===== ====================================================================================
register              bit   meaning
===================== ===== ====================================================================================
APPLY                 0     A write of 1 applies the link-side fields. Reads as the link apply busy bit.
APPLY                 1     A write of 1 applies the pixel-side fields. Reads as the pixel apply busy bit.
SNAP                  0     A write of 1 takes a link-side snapshot. Reads as the link snapshot busy bit.
SNAP                  1     A write of 1 takes a pixel-side snapshot. Reads as the pixel snapshot busy bit.
SNAP                  2     The snapshots that this write starts also clear their counters. Reads as 0.
STATUS                0     The frame lock is in ``LOCK``.
STATUS                1     Stream 0 is aligned.
STATUS                2     Stream 1 is aligned.
STATUS                4     Link apply busy.
STATUS                5     Pixel apply busy.
STATUS                6     Link snapshot busy.
STATUS                7     Pixel snapshot busy.
===================== ===== ====================================================================================

STATUS bits 2:0 follow their sources through two-flop synchronizers, two to three ``hclk`` cycles late.

IRQ_STATUS and IRQ_ENABLE share these bits. The specification defines each event.

===== ====================== ===========================================================================================
bit   event                  raised when
===== ====================== ===========================================================================================
0     lock lost              Four missed markers in a row end ``LOCK`` (loss of lock). A framing error ends it with
                             bit 2 instead.
1     lock gained            The frame lock enters ``LOCK``.
2     framing discard        A word with ``phy_valid`` low while locked (a framing error), which discards the codeword
                             in progress, if any.
3     uncorrectable          The decoder flags a codeword uncorrectable. A missed marker raises no event of its own.
4     packet error           A header error, a CRC error or a pointer error.
5     routing error          A packet of an unmapped VC or a position error.
6     overflow 0             Stream 0's line buffer overflows.
7     overflow 1             Stream 1's line buffer overflows.
8     underflow 0            Stream 0, enabled, reads an empty line buffer or ends a frame with nothing written past it.
9     underflow 1            Stream 1, enabled, reads an empty line buffer or ends a frame with nothing written past it.
10    realign 0              Stream 0 starts a frame after waiting for alignment.
11    realign 1              Stream 1 starts a frame after waiting for alignment.
===== ====================== ===========================================================================================

Configuration registers
-----------------------

Each configuration field goes to the link side, the pixel side or both, and takes effect only when an APPLY bit of
that side copies it. A read returns the staging register, not the configuration in use.

================ ======= ====================================================== ======
register         bits    field                                                  side
================ ======= ====================================================== ======
STREAM_EN        1:0     stream enables                                         both
CTXi             0       context enable                                         link
CTXi             7:4     VC ID                                                  link
CTXi             8       target stream                                          link
Sn_H_ACT_FRONT   11:0    ``h_active``, active pixels per line                   both
Sn_H_ACT_FRONT   27:16   ``h_front``, horizontal front porch in pixels          pixel
Sn_H_SYNC_BACK   11:0    ``h_sync``, horizontal sync in pixels                  pixel
Sn_H_SYNC_BACK   27:16   ``h_back``, horizontal back porch in pixels            pixel
Sn_V_ACT_FRONT   11:0    ``v_active``, active lines per frame                   both
Sn_V_ACT_FRONT   27:16   ``v_front``, vertical front porch in lines             pixel
Sn_V_SYNC_BACK   11:0    ``v_sync``, vertical sync in lines                     pixel
Sn_V_SYNC_BACK   27:16   ``v_back``, vertical back porch in lines               pixel
Sn_POLARITY      0       HS active high                                         pixel
Sn_POLARITY      1       VS active high                                         pixel
Sn_FILL          23:0    fill colour, red in bits 23:16                         pixel
TRK_CTRL         0       tracking enable                                        pixel
TRK_CTRL         4       master stream                                          pixel
TRK_CTRL         11:8    ``kp_shift``                                           pixel
TRK_CTRL         15:12   ``ki_shift``                                           pixel
TRK_NOMINAL      23:0    nominal FFW                                            pixel
TRK_FFW_MIN      23:0    lowest FFW                                             pixel
TRK_FFW_MAX      23:0    highest FFW                                            pixel
================ ======= ====================================================== ======

The reset panel timing is 1920 x 720 active in 2,080 x 750 total. Every timing field must be at least 1, and the
specification's capacity rule bounds the line time. The block has ``NUM_VC`` contexts, set when it is built (2 in
this build, 2 to 8 allowed). CTXi from ``NUM_VC`` up reads as zero and ignores writes, and its counter reads as zero.

Counters
--------

The counter registers hold the last snapshot. Each counter is 16 bits wide in bits 15:0, counts at most one event per
cycle of its clock and stops at 65,535.

========= ===================== ========================================================================================
address   name                  content
========= ===================== ========================================================================================
0x200     CNT_LOCK_LOSS         Losses of lock by four missed markers in a row.
0x204     CNT_DISCARD           Framing errors.
0x208     CNT_CW_CORRECTED      Codewords with at least one corrected symbol.
0x20C     CNT_CW_UNCORR         Codewords that the decoder flagged uncorrectable.
0x210     CNT_PACKETS           Packets with a good CRC, of every type.
0x214     CNT_HDR_ERR           Header errors.
0x218     CNT_CRC_ERR           CRC errors.
0x21C     CNT_PTR_ERR           Pointer errors.
0x220     CNT_UNMAPPED          Packets of unmapped VCs, idle packets aside.
0x224     CNT_POS_ERR           Position errors.
0x228     CNT_OVERFLOW0         Overflows of stream 0.
0x22C     CNT_OVERFLOW1         Overflows of stream 1.
0x230     CNT_VC0 to CNT_VC7    Packets with a good CRC of context i, at 0x230 + 4i.
0x280     CNT_UNDERFLOW0        Underflows of stream 0.
0x284     CNT_UNDERFLOW1        Underflows of stream 1.
0x288     CNT_REALIGN0          Realignments of stream 0.
0x28C     CNT_REALIGN1          Realignments of stream 1.
0x290     SNAP_FFW              Bits 23:0, ``pll_ffw`` at the snapshot.
0x294     SNAP_OCC0             Bits 9:0, stream 0 occupancy in words at the snapshot.
0x298     SNAP_OCC1             Bits 9:0, stream 1 occupancy in words at the snapshot.
========= ===================== ========================================================================================

Transfers between the domains
=============================

Configuration
-------------

A write of 1 to an APPLY bit copies that side's fields from the staging registers into its shadow register, sets
the busy bit and sends a request toggle. The destination domain synchronizes the toggle, takes the whole shadow in
one cycle and returns an acknowledge toggle, and the busy bit clears when the acknowledge has been synchronized back.
The shadow does not change while the bit is busy. The destination takes the shadow on its free-running clock and
never waits for a safe point before it acknowledges, so with the destination clock running, busy lasts about three
cycles of that clock plus three ``hclk`` cycles. This holds also while a stream waits for a frame start that no
packet brings, has stopped in mid-frame, or is disabled with its clocks gated. The destination then uses the new
fields at its safe points:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - taken
   * - contexts, link stream enables, ``h_active`` and ``v_active`` (link side)
     - By the router between packets. A packet in progress finishes with the old configuration. A context whose VC ID, stream or enable changes becomes unaligned.
   * - panel timing and polarity
     - By each stream's timing generator at its next frame start, or at once while it is stopped.
   * - fill
     - At once. The pixel side writes it into each word that it clears, so a skipped pixel shows the fill colour in force when its bytes were cleared, one lap of the ring (4,096 bytes) before they are read, and a pixel across two words can show bytes of two fill colours after a change.
   * - pixel stream enables
     - A stream that is disabled finishes its frame, whose length its own timing sets, also when its source has stopped. It then holds its outputs inactive and clears both pointers. A stream that is enabled starts unaligned and first writes the fill colour into its whole line buffer, which takes about 520 ``pix_clk`` cycles after the enable arrives; it begins at the first frame start that arrives after that, as the specification describes. An enable that arrives before a disabled stream has finished its frame lets it go on or realign, which is free.
   * - tracking fields
     - At the loop's next sample while tracking is enabled. Enabling tracking starts the integrator from zero. While tracking is disabled, a new nominal word reaches ``pll_ffw`` as the PLL word section gives.

To change a stream's timing or enable, software writes the staging registers and applies both sides. While the
stream is enabled, the pixels of the frame in progress when the change arrives are free, and every later frame that it
shows is shown as sent.

Counter snapshot
----------------

A write of 1 to a SNAP bit sends a request toggle with the clear bit held beside it. The source domain synchronizes
the toggle, copies all its live counters into held registers in one cycle and returns an acknowledge toggle. When the
request asked for a clear, the counters restart on the same edge, so that every event is counted exactly once,
either in this snapshot or in the next. The fabric domain copies the held values into the counter registers when the
acknowledge arrives, and the busy bit clears on that edge. Until then the counter registers keep the previous
snapshot.

Events
------

Each event is a one-cycle pulse in its source domain. It crosses to ``hclk`` by a toggle handshake and sets its
IRQ_STATUS bit within four ``hclk`` cycles of the source edge. A second event of the same kind that comes while the
first is still crossing is held, and any further ones merge with it, so that one more pulse follows when the
handshake is free. An event is never lost, but several close together can set the bit only once, which software
cannot tell apart because the bit stays set until cleared.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - An event and a write of 1 to the same IRQ_STATUS bit in one cycle
     - The bit stays set, because the event wins, and ``irq`` stays high if the bit is enabled.
   * - Write to APPLY while that side is busy
     - That side's bit is ignored, and the shadow keeps the values in flight. The other side's bit still acts. Software polls the busy bit before applying.
   * - Write to a staging register while its apply is in flight
     - The staging register changes at once. The configuration in flight keeps the old value, and the next apply takes the new one.
   * - Link and pixel apply in one write
     - The two sides take their fields independently, in no fixed order.
   * - Write to SNAP while that side is busy
     - That side's request and its clear bit are ignored.
   * - Read of a counter register while a snapshot is busy
     - The previous snapshot is returned. The new values appear on the edge where the busy bit clears.
   * - Snapshot clear and a counter event in the same source cycle
     - The counter restarts at one, so the event is counted in the next snapshot and none is lost.
   * - Two events of one counter in one cycle
     - This cannot occur. At most one packet ends in a link word, because the shortest packet is six bytes, and every other counter has a single source.
   * - Several events of one IRQ_STATUS bit close together
     - The bit is set, possibly by a single merged pulse.
   * - Events of different bits in one cycle
     - Each sets its own bit.
   * - Configuration change in mid-frame
     - The timing generator finishes the frame with the old fields.
   * - Configuration change in mid-packet
     - The router finishes the packet with the old fields.
   * - Stream disable in mid-line
     - The line and the rest of the frame are sent, then the outputs go inactive.
   * - Stream enable in mid-line
     - The outputs stay inactive until the stream is aligned at a frame start.
   * - Two enabled contexts with one VC ID
     - The lowest-numbered context takes the packet.
   * - Two enabled contexts targeting one stream
     - Not supported. The panel timing continues, but the stream's pixels are undefined.
   * - Read after a write to the same register in the next cycle
     - The read returns the written value. After a write of 1 to APPLY or SNAP, the busy bit reads as set, there and in STATUS. After a write of 1 to an IRQ_STATUS bit, the bit reads as clear unless an event set it in that cycle.
   * - Apply to a stream that waits for a frame start, has stopped, or is disabled with its clocks gated
     - Taken and acknowledged at once. A stopped timing generator loads the new lengths and polarity at once.
   * - Transfer to the block while it is in reset
     - It is held until the reset ends, then completed with no effect.
