============
Verification
============

The top-level testbench ``cyllene_des_tb`` checks the whole block at its ports against the Cyllene-DES specification
and the Cyllene-DES interface document. It drives link words, the forwarding bus and AHB transfers, and checks every
panel pixel and sync, the PLL word, the counters, the interrupt and the AHB responses. The expected values come from
the reference model (the Reference model document), which writes the vectors of each run into ``tests/cases/``. The
testbench was written from the documents, not from the RTL.

Structure
=========

================================ ===========================================================================================
file                             content
================================ ===========================================================================================
``tb/cyllene_des_tb.sv``         Clocks, reset, the design as ``dut``, the link word driver, the forwarding bus check,
                                 the AHB master, the register script, the open-loop check of the PI loop and the verdict.
``tb/panel_checker.sv``          One per stream. Panel timing, frame content, alignment and the stops of a stream.
``tb/ahb_checker.sv``            AHB-Lite responses in every ``hclk`` cycle, in and out of reset.
``tb/tracking_checker.sv``       Rules of ``pll_ffw`` and ``pll_ffw_upd`` in every ``pix_clk`` cycle.
``tb/pll_model.sv``              The external PLL, f = 24 MHz x (3 + FFW / 2^24), for the closed-loop run.
``model/gen_cases.py``           Builds every run's vectors with the reference model.
``tests/cases/<run>/``           The vectors of one run, as described below.
================================ ===========================================================================================

``link_clk`` runs at the period given by ``+period_ns`` (8.51 ns), ``pix_clk`` at 10 ns and ``hclk`` at 20 ns, with
their edges offset from each other. In the closed-loop run ``pix_clk`` comes from the PLL model instead. The bench
drives every input on the falling edge of its clock and samples every output on the falling edge, so that each
sample is the value that the next rising edge sees. The AHB checker samples 1 ns after the falling edge, when the
master's own drives have settled. ``rst_n`` starts high and falls at 101 ns, so that the reset synchronizers have
risen before and every flip-flop behind them sees the reset as an edge. No output is judged before that first reset.
After configuring the block the bench waits 8 us before the first link word, because the pixel side clears its line
buffer after an enable before it takes a frame start. A run is selected by ``+test=<run>``, and ``+verbose`` prints
each script step.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog derived from the run's length ends a run that hangs
with ``BENCH FAIL`` and a summary of where it stood.

Small panels
============

The runs use small panel geometries so that each run stays short. Every geometry has 128 or 340 active pixels per
line, and every frame holds more pixels than the 1,365-pixel line buffer, so the buffer wraps within each frame as it
does with the real panels. Each geometry keeps to the specification's capacity rule: both streams' packets of one line
cross the link within one line time.

=============== ======== =========================== =========================== ===================================
geometry        active   horizontal front/sync/back  vertical front/sync/back    use
=============== ======== =========================== =========================== ===================================
shortest        128 x 16 4, 4, 4 (total 140)         1, 2, 1                     workload
base            128 x 12 8, 8, 16 (total 160)        1, 2, 1                     most runs
long blanking   128 x 12 40, 8, 224 (total 400)      1, 2, 1                     open-loop clock tracking
wide            340 x 5  20, 20, 60 (total 440)      1, 1, 1                     packets, startup
=============== ======== =========================== =========================== ===================================

A line of 128 pixels is one packet of 394 bytes, and both streams need 788 bytes. At 8.51 ns a line time of 140
pixel cycles carries 790.3 bytes, so the shortest geometry is the shortest line time at which the link still carries
both streams, and 139 would not fit.

Checks
======

Panels
------

Each panel checker starts a frame at the first cycle of ``pnlN_de`` after the stream was inactive, since the start
phase is not fixed. From there it predicts DE, HS and VS in every cycle from the programmed timing and polarity, which
it takes at each frame start from the configuration last applied, and it compares every displayed pixel with the
expected frames. ``pnlN_rgb`` must be zero while DE is low. While a stream is not aligned its outputs must be
inactive, and in reset they must all be low.

A frame that follows the previous one without a stop must be the next expected frame. After a stop or at start-up
the checker takes the first expected frame, from the next one on, that matches the displayed pixels in full. Frames
can be marked required (they must be displayed in full and match) or unchecked (the content at a disruption is not
predictable). The first frame after reset or enable is checked when it is shown but is not required, because the
pixel side may still be clearing its buffer when that frame starts, and the specification does not bound this time.
A stream that goes inactive in the middle of a frame is an error unless the run allows stops, and a disabled stream
must stop exactly at the end of a frame.

A pixel that no packet wrote shows the fill colour, except within the first pass through the buffer after a start,
where its content is not defined and is not compared.

Counters and interrupt
----------------------

After the last required frame the bench takes a pixel-side snapshot. Underflow counters are compared with the run's
expected range, and each realignment counter must equal the number of frames that the panel checker saw start after
waiting for alignment. After the last link word and a pause of 300 link cycles it takes a link-side snapshot and
compares all 20 link-side counters with the model. It then reads IRQ_STATUS against the link events that the model
raised and the realignment of each stream, checks ``irq``, clears every bit and checks that ``irq`` falls. No stream
realigns after the last link word, so the realignment bits must still be clear 40 ``hclk`` cycles later.

AHB
---

The AHB checker requires in every cycle after reset a zero-wait OKAY response, also after IDLE transfers with
``ahb_hsel`` high, and ``ahb_hrdata`` zero outside read data phases. In reset ``ahb_hreadyout``, ``ahb_hrdata`` and
``irq`` must be low, and ``ahb_hreadyout`` must rise at the third or fourth ``hclk`` edge after ``rst_n`` rises.

A read whose address phase falls in the data phase of a write to the same register must return the register as
written. The ``ahb`` run does this after word, byte and halfword writes of a staging register and of IRQ_ENABLE,
after writes of APPLY and SNAP (both busy bits must read as set, in the written register and in STATUS), and after
W1C writes of IRQ_STATUS.

An apply or a snapshot must clear its busy bit within eight reads, or 16 ``hclk`` cycles, whatever the streams are
doing, while the handshake itself takes about three cycles of the destination clock and three of ``hclk``. The
``config``, ``startup`` and ``ahb`` runs poll with this bound (script operation 24): after an apply to a stream
that waits for a frame start that no packet brings, to a stream whose source has stopped, and to a disabled stream
whose clocks are gated.

The bench runs the design at its default ``NUM_VC`` of 2, and every run routes with contexts 0 and 1 only. The
``ahb`` run requires CONTEXTS to read 2 and CTX2 to CTX7 to read as zero after writes of all ones. The ``packets``
run writes enabled contexts for its unmapped VCs into CTX2 to CTX7 before it starts, and the counters then require
those VCs to stay unmapped.

