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

``fs_ptr`` holds the byte position of the frame start with its lap bit (13 bits) and ``fs_toggle`` changes with
it. Both are held for 8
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
SEEK        Unaligned. Clears the words from the read pointer up to the write pointer, or up to the word of the oldest
            frame-start pointer held if that comes first, and then enters READ at that pointer.
READ        The read pointer is at the frame start's word. The window is filled from there, and the stream is ready to
            start when the window holds three words and the occupancy has reached 256 words. The timing generator then
            starts the frame, and the unpacker serves one pixel per cycle on ``pix_pop``. Frame starts that arrive
            meanwhile are held behind the one it waits at.
=========== ==============================================================================================================

Frame-start pointers
--------------------

The unpacker holds the frame-start pointers that it has not yet passed, in the order of arrival, each a byte
position with its lap bit, so that positions within a lap of the read pointer compare without doubt. They are held
as up to four runs of equal spacing. A run keeps its first pointer, the spacing modulo the lap and the number of
pointers in it, up to 2,047. A new pointer joins the last run when it follows the last pointer by that run's spacing,
or when that run holds one pointer, and otherwise starts a run. The frames of one timing take one run, however short
they are and however many the buffer holds, and each change of the frame size within the buffer takes one more.

A pointer is captured one cycle after its synchronized toggle changes in RELEASE, SEEK or READ, and goes into the
runs in the next cycle, before any pointer leaves; SEEK holds its clearing in that cycle so that the read pointer
cannot pass the frame's first word meanwhile. A pointer is taken also when it lies beyond the synchronized write
pointer, because the published pointer trails a skip by up to 512 words. The oldest pointer leaves in SEEK once the
read pointer has passed its word, and in READ once the head has passed it, so the oldest pointer held is the next
frame start at or after the head. A change of ``realign_req`` drops every pointer held, also one captured in the
same cycle, since the overflow cut the frame that it starts. A pointer that would start a fifth run is dropped, and
the frame end that needs it realigns the stream. That takes frames of five sizes in the buffer at once, and the
pixel side shows each frame only if its new timing is applied at the frame where the size changes.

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
arrives. The unpacker computes the frame's end address (the head plus 3 x ``h_active`` for each line left) at the
first pixel of each of the frame's last five lines, and for a frame of five lines or fewer also in the vertical
blanking before it. There the timing generator gives the lines and ``h_active`` of the next frame, which are those
that wait for the frame end when an apply has arrived. If the frame ends inside a word, that word may be
read while it equals the write pointer. Five lines leave at least eight cycles between the end address and the first
pixel that needs the last word, also with lines of one pixel and a blanking of three cycles. After the frame's last
pixel the window is emptied and read again from the head, so the next frame's first bytes come from the completed
word.

Underflow
---------

A pixel is due (``pix_pop``) while its bytes are not in the window. The pixel is output as the fill colour,
``ev_underflow`` pulses, ``cnt_underflow`` counts and the stream loses its alignment. A frame end at which no
frame-start pointer is held and nothing has been written past the head is an underflow too, since the next frame's
first pixel would read the empty buffer: the event and count come at the frame end, where the raster stops. A word
counts as present once the synchronized write pointer has passed it and it has been read, which takes four cycles.
A disabled stream that runs out of data raises no event and keeps its raster, and the rest of its frame shows the
fill colour.

Realignment
-----------

The stream loses its alignment on an underflow, on a change of ``realign_req`` (an overflow on the link side), and
at a frame end where the oldest frame-start pointer held is not at the head. The last case covers a source whose
frames do not match the timing in use, for example after a change of ``h_active`` or ``v_active`` in mid-frame. The
unpacker then empties its window and enters SEEK.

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
stream is enabled and the oldest frame-start pointer held is at the head. It stops, with the outputs going
inactive from the first cycle of the next frame, if the stream is disabled (parked), if the head is elsewhere
(realignment) or if the buffer is empty at the head (underflow). An underflow or a ``realign_req`` change stops an
enabled stream's raster at once: the pixel in progress leaves, and the outputs are inactive from the next cycle. A
disabled stream's raster runs to the end of its frame whatever its data does.

Interface between the unpacker and the timing generator
========================================================

