=========================
Packet parser and router
=========================

``cyl_pkt_parser`` takes the descrambled codeword words (``ds_*``), finds the packets by the pointer and its own
count, checks their headers and CRCs and passes each packet's payload to ``cyl_vc_router``. The router maps the
packets to its ``NUM_VC`` contexts, checks their video positions, assembles pixels and drives both packers. Both
units take one word per ``link_clk`` cycle and apply no backpressure. The link format, the parser rules and the
router rules are those of the specification (sections Link format, Parser rules and Router rules). This document
gives the implementation, its timing and size, the rules that the specification leaves open, and the unit bench.

Parser
======

Byte positions
--------------

Data byte k of a codeword is symbol k, which is byte ``[39-8j -: 8]`` of word w with k = 5w + j. Word 0 carries
the pointer in lane 0 and data in lanes 1 to 4, words 1 to 48 carry data in all lanes, and word 49 carries one
data byte in lane 0. The pointer p (1 to 245) therefore names word p / 5 and lane p mod 5. A packet boundary can
fall in any lane, and a header can span two words or two codewords. Because a packet has at least 6 bytes, a word
holds at most one header start, one header end and one packet end.

Pipeline
--------

A word on ``in_*`` in cycle 0 gives its ``pk_*`` outputs in cycle 5. The end of a packet that starts and ends in
the same word comes one cycle later (see Outputs).

======= ========================= =====================================================================================
cycle   registers                 content
======= ========================= =====================================================================================
1       ``word_*``                The word with its lane range, the pointer's lane, the header checks of headers that
                                  begin in lane 0 or 1, this word's share of the check of a continued header, and the
                                  state after a restart at the pointer.
2       ``sync`` and others       The packet position after the word (the only loop), and ``scan_*``, the word with
                                  the state that it started from and, for word 0, the pointer check.
3       ``role_*``                Byte roles from the lane scan, header fields, end, abort and error events.
4       ``tree_*``, ``align_*``   CRC contribution and byte count of each CRC tree, payload aligned to bits 39:32.
5       ``pk_*``                  Running CRC of each tree, the CRC result and all outputs.
======= ========================= =====================================================================================

The loop in cycle 2 holds the packet position: in sync or not, header byte index or body bytes left, the header
bytes so far with their share of the CRC-8, whether the codeword's first header is still to come, and the CRC tree
of the current packet. The CRC-8 with a zero start value is linear, so the check of a header that continues from
the last word is the held bytes' share, formed when they arrived, compared with this word's share, formed in cycle
1. A header that begins in lane 0 or 1 completes in the same word and is checked entirely in cycle 1. A valid
pointer that is still open in a word restarts the header there whatever came before it in that word, so the loop
takes the precomputed restart state. Otherwise the loop runs its own count through the lanes, and an own header
start while the pointer is open loses sync. The loop therefore contains no CRC tree and no pointer comparison.

The 6.25 Gb/s grade (define ``CYL_GRADE_6G25``) builds the own count differently, with the same registers and the
same values in every cycle. Since a packet has at least six bytes, at most one header starts in a word, so the loop
only finds that lane from the body bytes left, the header index or the end of a continued header, and picks the
header's bytes, its check and the next state from candidates of the word. The length test of a header continued
at index 1, and the first byte's share of it for index 2, are registered in cycle 1 (``word_opening_*``). At
placement this loop takes 5.08 ns at the slow corner against 5.57 ns for the block's form synthesized for 6.4 ns.

The pointer check is formed in cycle 2 beside the loop, from the loop's registers at word 0. The first header that
the count places in the codeword is byte 1 with no packet open, the byte after the open packet, or the byte after
the packet of a header that began in the last codeword, whose length and check are then complete in word 0. The
result is registered with the word in ``scan_mismatch``.

The lane scan in cycle 3 repeats the count for the word from its registered starting state to give the byte roles
and events. It is outside the loop, so it may take the whole cycle. On a mismatch it aborts the open packet in word 0
and drops every byte (``dropping``) until the pointer, where it starts afresh. The loop meanwhile runs its own count
until the restart at the pointer, or until its own header start, which takes it out of sync, so the two agree again
from the pointer on.

CRC trees
---------