Forwarding bus and PLL word
---------------------------

``fwd_in`` takes a random word in every link cycle, and ``fwd_out`` must show it exactly two cycles later. In reset
``fwd_out`` must be zero, and it must stay zero through the third link edge after ``rst_n`` rises, because the link
domain leaves reset at the second edge at the earliest and the bus has two stages. ``pll_ffw`` may change only with ``pll_ffw_upd``, which is never high for two cycles, gives
at most one update per line of the master stream, and holds the reset nominal word in reset. With tracking disabled
``pll_ffw`` must equal the applied nominal word, and with tracking enabled it must stay within the applied range once
the loop has sampled with the new fields.

Clock tracking
--------------

The open-loop check compares ``pll_ffw`` bit for bit with the specification's equations, fed with the RTL's own
occupancy samples. The sample is taken inside the block at the first cycle of HS and is not visible at the ports, so
the bench finds it from the word itself. The run's gains (``kp_shift`` 3 and 4, ``ki_shift`` 5 and 3) make every word
of occupancy move ``pll_ffw`` by at least 8 steps, and the unlimited word rises with the sample, so at most one sample
in 0 to 512 gives the word that the loop put out. After each HS edge of the master stream the bench takes a
pixel-side snapshot, searches the sample that gives ``pll_ffw`` from its own integrator, and carries the integrator
on with that sample. A word that no sample gives is an error, so a fault in the integrator, its carry, the limits or
the shifts shows at the first sample that it touches. At a limit the sample is not known, and the bench carries every
integrator that the limit allows. SNAP_FFW must equal ``pll_ffw``, and SNAP_OCC, read a few dozen cycles after the
sample, must lie within 64 words of the sample found, or at a limit within 64 words of a sample that reaches the
limit. The snapshot is polled with reads of SNAP and SNAP_FFW back to back, and a SNAP_FFW read right after a read
that shows the busy bit must return the previous snapshot. The run uses a long horizontal blanking, so that no packet
arrives near the sample, and limits that both ends of the range reach. The expected words are not taken from the
model's line-level occupancy, because the synchronized write pointer arrives two or three cycles late and one sample
would differ by a word.

