==============================
Stream path and clock tracking
==============================

Each panel stream runs from the router through ``cyl_packer`` on ``link_clk``, a line buffer of two
``cyl_sram_dp512x32`` wrappers, and ``cyl_stream_out`` on ``pix_clk``, which holds the stream's ``cyl_unpacker`` and
``cyl_panel_timing``. ``cyl_clk_track`` runs the PI loop on the master stream's occupancy. The buffer layout, the
pointers, the alignment rule and the loop equations are those of the specification (sections Line buffer, Pixel
side and Clock tracking). This document gives the implementation and the rules that the specification leaves open.

Byte stream and pixel grid
==========================

The packer writes the stream as a byte stream into the 4,096-byte ring. Pixels and skips move the write position
in whole pixels, and the pointer clear sets it to 0, so every pixel starts at a byte position that is a multiple
of 3 counted from that clear. This pixel grid is never broken, also not by an overflow. Since 4,096 bytes are one
more than a multiple of 3, a byte address holds the next component of the pixel grid on each lap. The unpacker
counts this phase from the same clear and writes, when it clears a word, the fill colour component that each byte
will hold on the next lap. A skipped pixel therefore reads back as the fill colour with R, G and B in place.

Packer
======

The packer takes one router command per cycle and applies no backpressure.

================== =========== ======================================================================================
stage              clock       registers
================== =========== ======================================================================================
input              free        the router's ``rt*_`` command, one register next to the router's wires
position           gated       byte position (13 bits, the top 10 are the word count with its lap bit), the word
                               being filled with its byte mask, state
write port         gated       ``mem_en``, ``mem_addr``, ``mem_din`` and the byte mask, registered at the macro pins
pointer            gated       published word count and ``wr_ptr_gray``
================== =========== ======================================================================================

A command is applied as follows. The frame start records the position before the skip or pixels of its cycle.

=============== =======================================================================================================
command         effect
=============== =======================================================================================================
pixels          Up to 6 bytes are placed at the byte offset of the position. A word that they complete is written with
                the bytes filled so far, and the rest go to the next word. At most one word completes per cycle.
skip            The position moves by 3 bytes per pixel. If it leaves the word being filled, that word is written with
                the bytes filled so far and the words skipped are not written. They keep the fill colour that the
                unpacker wrote into them.
no pixels       A word that holds bytes not yet written is written with its mask once its slot is free, but it does
                not count as complete. This puts the last bytes of a frame into the memory before the next frame
                starts.
frame start     The position is recorded as the frame-start pointer.
=============== =======================================================================================================

The write pointer is the word count of the position, so a word counts once the position has passed it. The
published pointer follows it one word per cycle, because a skip can move the position by up to 512 words at once
and a Gray code may change only one bit per update. It waits while a frame start is held, as described below.
``wr_ptr_gray`` changes on the edge on which the macro takes the last write of the word, and drives the
crossing straight from its register.

Overflow
--------

A write needs the slot of the previous lap to be read and cleared: the word count after the write may exceed the
synchronized read pointer by at most 512. A pixel command that would complete a word without room, or a skip that
would move past the last free word, is an overflow. The word being filled is dropped, the position stays where it
was (on the pixel grid), ``ev_overflow`` pulses, ``cnt_overflow`` counts and ``realign_req`` toggles. The packer
then drops every command up to the next frame start, at which it resumes from the same position. A skip of 2,048
pixels or more is taken as an overflow without its length in words being computed.

Frame-start pointer
-------------------

``fs_ptr`` holds the byte address of the frame start and ``fs_toggle`` changes with it. Both are held for 8
``link_clk`` cycles (68 ns), which covers the unpacker's capture, 4 ``pix_clk`` cycles after the toggle, for a
pixel clock above 59 MHz. A frame start inside this hold is kept and sent when the hold ends, and a later one
replaces it. While a frame start is held, the published pointer waits, for at most 8 cycles, and moves on one
cycle after the toggle. Every toggle therefore leaves at least one cycle before the write pointer passes the
frame's first word. Without the wait, an unpacker that seeks after an overflow would clear that word before the
held frame start arrives, drop the frame start and miss the whole frame.