Two trees run the CRC-16 of alternate packets, so that one packet can close and the next open in the same word
(design review finding DR-2). Each packet's tree covers its header, payload and CRC bytes, and a packet is good when
the remainder is zero. In cycle 4 each tree's bytes in the word, which are contiguous, are moved to end in lane 4
and the CRC from a zero state is taken over all five lanes, since leading zero bytes leave a zero state unchanged.
In cycle 5 the tree state advances by as many zero bytes as the tree had bytes in the word (a constant matrix for
each count from 0 to 5, starting from ``16'hFFFF`` at a header's byte 0) and adds that contribution.

Outputs
-------

``pk_start`` comes in the word of header byte 3 with ``pk_vc``, ``pk_type`` and ``pk_len``, which hold until the
next start. ``pk_data`` carries the payload bytes of the word, at most one packet's, left-aligned. ``pk_end`` comes
in the word of the packet's last CRC byte. A packet whose start and end fall in the same word (payload of 0 or 1
byte) gives its end one cycle later, together with the next start if there is one, so that an end never meets its
own start. ``pk_abort`` comes in the word in which a started packet is cut, and as with ``pk_end``, an abort that
comes with a start belongs to the earlier packet.

The rules that the specification leaves open are decided as follows.

- On a pointer mismatch ``pk_abort`` comes in word 0 with ``pk_count`` zero, unless a packet restarted at a pointer
  in word 0 brings payload bytes in the same cycle. The aborted packet gets no byte of the codeword.
- A header that began in the last codeword is completed from the first bytes of word 0 and checked before the
  pointer is compared, unless the pointer is invalid or names one of those bytes. That is a mismatch, and the header
  is not checked. A header that passes gives the expected pointer, and on a mismatch its packet is never started,
  so it gets neither ``pk_start`` nor ``pk_abort``.
- When a header error takes the parser out of sync before the codeword's pointer, which only a header from the last
  codeword can do, the parser counts the header error alone and restarts at the pointer if it is valid. Otherwise it
  waits for the next codeword with a valid pointer.
- An invalid pointer (0 or 246 to 254) counts one pointer error in sync and out of sync. In sync it also aborts the
  open packet at word 0.
- A codeword with the resync mark or the uncorrectable flag is not parsed, and neither is the codeword after one
  with the uncorrectable flag, so their pointers are neither checked nor counted. ``after_uncorr`` takes the flag at
  each word 49 and holds it through the next codeword, whose words it marks to be skipped like those of a flagged
  codeword.
- The header check is the CRC-8 of bytes 0 to 2 with the most significant bit first, no reflection and no final
  inversion, as for the CRC-16.
- A counter that is cleared in a cycle that also has its event reads 1 afterwards, so that no event is lost to a
  snapshot. All counters saturate at ``16'hFFFF``.

``ev_pkt_err`` is a one-cycle pulse for any header, pointer or CRC error. Errors found in the same cycle give one
pulse.

Router
======

Configuration
-------------

The router keeps its own copy of the context enables, VC IDs and target streams, the stream enables and both
streams' ``h_active`` and ``v_active``. ``cfg_update`` marks new values, and the copy is loaded from the cycle after
it at the first cycle with no packet open, or at the next ``pk_start``, which then uses the new values. A context
becomes unaligned when its enable, VC ID or stream changes, and also when its stream's enable, ``h_active`` or
``v_active`` changes. A packet that is in the first two stages of its position check when its context changes
is dropped without a count. Each packet keeps the context, stream, ``h_active`` and ``v_active`` that it started with.

A packet takes the lowest enabled context with its VC ID. Idle packets take no context. Video packets (types 1 to
3) of a context whose stream is enabled are routed, and all other packets are dropped after counting.

Position check
--------------

The first four payload bytes of a video packet give the line L and pixel position P. The check runs in three
stages while the pixel bytes wait in a delay line. Cycle 0 is the cycle in which the last position byte is on
``pk_data``, and the table gives the registers that hold the packet in each cycle.

======= ================================= ===========================================================================
cycle   registers                         content
======= ================================= ===========================================================================
1       ``check_*``, ``bytes_*``          Position, length and the context's stream sizes. The line and pixel
                                          rules are taken here (P + n <= ``h_active`` as 3P + length <=
                                          3 ``h_active`` + 4), with the products of L and of ``v_active`` with each
                                          half of ``h_active``. Pixel bytes of the packet.
