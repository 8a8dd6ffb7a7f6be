===============
Reference model
===============

The reference model is a bit-exact Python description of the receiver. It is written from the specification, and the
testbench vectors in ``tests/cases/`` are made with it. It lives in the package ``model/cyllene_model`` and needs
Python 3.11 and numpy. The model is transaction based: it follows every bit of the data path and every counter, but
not the cycle on which a unit acts. Clock tracking is modelled twice, once bit-exact per occupancy sample and once as
a closed loop with the source, the link, the line buffer and the PLL.

Modules
=======

=================== ==================================================================================================
module              content
=================== ==================================================================================================
``gf``              GF(2^8) with the field polynomial ``0x11D``: log and antilog tables and a multiplication table
``rs``              Shortened RS(250,246): encoder, syndromes, bounded-distance decoder for two symbol errors
``scrambler``       Transmit scrambler and receive descrambler (x^58+x^39+1), with bit-serial references
``framer``          Marker search, lock state machine and codeword delivery on raw link words
``packets``         CRC-8, CRC-16, packet headers, video, idle and data packets
``parser``          Pointer check, packet sync, header and CRC checks
``router``          Link-side configuration, VC contexts, positions, skip and frame start
``linebuffer``      Frames as the router writes them, and the 4,096-byte ring with fill after read
``timing``          Panel timing and the DE, HS, VS and RGB of a frame
``clock_tracking``  The PI loop of ``cyl_clk_track``
``pll``             The external PLL: f_pix = 24 MHz x (3 + FFW / 2^24)
``occupancy``       Closed loop of source, line buffer, PI loop and PLL over whole frames
``source``          Packet source with line pacing, link encoder and error injection
``receiver``        The whole receive path and the link-side counters
=================== ==================================================================================================

Use
===

A transmission starts from frames. A frame is a list of lines of ``(R, G, B)`` tuples or an array of
``v_active x h_active x 3``. ``Source`` cuts each line into video packets of at most 340 pixels, sends the two streams
interleaved packet by packet, starts each line at the beginning of its line slot and fills the rest of the link with
idle packets. ``LinkEncoder`` turns the packets into link words. The example sends two frames on VC 3 and VC 5.

.. code-block:: python

   from cyllene_model import Context, LinkConfig, LinkEncoder, PanelTiming, Source, StreamSpec, receive

   timing = PanelTiming(h_active=64, h_front=4, h_sync=4, h_back=8, v_active=8, v_front=1, v_sync=1, v_back=1)
   source = Source([StreamSpec(3, frames0, 0), StreamSpec(5, frames1, 1)], timing=timing, pixel_hz=20e6)
   packets = source.packets()
   link = LinkEncoder().encode(packets)
   link.add_symbol_error(10, 5, 0x33)
   link.drop_marker(31)
   link.insert_gap(link.codeword_first[50] + 17, 3)

   config = LinkConfig(contexts=[Context(True, 3, 0), Context(True, 5, 1)], h_active=(64, 64), v_active=(8, 8))
   rx = receive(link.words, link.valid, config, fill=(0x112233, 0x445566))
   rx.counters            # the 20 link-side counters in register order
   rx.displayed(0, 0)     # frame 0 of stream 0 as shown, v_active x h_active 24-bit values

Source side
-----------

====================================================== =============================================================
call                                                   result
====================================================== =============================================================
``Source(streams, timing, pixel_hz, ppm, link_hz,``    Packet source. ``streams`` is a list of ``StreamSpec(vc,``
``lead_in_bytes, paced, tail_lines, max_pixels)``      ``frames, stream)``. ``ppm`` offsets the source's pixel rate.
                                                       With ``paced`` false, lines follow each other without idle
                                                       packets. ``tail_lines`` is the number of idle line slots after
                                                       the last active line (the vertical blanking by default).
``Source.packets()``                                   List of ``Packet``. Raises ``CapacityError`` when a line does
                                                       not fit its line slot.
``Source.line_bytes``                                  Packet bytes per line slot.
``Packet(vc, type, payload)``                          One packet. ``corrupt_header(bit)``, ``corrupt_crc(mask)`` and
                                                       ``length_override`` damage it on purpose.
``video_packet``, ``idle_packet``, ``data_packet``     Packet constructors.
``LinkEncoder(seed).encode(packets,``                   ``LinkStream``. ``pointer_override`` maps a codeword index to
``pointer_override, trailing_marker)``                 the pointer byte sent in it. The packet stream is completed to
                                                       a whole codeword with idle packets.