Clear handshake and clock gate
------------------------------

``clr_req`` is synchronized on the free clock. While it is high, the packer holds its position, the published
pointer and ``wr_ptr_gray`` at zero, drops every command and returns ``clr_ack`` high. When ``clr_req`` falls,
``clr_ack`` falls and the packer waits for a frame start before it writes. The datapath clock is gated by a
``cyl_clkgate``. Its enable is registered on the free clock and is high while ``cfg_enable`` is high, while the
router or the input register holds a command, a write is pending or in the port register, the published pointer
trails the position, the frame-start hold is running or a clear handshake is changing. ``cfg_enable`` has no other
effect, so the tail of a packet that the router sends after a disable is still written.

Line buffer
===========

``cyl_sram_dp512x32`` wraps ``RM_IHPSG13_2P_512x32_c2_bm_bist`` as ``u_macro``. ``MEN`` is ``en``, ``WEN`` is
``we`` and ``REN`` is its inverse, so an enabled access without a write is a read. ``BM`` is the bit mask (1 writes
the bit), ``A_DLY`` and ``B_DLY`` are tied to 1 and every BIST input is tied to 0. Port A is written by the packer
with a byte mask repeated over the eight bits of each byte. Port B reads and writes whole words.

Unpacker
========

The unpacker owns port B, the read pointer and the alignment to a frame start.

=========== ==============================================================================================================
mode        behaviour
=========== ==============================================================================================================
OFF         Stream disabled. ``clr_req`` is high. The clock gate closes one cycle after the unpacker enters OFF. Reset
            enters OFF.
INIT        Entered when the stream is enabled. Writes the fill colour into all 512 words, one per cycle, with the
            components of the first lap, and waits for ``clr_ack``.
RELEASE     Sets the read pointer and ``rd_ptr_gray`` to zero, then lowers ``clr_req`` one cycle later and waits for
            ``clr_ack`` to fall.
SEEK        Unaligned. Clears the words from the read pointer up to the write pointer, or up to the word of the last
            frame-start pointer if one has been captured and lies between the two pointers. A frame-start pointer
            outside that range is dropped.
READ        The read pointer is at the frame start's word. The window is filled from there, and the stream is ready to
            start when the window holds three words and the occupancy has reached 256 words. The timing generator then
            starts the frame, and the unpacker serves one pixel per cycle on ``pix_pop``.
=========== ==============================================================================================================

The read pointer counts words that have been read and cleared, and ``rd_ptr_gray`` changes on the edge on which the
macro takes the clear write. ``occupancy`` is the synchronized write pointer less the read pointer, registered, and
zero outside SEEK and READ.

Read window
-----------

The window holds up to three words, the first of which holds the head pixel's first byte. A pixel takes its three
bytes at the head's byte offset, from the first word or across the first two. A read is issued when fewer than
three words are held or in flight, counting the word that the current pixel finishes. A read reaches the window
four cycles after it is issued: the port register, the macro, the capture register at the macro pins (no logic
before it) and the window. At one pixel per cycle a word is used every 2.67 cycles, so three words keep the window
ahead of the pixels. Reads have priority on port B, and the clear of each word that the head has passed takes the
next free cycle. Port B is busy in 6 of 8 cycles while pixels are served.

The last word of a frame may be read before it is complete. Its bytes of this frame are already in the memory,
written by the packer's write in a cycle without pixels, and the next frame's bytes follow only when the next frame
arrives. At the first pixel of the frame's last line the unpacker computes the frame's end address (head plus
3 x ``h_active``). If the frame ends inside a word, that word may be read while it equals the write pointer. After
the frame's last pixel the window is emptied and read again from the head, so the next frame's first bytes come
from the completed word.

Underflow
---------