2       ``sum_*``, ``beat_data[0]``       Rule result and partial products. Whole pixels with the packet's residue.
3       ``decide_*``, ``beat_data[1]``    N = L x ``h_active`` + P and the frame size F. The decision against the
                                          context's E and alignment is taken here.
4       ``route_*``, ``rt*_skip``,        Route of the packet. Skip and frame start at the packer. The first pixels
        ``beat_data[2]``                  update E and load the packer's registers.
5       ``rt*_pix_*``                     First pixels at the packer.
======= ================================= ===========================================================================

Consecutive video packets are at least two cycles apart at this point, because the position of a packet comes at
least ten bytes after the last payload byte of the previous one. The previous packet's last pixels therefore
update E at the end of cycle 2, in time for the decision in cycle 3, and reach the packer in cycle 3, before the
next packet's skip in cycle 4. E is held per context and updated in place, so an aborted packet leaves E after its
last whole pixel.

======================================== =====================================================================
case                                     commands to the packer
======================================== =====================================================================
position error (rule 1) or a late packet counted, packet dropped
type 3, context unaligned                frame start with the first pixels, E = 0, aligned
type 3, E = 0                            none
type 3, E = F                            frame start with the first pixels, E = 0
type 3, 0 < E < F                        skip of F - E, then frame start with the first pixels, E = 0
type 1 or 2, context unaligned           packet dropped, no count
type 1 or 2, E = F                       frame start, then skip of N if N > 0 in the same cycle, E = N
type 1 or 2, N > E                       skip of N - E, E = N
type 1 or 2, N = E                       none
======================================== =====================================================================

A skip of zero pixels is not issued. The length rule is taken when the packet starts. A video packet whose length
is not 4 + 3n with n of at least 1 enters the check without a position and is a position error at the decision,
also when it is aborted before then.

Pixels and the packers
----------------------

Pixel bytes are assembled into whole pixels with a residue of up to two bytes, which is cleared at every start and
abort, so at most two pixels leave per cycle. The assembled pixels pass three registers, of which the last is the
one registered copy of the data. From it each packer has its own output registers (``rt0_*`` and ``rt1_*``), loaded
only when the pixels are for that stream, so that each set can be placed next to its packer.

Counters and events
-------------------

``cnt_unmapped`` counts non-idle packets without a context, at their start. ``cnt_pos_err`` counts position errors
and late packets at the decision. ``cnt_vc_packets`` counts, for each context, the packets that took it and ended
with a good CRC, whatever their type and route. ``ev_route_err`` is a one-cycle pulse for an unmapped packet or a
position error. Counters clear and saturate as in the parser.

Size and timing
===============

Synthesis used the slow corner library (1.08 V, 125 C) with the kit's LEF. The figures come from two constraints:
a clock of 8.51 ns alone, and the same clock with 0.55 ns of uncertainty (the link clock's 0.25 ns and about 0.3 ns
for the scan multiplexer that every flop will get) and a late derate of 10%. Instances are cells without buffers
and ties.

=================== ======== ========= =========== ======= ============
unit                NUM_VC   cells     instances   flops   area (um2)
=================== ======== ========= =========== ======= ============
``cyl_pkt_parser``  none     4,193     4,075       660     68,007
``cyl_vc_router``   2        4,433     4,257       777     72,402
``cyl_vc_router``   4        4,896     4,708       869     80,629
``cyl_vc_router``   8        5,914     5,720       1,049   96,632
=================== ======== ========= =========== ======= ============

The router has about 3,750 instances of shared logic (the position products, the delay line and both packers'
registers) and about 240 for each context. The specification's estimates (4,500 for the parser, 1,200 for each
context) assume a different split, and at ``NUM_VC`` = 4 the two units come to 8,800 instances against 9,300
planned.

Both units meet 8.51 ns with the margins by the synthesis estimate of the layout. To show the depth, each unit was
also built for 6.5 ns with the same margins and timed at 8.51 ns with ideal clocks.

=================== ======== =========== ======================================================== ===========
unit                NUM_VC   arrival     worst path                                               slack
=================== ======== =========== ======================================================== ===========
``cyl_pkt_parser``  none     6.37 ns     ``scan_skip`` through the lane scan to ``role_end_tree``  +1.38 ns
``cyl_vc_router``   4        6.14 ns     ``check_h_active`` through a product to ``line_high``     +1.58 ns
``cyl_vc_router``   8        6.29 ns     ``beat_count`` through the E update to ``ctx_position``   +1.42 ns
=================== ======== =========== ======================================================== ===========