``LinkStream.words``, ``.valid``                       Link words (40-bit integers) and ``phy_valid`` per cycle.
``.codeword_first``, ``.marker_index``                 Word index of each codeword's word 0 and of each marker.
                                                       Marker m stands in front of codeword m. The last trails.
``.sent``, ``.data``                                   Each codeword as sent (250 symbols) and its 246 data bytes
                                                       before scrambling.
``.add_symbol_error(codeword, symbol, value)``         XORs ``value`` into one symbol.
``.add_bit_error(codeword, bit)``                      Flips one codeword bit, 0 to 1,999 in wire order.
``.add_word_bit_error(word, bit)``                     Flips bit 39 to 0 of any link word.
``.drop_marker(marker, value)``                        XORs ``value`` into a marker word.
``.insert_gap(word, cycles, data)``                    Inserts cycles with ``phy_valid`` low before a word.
``.clear_valid(word)``                                 Drops ``phy_valid`` on an existing word, which is then lost.
``.prepend(words)``                                    Puts valid words in front, for hunting tests.
``transmit(streams, seed, **options)``                 ``Source`` and ``LinkEncoder`` in one call.
====================================================== =============================================================

Receive side
------------

====================================================== =============================================================
call                                                   result
====================================================== =============================================================
``Receiver(link_config, fill)``                        The receive path. ``fill`` holds both streams' fill colours.
``.feed(words, valid)``, ``.finish()``                 Takes link words. ``finish`` closes the last frame.
``receive(words, valid, link_config, fill)``           ``Receiver``, fed and finished.
``.apply_link_config(config)``                         A new configuration, taken at the next packet start.
``.codewords``                                         ``CodewordRecord`` per delivered codeword: ``first_cycle``,
                                                       ``resync``, ``decoder`` (``clean``, ``corrected``,
                                                       ``uncorrectable``), ``positions``, ``values``,
                                                       ``received``, ``delivered``, ``descrambled``,
                                                       ``uncorrectable``, ``data``, ``delivered_words``,
                                                       ``descrambled_words``.
``.packets``                                           ``ReceivedPacket`` per started packet: ``vc``, ``type``,
                                                       ``length``, ``payload``, ``crc_ok`` (None when aborted),
                                                       ``aborted``.
``.framer.events``, ``.parser.events``,                Framer events (lock gained, marker missed, discard, lock
``.router.events``                                     lost), packet errors and routing errors in order.
``.streams[s].commands``                               The router's commands to packer s: frame start, skip, pixels.
``.frames(s)``                                         ``Frame`` list of stream s: ``pixels`` (-1 where not written),
                                                       ``complete``, ``displayed(fill)``, ``filled_count()``.
``.displayed(s, f)``                                   Frame f of stream s as the panel shows it.
``.counters``, ``.counter(name)``                      The link-side counters, names in ``COUNTER_NAMES``.
``classify(receiver, link)``                           Per delivered codeword: clean, corrected, miscorrected or
                                                       uncorrectable, by comparison with the codeword sent.
====================================================== =============================================================

Other parts
-----------

``rs.encode(data)``, ``rs.decode(received)`` and ``rs.syndromes(received)`` work on lists of symbols.
``ClockTracker(TrackConfig(...)).sample(occupancy, aligned, master_enabled)`` returns ``(ffw, update)`` for one
occupancy sample, which is the open-loop check of the RTL. ``run_loop(ppm, frames, config, timing, seed)`` runs the
closed loop. ``frame_signals(timing, image)`` gives DE, HS, VS and RGB for one frame. ``LineBuffer`` models one
stream's ring at byte level. The packages that the model needs are listed in ``requirements.txt`` at the top of the repository.

Limits of the model
-------------------

The receive path is modelled by transaction, not by cycle, so the model predicts no overflow or underflow and keeps
both overflow counters at zero. It predicts no pixel-side counter either. In operation without errors these stay at
zero, and each return to the unaligned state after overflow or underflow counts one realignment, but
the first alignment after reset does not. A frame that a context's realignment cuts short is returned with
``complete`` false, and its pixels as written. The line buffer's contents before the first fill are not known, so a
pixel skipped during the first lap of the ring after reset reads back as whatever the memory held.

Decisions
=========

The specification leaves the following points open. The model decides them as listed, and the RTL must follow.

Framer
------

