=========================
Cyllene-DES specification
=========================

Cyllene-DES is the forward-channel video receiver of a display-side automotive link deserializer. It takes one
40-bit link word per ``link_clk`` cycle from the PHY, finds the frame by its marker word, corrects each codeword
with a Reed-Solomon decoder, descrambles the data, parses packets, routes virtual channels (VCs) to two panel
streams, buffers each stream across the link and pixel clock domains and drives two 1920 x 720 panels. A PI loop
steers the external fractional-N PLL that makes ``pix_clk``, so that the pixel clock follows the source. The block
is one flat level, ``cyllene_des``, in IHP SG13G2.

The ports and the register map are in :doc:`interface`. This document gives the link format, the function of each
unit, the clocking, the floorplan and the power grid.

Link format
===========

Frame and bit order
-------------------

A frame is 51 link words: one marker word followed by one codeword of 50 words. ``phy_data[39]`` is the first bit
on the wire. The PHY delivers word-aligned words, so the marker is found by comparing whole words.

The marker word is ``40'hA7F23C58E1``. It is sent neither scrambled nor encoded.

The framer has three states.

============ ====================================================================================================
state        behaviour
============ ====================================================================================================
``HUNT``     Every valid word is compared with the marker. A match starts ``CHECK`` with a count of one.
``CHECK``    The word 51 valid words after the last marker must be a marker. A match increments the count, and
             the third marker in a row enters ``LOCK``. A mismatch or a word with ``phy_valid`` low returns to
             ``HUNT``. No codeword is delivered in ``CHECK``.
``LOCK``     The 50 words after each marker position are delivered as a codeword. A marker position that does not
             hold the marker counts as missed, and four missed markers in a row return to ``HUNT`` (loss of lock).
             A word with ``phy_valid`` low is a framing error: it is counted, the codeword in progress is
             discarded, and the framer returns to ``HUNT``. At a marker position no codeword is in progress, so the codeword
             before it has been delivered whole.
============ ====================================================================================================

The first codeword delivered after entering ``LOCK``, and the first after any discard, carries the resync mark.

A missed marker acts on the lock state alone and never on the codeword before it. The marker has no FEC and takes
40 of every 2,040 bits, so a flag for the codeword before a missed marker would turn about 2% of single wire bit
errors into a lost codeword whose 245 packet bytes had arrived without error. The price is paid when the word
alignment slips: the up to four codewords delivered before loss of lock are not flagged for the missed markers, the
decoder flags about 53% of them, and the others reach the parser as wrong data, where the pointer check, the header
check with its length limit and the CRC stand against them.

Reed-Solomon code
-----------------

The code is RS(255,251) over GF(2^8), shortened to 250 symbols (246 data and 4 parity symbols). The field
polynomial is x^8+x^4+x^3+x^2+1 (``0x11D``) and alpha is ``0x02``. The generator polynomial is
g(x) = (x+alpha^0)(x+alpha^1)(x+alpha^2)(x+alpha^3). The code is systematic: the parity is the remainder of
m(x)·x^4 divided by g(x).

Symbol k of the codeword (k = 0 to 249) is byte ``[39-8j : 32-8j]`` of codeword word w, with k = 5w + j. Symbol 0
is received first and is the coefficient of x^249. Symbols 0 to 245 (words 0 to 48 and symbol 0 of word 49) are
data; symbols 246 to 249 are parity.

The syndromes are S_i = r(alpha^i) for i = 0 to 3. The decoder is a bounded-distance decoder: if a codeword lies
within two symbol errors of the received word, at positions inside the 250 symbols, the decoder delivers it;
otherwise the codeword is flagged uncorrectable and delivered unchanged. With three or more errors, about 47% of
random patterns lie within two errors of another codeword and are delivered as that codeword without a flag. The
model follows the same rule, so model and RTL agree on every received word. The uncorrectable flag comes from the
decoder's result alone.

Scrambling
----------

The transmitter scrambles the data symbols, then encodes, then inserts the marker. The scrambler is
self-synchronizing with the polynomial x^58+x^39+1 and runs over the serial bit order of the codeword symbols,
skipping marker words. Its history holds every codeword bit as sent, parity included. The receiver computes
out(n) = in(n) XOR in(n-39) XOR in(n-58) over every codeword bit after the decoder and uses the result for the data
symbols only. The descrambler sits after the decoder because one wire bit error before it would become three
symbol errors.

After a resync the descrambler history is stale for the first 58 bits, so the data of a codeword with the resync
mark is not used; it only primes the descrambler. An uncorrectable codeword is delivered as received, and any error
in its last 58 bits stays in the history, so the first 58 bits of the next codeword (data bytes 0 to 7, the pointer
included) can descramble wrongly although that codeword carries no flag. The codeword after an uncorrectable one
therefore only refills the descrambler history, and its data are not used, so an uncorrectable codeword costs the
packet bytes of two codewords (490 bytes).

Data bytes and the pointer
--------------------------

The 246 data symbols of a codeword are data bytes 0 to 245, in symbol order. Data byte 0 is the pointer, and bytes
1 to 245 carry the packet stream, which runs on from codeword to codeword without gaps.

=============== ==============================================================================
pointer value   meaning
=============== ==============================================================================
1 to 245        A packet header starts at data byte p of this codeword, and none starts before it.
255             No packet header starts in this codeword.
0, 246 to 254   Invalid: counted as a pointer error.
=============== ==============================================================================

Packets
-------

A packet is a 4-byte header, a payload of 0 to 1,024 bytes and a 2-byte CRC. Packets follow each other with no gap
bytes; a source with nothing to send sends idle packets.

======= ==================================================================
byte    content
======= ==================================================================
0       VC ID in bits 7:4, type in bits 3:0
1, 2    payload length in bytes, high byte first
3       header check: CRC-8 with polynomial x^8+x^2+x+1, initial value 0, over bytes 0 to 2
======= ==================================================================

A header whose check fails, or whose length exceeds 1,024, is a header error. The CRC-16 is CCITT
(x^16+x^12+x^5+1), with initial value ``16'hFFFF``, no reflection and no final inversion, over the header and the
payload. It is sent high byte first after the payload.

======= =================================================================================================
type    packet
======= =================================================================================================
1       Video, continuing a line.
2       Video, first packet of a line (pixel position 0).
3       Video, first packet of a frame (line 0, pixel position 0).
15      Idle. Checked and counted, never routed.
other   Data for other receivers. Checked and counted, never routed.
======= =================================================================================================

A video payload starts with a 4-byte position, the line number and then the pixel position of its first pixel,
both 16 bits and high byte first, followed by whole pixels of one line, 3 bytes each in the order R, G, B. A video
packet therefore has a length of 4 + 3n bytes with n from 1 to 340.

Capacity
--------

A frame carries 245 packet bytes in 51 link cycles, 4.80 bytes a cycle or 564 MB/s at 117.5 MHz. The line buffer
holds less than a line, so each line of both streams must cross the link within one panel line time: with six
packets a line and 10 bytes of overhead each, a line of both streams is 2 x 5,820 bytes and needs 20.6 us. At
100 MHz this is an htotal of at least 2,054 pixels, and at 60 Hz at most 811 total lines. The reset timing
(2,080 x 750 at 93.6 MHz, 60 Hz) keeps to it with a line time of 22.2 us. The source sends the two streams'
packets interleaved, each line within its own line time.

Units and pipeline
==================

Every unit runs at one link word per cycle and nothing applies backpressure. The table gives the units, their clock,
their planned size in instances and the count of the synthesized netlist at ``NUM_VC`` = 2 (see Size below).

=================== ========= ============================================================ ========== ===============
module              clock     function                                                     estimate   count
=================== ========= ============================================================ ========== ===============
cyl_rx_front        link      port registers, marker search, lock, discard marking         900        356
cyl_rs_syndrome     link      four syndromes, five symbols a cycle                         1,200      412
cyl_rs_solver       link      key equation for up to two errors, at most five cycles       2,500      2,174
cyl_rs_chien        link      five-lane Chien search and Forney evaluation                 2,500      952
cyl_rs_buffer       link      three ``cyl_sram_sp64x64`` banks in rotation, correction     1,000      753
cyl_descrambler     link      40-bit self-synchronizing descrambler                        300        300
cyl_fwd_pipe        link      the serializer's two 96-bit stages                           200        192
cyl_pkt_parser      link      pointer check, header extraction, two CRC-16 trees, counters 4,500      4,422
cyl_vc_router       link      ``NUM_VC`` contexts, positions, fill, counters               1,200 each 4,676
cyl_packer          link      pixels to 64-bit words, write pointer, frame start, overflow 1,800 each 1,573 and 1,589
cyl_unpacker        pix       read pointer, occupancy, prefetch, clearing, underflow       1,000 each 5,959 for both
cyl_panel_timing    pix       programmable timing, alignment, DE, HS and VS                500 each   1,856 for both
cyl_clk_track       pix       PI loop on the master stream's occupancy                     1,000      1,341
cyl_ahb_regs        hclk      AHB-Lite slave, registers, interrupt, crossings              4,500      6,010
cyl_cfg_capture     link, pix configuration shadow of the link and of the pixel domain                1,063 for both
cyl_cnt_capture     link, pix counter snapshot of the link and of the pixel domain                    1,015 for both
cyl_event_sync      link, pix twelve event crossings to ``hclk``                                      97
wrappers                      synchronizers, clock gates, SRAM wrappers, unit groups                  375
top level                     glue logic of ``cyllene_des``                                           247
=================== ========= ============================================================ ========== ===============