A pixel is due (``pix_pop``) while its bytes are not in the window. The pixel is output as the fill colour,
``ev_underflow`` pulses, ``cnt_underflow`` counts and the stream loses its alignment. A word counts as present once
the synchronized write pointer has passed it and it has been read, which takes four cycles.

Realignment
-----------

The stream loses its alignment on an underflow, on a change of ``realign_req`` (an overflow on the link side), and
at the end of a frame whose last byte is not the last captured frame-start pointer. The last case covers a source
that restarts its frames, for example after a loss of lock. The unpacker then empties its window and enters SEEK.
A change of ``realign_req`` also drops the captured frame-start pointer, since the frame that follows it was cut.

Panel timing generator
======================

A line is four segments (active, front porch, sync, back porch) and a frame is the same four segments in lines. A
segment counter counts down the cycles or lines left in the segment, and a segment of length 0 is passed over.
The interface requires every timing field to be at least 1, and ``h_active`` and ``v_active`` must not be 0.

The raster runs one cycle ahead of a row of flag registers (data enable, syncs, line strobe, last line, last pixel),
and the panel outputs are registered from the flags.

=================== ====================================================================================================
output              behaviour
=================== ====================================================================================================
``pnl_de``          High for the active pixels of the active lines.
``pnl_rgb``         The pixel while ``pnl_de`` is high, else zero.
``pnl_hs``          Active in the sync segment of every line, vertical blanking included.
``pnl_vs``          Active for the sync lines, whole lines from the first cycle of each line.
``line_strobe``     One cycle, in the cycle of ``pnl_de`` of the first active pixel of each active line.
``aligned``         The raster is running. It rises in the cycle before the first flag of the frame.
``ev_realign``      One cycle when the raster starts a frame after waiting for alignment, the first one after enable
                    or reset included. ``cnt_realign`` counts these starts.
=================== ====================================================================================================

While the raster is stopped, ``pnl_de``, ``pnl_rgb`` and ``line_strobe`` are zero and both syncs are at their
inactive level. The sync outputs and their polarity registers run on the free clock, so that a stream whose clock is
gated still shows the configured inactive level. In reset both syncs are low.

The timing fields are taken into working registers while the raster is stopped and, after a ``cfg_update``, at the
end of the frame in which it arrived. The fill colour and the enable act at once.

A frame ends after the last cycle of its last back porch line. There the raster goes on with the next frame if the
stream is enabled and the head is at the last captured frame-start pointer. It stops, with the outputs going
inactive from the first cycle of the next frame, if the stream is disabled (parked) or the head is elsewhere
(realignment). An underflow or a ``realign_req`` change stops it at once: the pixel in progress leaves, and the
outputs are inactive from the next cycle.

Interface between the unpacker and the timing generator
========================================================

================ ========= ================================================================================================
signal           from      meaning
================ ========= ================================================================================================
``pix_pop``      timing    A pixel is due in this cycle.
``last_line``    timing    With ``pix_pop``, the pixel is the first of the frame's last active line.
``last_pixel``   timing    With ``pix_pop``, the pixel is the last of the frame.
``h_active``     timing    The active pixels per line in use.
``aligned``      timing    The raster is running.
``seek``         timing    One cycle: the raster has just stopped to realign. The unpacker empties its window.
``pix_rgb``      unpacker  The head pixel, or the fill colour if its bytes are not in the window.
``lost``         unpacker  An underflow in this cycle, or a change of ``realign_req``. The raster stops.
``start_ready``  unpacker  Registered: the window is at a frame start and the occupancy has reached 256 words.
``head_at_fs``   unpacker  Registered: the head is at the last captured frame-start pointer.
================ ========= ================================================================================================

Enabling and disabling a stream
===============================

The pixel-side enable starts and ends the clear handshake, and the link-side enable only keeps the packer's clock
running.

#. Enable: the unpacker leaves OFF, clears the buffer (512 cycles), waits for ``clr_ack``, releases ``clr_req`` and
   seeks the next frame start. The packer writes from the first frame start after the release.