================== ========= ===========================================================================================
signal             from      meaning
================== ========= ===========================================================================================
``pix_pop``        timing    A pixel is due in this cycle.
``line_start``     timing    The head is at the start of a line: the first pixel of an active line, with ``pix_pop``, or
                             vertical blanking, where the head waits at the next frame.
``lines_to_end``   timing    With ``line_start``, the lines of the frame from the head's line on, or 0 for more than
                             five. In vertical blanking, the lines of the next frame.
``last_pixel``     timing    With ``pix_pop``, the pixel is the last of the frame.
``h_active``       timing    With ``line_start``, the active pixels per line of the head's frame.
``aligned``        timing    The raster is running.
``seek``           timing    One cycle: the raster has just stopped to realign. The unpacker empties its window.
``pix_rgb``        unpacker  The head pixel, or the fill colour if its bytes are not in the window.
``lost``           unpacker  An underflow in this cycle, or a change of ``realign_req``. The raster of an enabled stream
                             stops.
``start_ready``    unpacker  Registered: the window is at a frame start and the occupancy has reached 256 words.
``frame_continue`` unpacker  Registered: the oldest frame-start pointer held is at the head.
``frame_empty``    unpacker  Registered: no frame-start pointer is held and nothing has been written past the head.
``end_underflow``  timing    The raster stops at a frame end with ``frame_empty``. The unpacker counts an underflow.
================== ========= ===========================================================================================

Enabling and disabling a stream
===============================

The pixel-side enable starts and ends the clear handshake, and the link-side enable only keeps the packer's clock
running.

#. Enable: the unpacker leaves OFF, clears the buffer (512 cycles), waits for ``clr_ack``, releases ``clr_req`` and
   seeks the next frame start. The packer writes from the first frame start after the release.
#. Disable while aligned: the raster finishes the frame and parks. The unpacker then enters OFF and raises
   ``clr_req``, the packer clears its pointers and drops its input, and both clocks stop.

The router stops routing a stream as soon as its link side is disabled. The frame still runs to its end, and pixels
that do not arrive show the fill colour.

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
1       nominal + (e << kp_shift) (27 bits signed) and e << ki_shift, with e = occupancy - 256, and both limits
2       the integrator candidate in two 17-bit halves without the carry between them, and the sum of stage 1
3       ``ffw_raw`` = sum of stage 1 + candidate >>> 8 (27 bits signed), and the candidate's low 32 bits
4       ``pll_ffw`` with the limits of stage 1 applied, ``integ`` when within them, ``pll_ffw_upd``
======= ==================================================================================================================

``pll_ffw`` and ``pll_ffw_upd`` change four ``pix_clk`` cycles after the cycle in which ``line_strobe`` is high.
Every sample gives an update pulse, also when the word is unchanged. The candidate is exact at 33 bits, and only
its low 32 bits are stored in ``integ``. Each sample is computed from the fields in force in its own cycle: stage 1
takes ``kp_shift``, ``ki_shift``, the nominal word and both limits, so an apply that arrives while a sample is in the
pipeline takes effect from the next sample. Samples are at least a line apart, so the integrator that stage 2 reads
always holds the previous sample's result. While tracking is disabled, ``integ`` is zero and ``pll_ffw`` follows the
nominal word one cycle later, with an update pulse when it changes, but never in the cycle after an update pulse, so
``pll_ffw_upd`` is never high in two consecutive cycles. A sample in flight when tracking is disabled is dropped. The
master's disable or loss of alignment stops the samples, which holds the loop.

Rules the specification leaves open
===================================

=============================================== ======================================================================
case                                            rule
=============================================== ======================================================================
frame of any size                               The last word of a frame is written and read before it is complete,
                                                so frames need not be a multiple of 8 pixels.
underflow inside a frame's last word            The bytes that are missing read as the fill colour without an
                                                underflow event. A frame end at which the source has still not
                                                written past the head counts the underflow.
packer input while ``cfg_enable`` is low        Written. The enable only keeps the clock running.
frame start while the packer is dropping        Resumes writing at the position where the overflow left it.
two frame starts within 8 link cycles           The later one is sent when the hold of the earlier one ends, and the
                                                published pointer waits until then.