``cyl_rs_decoder`` groups the four decoder units and ``cyl_stream_out`` groups a stream's unpacker and panel timing.
``cyl_cfg_capture``, ``cyl_cnt_capture`` and ``cyl_event_sync`` carry configuration, counters and events between the
clock domains. The wrappers ``cyl_sram_sp64x64``, ``cyl_sram_dp512x32``, ``cyl_clkgate``, ``cyl_sync`` and
``cyl_rst_sync`` hold every macro, clock gate and synchronizer.

Size
----

The block is built with ``NUM_VC`` = 2, the default of the top level's parameter. At that size synthesis
(``make synth``) gives 35,316 instances, counted as logic cells without buffers and tie cells by
``scripts/cell_count.py``, and the count column above splits them by unit. Each context adds about 530 instances.

=========== ================
``NUM_VC``  instances
=========== ================
2           35,316
3           35,956
4           36,645
5           36,941
6           37,396
7           37,895
8           38,477
=========== ================

No allowed ``NUM_VC`` reaches the 31,000 instances that were planned, so the smallest one comes nearest, and the
planned size is corrected from about 31,000 instances to 35,316. No function was added or removed to meet the plan.

FEC latency
-----------

Cycle 0 is a word registered at the west port. The framer delivers it at cycle 1, the codeword's words enter the
syndrome unit and the buffer at cycles 2 to 51, the syndromes are ready at 52, the solver works in cycles 53 to 56,
and Chien search and Forney evaluation hold word 0's correction from cycle 60. The bank is read at 61, the read data
are registered at the macro pins at 62, and the corrected word is registered at the decoder output at 63. The
latency D is therefore 63 link cycles for every word, within the requirement's 64. Assertions in the decoder hold the
schedule, and the decoder unit bench measures D on every codeword. The decoder document gives the schedule in full.

After an uncorrectable codeword the descrambler's history can hold wrong bits, so the parser takes nothing from the
next codeword (see Parser rules). A codeword with three or more errors that the decoder delivers as another codeword
without a flag leaves a wrong history too. The parser's pointer check, the header check and the CRC see such damage,
and the bench follows the reference model's decoding.

Interfaces between the units
----------------------------

The front end delivers each codeword to the decoder as 50 words in 50 consecutive cycles.

================== =================================================================================================
signal             meaning
================== =================================================================================================
``fe_valid``       A codeword word is on ``fe_data``.
``fe_first``       Word 0 of a codeword. ``fe_resync`` is valid with it.
``fe_last``        Word 49 of a codeword.
``fe_abort``       One-cycle pulse without ``fe_valid``: the codeword in progress is discarded.
================== =================================================================================================

The decoder output has the same form. ``dec_valid`` marks each of the 50 words, which leave in 50 consecutive
cycles, and ``dec_resync`` and ``dec_uncorr`` are held for every word of the codeword. A discarded codeword leaves
no word. The descrambler adds one cycle and keeps the form (``ds_*``).

The parser gives the router one packet at a time.

=============== ====================================================================================================
signal          meaning
=============== ====================================================================================================
``pk_start``    A packet begins. ``pk_vc``, ``pk_type`` and ``pk_len`` are valid. Its first payload bytes may come
                in the same cycle.
``pk_data``     ``pk_count`` (0 to 5) payload bytes of the current packet, the first in bits 39:32.
``pk_end``      The current packet is complete and ``pk_crc_ok`` gives its CRC result. All its payload bytes came in
                this or earlier cycles. When ``pk_end`` and ``pk_start`` come together, the end belongs to the
                earlier packet.
``pk_abort``    The current packet is cut short by lost data. It has no ``pk_end``.
=============== ====================================================================================================

A header error gives no ``pk_start``. The parser passes idle and data packets, and the router drops them.

The router gives each packer a stream of pixels and position commands.

=================== ================================================================================================
signal              meaning
=================== ================================================================================================
``rt_frame_start``  The frame begins at the current write position, before this cycle's skip or pixels.
``rt_skip``         Advance the write position by ``rt_skip_count`` pixels without writing them.
``rt_pix_count``    0 to 2 pixels on ``rt_pix_data``: the first in bits 47:24, each as R, G, B from the high byte.
=================== ================================================================================================

``rt_skip`` and pixels never come in the same cycle, but pixels may come in the cycle after a skip.

Line buffer
-----------

Each stream's line buffer is one 512 x 64 memory made of two 512 x 32 macros, the high word in ``u_lb_hi``. It is a
ring of 4,096 bytes (1,365 pixels) that holds the stream's active pixels as a byte stream: byte address b lies in
word b[11:3], in bits ``[63-8*b[2:0] -: 8]``. Since 4,096 is not a multiple of 3, a pixel can lie across two words
and across the end of the ring.

The write pointer counts complete words written (10 bits, the ninth bit counting laps) and crosses to the pixel
side in Gray code. The read pointer counts words that the pixel side has read and cleared, and crosses back in Gray
code. Occupancy is the difference in words, 0 to 512; the midpoint is 256 words (682 pixels) and a quarter of the
buffer is 128 words (341 pixels). The frame-start pointer is the byte position of pixel 0 of line 0 with its lap bit,
and crosses with a toggle handshake while the position is held.

The pixel side writes the fill colour into each word after reading it, so a pixel that the packer skips reads back
as the fill colour on the next pass.

The packer writes a partly filled word in any idle cycle, and the unpacker may read a frame's last word before it
counts in the write pointer, so a frame of any size ends cleanly.

Parser rules
------------

The parser keeps packet sync with the pointer. Out of sync, it waits for a codeword with a valid pointer other than
255 and starts at that byte. In sync, it compares each codeword's pointer with the position of the first header that
its own count places in that codeword (255 if none). A mismatch counts a pointer error and aborts the open packet
before it takes any byte of that codeword, because the pointer shows that the count is wrong, so no byte of the
codeword before the new header can be trusted to belong to the open packet. The parser then restarts at the
pointer, or waits out of sync if the pointer is invalid or 255. A header error is counted and leaves the parser
out of sync, and the parser restarts at the codeword's pointer if it has not yet reached that byte. A CRC error is
counted at the packet's end, but the payload has been passed on by then.

Three kinds of codeword are not parsed: a codeword with the resync mark, a codeword with the uncorrectable flag, and
the codeword delivered after one with the uncorrectable flag, whose pointer may have descrambled wrongly (see
Scrambling). Such a codeword aborts the open packet and leaves the parser out of sync, and its pointer is neither
checked nor counted. The parser then waits for the next codeword that it parses and starts at its pointer. If the
codeword after an uncorrectable one is itself uncorrectable, the codeword after that is not parsed either. A
codeword with the resync mark and no uncorrectable flag refills the history by itself, so the codeword after it is
parsed unless that one is flagged.

Router rules
------------

A context maps one VC ID to one stream. A packet takes the lowest enabled context with its VC ID, and a packet with
none is counted as unmapped, unless it is an idle packet. Each context tracks the linear position
E = line x h_active + pixel of the next pixel it expects, from 0 to the frame size h_active x v_active, and whether
it is aligned. The router loads a new configuration only between packets; a context whose VC ID, stream or enable
changes becomes unaligned. At most one enabled context may target a stream, and the frame size must be below 2^21.

For a video packet of type t, position (L, P) and n = (length - 4) / 3 pixels:

#. The packet is a position error and is dropped if its length is not 4 + 3n with n of at least 1, if P + n exceeds
   h_active or L is not below v_active, if t = 3 and (L, P) is not (0, 0), or if t = 2 and P is not 0.
#. An unaligned context drops every packet until one of type 3, which aligns it: the router issues a frame start
   and sets E to 0.