#. Disable while aligned: the raster finishes the frame and parks. The unpacker then enters OFF and raises
   ``clr_req``, the packer clears its pointers and drops its input, and both clocks stop.

The frame can only finish if the router still delivers it. The router stops routing a stream as soon as its link
side is disabled, so software should apply the pixel-side disable first and the link-side disable once STATUS shows
the stream unaligned. When both sides are applied together, the stream underflows in the rest of its frame, counts
the underflow and then parks.

Resets
======

Every register is reset by ``rst_n`` through its domain's reset synchronizer. A pixel side in reset holds ``clr_req``
high, so the packer keeps its pointers clear. A link side in reset never raises ``clr_ack``, so the unpacker waits in
INIT. The stream therefore starts cleanly whichever domain leaves reset first, and a reset in mid-traffic ends in a
new alignment at a frame start.

Clock tracking
==============

``cyl_clk_track`` takes a sample when tracking is enabled and the master stream is enabled, aligned and shows
``line_strobe``, that is at the first active pixel of each active line. The occupancy of that cycle is used. The
equations are computed exactly in a four-stage pipeline.

======= ==================================================================================================================
edge    registers
======= ==================================================================================================================
1       e << kp_shift and e << ki_shift, with e = occupancy - 256
2       the integrator candidate in two 17-bit halves without the carry between them, and the proportional term
3       ``ffw_raw`` = nominal + proportional term + candidate >>> 8 (27 bits signed), and the candidate's low 32 bits
4       ``pll_ffw`` with the limits applied, ``integ`` when within them, ``pll_ffw_upd``
======= ==================================================================================================================

``pll_ffw`` and ``pll_ffw_upd`` change four ``pix_clk`` cycles after the cycle in which ``line_strobe`` is high.
Every sample gives an update pulse, also when the word is unchanged. The candidate is exact at 33 bits, and only
its low 32 bits are stored in ``integ``. ``kp_shift``, ``ki_shift`` and the nominal word are read in stages 1 to 3
and the limits in stage 4 of the sample's pipeline. Samples are at least a line apart, so the integrator that stage 2
reads always holds the previous sample's result. While tracking is disabled, ``integ`` is zero and ``pll_ffw``
follows the nominal word one cycle later, with an update pulse when it changes. A sample in flight when tracking is
disabled is dropped. The master's disable or loss of alignment stops the samples, which holds the loop.

Rules the specification leaves open
===================================

=============================================== ======================================================================
case                                            rule
=============================================== ======================================================================
frame of any size                               The last word of a frame is written and read before it is complete,
                                                so frames need not be a multiple of 8 pixels.
underflow inside a frame's last word            The bytes that are missing read as the fill colour without an
                                                underflow event. The frame-end check then realigns the stream.
packer input while ``cfg_enable`` is low        Written. The enable only keeps the clock running.
frame start while the packer is dropping        Resumes writing at the position where the overflow left it.
two frame starts within 8 link cycles           The later one is sent when the hold of the earlier one ends, and the
                                                published pointer waits until then.
frame-start pointer behind the read pointer     Dropped in SEEK. The stream waits for the next frame start.
new frame start while waiting for occupancy     The unpacker moves on to it, unless the start is already committed.
counter clear and event in one cycle            The counter restarts at one.
fill colour change                              Taken at once, for clears and for underflow pixels.
=============================================== ======================================================================

Unit testbench
==============

``tests/stream`` holds a Verilator bench of one stream wired as in the top level, with a model of the clock-gate
cell and the kit's two-port SRAM model read in place (``make -C tests/stream``). The link clock runs at 8.51 ns and
the pixel clock at 10.0 ns. The source plays the router: it sends 30 frames of 203 x 10 pixels (the frame ends
inside a word) on the panel's line period, with 1 and 2 pixels per cycle, idle cycles, and skips of 1 to 300 pixels
at the start, middle and end of lines and across lines. In frames 3 and 23 a skip of 340 pixels is followed in the
next cycle by two pixels in every cycle, as when a lost packet's gap shows only at the next packet. The checker follows the raster from each alignment and
compares every cycle's ``pnl_de``, ``pnl_hs``, ``pnl_vs``, ``line_strobe`` and, for active pixels, ``pnl_rgb``
against the byte stream as sent, with skipped pixels as the fill colour.