In ``LOCK`` a word with ``phy_valid`` low counts one framing discard and returns to ``HUNT``. On a codeword word it
discards that codeword, also when none of its words has arrived yet. At a marker position the codeword before it is
complete, so it is delivered with the decoder's result, the gap is noted as a missed marker, and the discard is still
counted.

Loss of lock counts only four missed markers in a row. A framing discard also returns to ``HUNT`` and clears the
locked status, but it counts as a discard and not as a loss of lock. ``CHECK`` counts valid words, and any word with
``phy_valid`` low returns to ``HUNT``. A word that ends ``CHECK`` or ``LOCK`` is not compared with the marker again,
since it is not the marker. The first marker after a gap is found at once.

Decoder and counters
--------------------

The decoder finds one error when S1^2 = S0 S2, S2^2 = S1 S3 and S0 and S1 are nonzero, and two errors when
S1^2 + S0 S2 is nonzero and the locator has two distinct roots. Every root must lie inside the 250 positions. All
other syndromes are uncorrectable. These checks follow from the bounded-distance rule, and a decoder that omits one
of them delivers a different word for some patterns of three or more errors.

A codeword that the decoder cannot correct is delivered as received. Each delivered codeword counts once: as
uncorrectable when the decoder fails, otherwise as corrected when the decoder changed a symbol. A missed marker
changes neither count. Codewords with the resync mark are counted in the same way. Discarded codewords count only as
framing discards.

Descrambler
-----------

The descrambler history starts at zero after reset and runs over every delivered codeword in its delivered form,
corrected or not, resync codewords included. Discarded codewords never enter it. ``ds_data`` carries the descrambler
output for all 50 words, parity included, although only the data symbols are used.

Parser
------

Out of sync, a pointer of 0 or 246 to 254 counts a pointer error and 255 is passed over silently. On a mismatch
the open packet is aborted before any byte of the codeword reaches it. After a header error the rest of the codeword
is ignored up to its pointer, if the parser has not reached it yet, and otherwise up to the next codeword's pointer.

A header that began in the previous codeword is completed from the first bytes of the next one before its pointer
is checked, unless the pointer is invalid or names one of those bytes. That is a mismatch, and the header is not
checked. If the header fails its check, only a header error is counted, and the parser restarts at the pointer if
it is valid. If it passes, the expected pointer is the byte after its packet. On a mismatch that packet is never
started, so the router sees no ``pk_start``.

The good-packet counter counts every packet with a good CRC, idle and data packets included.

Router
------

Idle packets are ignored. Data packets (types other than 1, 2, 3 and 15) take a context in the same way as video
packets and count as unmapped when none matches. A context's counter counts each packet with a good CRC that took
the context, also when the router dropped it as unaligned, late or out of position.

The length rule is checked when the packet starts, and a packet that fails it is a position error even if it is
aborted later. The position rules are checked once the four position bytes have arrived, and a packet aborted
before then is dropped without a count. Video packets of a context whose stream is disabled are dropped after
counting, without the length and position rules. A change of a stream's enable or active size also makes the
contexts that target it unaligned. Each packet is routed with the configuration that holds when it starts, and a
new configuration is taken at the next packet start. A configuration with two enabled contexts on one stream is
refused. A skip of zero pixels is not issued.

Pixel side
----------

The fill colour written after a read is placed for the next lap of the ring. Because 4,096 is one more than a
multiple of three, a byte that held component k of a pixel holds component k+1 (mod 3) on the next lap. Outside DE
the RGB outputs are zero. VS is asserted for whole lines, from the first cycle of the first sync line, and HS is
asserted on every line of the frame.

Clock tracking
--------------

``pll_ffw_upd`` is pulsed for every computed sample, also when the value does not change. With tracking disabled
``pll_ffw`` is the nominal word and the strobe comes only when that word changes. The candidate and ``ffw_raw`` are
formed at full width, 27 signed bits for ``ffw_raw``, and only the stored ``integ`` is wrapped to 32 bits. A
candidate beyond the 32-bit range therefore saturates the word in its own direction and is not kept.

The model samples the master stream at the first active pixel of every active line and holds through vertical
blanking, for the reason given in the next section.

Clock tracking loop
===================

Loop analysis
-------------