frame-start pointer behind the read pointer     Dropped. The stream waits for the next frame start.
frame start and overflow seen in one cycle      The frame start is dropped, and the stream waits for a later one.
new frame start while waiting for occupancy     Held. The unpacker stays at the frame start it waits at until 256
                                                words follow it.
fifth frame-start pointer held                  Dropped. The frame end that needs it realigns the stream.
counter clear and event in one cycle            The counter restarts at one.
fill colour change                              Taken at once, for clears and for underflow pixels.
=============================================== ======================================================================

Unit testbench
==============

``tests/stream`` holds a Verilator bench of one stream wired as in the top level (``stream_path.sv``), with a model
of the clock-gate cell and the kit's two-port SRAM model read in place (``make -C tests/stream``). The link clock runs at 8.51 ns and
the pixel clock at 10.0 ns. The source plays the router: it sends 30 frames of 203 x 10 pixels (the frame ends
inside a word) on the panel's line period, with 1 and 2 pixels per cycle, idle cycles, and skips of 1 to 300 pixels
at the start, middle and end of lines and across lines. In frames 3 and 23 a skip of 340 pixels is followed in the
next cycle by two pixels in every cycle, as when a lost packet's gap shows only at the next packet. The checker
follows the raster from each alignment and compares every cycle's ``pnl_de``, ``pnl_hs``, ``pnl_vs``, ``line_strobe`` and, for active pixels, ``pnl_rgb``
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
reset                     3 frames after the reset, counters restarted, and the frame end after the source's last
                          frame counted as an underflow
clock tracking            237 updates of the stream's loop and 972 of the random one, 0 mismatches, both limits hit
========================= ========================================================================================

The bench also passes with each of these changes of its parameters, 14 of 14 checks with 0 errors in each run.

============================================== ======== ====== =============== ================
parameters                                     start-up frames pixels compared tracking updates
============================================== ======== ====== =============== ================
pixel clock at 80 MHz (``PIX_HALF_PS=6250``)   4,514    18     47,875          236 and 939
pixel clock at 125 MHz (``PIX_HALF_PS=4000``)  4,626    19     48,320          239 and 824
link period of 11.1 ns (``LINK_HALF_PS=5550``) 4,572    19     48,512          239 and 1,002
frames of 200 x 10 pixels (``H_ACTIVE=200``)   4,512    19     47,349          237 and 950
============================================== ======== ====== =============== ================

It fails on each of these changes, made in a copy of the RTL and run with ``RTL_DIR`` pointing at the copy.

========================================================= ============= ==========================================
change                                                    checks failed seen as
========================================================= ============= ==========================================
fill phase stepped the wrong way                          5 of 14       2,177 of 2,902 skipped pixels in the wrong
                                                                        colour order, no frame complete
candidate shifted by 7 in place of 8                      2 of 14       181 of 237 and 445 of 972 updates wrong
binary in place of Gray code on ``wr_ptr_gray``           11 of 14      25 overflows, no frame complete
no read of a frame's last word before it is complete      7 of 14       16 underflows, 17 stops in mid-frame
no write of a part-filled word in cycles without pixels   4 of 14       29 pixel errors in the last two pixels of
                                                                        frames
published pointer not waiting while a frame start is held 1 of 14       the frame after the cut frame not shown
========================================================= ============= ==========================================

``make -C tests/stream cases`` runs ``stream_cases_tb.sv`` on the same wiring, one run for each case below, with the
link clock at 8.51 ns, the pixel clock at 93.6 MHz and tracking off. Its source plays the router by the router rules,
a context becoming unaligned when its stream's ``h_active`` or ``v_active`` changes. In every case the checker
compares DE, HS, VS, ``line_strobe`` and the pixels with the timing in force and the pixels as sent, requires every
alignment to be on a frame start with 256 words behind it and within 3 us of that point after each stop, and
compares ``cnt_realign``, ``cnt_underflow`` and ``cnt_overflow`` with the events seen.

===== ====================================================================== ==========================================
case  input                                                                  required
===== ====================================================================== ==========================================
1a    160 x 20 in 276 x 24, 20-pixel packets, the last packet of every frame every frame shown, whole or up to its
      from frame 1 on never sent                                             underflow