The run injects an underflow (the source pauses for five lines), an overflow (six lines sent early), a cut frame (a
one-pixel frame whose skip to its end overflows, with the next frame starting two cycles after it, inside the hold),
a frame restart in mid-frame, a disable in mid-line of the pixel side followed by the link side, and a reset of both
domains in mid-line released 3 pixel cycles and 7 link cycles later. A second ``cyl_clk_track`` takes random
occupancies, strobes, gains, limits and enables, and both instances are compared with the equations, written out in
the bench, at every update.

========================= ========================================================================================
check                     result
========================= ========================================================================================
start-up                  aligned after 4,562 pixel cycles
frames                    19 frames complete, 48,029 pixels compared, 0 errors
skips                     2,902 skipped pixels read as the fill colour
long skip                 2 of 2 skips of 340 pixels shown in full, with the 66 pixels right behind each
underflow                 1 underflow, its pixel shown as the fill colour
overflow                  2 overflows
held frame                the frame before the cut frame stopped, the frame after it shown in full
realignment               6 starts after waiting, 3 stops in mid-frame, 1 stop at a frame end for the restart
disable                   parked at the frame end, pointers cleared, no edge on either gated clock while off
re-enable                 5 frames after the enable
reset                     3 frames after the reset, counters restarted
clock tracking            237 updates of the stream's loop and 985 of the random one, 0 mismatches, both limits hit
========================= ========================================================================================

The bench also passes with the pixel clock at 80 MHz and at 125 MHz, with a link period of 11.1 ns, and with frames
of 200 x 10 pixels. It was seen to fail on each of these changes, made in a copy of the RTL.

=================================================================== ==============================================
change                                                              seen as
=================================================================== ==============================================
fill phase stepped the wrong way                                    1,671 pixel errors
candidate shifted by 7 in place of 8                                183 and 432 tracking mismatches
binary in place of Gray code on ``wr_ptr_gray``                     9 of 12 checks fail
no read of a frame's last word before it is complete                16 underflows, 17 stops in mid-frame
no write of a part-filled word in cycles without pixels             30 pixel errors
published pointer not waiting while a frame start is held           the frame after the cut frame not shown
=================================================================== ==============================================

A run takes under a second after a build of about 15 seconds.

Synthesis
=========

Each unit was synthesized against the slow corner library (1.08 V, 125 C), and the wrapper with the SRAM's slow
Liberty model, with ``link_clk`` at 8.51 ns (0.25 ns uncertainty) or ``pix_clk`` at 10.0 ns (0.30 ns), 1.0 ns input
and output delays and 6.62 ns on the read data from the macro. The slack is the synthesis estimate before placement
and without scan flip-flops. Instances are cells without buffers and ties.

====================== ========= ========== ================ ==========================================================
unit                   instances flip-flops worst slack (ns) worst path
====================== ========= ========== ================ ==========================================================
``cyl_packer``         1,511     343        0.21             byte position to the byte mask of the word being filled
``cyl_unpacker``       1,805     440        2.89             macro read data to the capture register
``cyl_panel_timing``   756       181        5.00             segment counter
``cyl_stream_out``     2,706     622        2.89             macro read data to the capture register
``cyl_clk_track``      1,134     230        0.44             ``cfg_ffw_max`` to ``pll_ffw``
``cyl_sram_dp512x32``  3         0          0.95             macro to ``a_dout`` (the macro, two inverters and two ties)
====================== ========= ========== ================ ==========================================================

Two streams and the loop come to about 9,550 instances, against 7,600 in the specification's table. The unpacker is
the largest excess, mainly its three-word window and the registered fill word.