#. An aligned context that receives type 3 with E above 0 skips the rest of the frame (frame size - E pixels),
   issues a frame start and sets E to 0. With E = 0 it does nothing more. A frame whose last packets are lost
   therefore underflows at its first missing pixel outside its last word, and the stream realigns.
#. For types 1 and 2, a context with E at the frame size first issues a frame start and sets E to 0. With
   N = L x h_active + P below E, the packet is late: a position error, dropped. With N above E, the router skips
   N - E pixels.
#. The pixels are then written, and E advances by one for each whole pixel. An aborted packet loses its remaining
   pixels and any partial pixel.

A skip of any length moves the packer's write position in one cycle, so the packet that shows a gap is written
at the full rate right behind it. Skipped pixels read back as the fill colour. Position errors and unmapped packets also raise the routing error
event. A good CRC at the end of a packet counts for its context.

Pixel side
----------

The timing generator's frame begins with the first active line, and each line begins with its active pixels,
followed by the front porch, the sync and the back porch. After reset, after enable and after any overflow or
underflow, a stream is unaligned: its outputs stay inactive until a frame-start pointer has arrived and the occupancy
has reached 256 words. A loss of lock leaves the streams and the router contexts as they are. The generator then
moves the read pointer to that frame start and begins a frame, and the stream is aligned. While a stream is
unaligned, its read pointer follows the write pointer, clearing each word, up to the frame start that it waits at;
the occupancy counts from there, and an overflow is raised and counted as for an aligned stream.

Clock tracking
--------------

The loop samples the master stream's occupancy once a panel line, at the first active pixel of each active line,
and holds through vertical blanking. The source sends no pixels in vertical blanking, so the buffer drains at the
end of each frame and a sample there would drive the FFW to its limit (see the clock-tracking results). With
e = occupancy - 256 (words, signed), each sample computes:

.. code-block:: text

   integ_candidate = integ + (e << ki_shift)
   ffw_raw         = nominal + (e << kp_shift) + (integ_candidate >>> 8)
   if ffw_raw > ffw_max:   ffw = ffw_max, integ unchanged
   elif ffw_raw < ffw_min: ffw = ffw_min, integ unchanged
   else:                   ffw = ffw_raw, integ = integ_candidate

``integ`` is a 32-bit signed register in units of 2^-8 FFW steps. The sums are formed at full width, and only the
stored ``integ`` keeps 32 bits. While tracking is disabled, ``integ`` is zero and
``pll_ffw`` equals ``nominal``. While the master stream is disabled or not aligned, the loop holds ``integ`` and
``pll_ffw``. Each new value of ``pll_ffw`` comes with a one-cycle ``pll_ffw_upd``.

The reset values are ``kp_shift`` = 11 and ``ki_shift`` = 12. They give a natural frequency of 0.013 radians a line
and a damping of 0.85, and the reference model derives them.

The PLL model takes a 24 MHz reference and an integer part of 3: f_pix = 24 MHz x (3 + FFW / 2^24). The reset
nominal word, 15,099,494, gives 93.6 MHz, and the reset range of +/-65,431 steps is +/-1,000 ppm, so the highest
tracked frequency stays below the 100 MHz that the constraints time.

Clocks and crossings
====================

============ ========= ============= ===================================================================================
clock        period    source        clocks
============ ========= ============= ===================================================================================
``link_clk`` 8.51 ns   CDR, west     front end, decoder, descrambler, parser, router, packers, forwarding bus
``pix_clk``  10.0 ns   PLL, south    unpackers, panel timing generators, clock tracking
``hclk``     20.0 ns   fabric, south AHB slave, registers, interrupt
============ ========= ============= ===================================================================================

The three clocks are asynchronous to each other. The pixel clock is timed at 100 MHz, the top of the panel range,
although the reset timing runs it at 93.6 MHz. In scan shift every clock runs at 40 ns.

Every signal that crosses between the domains uses one of these schemes.

=========================== ============================== ===========================================================
crossing                    scheme                         bound
=========================== ============================== ===========================================================
line-buffer write pointer   Gray code, two-flop sync       link to pix
line-buffer read pointer    Gray code, two-flop sync       pix to link
frame-start pointer         toggle, held data              link to pix
pointer clear, realignment  toggles, two-flop sync         both ways
configuration               apply toggle, held shadow      hclk to link and to pix, acknowledged back
counter snapshot            request toggle, held counters  link and pix to hclk, acknowledged back
events                      toggle, acknowledged back      link and pix to hclk
status                      two-flop sync                  link and pix to hclk
=========================== ============================== ===========================================================

Each crossing path has a maximum delay of the smaller period involved, without clock latency, and no hold check.
There are no clock groups, so every path between the clocks that is not a crossing is timed.

Resets
======

``rst_n`` is asynchronous and active low. It asserts every flip-flop at once and releases through ``cyl_rst_sync``,
two flip-flops in each domain, so each domain leaves reset on its own clock. A domain whose clock is stopped stays in
reset until that clock runs, and the other domains see its crossings at their reset values meanwhile: a
configuration apply or a snapshot towards it stays busy, and no AHB access waits for it. In test mode the raw
``rst_n`` drives the scan flip-flops.

Clock gating and test
=====================

Clock gates are ``cyl_clkgate`` instances of ``sg13g2_slgcp_1`` with ``scan_en`` on the test enable. Each stream has a
gate on its packer's link clock and one on its unpacker's and timing generator's pixel clock. The decoder gates its
solver, Chien and Forney, and correction registers per stage, each with the ``errors_present`` bit of the codeword
that the stage holds.

Scan has eight chains. No chain crosses a clock domain, so the chains are shared among the domains in proportion to
their flip-flops and balanced within each domain. Flip-flops are swapped for scan flip-flops after the floorplan and
stitched by location after the first global placement. No chain ends on the first stage of a synchronizer. The
``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 and runs every clock at 40 ns.

Floorplan
=========

The core is a rectangle of width to height 1.6. Its size follows from the synthesized netlist: the standard-cell
area at the start of placement, with every flip-flop counted as its scan flip-flop, is 52% of the placeable area,
which is the core less each macro with a 20 um ring around it. ``flow/outline.py`` computes it, and the result is
frozen at RTL freeze in ``flow/frozen_outline.tcl`` (52.01% with the netlist of the freeze), whose die the
specification's limits hold. For the present netlist ``make outline-now`` computes a die of 2,016.96 x 1,266.30 um,
2,554,076 um2, above the frozen 2,456,400 um2, and the frozen outline gives it a starting utilization of 55.60%. The
floorplan check (``make check-floorplan``) holds every level's die to its frozen outline and states the utilization.
The sign-off figure ``utilisation_pct`` counts cells and macros over the whole core and reads about 62% at the
start.

.. code-block:: text

                               north edge (no pins)
   +------------------------------------------+-----------------------------+--+
   | DB0  R0 (pins down)                      |  LB0a  R0 (pins down)       |  |
   | bank channel, 80 um: capture, write, ties|  stream 0 channel           |  | pnl0_*
   | DB1  MX (pins up)                        |  LB0b  MX (pins up)         |  |
 W | DB2  R0 (pins down), back to back w. DB1 +-----------------------------+  | E
   |                                          |  centre channel: stage B    |  | fwd_out
 phy_  front end   decoder core   descrambler +-----------------------------+  |
 fwd_in ===== stage A ===== corridor =====>   |  LB1a  R0 (pins down)       |  |
   |  parser   VC router   clock tracking     |  stream 1 channel           |  | pnl1_*
   |  AHB slave                               |  LB1b  MX (pins up)         |  |
   +------------------------------------------+-----------------------------+--+
      south edge, west part: ahb_*, irq, hclk, rst_n, pll_*, pix_clk, scan_*, test_mode

The three delay-buffer banks stand at the north-west corner, 40 um from the west edge. DB0 and DB1 face each other
across an 80 um bank channel that is open for placement and holds the capture and write registers. DB2 lies back to
back with DB1 and faces the decoder core. The four line-buffer macros form an east column 30 um from the east edge.
Each stream's pair faces across its channel, which holds the packer's write registers and the unpacker's capture
registers, and the centre channel between the two pairs holds forwarding stage B. Stage A is held within 100 um of
the west pins and stage B within 100 um of the east pins by placement regions.