The occupancy integrates the frequency difference between the source and the panel. One FFW step is 1.53e-8 of the
pixel clock, and a line carries 1,920 active pixels, or 720 words. A constant error of one step therefore moves the
occupancy by g = 1.1e-5 words per line. With Kp = 2^kp_shift steps per word and Ki = 2^(ki_shift-8) steps per word
and line, the loop is a second-order type-2 loop with a natural frequency of sqrt(g Ki) per line and a damping of
g Kp / (2 sqrt(g Ki)).

The reset values are ``kp_shift`` = 11 and ``ki_shift`` = 12. They give a natural frequency of 0.013 radians per line and a
damping of 0.85. A 500 ppm frequency step (32,716 steps) then leaves a transient error of about 10 words and settles
within a third of a frame. The occupancy also swings within each line, by about 67 words below and 53 words above
the sample value, because the two streams' packets alternate on the link. The swing and the transient together stay
near 75 words, well inside the quarter buffer of 128 words. One word of sample noise moves the FFW by 2,048 steps
(31 ppm) for one line. The values 9 and 8 give a natural frequency four times lower, and in the
closed-loop model the occupancy then moves 150 words from the midpoint at -500 ppm, beyond the quarter buffer.

Sampling point
--------------

The source sends no pixels during vertical blanking, and the line buffer holds less than a line. After the panel
has read the last active line, the buffer is therefore empty until the next frame's line 0 arrives. A sample at HS
of the last active line, and every sample in vertical blanking, reads about zero and drives the FFW to its lowest
value for the whole blanking, so the loop never settles. The model samples at the first active pixel of each active
line instead. At that point both sides are inside the same frame, and after alignment the first sample reads exactly
256 words.

For the same reason, occupancy is reported only while the writer and the reader are inside the same frame, that
is, after the panel has read the frame's first pixel and before the writer has written its last one. Underflow and
overflow are checked at all times.

Closed-loop model
-----------------

``occupancy.run_loop`` runs the source, both streams, the PI loop on stream 0 and the PLL over whole frames. The
source starts each line at the beginning of its line slot, at its own pixel rate with the given offset, and sends
both streams' packets interleaved at the link's rate of 245 packet bytes per 51 cycles, with the marker and pointer
positions exact. A line's packets follow each other from the start of the slot, or, with ``spread``, they are spread
over the slot by the rule of the specification's section on the speed grade (``source.line_schedule``), which
``Source`` follows byte for byte. The level (``source.BLOCK`` or ``source.GRADE_6G25``) gives the link rate and the
pipeline cycles, and bytes reach the packer that many link cycles after their link word (72 at both levels). A pixel
counts as written when its third byte has arrived, and the write pointer crosses with a delay of three pixel cycles.
Each panel aligns when its stream reaches 256 words after the first frame start, then reads one pixel per cycle of
its own timing. The PLL follows each new FFW at once, since it settles within microseconds. Occupancy is evaluated
every four pixel cycles, so an extreme can be missed by up to two words. The model does not follow the unpacker's
prefetch, which shifts the occupancy by a word or two.

Results
-------

The results are in ``runs/clock_tracking``. They are made by ``python3 model/track_results.py`` from the repository
root, which takes about two minutes.

Tests
=====

``python3 -m pytest -q tests/model`` runs the tests in about 40 s. They cover the field and the code against
independent references, every single-symbol error (all 250 positions with all 255 values), every pair of positions
with random values, the share of miscorrected three-error patterns against an independent Berlekamp-Massey decoder,
every single wire bit error in a codeword, the scrambler and descrambler against bit-serial references, the CRC check
values, the framer's lock and unlock sequences, a single bit error in a marker, the parser's pointer and header
rules, the codewords that the parser skips after a resync and after an uncorrectable codeword, every router rule,
the line buffer, the panel signals, the PI loop equations and the closed loop at +500 and -500 ppm. For the speed
grade they cover the link rate and pipeline cycles of each level, the spread starts and the run-ahead bound, the
agreement of ``Source`` and the closed-loop model on packet positions, and the grade's closed loop with paced traffic.
Two tests marked as expected failures show that the first sampling rule of the specification, and back-to-back
traffic at the grade's link rate, do not meet the occupancy requirement.

Each test file was also run against copies of the model with one deliberate fault each (a wrong field polynomial,
tap, CRC polynomial or initial value, symbol numbering, shortening range, lock or unlock count, pointer range,
length limit, router rule, fill phase, loop shift or saturation, counter order, the plan's loop gains, a flag for
the codeword before a missed marker, a parsed codeword after an uncorrectable one, spread starts at the slot start
and a fixed pipeline of 72 cycles), and every such copy failed.