1a2   16 x 44 in 42 x 48; 28 times the source stops in mid-frame and resumes each resumption's first frame start taken
      0.5 to 5.7 us after the underflow with a new frame
1b    65 x 33 in 106 x 38; 16 times 12 lines are sent and the source resumes no start on a frame start that the
      0.9 to 1.5 frames later, its skip filling the ring                     overflow cut
1c    64 x 40 in 106 x 44, changed to 80 x 32 (``h_back`` 14) 0.4 of a frame every frame after the one in progress
      after a panel frame start, both sides applied in one write             shown as sent
2     32 x 16 in 96 x 22 (192 words a frame)                                 aligned, then every frame shown
2b    32 x 6 in 96 x 10 (72 words a frame), 28 frames, four frame-start      aligned once, then every frame shown, no
      pointers held while aligned                                            stop, underflow or overflow
2c    16 x 8 in 64 x 11 (48 words a frame), 40 frame times after the         aligned once, then every frame shown, no
      alignment                                                              stop, underflow or overflow until the
                                                                             source stops
2d    8 x 8 in 64 x 11 (24 words a frame), 40 frame times after the          as 2c
      alignment
2e    20 x 12 in 68 x 15 (90 words a frame), the source moved 1.5 frames     as 2c
      earlier once aligned, about 390 words held
2f    frames of 16 x 8, 16 x 6, 12 x 7, 20 x 5 and 20 x 8 in 64-cycle lines, as 2c, with three or four runs of frame
      the size changing every two frames, each new timing applied to the     starts held
      pixel side while the panel shows the frame before it
3a    40 x 20 in 82 x 25, the source moved 8 lines earlier                   no stop, no overflow, 1 alignment
3b    64 x 40 in 106 x 44, the source stops after a whole frame              frames shown in full, then one underflow
                                                                             counted
4     ``h_active`` 1 to 6, 700 pixels or more a frame, ``h_back`` 30 and 40, three frames shown in full, no underflow
      12 configurations, three frames and a stop                             before the third ends
4b    3 x 400, 1 x 1,200 and 2 x 600 (``h_back`` 30, ``v_back`` 2): two      the one-line frame shown as sent, then one
      frames, then ``v_active`` 1 applied to both sides while the panel      underflow at its end
      shows the second, and one frame of one line, a single packet
5     64 x 40 in 106 x 44, the source stops in line 20 and both enables fall the raster runs to the frame end, then
      a line later                                                           parks
5b    64 x 40 in 106 x 44, the pixel side alone disabled, the source pausing the raster runs to the frame end with the
      in mid-frame until the buffer runs empty and then sending the rest of  fill colour from the first missing pixel
      the frame in its line slots                                            on, no underflow, then parks
===== ====================================================================== ==========================================

Cases 1a to 5 fail on a stream path whose frame-start pointers lack their lap bit, whose frame end does not know an
empty buffer, or whose end address does not come five lines ahead. Cases 2c to 2e fail when the unpacker holds four
frame-start pointers in place of runs, 2f when one run's spacing loses a bit, 4b when a frame of five lines or fewer
after an apply gets its end address only at its first pixel, and 5b when an underflow does not empty the window.
The runs take about 10 seconds after a build of about 60 seconds.

``tests/track`` holds a bench of ``cyl_clk_track`` alone (``make -C tests/track``). Case 6a turns tracking off at
eight timings from the sample's cycle to three cycles after its result, and requires that ``pll_ffw_upd`` is never
high in two consecutive cycles, that ``pll_ffw`` never changes without it and that the nominal word follows within
four cycles. Case 6b alternates two configurations (``kp_shift`` 11 and 8, ``ki_shift`` 12 and 14, nominal words
15,099,494 and 15,120,000 with limits 60,000 on either side), one arriving in the cycle after a sample with
``integ`` at -10,461,184 and e = +4, which must give 15,066,886, then 300 random lines with an apply between
mid-line and the cycle after the result. Every update is compared with the equations computed from the fields of
the sample's cycle. Both cases fail on the loop as it was before each sample held its own fields and before the
nominal word waited a cycle after an update.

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