The figures above were taken before the pointer check at word 0 and the length rule at the start were added. The
old and the new version of each unit, synthesized alone with the same settings, differ by 106 cells in the parser
(2.6%) and by 21 cells in the router at ``NUM_VC`` = 4, and the worst path of a build for speed is no longer than
before in either unit.

The loop in cycle 2 of the parser is not the worst path. In a first version the header check and the pointer
comparison sat inside the loop, which then was the worst path, so the header check was moved to cycle 1 and the
pointer comparison out of the loop.

Unit bench
==========

``make -C tests/parser run`` calls ``run_bench.py``, which writes the cases into ``build/pkt``, builds
``tb_parser_router.sv`` with Verilator and runs each case. It runs at the design's ``NUM_VC`` of 2, and
``NUM_VC=n`` on the make command line selects another size for both the cases and the bench. Every case uses
contexts 0 and 1 only.
``make_cases.py`` builds the traffic and the faults, and ``packet_model.py`` gives the expected tokens from the
parser and router rules, with the decisions above. The bench drives the words, checks every parser output (start
fields, payload bytes, end with its CRC result, abort) and every packer command and pixel in order against the
model, and checks all counters and the error events at checkpoints. It also checks that a skip never comes with
pixels and that an end never comes with an abort. The generator fails unless the cases reach every boundary lane
and each of the listed parser and router situations, such as a mismatch with the pointer before and after the end
of the open packet, a mismatch at a packet boundary, a pointer inside a header from the last codeword, a header
error with the pointer ahead, a video packet of a wrong length cut before its position, an aborted packet with and
without a partial pixel, a late packet, a realignment with a skip, a line packet at the frame end, and a codeword
after an uncorrectable one that is or is not flagged itself.

========== ============================================================================= ================
case       content                                                                       result
========== ============================================================================= ================
lanes      packets of 0 to 40 bytes and video on both streams, headers in every lane      pass
           and across codewords
errors     pointers moved, 255 and invalid, also at a packet boundary, header check and   pass
           length errors, CRC errors with the last byte in every lane, resync and
           uncorrectable codewords, a gap
faults     headers across the codeword boundary under pointer, header and resync faults,  pass
           restarts in lanes 0 and 1, 900 short packets under random faults
router     unaligned drops, skips, a late packet, frame end and wrap, realignment,        pass
           position errors, unmapped and idle packets, configuration changes between
           packets, stream disable, a disabled context passed over, lowest context,
           packets cut by a pointer mismatch, a packet of a wrong length cut before
           its position
random     two streams of video and other packets under random faults                    pass
resync     codewords with the resync mark whose pointer names a header that passes its   pass
           check or is invalid, alone and two in a row
refill     the codeword after an uncorrectable one with its pointer at a header that      pass
           passes its check or at an invalid value, after two uncorrectable codewords
           in a row and with the resync mark
========== ============================================================================= ================

The bench passes all seven cases with seed 1, in about 20 s including the build. Seeds 1 to 40 were also run
outside the bench on the present units and all passed.

Faults were planted in copies of the units to see the bench fail. Each was caught. The last three are the rules
that the units had before the pointer check at word 0, the length rule at the start and the refill after an
uncorrectable codeword. Before that last change the ``refill`` case failed with
``parser token 209: got S 0000000000310028, expected S 0000000000410016``, a false start of VC 3 in the codeword
after the uncorrectable one.

======================================================= =====================================================
planted fault                                           cases that failed
======================================================= =====================================================
one CRC tree for all packets                            errors, faults, lanes, random, router
the end of a packet that starts in its end word not     errors, faults, lanes, router
delayed
every skip to a packet one pixel short                  errors, lanes, random, router
the highest matching context taking the packet          router
a mismatch that cuts the open packet in the word of     errors, faults, random
the pointer instead of word 0
the length rule taken with the position                 router
the codeword after an uncorrectable one parsed          errors, faults, random, refill
======================================================= =====================================================

Not covered
===========

The bench changes the configuration only in gaps with no packet open, so the drop of a packet whose context
changes during its position check is not exercised, and neither is an event in the cycle of ``cnt_clear``. The
units were checked against the packer's inputs only by reading its ports, not in a common bench.