Halos are hard on the blank sides of the macros and narrow on the pin sides. Where a blank side lies nearer the
core edge than the least channel of 60 um, the blockage runs on to the edge, because the strip beside it otherwise
took cells whose wires overflowed the vertical layers. The strip west of the delay-buffer stack has no rows and its
blockage runs eight rows below DB2, since about 170 nets wrap round the stack there and the power stacks of empty
rows took their vertical tracks. Stage B's region is sized for 50% density, which makes the centre channel about
143 um wide and each stream channel about 98 um. The floorplan script finds macros and ports by name
pattern and computes every position from the die and the LEF sizes. The trials that set these choices are recorded
under ``runs/placement``.

Every input and output port gets a buffer before the timing-driven placement. That placement may join loads of a late
path to the input port itself, ahead of its buffer (the grade's reset synchronizers on ``rst_n``), so the placement
script moves such loads back to the buffer's output, and no port meets logic unbuffered.

Power grid
==========

========== ============ ========= =================================================================================
layer      direction    width     use
========== ============ ========= =================================================================================
Metal1     horizontal   rail      standard-cell rails, fed by via stacks under every TopMetal1 strap
Metal5     horizontal   1.6 um    over the SRAMs only, 12.6 um pitch, joining their Metal4 supply pins
TopMetal1  vertical     2.2 um    straps at 20 rows (75.6 um) pitch
TopMetal2  horizontal   4.0 um    straps at 75.6 um pitch across the whole block, which are the block's supply pins
========== ============ ========= =================================================================================

The SRAM pins ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``. The plan also put Metal5 straps
over the standard-cell rows, but with them the grid builder found no connection for the ``VSS`` rails beside each
strap, and the stacks under TopMetal1 already feed every rail, so Metal5 carries supply only over the SRAMs and
stays free for signals elsewhere. TopMetal1 is 2.2 um wide because its via stacks block Metal2 to Metal4 beneath
it: 3.0 um straps raised the global-route overflow, and 1.8 um straps left no room for the vias to the SRAM
straps.

Static IR drop is limited to 3% per rail. Sign-off feeds the grid only where the chip top's straps land on the
block pins, not over the whole pins; the integration notes give that pitch, and the chip top adds its own drop to
the block's.

Second revision
===============

Revision B holds 60 ps of hold uncertainty on every clock, at both corners and in both modes, and 0.8 ns of
transition on the signal nets; the clock nets keep 0.5 ns. ``constraints/revision_b.sdc`` sets these limits and is
read after each mode's own constraints. The revision is an ECO of the routed base: ``eco/revision_b.tcl``
(``make eco``) reads the base database, removes the fill, repairs transitions and then hold with both corners
loaded, legalizes with every unchanged cell locked, routes again only the nets of new and resized cells, and places
the fill. It times both corners on the base's extraction with the capacitance scaled as the sign-off scales it
(1.12 slow, 0.88 fast), first gives the next stronger cell of its kind to the driver of every net over 85% of the
transition limit, and after routing extracts again and repeats the repair while a pin is over 95% of it. It adds and resizes cells only. The logic, pins, outline, clock tree and scan order stay as in the base,
and ``signoff/cyllene_des_revb.toml`` compares them with the base in its ``[frozen]`` table and proves the netlist
equal to the same synthesized netlist. ``make eco-equiv`` also proves revision B's final netlist equal to the base's,
register by register.

The base is built for this revision. Its repair after the clock tree works with a hold margin of 25 ps and a
transition margin of 35%, and its hold repair on extracted wires after routing with 45 ps, so that few endpoints
and nets are left for the revision's own edits. The route stage of every level times both corners on its
extraction scaled as the sign-off scales it and first gives the next stronger cell of its kind to the driver of
every net over 90% of the level's transition limit, since a net that the router takes round a macro can end far
over the estimate that the repairs before routing judged. The budgets are 3% of the base's instances edited and hold buffers
under 8% of the standard-cell area.

RTL freeze
==========

The RTL was frozen at commit ``d47c3fb``, after the first routed layout and sign-off runs, with ``NUM_VC`` = 2 and
the outline of 1,975.20 x 1,243.62 um (die) that ``flow/outline.py`` computed from its netlist at 52% starting
utilization, which ``flow/frozen_outline.tcl`` keeps. Changes followed for review findings DR-16 and DR-20 and for
the repair of the stream path and clock tracking (commit ``dd075ff``) and for the frame starts held as runs and the
next frame's lengths in vertical blanking (commit ``6cd367e``), each named in its commit. A later change to the RTL
needs a reason from a report, a review finding or a failing test, named in its commit message. The 6.25 Gb/s
grade's parser loop (review finding SG-2, commit ``e26db90``) sits behind the grade's define, and the block's
synthesized netlist stays byte-identical to the digest recorded from ``6cd367e``.

Speed grade 6.25 Gb/s
=====================

The grade ``cyllene_des_6g25`` is the same block for a 6.25 Gb/s link: one 40-bit word per ``link_clk`` cycle at
156.25 MHz. Its function, register map, ports, pin positions, outline (1,975.20 x 1,243.62 um), seven macros, layers,
grid, modes, scan chains and clock gates are the block's, and so are the FEC latency bound of 64 link cycles with
the decoder's cycle table, the forwarding bus's two stages and two cycles, and the port budgets, which the
neighbours' timing sets and which do not scale with the link clock. The grade's RTL differs from the block's only
behind the define ``CYL_GRADE_6G25``, which ``design_6g25.json`` sets, so the block's and revision B's netlists are
those of release 1.0.1. The grade has no ECO revision: one layout meets revision B's electrical limits, so that it
serves either outcome of the aging review.

================================ =========================================================================
item                             grade
================================ =========================================================================
``link_clk``                     6.4 ns (156.25 MHz), setup uncertainty 0.25 ns
``pix_clk``, ``hclk``            10.0 ns and 20.0 ns, setup uncertainty 0.30 ns and 0.60 ns
hold uncertainty                 60 ps on every clock, at the slow and fast corners, in both modes
transition                       0.8 ns on core signal nets, 0.5 ns on clock nets
port budgets (ns outside)        PHY 3.0; forwarding bus 4.3 in and out; panels 4.5; PLL word 4.5; AHB 9.0
reset bound                      ``rst_n`` to the reset synchronizers within one link period, 6.4 ns
scan shift                       25 MHz on every clock, eight chains, as the block
throughput                       one link word a cycle, 6.25 Gb/s raw; both panels' active video at 60 Hz
                                 take about 75% of the payload capacity, and idle packets fill the rest
IR drop                          within 3% per rail at the grade's workload
================================ =========================================================================

``constraints/func_6g25.sdc`` sets the link period and then reads the block's constraints, in which the reset bound
and every other figure that follows the link period are taken from it, and revision B's hold uncertainty and
transition on top. The scan-shift mode reads ``constraints/shift.sdc`` and ``constraints/revision_b.sdc``, as
revision B does.

Budgets at 6.4 ns
-----------------

A link path has 6.15 ns after the setup uncertainty, with the 5% derates on top. The PHY inputs have 3.15 ns from
the pin to their register, and the forwarding bus has about 1.85 ns from the mean clock arrival on each side, since
the port budgets count from that mean. Forwarding stage B therefore stays on the tree within 500 ps of the mean and
spends its share on clock-to-output and the wire to its pins; an early branch for it would turn into hold repair on
all 96 outputs at the fast corner.

The delay-buffer banks' clock-to-output is 5.3 to 5.5 ns at the slow corner, which leaves about 0.4 ns to the
capture registers at their pins, and a bank is read in 50 consecutive cycles, so the read cannot start earlier. The
bank clock pins therefore take a planned earlier arrival. Each takes a branch of its own from the ``link_clk`` port,
ahead of the tree's root buffer, with a buffer beside the port and one at the bank's pin edge; DB0 and DB1, whose
clock pins face each other across the bank channel, share one branch, so that one wire runs up the strip west of
the stack. The banks' clock then arrives 0.19 to 0.27 ns before the registers' mean at the fast corner and 0.65 to
0.72 ns before it at the slow corner, which is the read's margin. The block's rule for the other SRAM clock pins,
a branch only where it gains, had left DB0 in the tree in one layout of the grade. The earlier edge at
the bank pins moves the write side's setup the other way, where the address, data and enables have several
nanoseconds to spare, and eases its hold. The read side's hold is covered by the macro's clock-to-output, about
1.9 ns at the fast corner.

The line buffers' write enables (``A_MEN``, ``A_WEN``) need 0.85 ns of setup at the slow corner and leave the
packer's ``mem_en_q`` register directly, as in the block. The decoder keeps its cycle table and its six gated stages;
its solver already meets 6.4 ns in its four cycles (53 to 56), so it is not rebalanced.

Parser of the grade
-------------------

In the grade the parser keeps its five-cycle pipeline and gives the same outputs in the same cycles as the block.
Only the packet-position loop of cycle 2 is built differently. A packet has at least six bytes, so a word holds at
most one header start, and the loop does not count through the lanes. It finds the lane of that header start from
its state: the body bytes left, the header byte index, or the end of a header continued from the last word. The held
header bytes, their share of the check and the next state are then chosen from values that depend on the word
alone. The length test of a header continued at byte index 1, and the first data byte's part of that test for index
2, are formed in cycle 1 and registered with the word. The check of a continued header is compared with the share
formed in cycle 1, as in the block. ``make grade-parser-equiv`` proves the grade's parser equal to the block's in
every output and register from reset.

Layout settings of the grade
----------------------------

The grade's floorplan takes its stream channels from the block's floorplan log, so that its macros and pins stand
where the block's do; its own netlist, with stronger forwarding-stage flip-flops, would have widened the centre
channel. Repair aims at transitions 12% under the 0.8 ns limit, for the sign-off's slow corner, which takes the
wires' capacitance 12% higher than the repair's estimates, and at hold with 25 ps of margin, since the grade's
constraints already hold revision B's limits. Global routing keeps 15% of Metal2 and Metal3 for pin access instead
of the block's 30%. The strip west of the delay-buffer stack, which has no cells and so no pins, carries the banks'
planned clock branches on top of the wires round the stack, and was one Metal2 track short along 9 to 18 gcell
edges with 20% to 30% kept back.

Paced traffic and clock tracking
--------------------------------

At 156.25 MHz a frame still carries 245 packet bytes in 51 link cycles, 751 MB/s, so a line slot of the reset timing
(22.2 us) holds 16,680 bytes, of which both streams' line takes 11,640. A source that sends each line back to back
from the start of its slot, as the block's source does, leaves the master stream's buffer without new pixels for
about 6.7 us of every line, and the occupancy then leaves the quarter-buffer bound. The grade's source therefore
spreads each line's packets over its slot.

Line slot n begins at byte S(n) = ceil(n x L) of the packet stream, counted from the end of the lead-in, where L is
the slot length in bytes: the source's line time times 245 bytes per 51 link cycles, as for the block. A video packet
whose first pixel is pixel p of its line has the spread start S(n) + ceil(p x L / h_active). The source sends a
line's packets in the order of their spread starts, the stream with the lower number first where two are equal.
Each packet starts at its spread start or, while the packet before it is still on the link, right after that
packet. Idle packets fill the bytes in between, and since the shortest idle packet has 6 bytes, a packet can start
up to five bytes after its spread start. The last packet of a line ends inside its slot.

The even spread of a stream at byte x of slot n is 3 x h_active x (x - S(n)) / L pixel bytes. At every byte of the
slot, the pixel bytes that the source has sent of each stream's current line may exceed the even spread by at most
1,020 bytes, the pixels of one 340-pixel packet (127.5 words). A source that keeps to the rule above stays inside
this bound, because no packet starts before the even spread has reached its first pixel, and its largest run-ahead
at the reset timing is 626 bytes. A source may send packets earlier than their spread starts as long as it keeps to
the bound. A packet that waits for the other stream's packet lags the even spread by up to 338 bytes at the reset
timing.

The reference model runs the closed loop at the grade's link rate and with the block's 72 link cycles from a link
word to the packer. With sampling at the first active pixel of each active line, the results of
``python3 model/track_results.py`` are:

============================ ====== ======================== ================= ======== ===============
run                          offset worst deviation (pixels) min / max (words) settling under/overflows
============================ ====== ======================== ================= ======== ===============
back to back                 +500   421                      128 / 414         4.3 ms   0
back to back                 -500   411                      123 / 410         4.0 ms   0
paced                        +500   187                      196 / 326         4.4 ms   0
paced                        -500   173                      192 / 321         4.0 ms   0
paced, 1,140 bytes early     +500   275                      153 / 326         4.2 ms   0
paced, 1,140 bytes early     -500   288                      148 / 321         4.0 ms   0
============================ ====== ======================== ================= ======== ===============

Back-to-back traffic misses the requirement's 341 pixels, by up to 421 pixels above the midpoint and 355 pixels
below it. Paced traffic keeps the occupancy within 187 pixels of the midpoint, and the run whose packets start 1,140
bytes before their spread starts, which brings stream 0 to 1,019 bytes of run-ahead, stays within 288 pixels. No run
under- or overflows. Sampling at HS on every line also leaves the bound at this rate (355 pixels with paced traffic
at +500 ppm). The record of these runs is in ``runs/clock_tracking``.

Compact derivative
==================

The derivative ``cyllene_des_compact`` is the block for a chip whose plan leaves it a smaller slot. It is a new
layout of the base's synthesized netlist, byte for byte, so its function, register map, ports, seven macros, modes,
scan chains, clock gates, clocks (``link_clk`` 8.51 ns, ``pix_clk`` 10.0 ns, ``hclk`` 20.0 ns, shift 40 ns), setup
uncertainty and port budgets are the block's, and ``NUM_VC`` is 2. ``design_compact.json`` names the same sources
without a define. Every fix of the derivative is physical. It holds revision B's 60 ps hold uncertainty on every
clock at both corners and 0.8 ns of transition on the core signal nets (0.5 ns on clock nets), so that one layout
serves either outcome of the aging review, and it has no ECO revision. ``constraints/func_compact.sdc`` reads the
block's constraints and ``constraints/revision_b.sdc`` after them; scan shift reads ``constraints/shift.sdc`` and
the same file. The flow reads the netlist that ``make synth`` writes for the base, and ``make compact-base-netlist-check``
holds it to the base netlist's recorded digest.

======================== ================================================================================
item                     derivative
======================== ================================================================================
die area                 at most 2,100,000 um2, 85.5% of the block's 2,456,398 um2
outline                  a rectangle, width to height between 1.3 and 1.6, the block's layers and rows
starting utilization     what the cap gives: the standard cells at the start of placement, scan
                         flip-flops and spare cells counted, over the core less each macro with a 20 um
                         ring
throughput               at least 4.7 Gb/s on the block's cases
spare cells              about 30 groups, 1% of the instances, for a later metal-only fix
======================== ================================================================================

Outline and floorplan
---------------------

``flow/outline.py`` takes the cap and a shape and gives the largest die of whole sites and rows under it, with the
utilization that follows; the spare-cell plan is among its inputs, so that it and the floorplan check count the
same cells. Two shapes were taken to placement and global route (``runs/compact/trials.rst``). The one chosen keeps
the block's height of 1,243.62 um and a west region 287 um narrower: the die is 1,688.16 x 1,243.62 um, 2,099,430
um2, 1.357:1, and the starting utilization is 70.21% (72.33% as cells and macros over the core). It is frozen in
``flow/compact_outline.tcl``. The line-buffer column, its channels (stream channels 98.28 um, centre channel 143.11
um) and the east pins keep their places measured from the die's south-east corner, and the delay-buffer stack, the
west pins and stage A theirs from the south-west corner, so the serializer's bus and the panel nets keep their
tracks at the chip top. The gap between the stack's east end and the column is 147.7 um. The stack keeps its place
and orientations, since the trial found that gap at 99% of the routing capacity at most. A 1.6:1 shape needs the
column rearranged, because a centre channel for stage B at 50% would leave 49 um stream channels; with a bus
crossing in place of the centre channel it timed alike but moved the forwarding pins and stage B and ran denser.

The south pins keep their order and their metal, spread over the shorter south edge west of the column:

======================== ===== ==== ========================== ========================= ======
interface                edge  pins derivative, from to um     block, from to um         layer
======================== ===== ==== ========================== ========================= ======
``fwd_in``               west  96   559.44 to 681.24           559.44 to 681.24          Metal3
``link_clk``             west  1    691.74                     691.74                    Metal3
``phy_*``                west  41   704.76 to 938.28           704.76 to 938.28          Metal3
``pnl1_*``               east  27   229.32 to 327.18           229.32 to 327.18          Metal3
``fwd_out``              east  96   559.44 to 681.24           559.44 to 681.24          Metal3
``pnl0_*``               east  27   913.50 to 1,011.36         913.50 to 1,011.36        Metal3
``ahb_*``, irq, hclk     south 88   10.08 to 434.88            11.04 to 563.52           Metal2
rst_n, test_mode, scan   south 19   442.56 to 623.04           573.12 to 808.32          Metal2
``pll_*``, ``pix_clk``   south 26   634.56 to 956.16           823.20 to 1,241.28        Metal2
======================== ===== ==== ========================== ========================= ======

Positions are along the edge from the die's south-west corner; ``scripts/pin_table.py`` lists them from a routed
DEF. The east edge is at x = 1,688.16 um.

Placement runs at a target density of 0.72, since the rows hold 61.5% of their area in cells at the start of global
placement and the block's 0.60 lies below that. Global routing keeps 15% of Metal2 and Metal3 for pin access, as the
grade does: with the block's 30%, the strip west of the delay-buffer stack, which has no rows and carries the wires
round the stack, was one track short on 18 gcell edges after the clock tree and repair. Repair aims at transitions 12%
under the 0.8 ns limit and at hold with 25 ps of margin after routing, as for the grade.

Power grid of the derivative
----------------------------

The grid keeps the block's layers, widths and rules. Its strap pitch follows the rows, 20 rows or 75.6 um for the
TopMetal1 and TopMetal2 straps, and with the block's height the derivative has the block's 16 TopMetal2 pairs at the
same heights, each 287 um shorter. The chip top feeds them at both ends, at x = 2.00 and 1,686.16 um
(``signoff/cyllene_des_compact.power.toml``).

Spare cells
-----------

A group is two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2`` and ``sg13g2_mux2_1``, one each of
``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_buf_2`` and ``sg13g2_dfrbp_1``, and three ``sg13g2_tielo``: 15
cells, 48 um of one row, 181.4 um2. There are 30 groups (``flow/spare_cells.plan``), 450 cells and 5,443 um2, 1.3%
of the instances and 0.7% of the standard-cell area at the start of placement. ``flow/spare_cells.tcl`` inserts them
after the scan swap and before the first global placement, one group at each point of a 200 um grid over the core
that has room in one row, moved by up to a quarter pitch where a macro, blockage or region is in the way, and,
where more points have room than the plan has groups, leaving out the point nearest to another. No group stands
within 60 um of the bank channel's east mouth or in the strip west of the stack. The cells are fixed, and all but
the flip-flop are also kept from repair; the flip-flop is left free, because the clock tree builder stops on a
flip-flop that may not be touched.

Every input of a spare cell, the flip-flop's ``D``, ``CLK`` and ``RESET_B`` among them, is on one of its group's tie
cells, at most eight inputs on each (the library's fanout limit), and the outputs are open. The flip-flop is held in
reset with its clock low, so no spare switches and none draws more than leakage in the workload. Spare cells are
named ``spare_gNN_CELL_K``; the scan swap has run before them and the stitch takes only scan flip-flops, so they are
on no chain. No clock reaches the spare flip-flop, and no timing path starts or ends at a spare, so the constraints
hold nothing for them; they have no counterpart in the RTL, and the equivalence checks prove the layout's netlist
equal to the synthesized one, in which the spares, being unobservable, take no part. ``make compact-spare-check``
(``tests/spares/check_spares.py``) lists the spares from the routed DEF and netlist and checks their count, cells,
positions, tie-offs and chains. The integration notes list the groups with their positions and say how a metal-only
fix uses them.

Low-power revision
==================

The revision ``cyllene_des_lp`` is the block for the chip's next tapeout, in the block's slot, drawing less power at
the block's workload. Its RTL and function are the block's: ``design_lp.json`` names the same sources, bench and
cases with ``NUM_VC`` = 2 and no define. Synthesis builds the RTL again with register clock gating on
``sg13g2_slgcp_1``, the kit's one gate with a test enable and the cell of the block's own gates. Its clocks, setup
uncertainty, port budgets, modes and eight scan chains are the block's. It holds revision B's 60 ps of hold
uncertainty on every clock at both corners and 0.8 ns of transition on the core signal nets (0.5 ns on clock nets)
from its first layout, and it has no ECO revision. ``constraints/func_lp.sdc`` reads the block's constraints and
``constraints/revision_b.sdc`` after them, and scan shift reads ``constraints/shift.sdc`` and the same file. The gating
is set for this revision's synthesis only, so the base's netlist and the other levels' netlists and layouts do not
depend on it. An RTL change, should one be made (an SRAM enable, below), sits behind the define
``CYL_LP``, which only this revision's design JSON would set.

======================== ================================================================================
item                     low-power revision
======================== ================================================================================
outline                  the block's, 1,975.20 x 1,243.62 um (2,456,398 um2)
macros, pins, grid       the block's places, layers and supply straps
``link_clk``             8.51 ns, setup uncertainty 0.25 ns
``pix_clk``, ``hclk``    10.0 ns and 20.0 ns, setup uncertainty 0.30 ns and 0.60 ns
hold uncertainty         60 ps on every clock, at the slow and fast corners, in both modes
transition               0.8 ns on core signal nets, 0.5 ns on clock nets
port budgets (ns)        PHY 3.0; forwarding bus 4.3 in and out; panels 4.5; PLL word 4.5; AHB 9.0
scan shift               25 MHz on every clock, eight chains, as the block
power                    at most 59.0 mW at the block's workload, revision B's 64.12 mW less 8%
throughput               at least 4.7 Gb/s on the block's cases
spare cells              the derivative's stage and rules, over the block's standard-cell area
======================== ================================================================================

Outline, pins and grid of the revision
--------------------------------------

The revision is a new layout in the block's frozen outline (``flow/frozen_outline.tcl``). Its floorplan takes the
stream channels from the block's floorplan log, as the grade's does, so that the macros stand where the block's do
whatever the gated netlist's area. Lower-left corners are given in um from the die origin, as the block's routed DEF
holds them.

====== ================================= ================== ===========
macro  instance                          corner             orientation
====== ================================= ================== ===========
DB0    ``u_rs_decoder.u_buffer.u_bank0`` 40.32, 1,168.02    R0
DB1    ``u_rs_decoder.u_buffer.u_bank1`` 40.32, 1,020.60    MX
DB2    ``u_rs_decoder.u_buffer.u_bank2`` 40.32, 945.00      R0
LB0a   ``g_stream[0].u_lb_lo``           1,259.52, 1,013.04 R0
LB0b   ``g_stream[0].u_lb_hi``           1,259.52, 691.74   MX
LB1a   ``g_stream[1].u_lb_lo``           1,259.52, 328.86   R0
LB1b   ``g_stream[1].u_lb_hi``           1,259.52, 7.56     MX
====== ================================= ================== ===========

Every signal pin keeps the block's edge, layer, shape and position (:doc:`integration`, Outline and pins):

======================== ===== ==== ========================= ======
interface                edge  pins from to um                layer
======================== ===== ==== ========================= ======
``fwd_in``               west  96   559.44 to 681.24          Metal3
``link_clk``             west  1    691.74                    Metal3
``phy_*``                west  41   704.76 to 938.28          Metal3
``pnl1_*``               east  27   229.32 to 327.18          Metal3
``fwd_out``              east  96   559.44 to 681.24          Metal3
``pnl0_*``               east  27   913.50 to 1,011.36        Metal3
``ahb_*``, irq, hclk     south 88   11.04 to 563.52           Metal2
rst_n, test_mode, scan   south 19   573.12 to 808.32          Metal2
``pll_*``, ``pix_clk``   south 26   823.20 to 1,241.28        Metal2
======================== ===== ==== ========================= ======

The grid is the block's (Power grid above). The supply pins are the TopMetal2 straps, 4.0 um wide at a pitch of
75.6 um, 17 for ``VSS`` at y = 26.46 + 75.6 k um and 16 for ``VDD`` at y = 64.26 + 75.6 k um, and sign-off feeds
them at both ends, x = 2.00 and 1,973.20 um, from ``signoff/cyllene_des.power.toml``, which the block and the
revision share. ``make lp-pin-check`` holds the revision's LEF abstract to the base's in ``views/base``: the same
outline and origin, the same pins with the same direction and use, and every pin shape on the same layer at the same
place. ``make lp-pin-fault`` sees it fail on a copy of the base's abstract with ``fwd_out[0]`` moved by one
0.42 um track.

The gates, their buffers and the spare cells add area and the removed hold multiplexers take some away. The starting
utilization, by the Floorplan section's measure with the spare cells counted, is 50.33%, beside the block's
52.08%: the 3,032 multiplexers that the gates replace weigh more than the 541 gates and the spares.

Register clock gating
---------------------

Synthesis turns the enable of a register, its hold multiplexer, into a clock gate where at least four bits share
that enable. The fewest bits are set from the power breakdown below, because the gate's own clock pin costs
about 15 fJ a cycle, the buffer behind it more, and a held scan flip-flop's clock pin draws about 42 fJ a cycle in
the breakdown (4.98 uW at 117.5 MHz, 2.12 uW at 50 MHz). Synthesis chooses the gates by structure from the enables
and reads no activity. Were it to read activity, that would come from named bench runs other than ``workload``, so
that the power figure is not measured on the run that tuned the netlist.

Synthesis infers a gate only for an enable whose source registers have a reset that is timed to their own clock.
Every register here is reset through the test bypass of its domain's reset synchronizer (``cyl_rst_sync``), whose
raw reset arm has no clock, so the gated synthesis reads the synchronizer as a cell with a Liberty model of its own
(``tools/cyl_rst_sync_slow.lib``: ``rst_sync_n`` changes on the rising edge of ``clk``, which is what timing sees
with ``test_mode`` at 0), synthesizes the synchronizer alone and puts its cells in place of the three instances.
For the same reason it reads the three clocks as asynchronous groups in place of the crossing limits of
``constraints/crossings.sdc``, which layout and sign-off read as before. With the reset untimed, synthesis took 77
bits in 14 gates; with the raw reset timed on one clock, one domain at a time (``runs/lp/layout.rst``).

The registers in the tables below never get a gate and keep their multiplexers. Synthesis reads them from
``constraints/ungated_registers.txt``. Its own rule against a gate behind a gate covers only registers in the module
that instantiates the gate, so the registers that take a stream's pixel clock through the ``gclk`` ports of
``cyl_unpacker`` and ``cyl_panel_timing`` are named in the list as well. The reset synchronizers are read as a cell
by the gated synthesis (below), so they need no entry. In the tables, ``g_stream[*]`` stands for both streams and
``g_ev_link[*]`` and ``g_ev_pix[*]`` for every event crossing.

==================== ======================================== ==============================================
rule                 instance                                 registers
==================== ======================================== ==============================================
forwarding bus       ``u_fwd_pipe``                           ``stage_a``, ``stage_b``
synchronizers        ``u_status_sync``                        ``stage``
\                    ``u_ahb_regs.u_sync_cfg_link_ack``,      ``stage``
                     ``u_sync_cfg_pix_ack``,
                     ``u_sync_snap_link_ack``,
                     ``u_sync_snap_pix_ack``
\                    ``u_cfg_link.u_sync_req``,               ``stage``
                     ``u_cfg_pix.u_sync_req``
\                    ``u_snap_link.u_sync_req``,              ``stage``
                     ``u_snap_pix.u_sync_req``
\                    ``g_ev_link[*].u_event_sync``,           ``src_req``, ``src_pending``, ``dst_ack``,
                     ``g_ev_pix[*].u_event_sync``             ``u_sync_ack.stage``, ``u_sync_toggle.stage``
\                    ``g_stream[*].u_packer``                 ``u_clr_sync.stage``, ``u_rd_sync.stage``
\                    ``g_stream[*].u_stream_out.u_unpacker``  ``u_wr_sync.stage``, ``u_flag_sync.stage``
reset synchronizers  ``u_rst_link``, ``u_rst_pix``,           ``stage1``, ``stage2``
                     ``u_rst_hclk``
==================== ======================================== ==============================================

The port registers are those that take an input port with nothing between but their own hold multiplexer, and
those that drive an output port. The AHB slave decodes its address phase from the ports, so its input port
registers are the three that hold that phase. Its staging registers, interrupt enables and apply and snapshot bits
take ``ahb_hwdata`` in the data phase under those three and may be gated; like every register on a port path they
stay within the spread around the clock's mean arrival that the clock report checks. ``ahb_hresp`` is a constant and
has no register.

============================ ====================================== ================================================
port                         instance                               registers
============================ ====================================== ================================================
``phy_data``, ``phy_valid``  ``u_rx_front``                         ``port_data``, ``port_valid``
``fwd_in``, ``fwd_out``      ``u_fwd_pipe``                         ``stage_a``, ``stage_b``
AHB address phase            ``u_ahb_regs``                         ``write_valid``, ``write_word``, ``write_lanes``
``ahb_hrdata``,              ``u_ahb_regs``                         ``ahb_hrdata``, ``ahb_hreadyout``, ``irq``
``ahb_hreadyout``, ``irq``
``pnl0_*``, ``pnl1_*``       ``g_stream[*].u_stream_out.u_timing``  ``pnl_rgb``, ``pnl_de``, ``pnl_hs``, ``pnl_vs``
``pll_ffw``, ``pll_ffw_upd`` ``u_clk_track``                        ``pll_ffw``, ``pll_ffw_upd``
============================ ====================================== ================================================

The block's ten instantiated gates stay as they are, and no register behind one of them gets a gate of its own, so
that no gate stands behind another. Each stream has one on its packer's link clock and one on its unpacker's and
timing generator's pixel clock, and the decoder has six.

============================================ ========================================================================
gate                                         registers behind it
============================================ ========================================================================
``g_stream[*].u_packer.u_clkgate``           ``rd_bin``, ``state``, ``byte_pos``, ``asm_data``, ``asm_mask``,
                                             ``dirty``, ``mem_en_q``, ``mem_addr_q``, ``mem_din_q``, ``mem_mask_q``,
                                             ``clr_ack``, ``realign_req``, ``ev_overflow``, ``pub_ptr``,
                                             ``wr_ptr_gray``, ``fs_ptr``, ``fs_toggle``, ``fs_hold``, ``fs_pending``,
                                             ``fs_pending_ptr``, ``u_rd_sync.stage``
``g_stream[*].u_stream_out.u_clkgate``,      ``wr_bin``, ``fs_toggle_prev``, ``realign_prev``, ``mem_en_q``,
in ``u_unpacker``                            ``mem_we_q``, ``mem_addr_q``, ``mem_din_q``, ``read_q1``, ``read_q2``,
                                             ``capture``, ``capture_valid``, ``w0``, ``w1``, ``w2``, ``mode``,
                                             ``clr_req``, ``rd``, ``fill_phase``, ``head``, ``fetch``, ``count``,
                                             ``held``, ``fs_capture``, ``fs_arrived``, ``fs_first``,
                                             ``fs_space``, ``fs_count``, ``fs_runs``, ``fs_last``, ``end_byte``,
                                             ``end_valid``, ``rd_ptr_gray``, ``occupancy``, ``start_ready``,
                                             ``frame_continue``, ``frame_empty``, ``ev_underflow``,
                                             ``u_wr_sync.stage``, ``u_flag_sync.stage``
``g_stream[*].u_stream_out.u_clkgate``,      ``pending``, ``h_length``, ``v_length``, ``running``, ``h_segment``,
in ``u_timing``                              ``h_left``, ``h_first``, ``v_segment``, ``v_left``, ``de_flag``,
                                             ``hs_flag``, ``vs_flag``, ``strobe_flag``, ``line_start_flag``,
                                             ``lines_to_end_flag``, ``last_pixel_flag``, ``h_active_flag``,
                                             ``pnl_rgb``, ``pnl_de``, ``line_strobe``, ``seek``, ``ev_realign``
``u_rs_decoder.u_syndrome.u_gate``           ``out_s0`` to ``out_s3``, ``out_errors``, ``out_resync``
``u_rs_decoder.u_solver.u_gate1``            ``stage1_s0``, ``stage1_s1``, ``stage1_det``, ``stage1_n1``,
                                             ``stage1_n2``
``u_rs_decoder.u_solver.u_gate2``            ``stage2_two_errors``, ``stage2_locator_ok``, ``stage2_inverse``,
                                             ``stage2_p0`` to ``stage2_p2``, ``stage2_s0``,
                                             ``stage2_l0`` to ``stage2_l2``
``u_rs_decoder.u_solver.u_gate3``            ``stage3_two_errors``, ``stage3_locator_ok``, ``stage3_excluded``,
                                             ``stage3_c``, ``out_a``, ``out_b``, ``out_l0`` to ``out_l2``
``u_rs_decoder.u_chien.u_lane_gate``         ``l0``, ``b``, ``g_lane[*].t1``, ``g_lane[*].t2``, ``g_lane[*].u``
``u_rs_decoder.u_chien.u_correction_gate``   ``correction``
============================================ ========================================================================

Every other register with an enable may be gated: among them the AHB slave's staging registers, shadows, counter
copies and interrupt registers, the configuration captures (``u_cfg_link.cfg``, ``u_cfg_pix.cfg``) and counter
snapshots (``u_snap_link.held``, ``u_snap_pix.held``), the router's contexts, the clock tracking loop's registers
between samples, and the counters and polarity registers that run on a stream's free clock. The equivalence check
proves the gated netlist equal to the RTL with the hints that synthesis writes for its gates, and the sign-off's own
checks take each gate as the enable it replaces.

Gates, test enable and clock tree
---------------------------------

Synthesis leaves each gate that it inferred with its test enable tied low, and the scan swap rewires flip-flops only.
The scan swap stage (``flow/scan_swap.tcl``) therefore joins the test enable of every ``sg13g2_slgcp_1`` to
``scan_en``, on the ``scan_en`` buffer tree, and removes a tie cell that is left without loads. In shift every gate
is open and every flip-flop shifts; in capture the gates follow their enables, so capture exercises them. A check of
the placed netlist lists every gate whose test enable is not on ``scan_en``, and it is seen to fail on a copy with
one gate's test enable left tied. The scan shift test and the four-state reset check run on the gated netlist. The
chains are stitched again, eight, balanced within each domain, with no spare flip-flop on any.

``sg13g2_slgcp_1`` comes in one size. At eight scan flip-flops and their wire its output transition is about 170
to 190 ps at the typical corner, over the 150 ps that sign-off allows at clock pins, and the tree builder can leave
a clock net of ten registers or fewer without a tree. Synthesis therefore bounds the bits behind one gate by the
gate's drive: the 3,032 gated registers stand behind 541 gates, 3 to 6 behind each (337 gates of 6, 195 of 5).
The tree builder put a buffer behind 119 of them, and the other 422 drive their flip-flops directly. The tree is the
block's (leaves of at most eight, the skew bound of 150 ps), and the gates are placed beside their registers by the
placer, which sees them as the registers' drivers. At the typical corner the clock pins behind inferred gates
arrive on the mean within 29 ps of those behind no gate (14 ps on ``link_clk``, 29 on ``pix_clk``, 27 on
``hclk``), and the worst clock-pin slew is 135 ps.

============ ===== ===== ==================================================================================
domain       gates bits  registers
============ ===== ===== ==================================================================================
``link_clk`` 177   977   router, counter snapshot, parser, configuration capture, descrambler, counters
``pix_clk``  92    533   configuration capture, counter snapshot, unpacker and timing counters, tracking
``hclk``     272   1,522 AHB slave: staging words, shadows, counter copies, interrupt registers
============ ===== ===== ==================================================================================

The enabled registers that keep their multiplexers are the port registers of the rules above, the 30 bits whose
enable serves fewer than four, and about 140 whose enable synthesis built into other logic; together they hold
0.47 mW of clock-pin power while their enables are inactive (``runs/lp/breakdown_lp.rst``).

A gate's enable is timed to the gate's clock pin, which the tree reaches earlier than the registers behind it, and
the configuration and context enables come from decode logic. Placed timing at the slow corner with the gates in is
the first check: +1.398 ns on ``link_clk``, +2.466 ns on ``pix_clk`` and +5.419 ns on ``hclk`` with ideal clocks,
and no enable of a gate misses. Skew, the port registers' spread and hold at 60 ps at the fast corner are measured
at the first clock tree (after the tree and repair, +0.026 ns of hold at the fast corner on ``link_clk`` with
60 ps of uncertainty, and the registers of each clock within 136 ps at the typical corner), and hold buffers and
delay cells take 0.98% of the standard-cell area.

Power of the revision
---------------------

The goal's figure is the sign-off's ``power`` at the typical corner in the functional mode, on the final netlist
with extracted parasitics, over the whole ``workload`` run, as for every level. It therefore compares like for like
with runs 40 (the base, 64.06 mW) and 41 (revision B, 64.12 mW) of ``runs/runs.rst``. The workload is the bench's
busiest run: both panels at the shortest line time, a link word every cycle, AHB idle and no FEC errors. Its first
8 us pass before the first link word, and the pixel side waits for mid-occupancy and drains at the end. A gate saves
more in those stretches than in traffic, so the steady-state window, from the first displayed frame to the last link
word, is reported beside the whole run for both the revision and revision B, with the share of the saving made
outside it.

=================================== ============== ===================
figure                              revision B     low-power revision
=================================== ============== ===================
whole run (mW)                      64.12          55.96
steady-state window (mW)            67.12          59.03
saving made outside the window      \-             18%
=================================== ============== ===================

The base at its workload (run 40) draws 31.4 mW in registers (49%), 19.0 mW in the macros (30%), 8.7 mW in the clock
tree (14%) and 4.9 mW in other logic (8%). The macros' energy is the accesses that the function needs, the decoder's
correction stages are already gated by ``errors_present``, and the tree's leaf clusters are already at the kit's
fanout of 8, so the saving must come from the clock pins and leaf nets of registers that hold their value. Before any
change the block's power is broken down per unit and per class (clock tree, registers, logic, each macro) from the
sign-off's per-instance power of the block's layout, and the registers with an enable are counted per unit and
domain. That breakdown replaces the estimate below, and each step is judged against it by the sign-off's ``power`` on
a routed layout before the next step.

==================== =========== ============================================= ============== ==================
step                 domain      saved or spent                                plan (mW)      from the breakdown
==================== =========== ============================================= ============== ==================
1 register gating    ``hclk``    about 1,650 flip-flops, AHB idle              about 2.3      2.6
1 register gating    pixel       configuration shadows, tracking between       about 1.5      0.9 to 1.9
                                 samples, held timing registers
1 register gating    link        configuration, counter snapshots, router      about 3.5      2.7
                                 contexts between packets, held word registers
3 tree for the gates all         the gates' own clock power, the buffers       about -1.3     +0.2
                                 behind them, the balancing of the tree
4 SRAM enables       link, pixel an access whose data no register takes        none estimated none (0.037)
5 cell sizing        all         cells downsized off the critical paths        none estimated about 0.3
net                                                                            about 6 (9%)   6.7 to 7.7
==================== =========== ============================================= ============== ==================

The estimate from the breakdown (``runs/lp/breakdown.rst``, revision B's layout of run 41) takes, in each domain,
the clock-pin power of the enabled registers that no existing gate covers while their enable is inactive: 3.32 mW
for 1,565 such registers in ``hclk``, 3.28 mW for 778 in ``link_clk`` and 1.89 mW for 505 in ``pix_clk``. Of these,
the registers whose enable serves at least four bits in the block's netlist are counted as gated: 1,203, 651 and
236. The pixel domain's range covers the configuration capture, whose 328 registers the block's netlist selects with
248 distinct nets while the RTL loads them under one enable. The tree's line weighs the gates' own clock pins (about
15 fJ a cycle each) and a buffer behind each against the leaf buffers that stop behind the gates.

The panel timing's held lengths and segment counters run on the stream's gated pixel clock, so the rules above leave
them to the stream gate, and the breakdown decides what remains of the pixel estimate. Step 2, the test enable,
changes no power in the functional mode.

Step 4 cuts a macro enable only where the per-instance report shows a macro access whose data no register takes. The
cut sits behind ``CYL_LP`` with the reason from the report, and it is compared with the block's unit by simulation,
since the equivalence proofs compare macros at their pins and cannot show it. At the workload every read's data is
taken by a register. The line buffers' fill writes, which no read takes there (4.4 mW by the Liberty's energy per
access), carry the fill colour that a skipped pixel reads back, and which word needs its fill is known only on the
packer's next pass, so no enable can tell them apart. The only cut that keeps the function, the low half's port A
enable when no byte of that half is written, is worth 0.037 mW, so the revision makes none and defines no
``CYL_LP`` (``runs/lp/sram_accesses.rst``). Step 5 is a scripted recovery stage
after routing. It downsizes cells off the critical paths and leaves the clock-tree cells alone, with one incremental
route per pass and each pass measured. Setup stays non-negative at the slow corner, and hold at 60 ps at the fast
corner and the 0.8 ns transition limit hold. On the revision's layout it resized 1,446 cells in two passes and saved
0.10 mW, and the setup slack that it leaves is +1.00 ns at the slow corner by the sign-off.

Spare cells of the revision
---------------------------

The revision carries the derivative's spare cells with the derivative's stage and rules (Compact derivative, Spare
cells): the groups of ``flow/spare_cells.plan``, one at each point of a 200 um grid over the block's standard-cell
area that has room in one row, inserted after the scan swap and before the first global placement, fixed, named
``spare_gNN_CELL_K``, with every input on a tie cell and every output open, and on no scan chain. No group stands
within 60 um of the bank channel's east mouth or in the strip west of the delay-buffer stack. Where more points have
room than the plan has groups, the stage leaves out the point nearest to another, as for the derivative. A group
holds no clock gate, so the join of the test enables leaves it alone. The spares take 0.8% of the
standard-cell area at the start of placement, are counted in the starting utilization and left out of the power
workload, and ``make lp-spare-check`` checks their count, cells, positions, tie-offs and chains.