The closed-loop run drives ``pix_clk`` from ``pll_ffw`` through the PLL model at a nominal 93.6 MHz. The source runs
500 ppm fast for three frames and 500 ppm slow for three more. The run requires every frame to be displayed, no stop,
no underflow or overflow and the word within its range. The settling of the occupancy within 341 pixels of the
midpoint takes far longer than a bench run and is shown with the model.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - run
     - content
     - findings
     - plan, section 8
   * - ``workload``
     - Both panels at the shortest line time, ``phy_valid`` high in every cycle, four frames each, IDLE transfers. Prints ``FIGURE link_gbps`` (40 bits per link cycle) after every expected pixel arrived.
     - DR-3, DR-6
     - workload, throughput
   * - ``fec_single``
     - One symbol error in each of the 250 positions, parity included, half of them single wire bit errors, with clean codewords between.
     - DR-5
     - 0 and 1 errors
   * - ``fec_multi``
     - Two symbol errors covering every position, errors in the last words followed by a clean codeword, then 3 to 8 errors as the model decodes them (flagged, or delivered wrongly and caught by the header check or the CRC). One flagged codeword has errors in its last 58 bits, so that the next codeword's pointer descrambles wrongly (162 for 160); that codeword must only refill the descrambler, and no header error may follow.
     - DR-1, DR-10, DR-20
     - 2 and 3 or more errors
   * - ``framing``
     - Hunting through noise and a lone marker, a single bit error in three markers in a row and in one more next to clean codewords (no codeword flagged, no pixel lost), four missed markers with loss of lock and relock, pointers 247, 255 and 252 in the three codewords after the relock while the parser hunts (two pointer errors, 255 none), a ``phy_valid`` gap inside a codeword and one on a marker word.
     - DR-7, DR-16
     - marker loss, relock, ``phy_valid`` gaps
   * - ``packets``
     - Enabled contexts written at CTX2 to CTX7 for the unmapped VCs, packet boundaries in every byte lane, 1,024-byte payloads, header check and length errors, invalid pointers (0, 246, 249, 250 and 254) and a wrong one, then 248 and 255 while the parser hunts after 250, a one-pixel frame start just before stream 1's frame 4 whose skip overflows the buffer, CRC errors, unmapped VCs, data packets, short packets of mapped VCs whose header crosses into the word in which they end, position errors, a late packet and a lost packet. Snapshots that clear the counters are summed while packets end.
     - DR-2, DR-6, DR-7
     - header, pointer and CRC failures, byte lanes, unmapped VCs
   * - ``overflow``
     - Stream 0 loses seven lines and underflows, stream 1 has a panel slower than its source and overflows. Both realign at a later frame.
     - DR-8
     - overflow, underflow
   * - ``config``
     - New sync, back porch and polarity at a frame start, a staging write right after APPLY and a second APPLY while the first is busy (both must wait for the next apply), a new nominal word while tracking is off, the source of stream 1 stopped in mid-frame and the stream disabled two lines later while its panel still shows buffered lines (the frame runs to its end with the fill colour and the stream parks), a pixel-side apply of new sync polarities while stream 1 is disabled and its clocks are gated, a context moved to another VC between packets, stream 1 enabled again with its source restarted, and the two contexts swapped between the streams before a frame whose first packet is lost, so that stream 1 must skip that frame (the frame end before it counts stream 1's one underflow). Each apply around the disable must leave busy within the bound.
     - DR-9, DR-17
     - configuration changes, stream disable
   * - ``ahb``
     - Reset values, every field, unlisted bits, unmapped addresses, byte and halfword writes, back-to-back transfers, reads right after writes of every size to staging registers, IRQ_ENABLE, APPLY, SNAP and IRQ_STATUS, IDLE transfers, a reset and a write in the first cycle after the fabric domain leaves it, ``rst_n`` in mid-traffic with a transfer that falls in reset, and W1C writes in every cycle against routing error events.
     - DR-6, DR-19
     - AHB IDLE, accesses that meet a hardware update, reset
   * - ``track_open``
     - Open-loop check of the PI loop on stream 0 and then stream 1, with tracking disabled between them.
     - DR-4
     - clock tracking, open loop
   * - ``track_closed``
     - ``pix_clk`` from the PLL model, the source 500 ppm fast and then 500 ppm slow.
     - DR-4, DR-8
     - clock tracking, closed loop
   * - ``startup``
     - Wide panels. The link starts in the middle of a frame while stream 0 is mapped to a VC that the source does not send, so no frame start reaches it. The mapping is then corrected together with new sync polarities, which the waiting stream must take, and each apply must leave busy within the bound. Stream 1 is enabled later, and each panel must start on a whole frame. In frame 3 a codeword with four symbol errors, which the decoder flags, holds the header of stream 0's 340-pixel packet of line 2, and the packet of line 3 follows it on the link with no byte between: line 2 must show the fill colour and line 3 every pixel at its place.
     - DR-7, DR-8, DR-9, DR-17, DR-18
     - start-up alignment, 3 or more errors, configuration changes

The W1C writes in the ``ahb`` run clear the routing error bit in every cycle while eight spaced events arrive, so
each event meets a clear. Since the event wins, each one must show as exactly one cycle of ``irq``.

Speed grade runs
----------------

The 6.25 Gb/s grade runs the same bench at ``+period_ns=6.4`` on its own vectors, which the model writes for a
6.4 ns link with the grade's paced traffic into ``tests/cases/<run>_6g25``. Each of the eleven runs above has a
grade run of the same content and checks. With 128-pixel lines each stream sends one packet a line, so pacing
changes only the runs with 340-pixel lines and the 43-pixel packets of the ``packets`` run. Two runs differ in
placement. ``fec_multi_6g25`` puts three or more errors into every fourth codeword of the early lines instead of
every second, because a line slot holds 4.9 codewords at 6.4 ns and every second codeword would lose up to nine
lines of a stream in a row, more than its buffer holds. ``packets_6g25`` places its position errors one a line,
since the paced idle packets lie closer together. A twelfth run, ``lanes_6g25``, fills the idle bytes of frames 1
to 3 with 6-byte packets (header and CRC, no payload) back to back: idle packets, data packets of both mapped VCs and
of an unmapped one. Their boundaries fall in every byte lane, next to each other and next to video packets, and some
cross codewords. It checks the parser's packet-position loop at its shortest packets.

At 6.4 ns the workload run prints ``FIGURE link_gbps 6.2500``. The figure shows that every expected pixel arrived
while the link delivered one 40-bit word in every cycle, 6.25 Gb/s raw. It does not show a full link. Both streams'
788 bytes of a 140-cycle line take 75% of the 1,050.9 bytes that the line time carries at 6.4 ns, and idle packets
fill the rest.

Vectors
=======

Each file starts with the line ``// generated by model/gen_cases.py``. ``python3 model/gen_cases.py [RUN ...]``
writes them again, and ``python3 model/gen_cases.py --grade 6g25 [RUN ...]`` writes the speed grade's runs. The
generator stops with an error when a case does not hold what it was built for (the byte lanes of the packet
boundaries, or the framer events, for example).

=================== ================================================================================================
file                content
=================== ================================================================================================
``params.hex``      32-bit words: the number of link words, run flags (bit 0 workload figure, bit 1 closed loop,
                    bits 2 and 3 stops allowed on stream 0 and 1), the watchdog in microseconds, and the least
                    number of frames that each stream must display in full.
``link.hex``        One 41-bit word per link cycle, ``{phy_valid, phy_data}``. The run ends with eight cycles of
                    ``phy_valid`` low, which the model sees too, and the bench holds ``phy_valid`` low after them.
``script.hex``      52-bit entries ``{operation[7:0], address[11:0], data[31:0]}``, the register script.
``pixels0.hex``,    Expected frames of each stream in display order. A header word
``pixels1.hex``     ``{4'h8, flags, h_active[11:0], v_active[11:0]}`` (flag 0 required, flag 1 unchecked) precedes
                    each frame's pixels, one word each, with bit 24 set where the pixel is not compared.
                    ``32'hF0000000`` ends the file.
``codewords.hex``   For the checks on the decoder's clock gates: the number of codewords, the link word at which the
                    record ends, and one word per codeword that the model's decoder takes, ``{errors_present,
                    corrected, link word of word 0[29:0]}``. The record ends at the last link word, or where the
                    run resets the block in mid-traffic (``ahb``), since the model is not reset with it.
=================== ================================================================================================

The script runs in order. Its operations:

====== ============ ====================================================================================================
code   operation    action
====== ============ ====================================================================================================
0      end          The run's checks are summed and the verdict printed.
1      write        Word write.
2      read         Word read, compared under the mask of the preceding mask operation.
3      mask         The mask for the next read.
4      poll         Reads until the bits in the data are clear.
5      wait link    Waits for a link word index. The run fails when the link is already more than 100 words past.
6      wait line    Waits until a stream (address bit 0) shows a line (data bits 15:0) after a number of frames
                    (bits 31:16).
7      wait done    Waits for the end of the link words (bit 0) or for all required frames (bit 1).
8      irq          Compares ``irq`` with data bit 0.
9      reset        Pulses ``rst_n`` for the data's nanoseconds. Bit 31 releases it between ``hclk`` edges and
                    continues in the first cycle after the fabric domain leaves reset. Bit 30 makes the next address
                    phase meet a bus that another slave has just made ready.
10     idle         IDLE transfers with ``ahb_hsel`` high, every fourth one while another slave holds
                    ``ahb_hready`` low.
11     wait hclk    Waits a number of ``hclk`` cycles.
12     start        Starts the link words.
13     track        Checks a number of loop samples of a stream (bit 31 starts the integrator from zero).
14     burst        Random writes and then reads of a register range, back to back.
15     range        Reads a counter and requires bits 15:0 within data bits 15:0 to 31:16.
16     contexts     Reads CONTEXTS, requires the data as the count (data 0 accepts 2 to 8), and checks that the
                    contexts from there up read as zero and ignore writes.
17     irq storm    W1C writes of one IRQ_STATUS bit in every cycle, counting the events that set it.
18     accumulate   Link snapshot that clears the counters, summed by the bench.
19     total        Compares a summed counter.
20, 21 narrow write  Byte and halfword writes.
22     pipeline     The next entries, which are writes of any size, reads and masks, run as back-to-back transfers.
23     realigns     Compares CNT_REALIGN of a stream with the alignments that its panel checker saw.
24     poll within  Reads until the bits in data bits 15:0 are clear, and fails when they are still set after the
                    number of reads in bits 31:16.
====== ============ ====================================================================================================

Running
=======

``signoff run signoff/cyllene_des.toml --only design,bench`` builds the bench in Verilator and runs all eleven runs,
as design.json lists them. Together they take about 5 s of processor time in Verilator. One run alone can be built
and run with Verilator as signoff does it (``--binary --timing``, the RTL and bench files of design.json, and models of
the kit's SRAM macros and clock gate cell) and started with ``+test=<run> +period_ns=8.51``.

The checks were each seen to fail once on a copy of the RTL with a planted fault: a dropped carry in the PI loop's
integrator failed ``track_open`` at its first sample, an HS pulse one cycle too long failed ``workload`` at the
first line, and a wait state after IDLE transfers failed the AHB checker in ``ahb``.

The checks of reads after writes, of the busy bound and of the fill were seen to fail in the same way.

======================================================================== =============================================
planted fault                                                            seen as
======================================================================== =============================================
read data from the registers as they were, without the write of the      14 back-to-back reads wrong in ``ahb``, the
cycle                                                                    first at CTX0
pixel side takes an apply only while stream 0 is aligned or disabled     the correcting apply still busy after eight
                                                                         reads in ``startup``
pixel side takes a disable of a running stream only once it has parked   the disable still busy after eight reads in
                                                                         ``config``
pixel side takes an apply only while stream 1 is enabled or being        the apply to the disabled stream still busy
enabled                                                                  after eight reads in ``config``
packer drops pixels for one cycle per skipped word after a skip          line 3 of frame 3 of stream 0 wrong in
                                                                         ``startup``
unpacker writes zero in place of the fill colour                         340 pixels of line 2 wrong in ``startup``
======================================================================== =============================================

Mutants
=======

``signoff run signoff/cyllene_des.toml --only coverage,mutants`` draws 30 mutants over the whole design and 20 more in
control logic. A mutant is caught when a run fails or hangs.

======= =========== =========== =======================
draw    needed      caught      by the design's bench
======= =========== =========== =======================
all     26 of 30    26 of 30    24 of 30
control 14 of 20    17 of 20    17 of 20
======= =========== =========== =======================

The all draw meets its bar with the checks on the kit cells described below, which run in a second build of the
bench. The sign-off command counts that build for mutants and coverage but not at a release, where the design's
bench alone catches 24 of 30. The whole runs leave 3, 7, 18 and 24 of the all draw and 91, 92 and 101 of the control
draw (base, run 94). Mutant 7 holds bit 8 of the second run's frame-start spacing at 0 in the cycles that clear the
runs, and mutant 101 leaves the runs' counts out of reset. A run's count is written when the run takes its first
pointer and its spacing when it takes its second, before either is read, so neither mutant can change an output, but
their proofs end without an answer under the command's CPU limit (below). Case 2f of the stream unit bench fails
when the same bit is held at 0 where the spacing is written. Mutant 92 removes an underflow from the unpacker's
flush, which matters only for a disabled stream whose data resume in the same frame, and the stream unit bench
catches it (case 5b, ``make -C tests/stream cases``). The sign-off's mutant runs do not include the unit benches,
and the top-level bench and its vectors are held as they are.

These checks were added for mutants that had survived, and each was seen to fail on its mutant.

======================================================== ========================================================== ================
mutant                                                   check                                                      run
======================================================== ========================================================== ================
pixel snapshot copied while its acknowledge is in flight SNAP_FFW read right after a SNAP read that shows busy       ``track_open``
link domain released by the raw ``rst_n``                ``fwd_out`` zero through the third link edge after reset   every run
pending event of realign 1 never cleared                 realign bits still clear 40 ``hclk`` cycles after clearing every run
``pll_ffw`` set to TRK_FFW_MAX at every sample           a word at a limit needs a sample near SNAP_OCC             ``track_open``
late end lost for a packet whose header crosses a word   CNT_VC after short packets with such headers               ``packets``
context stream loaded before the router takes the apply  contexts swapped between the streams                       ``config``
======================================================== ========================================================== ================

Survivors and their proofs
--------------------------

The sign-off command replaces a survivor that a proof shows to change no output, and counts one whose proof ends
without an answer as a survivor. On this design every survivor's proof ends without an answer inside the command,
because each proof runs under a CPU limit of 20 s (``prlimit --cpu=20`` in ``mutants/proofs/proofN.log.cmd``; in
run 94, 57 of the 78 command files say 20 and 21 say 21) and its log stays empty. For the survivors of release 1.3
the proof inputs were kept while the command ran and each proof was run by hand with the same prover command and no
limit, six at once beside other work on the machine:

======= ======================================================== ========== ==========================================
mutant  change                                                   CPU time   outcome
======= ======================================================== ========== ==========================================
3       frame-start hold of stream 1 skipped                     1,116 s    undecided (prover's own limit, frame 12)
16      ``A_REN`` of bank 0 of the decoder buffer held high      79 s       different, output asserted in frame 107
18      clear-request synchronizer of stream 1 without reset     66 s       different, output asserted in frame 5
23      pixel clock gate of stream 0 held open                   73 s       different, output asserted in frame 1
24      upper bound of a valid pointer (245) removed             2,255 s    undecided (prover's own limit, frame 44)
91      router write position advanced for a dropped packet      1,631 s    undecided (prover's own limit, frame 15)
======= ======================================================== ========== ==========================================

Most of each decided proof's time goes into the prover's reduction of the miter before it searches. The
configurations set ``patience = 6``, which would give a proof 120 s, but the command keeps its 20 s limit on the
proofs and its time-outs on the bench runs, so the six survivors stay undecided in its runs
(``signoff/pending``, ``mutant-proofs``). No survivor is proved equal to the design, so the draw replaces none and
both counts stay as they were.

A proof's outputs are the ports and the pins of the SRAM macros and clock gates, which it cuts out, and every clock
and gated clock ticks freely from a start of zeros. Its counterexample names the inputs by index only, so the three
that were decided were not replayed at the ports. ``make mutant-traces`` instead rebuilds the bench on the sign-off's
mutated design with monitors on every output and on every pin of the seven macros and ten clock gates, runs each of
the eleven runs without a mutant and with each survivor, and compares the traces edge by edge
(``tests/mutants/``). No output of any run differs for any of the six survivors. The pins differ as follows:

======= ==========================================================================================================
mutant  pins that differ from the design's
======= ==========================================================================================================
3       the B ports of stream 1's line buffers for six cycles in ``packets``, where two frame starts meet
16      the pins of bank 0 in every run
18      none
23      the enable of stream 0's pixel clock gate until the stream is enabled, and the B ports of its line buffers
        from reset until the first clear after the enable ends, in every run
24      none
91      none
======= ==========================================================================================================

``make mutant-traces-fault`` runs the same comparison on mutant 14, which the bench catches, and it fails on the
outputs of every run.

The 6.25 Gb/s grade's release run draws the same survivors (its control draw numbers the router's mutant 90).
``make grade-mutant-traces MUTANTS_DIR=build/signoff/release_6g25/mutants TRACE_MUTANTS="3 16 18 23 24 90"``
compares them over the grade's twelve runs, and the result is the block's: no output differs, 3 changes the B ports
of stream 1's line buffers in ``packets_6g25``, 16 the pins of bank 0 and 23 the pins of stream 0's clock gate and
line buffers in every run, and 18, 24 and 90 change no pin. ``make grade-mutant-traces-fault`` with
``TRACE_CAUGHT=0`` fails on the outputs of ``lanes_6g25``. The three survivors that the proofs decided are different show nothing at the ports for these
reasons.

* Mutant 16 reads bank 0 in the cycles that write it. That changes the bank's output in those cycles, which the
  bank's capture register takes, but the output register takes the capture register of the bank being read, and a
  bank is never written in a cycle that reads it: each codeword's words are read 58 cycles after they were written,
  and the next codeword into the same bank starts three frames after the first. The extra bench's schedule checker
  holds that order in every run and catches the mutant.
* Mutant 23 clocks stream 0's pixel side while the stream is disabled. The unpacker's reads and clears on the line
  buffer's B side then differ from the design's until the first clear after the stream is enabled has ended, and
  agree from then on. Nothing reaches the panel outputs, which a disabled stream parks and an enabled one drives
  only after that clear, or the registers that AHB reads. The extra bench's gate checker catches it.
* Mutant 18 leaves the packer's clear-request synchronizer of stream 1 out of reset. Its two flip-flops then follow
  the unpacker's clear request while the link domain is in reset, where the design holds them at zero. The request
  is high whenever the link domain is in reset, because ``rst_n`` also resets the pixel domain, which raises the
  request, and the request falls only after the packer's acknowledge, which the link reset clears. A stopped clock
  only makes a domain's reset longer. Outside test mode the link domain leaves reset two edges after its clock runs,
  and those edges fill both flip-flops with the request, so the mutant passes a request that is really there, two
  link cycles earlier than the design. The packer then clears to its reset values, which it holds already, and
  acknowledges two cycles early. The acknowledge only ends the unpacker's INIT state after its 512 clears, so the
  move to SEEK comes a pixel cycle or two earlier, with both pointers at zero. SEEK then waits for a frame start,
  which cannot come before the link has locked on three markers, more than 100 link cycles later. No register,
  counter or interrupt depends on the handshake, and in the ``ahb`` run, which resets the block in mid-traffic,
  not even a macro or gate pin differs.

Two survivors stay undecided, and the reasoning for them follows.

* Mutant 24, the upper bound of a valid pointer (245) removed. Pointers 246 to 254 still count as pointer errors,
  because that check is separate, and the mutant changes only whether such a pointer, or 255, arms a restart at
  byte pointer / 5 of the codeword. For 246 to 249 the restart falls in lanes 1 to 4 of word 49, which carry
  parity. The lane scan covers lane 0 of word 49 only, and the pointer error at word 0 has already closed the
  codeword's restart window, in step and while hunting alike. For 250 to 255 the restart falls in word 50 or 51. The
  decoder delivers every codeword as exactly 50 words that start with the first mark, so the parser's word count
  never gets there. The ``packets`` run sends 246, 249, 250 and 254 in step and 248 and 255 while the parser hunts
  after the error at 250, and the ``framing`` run sends 247, 255 and 252 after its relock. Both runs compare the
  pointer error counter with the model and pass on the design and on the mutant. A copy of the parser that counted
  247, 248 and 252 as good pointers failed both runs on that counter. A simulation of the parser alone against the
  mutant, outside the bench, fed three sets of 4,000 codewords of random packets with a quarter of the pointers at
  246 to 255, resync and uncorrectable marks and gaps between codewords. The mutant's restart was armed at word 49
  about 1,100 times in each set, and no output or counter differed.
* Mutant 91, in the control draw, the router's write position advanced by the pixels of a dropped packet. That
  position is used only while an accepted packet is routed, and the acceptance loads it on the same edge.

Mutant 3, the frame-start pointer of stream 1 published without its hold, is undecided too. It survives although
the ``packets`` run sends a one-pixel frame start just before stream 1's frame 4, so that two frame starts come
within the hold and the second one's skip overflows the buffer. The design holds its write pointer while the second
frame start waits, so the pixel side stops its clearing at that frame's first word and shows frame 4, and the bench
requires it. The mutant sends the pointer at once and shows frame 4 too, and the trace comparison finds its reads
from the line buffer six cycles apart from the design's there, with the same data. The router cannot place two frame
starts closer than about three link cycles, so a pointer that the mutant replaces is always captured again with the
later toggle, and no traffic was found that tells the two apart at the ports.

The mutant differs only when a frame start comes within the hold of the one before. It then publishes the later
pointer up to five link cycles earlier and keeps the write pointer moving meanwhile. The frame between two such
frame starts is a single packet, which ends in an overflow, as in the ``packets`` run, or in a skip to the frame's
end. A stream that is not aligned begins a frame only when the occupancy past the frame start reaches 256 words,
and the write pointer advances one word a cycle, so that comes at least 256 link cycles after either frame
start, when both versions hold the same pointers. A stream that is aligned could tell them apart only if it ended
its frame, or read the words at the write position, within those five cycles. That is a race with an underflow
whose outcome depends on the latency of the crossing, which the specification leaves open, so the model cannot
predict it and the bench cannot require the design's outcome.

The hold keeps the frame-start pointer stable while the pixel side synchronizes its toggle, so that the capture
never sees some bits of one pointer and some of the next. In the bench's zero-delay simulation a capture sees either
the whole old or the whole new pointer, and at pixel clocks of 80 MHz and above each toggle lasts long enough to be
seen, so the mutant differs from the design only in a hazard that the bench cannot model.

Checks on the kit cells
-----------------------

Two survivors, ``A_REN`` of bank 0 of the decoder buffer held high and the pixel clock gate of stream 0 held open,
break rules of the specification that show only at the pins of a delay-buffer bank or a clock gate, not at the
ports. The design's bench may not reach inside the design, so these rules are checked by a second build of the same
bench, an extra bench in ``signoff/cyllene_des.common.toml``, which binds checkers to the kit's cells
``RM_IHPSG13_1P_64x64_c2_bm_bist`` and ``sg13g2_slgcp_1``. Those instances keep their names in the RTL, in the
flattened design of the mutant runs and in the synthesized and routed netlists. The extra bench runs ``config`` and
``startup``, which disable and enable a stream, ``framing``, which discards codewords, ``ahb``, which resets the
block in mid-traffic, and ``fec_single``, in about 3 s. ``fec_single`` is the only one of these runs with corrected
codewords, so the only one that must clock the Chien and Forney gates, and ``startup`` holds one flagged codeword,
which clocks the solver's gates and not those of the Chien search.

=================================== ===============================================================================
file                                content
=================================== ===============================================================================
``tb/design_checkers.sv``           The bind statements.
``tb/buffer_schedule_checker.sv``   One per bank. The access schedule of the bank.
``tb/clock_gate_checker.sv``        One per clock gate. A stream's gates stop while it is disabled and run while it
                                    is enabled.
``tb/decoder_gate_checker.sv``      One in each clock gate checker, active at a decoder gate. The gate's edges
                                    against the run's codeword record.
``tb/stream_enable_monitor.sv``     The enables and panel timing that each side of a stream has taken, from the AHB
                                    transfers.
``tb/checker_census.sv``            Counts the bound checkers at the end of a run, with ``tb/checker_census_pkg.sv``.
=================================== ===============================================================================

The buffer checker takes an edge of ``A_CLK`` with ``A_MEN`` and ``A_WEN`` high as a write and one with ``A_MEN``
and ``A_REN`` high and ``A_WEN`` low as a read. ``A_REN`` high in a write is a read in the cycle that writes the
bank, which fails. Writes come at addresses 0 to 49 on consecutive edges, and a shorter run of writes is a discarded
codeword. In the pipeline of the Decoder document the pin registers write word w at the end of cycle 2 + w and
hold its read in cycle 60 + w, so every complete codeword must be read at addresses 0 to 49 on consecutive edges,
starting 58 edges after its word 0 was written. A read at any other edge or address, a missing read and a write over
a word that has not been read yet fail. The checker finds a bank's read slots from that bank's own writes, so it
needs no bank name, and a reset clears the reads that were due.

The clock gate checker places its gate by the instance path: ``g_stream[N]`` gives the stream, ``u_packer`` the link
clock gate and ``u_stream_out`` the pixel clock gate. A gate under ``u_rs_decoder`` is placed at its stage by the
end of its path (``u_syndrome.u_gate``, ``u_solver.u_gate1`` to ``u_gate3``, ``u_chien.u_lane_gate`` and
``u_chien.u_correction_gate``), and any other gate fails the run. The monitor follows STREAM_EN and the timing
registers as written and copies them to a side at a write of 1 to its APPLY bit, unless that side has not been read
idle since its last apply. While a side is enabled, its gate must pass every clock edge from 16 cycles after the
apply. While both sides of a stream are disabled, both of its gates must stay stopped once the frame in progress can
have ended and the pointers been cleared. That bound is one frame at the longest timing applied while the stream was
enabled, plus 32 cycles of each clock. After reset no frame is in progress, so the 32 cycles alone apply. An apply
that the monitor takes as ignored while it would change an enable leaves that stream unchecked until the next apply.

A decoder gate is checked against the run's ``codewords.hex``. The checker follows the bench's link word index and
counts link cycles from the one in which a codeword's word 0 sits in the west port register. The decoder's latency
is fixed, so each stage must load at the cycles of the pipeline table in the Decoder document and at no other: the
syndrome register in cycle 52 of every codeword, solver stages 1 to 3 in cycles 53 to 55 of a codeword with
errors, the Chien lanes in cycles 60 and 62 to 110 and the correction register in cycles 62 to 111 of a corrected
codeword. A stage holds a codeword for the 51 cycles from its first load, because codewords come at least one frame
apart. An edge in that window of a codeword that the stage does not take (a clean one, or for the Chien stages a
flagged one), a missing load, and an edge while the stage holds no codeword each fail the run, and so does a reset
before the record's end.

A run fails at its end when the census finds other than three banks, one link and one pixel gate per stream and one
gate at each of the six decoder stages, when no bank read was checked, when a bank was written but none of its reads
was checked, when a stream gate was never checked stopped, or when no codeword window was checked at a decoder gate.
Every run starts with both streams disabled after reset, so each stream gate is checked stopped in every run. A
decoder gate fails on its own when the record holds codewords that the stage must take, or must skip, and it
checked none of them. The counts are printed with ``+checker_counts``.

=============================================== ====================================================================
case                                            result
=============================================== ====================================================================
design without a mutant, all eleven runs        pass, 50 reads checked per codeword, no edge of a disabled stream's
                                                gate later than 567 pixel cycles after its disable (bound 2,592),
                                                every decoder gate on its schedule (``fec_single``: 280 codewords
                                                that load the solver and the Chien stages, 43 that do not)
mutant 16, ``A_REN`` of bank 0 held high        ``read in the cycle that writes address 0``, in all four runs of
                                                the extra bench before ``fec_single`` was added
mutant 23, pixel clock gate of stream 0 open    ``clock edge while stream 0 is disabled``, 33 pixel cycles after
                                                reset, in the same four runs
no checker bound                                the census fails for the banks and the four stream gates
bank checker that sees no reads                 ``was written but no read was checked``
gate checker whose margin outlasts the run      ``was never checked with its stream disabled``
gated clock tied low, read distance of 57       ``no clock edge while stream 0 is enabled`` and a missing read
enable of solver stage 1's gate tied to 1       ``clock edge while the stage holds no codeword`` from the first
                                                cycle after reset, in all five runs, while the design's bench passes
                                                all eleven
enable of solver stage 1's gate without         ``clock edge in cycle 53 of codeword 0 (link word 103, clean)``, one
``errors_present``                              error for each clean codeword, in all five runs
enable of the Chien lanes' gate tied to 0       ``no clock edge in cycle 60 of codeword 3 (link word 256,
                                                corrected)``, 50 errors per corrected codeword, in ``fec_single``
                                                only, where the design's bench fails too
no gate checker bound                           the census fails for the four stream gates and the six decoder
                                                stages, and finds no codeword window checked
``codewords.hex`` missing                       ``no codeword record`` at each decoder gate, and the census finds no
                                                codeword window checked
record of ``fec_single`` ending at link word    ``280 codewords of the record load the stage, and none was checked``
250, before the first codeword with errors      at the solver and Chien gates
record of ``ahb`` without its end               ``reset in mid-traffic at link word 4339, inside the codeword record``
=============================================== ====================================================================

The sign-off command runs an extra bench for mutants and coverage only, and neither its bench check nor its
netlist simulation runs it. Its netlist simulation also models every standard cell as logic, so a clock gate
leaves no cell there to bind to, and the census fails such a run because the gate check cannot run. The extra bench
was run by hand on the synthesized and the routed netlist, with the clock gates kept as cells and from the same four
starts as the netlist simulation, and passed all five runs from every start, the decoder gate check included.

At release 1.3 the extra bench's five runs (``config``, ``startup``, ``framing``, ``ahb``, ``fec_single``; the
grade's ``_6g25`` cases at 6.4 ns) ran once more on the routed netlist of each of the five levels, from the release's
``make signoff`` build, by the target of the low-power revision with the level's configuration, design JSON,
netlist and cases named, for instance::

    make lp-extra-bench LP_EXTRA_CONFIG=signoff/cyllene_des_compact.toml LP_EXTRA_DESIGN=design_compact.json \
      LP_EXTRA_NETLIST=build/compact/flow/final.v LP_EXTRA_CASES="config startup framing ahb fec_single" \
      LP_EXTRA_DIR=build/extra_compact

All 25 runs passed (seed 1, one start from unknown state): in each, the stream gates and the decoder's six gates
were found and checked, and on the low-power revision's netlist all 541 inferred gates were clocked, 440 to 500 of
them passed a clock edge and 41 to 101 stayed shut for the whole run. The sign-off's own netlist simulation still
does not run the extra bench, and these runs are not part of ``make signoff``, which runs two of them on the
low-power revision alone (``make lp-extra-bench``).

Own checks
==========

Two short simulations cover what the sign-off command leaves to the project: a shift through every scan chain and
the outputs after reset. The two simulations run in the four-state simulator from unknown state, with the kit's models of the
standard cells and SRAM macros by their ``$PDK_ROOT`` paths and without the models' timing. ``tools/sim.mk`` holds
the simulator's command, and ``tests/checks.mk`` holds the rules. ``CHECK_SEED`` (1 by default) seeds the random
patterns. Two more checks hold the hand-off views and revision B's netlist to the layouts.

Scan shift
----------

``make scan-test`` shifts the placed, stitched netlist ``build/flow/4_3_place.v`` (``SCAN_NETLIST``) with
``scan_en`` and ``test_mode`` high, ``rst_n`` high and every clock at 40 ns. ``tests/scan/read_chains.py`` reads
the length and clock of each chain from ``build/flow/scan_chains.def`` (``SCAN_CHAINS``) for the bench
``tests/scan/scan_tb.sv``. Each chain gets a stream of six segments, each 64 bits longer than the longest chain:
zeros with a single one, ones with a single zero, random bits, and zeros. The single one and the single zero must
reach ``scan_out`` after exactly as many shifts as the chain file lists flip-flops, and every bit from then on must
equal the bit that went in that many shifts before, so a chain of the wrong length, a broken link or a stuck bit
fails. For 48 cycles within the random bits the clocks pulse one at a time, and the bench counts the shifts of each
chain on its own clock only, so a chain that shifts on another clock fails too.

The simulator was seen to keep every bit where one flip-flop's clock passes through three more buffers than its
neighbour's, so the bench can also be given a netlist with a clock tree.

Results on the placed netlist of the build that the README names, 6,456 shifts a chain, 3 s:

===== ========== ======= ======
chain clock      length  result
===== ========== ======= ======
0     link_clk   924     pass
1     hclk       828     pass
2     link_clk   924     pass
3     pix_clk    1,011   pass
4     hclk       829     pass
5     link_clk   924     pass
6     pix_clk    1,012   pass
7     link_clk   924     pass
===== ========== ======= ======

Outputs after reset
-------------------

``make x-check`` runs ``tests/xcheck/xcheck_tb.sv`` on the RTL files of ``design.json`` and on the synthesized
netlist ``build/syn/cyllene_des.v`` (``XCHECK_NETLIST``), in functional mode with the clocks at 8.51, 10 and
20 ns. ``rst_n`` is low from time 0 for 103.3 ns, about twelve ``link_clk``, ten ``pix_clk`` and five ``hclk``
cycles, and rises between clock edges. ``rst_n`` falls at time 0 so that every asynchronous clear acts before the
first clock edge, because the RTL's assertions are not disabled in reset and would fail on unknown state at that
edge. No link words arrive, ``fwd_in`` takes a random word in every link cycle, and after 40 idle ``hclk`` cycles
the bench reads all 1,024 words of the address space back to back, followed by 40 more idle cycles. Every output
is sampled on each falling edge of its clock (``scan_out`` on ``hclk``), and the run fails on any bit that is
unknown or floating, in reset or after it.

=================== ======= ================= ==================== ======= ====== ====
design              outputs samples in reset  samples after reset  unknown result time
=================== ======= ================= ==================== ======= ====== ====
RTL                 16      5 to 12 a port    1,103 to 2,594       0       pass   1 s
synthesized netlist 16      5 to 12 a port    1,103 to 2,594       0       pass   1 s
=================== ======= ================= ==================== ======= ====== ====

Hand-off views
--------------

``make integration-check`` (``tests/integration``) reads each revision's views as a chip top would. A script writes a
top that drives every input of the block from a register and captures every output in one, with the port budgets
as the registers' external delays, and the top is timed at each corner once with the LEF and Liberty model and once
flat with the routed netlist and that corner's SPEF. Every timed port's worst setup and hold slack must agree within
20 ps or 2% of its clock's period, whichever is larger, and a port missing from either view, an unparsed line or a
missing report fails. A second top is timed in the same way in scan shift with the shift models, and its scan ports
and ``rst_n`` must agree within 2% of the 40 ns period, each with a path in both views. The same target compares the
LEF's pins with the routed DEF, shape by shape, and requires its obstructions to cover every layer that the layout
uses outside the pins. ``make integration-faults`` runs the checks on damaged copies, a model without one arc, a
shift model with one scan output 1 ns late and a LEF with one pin moved, and passes only if all three fail.
``runs/integration/integration_check.rst`` gives the results.

Revision B against the base
---------------------------

``make eco-equiv`` proves revision B's final netlist equal to the base's final netlist, register by register, with
the base as reference, ``scan_en`` held at 0 and the SRAMs compared at their pins. It was seen to fail on a copy of
revision B's netlist with one NAND gate changed to a NOR (``runs/eco/revision_b.rst``).

Planted faults
--------------

Each check was seen to fail on a copy with one fault planted in ``build/checks/``:

* In a copy of the placed netlist, the scan input of ``u_cfg_pix.cfg[35]``, the 500th flip-flop of chain 3, was
  joined to the scan input net of the flip-flop before it, so the chain skipped one flip-flop. Both markers of
  chain 3 arrived after 1,010 shifts, 524 bits mismatched, and the run failed on chain 3 alone.
* In a copy of the chain file, chain 2 was given ``pix_clk`` instead of ``hclk``. Eight bits of the cycles with a
  single clock mismatched, and the run failed on chain 2.
* In a copy of ``rtl/cyl_panel_timing.sv``, the reset of ``hs_active_high`` was removed. ``pnl0_hs`` and
  ``pnl1_hs`` were unknown for one ``pix_clk`` cycle at 141.3 ns, after reset, and the run failed on both.

Speed grade and release checks
-------------------------------

Six more checks hold the 6.25 Gb/s grade beside the block, each but the last with a fault target that must see it
fail.

=============================== ======================================================== ===============================
check                           what it holds                                            seen to fail (fault target)
=============================== ======================================================== ===============================
``make base-netlist-check``     the base's synthesized netlist byte for byte against     one inverter one size larger
                                the digest recorded from commit ``6cd367e``              (``base-netlist-fault``)
                                (``tests/cases/base_netlist``); in CI
``make grade-parser-equiv``     the grade's parser equal to the block's in every output  one lane left out of the loop's
                                and register, every cycle from reset (Yosys              third header byte, 8 cells
                                ``equiv_induct``, ``tests/parser/grade_equiv.ys``)       unproven
                                                                                         (``grade-parser-equiv-fault``)
``make grade-block-cases``      the locked bench on the block's eleven cases at 8.51 ns  one expected pixel changed in
                                with the grade's RTL and define                          ``fec_single``
                                                                                         (``grade-block-cases-fault``)
``make grade-pin-check``        the grade's abstract against the base's: outline,        ``phy_data[0]`` moved 0.42 um
                                every pin's direction, use, layer and shapes             (``grade-pin-fault``)
``make grade-layout``           the scan shift and reset checks above on the grade's     as for the block
                                netlists
``make grade-rtl-equiv``        the grade's routed netlist equal to the grade's RTL      the same rule as
                                (the equivalence job of ``make eqcheck`` with the        ``compact-rtl-equiv``, whose
                                grade's stages)                                          fault target fails
=============================== ======================================================== ===============================

On the grade's layout of run 34 (``runs/runs.rst``) all pass: the parser proof closes 1,419 of 1,419 compare points,
the eleven block cases end with ``BENCH PASS`` (0.3 to 0.5 s each), the abstract has the base's 423 pins and 520
shapes, and the eight chains shift 6,456 times each without an error. The parser unit bench also runs with the
grade's define in ``make unit-benches``. The sign-off's ``rtl`` check rests the parser's two header-start flags
(``scan_fresh_good``) on its random runs in the grade too, and ``make grade-rtl-equiv`` covers them; on the grade's
layout of run 78 it proved the routed netlist equal (EQUIVALENT, exit 0).

Compact derivative checks
-------------------------

The compact derivative runs the block's bench, cases and mutant draws, since its netlist is the base's. Its own
checks hold the spare cells and the new layout:

================================= ====================================================== ===============================
check                             what it holds                                          seen to fail (fault target)
================================= ====================================================== ===============================
``make compact-spare-check``      the spare cells of the routed DEF and netlist against  one spare input left floating
                                  ``flow/spare_cells.plan``: count and cells of each     (``spare-fault-floating``); a
                                  group, fixed places, every input on a tie net of its   spare flip-flop put on chain 0
                                  group with at most eight loads, outputs open, no spare (``spare-fault-chain``), each
                                  on a chain, DEF and netlist alike                      in both views
                                  (``tests/spares/check_spares.py``)
``make compact-rtl-equiv``        the derivative's routed netlist equal to the RTL,      two read-data bits of the bus
                                  with the base's synthesis stages (the equivalence      slave swapped: not equal
                                  checker), beside the sign-off's ``rtl`` check          (``compact-rtl-equiv-fault``)
``make compact-layout``           the scan shift test, the four-state reset check on     as for the block
                                  the placed netlist with its spares, the spare-cell
                                  check and ``base-netlist-check`` on the netlist the
                                  derivative is laid out from
``make compact-check-floorplan``  the block's floorplan and scan targets on the          as for the block
                                  derivative, the die held to its frozen outline and
                                  the utilization stated, its spare flip-flops off
                                  every chain; in CI
================================= ====================================================== ===============================

On run 47 (``runs/runs.rst``) all pass: 30 groups and 450 cells with 90 tie nets, the eight chains shift 6,456
times each, the sixteen control outputs are known after reset, and the proof finds the netlists equal. The
sign-off's ``rtl`` check rests the parser's two header-start flags (``scan_fresh_good``) on its random runs in the
derivative, as it rests the registers of the block's ``[[retimed]]`` list, and this proof covers them
(``runs/compact/layout.rst``).

Low-power revision checks
-------------------------

The low-power revision runs the block's bench, cases and mutant draws on its own gated netlist; its RTL is the
block's. Its own checks hold the inferred clock gates and the revision's layout:

================================= ====================================================== ===============================
check                             what it holds                                          seen to fail (fault target)
================================= ====================================================== ===============================
``make lp-gate-check``            every ``sg13g2_slgcp_1`` of the placed layout, the     one gate's test enable moved to
                                  synthesized netlist's count, with its test enable on   a tie-low cell of its own
                                  ``scan_en`` through buffers or inverter pairs only     (``lp-gate-enable-fault``)
                                  (``tests/lp/check_gate_enables.py``); in CI
``make lp-rtl-equiv``             the routed gated netlist equal to the RTL, guided by   two read-data bits of the bus
                                  the hints of the gates that synthesis wrote (the       slave swapped: not equal
                                  equivalence checker, gates taken as enables)           (``lp-rtl-equiv-fault``)
``make lp-extra-bench``           the extra bench on the routed gated netlist, runs      one inferred gate's output made
                                  ``config`` and ``fec_single``: the block's ten gates   its clock: the gate checker
                                  found by name, every inferred gate clocked and its     names it
                                  output held to its latched enable, ``BENCH PASS``      (``lp-extra-bench-fault``)
``make lp-pin-check``             the revision's abstract against the base's: outline,   ``fwd_out[0]`` moved by one
                                  every pin, its direction, use, layer and shapes        track (``lp-pin-fault``)
``make lp-breakdown``             the sign-off's per-instance power by unit and class,   a column taken out, an instance
                                  equal to its class figures within 0.5%, and enabled    the layout lacks, a total 1 mW
                                  registers per unit and domain                          over (``lp-breakdown-fault``)
``make lp-layout``                the scan shift test, the four-state reset check on the as for the block and the
                                  placed netlist, the spare-cell check, the gate and pin derivative
                                  checks and ``base-netlist-check``
``make lp-check-floorplan``       the block's floorplan and scan targets, the die held   the derivative's layout, whose
                                  to the block's frozen outline and the utilization      die is not the block's
                                  stated; in CI
================================= ====================================================== ===============================

The gate checkers of the extra bench (``tb/clock_gate_checker.sv``) tell the inferred gates from the block's ten by
name and check every gate, the ten included, against its latched enable: no rise of the output while the clock is
low, one pulse in a high phase, a pulse exactly when the enable latched high, no X on the output after reset. Only
the latched-low, latched-high and no-clock checks have been seen failing (a gate whose output follows its clock, one
stuck low, one without a clock); the others have not been triggered. On run 58 all the checks above pass: 551
gates on the ``scan_en`` tree, the eight chains shift 6,456 times each, the sixteen control outputs are known after
reset, and the proof finds the netlists equal (``runs/lp/layout.rst``).
