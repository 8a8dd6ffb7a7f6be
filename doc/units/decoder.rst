======================================
Front end, FEC decoder and descrambler
======================================

The link receive path takes one 40-bit word per ``link_clk`` cycle from the west port, finds the frame, corrects
each 50-word codeword with a bounded-distance RS(250,246) decoder and descrambles the result. It is made of
``cyl_rx_front``, the structural ``cyl_rs_decoder`` with its four units ``cyl_rs_syndrome``, ``cyl_rs_solver``,
``cyl_rs_chien`` and ``cyl_rs_buffer``, and ``cyl_descrambler``. The link format, the code and the framing rules
are those of the specification. This document gives the implementation, its timing and the rules that the
specification leaves open.

Every unit accepts one word per cycle and none applies backpressure. The latency from a word in the west port
register to the same word at ``dec_*`` is fixed at 63 cycles, and the descrambler adds one.

Pipeline
========

Cycle 0 is the cycle in which word 0 of a codeword sits in the west port register. Word w of the codeword follows
each step w cycles later. The table gives the register that holds the codeword's data or result in each cycle.

========= ==================== ===================================================================================
cycle     unit                 register content
========= ==================== ===================================================================================
0         ``cyl_rx_front``     port registers ``port_data`` and ``port_valid``; marker compare and state machine
1         ``cyl_rx_front``     ``fe_*``: word 0 with ``fe_first`` and ``fe_resync``
2 to 51   ``cyl_rs_syndrome``  accumulators after words 0 to 49
2 to 51   ``cyl_rs_buffer``    write pin registers for words 0 to 49, written at the end of each cycle
52        ``cyl_rs_syndrome``  syndromes S0 to S3, ``errors_present`` and the resync tag
53        ``cyl_rs_solver``    stage 1: det, n1, n2
54        ``cyl_rs_solver``    stage 2: inverse of n1, three Forney products, locator choice
55        ``cyl_rs_solver``    stage 3: locator coefficients, Forney coefficients a and b, trace argument, removed
                               root flag
56        ``cyl_rs_solver``    stage 4: decision, ``fix`` and ``uncorr`` tags
57        ``cyl_rs_chien``     tags delayed
58        ``cyl_rs_chien``     read start to the buffer with the codeword tags
59        ``cyl_rs_chien``     lane load; ``cyl_rs_buffer`` issues the read of word 0
60        ``cyl_rs_chien``     lanes hold the terms of word 0; bank pin registers hold the read of word 0
61        ``cyl_rs_buffer``    macro output of word 0 (5.3 ns after the clock at the slow corner)
62        ``cyl_rs_buffer``    capture registers at the read pins; ``cyl_rs_chien`` correction register of word 0
63        ``cyl_rs_buffer``    ``dec_*``: corrected word 0 with its tags
64        ``cyl_descrambler``  ``ds_*``: descrambled word 0
========= ==================== ===================================================================================

The solver needs four of the five cycles (53 to 57) that the latency budget gives it. Its results stay in its
stage registers, which are clocked only when a codeword with errors passes, until the next such codeword reaches
them 51 cycles later. The Chien lanes cannot load before cycle 59, because the previous codeword's word 49 is in
them until then, so only the codeword tags wait in cycles 57 and 58.

Front end
=========

``cyl_rx_front`` registers ``phy_data`` and ``phy_valid`` at the port and compares the registered word with the
marker ``40'hA7F23C58E1`` exactly. The state machine follows the HUNT, CHECK and LOCK rules of the specification.
A slot counter gives the position of the next valid word in the 51-word frame (0 for the marker, 1 to 50 for the
codeword words). Every output is a register, and the events are one-cycle pulses in the cycle after the port
register held the word that caused them.

=================== ==================================================================================================
output              meaning
=================== ==================================================================================================
``fe_valid``        A codeword word in LOCK, with ``fe_data``; ``fe_data`` carries the port word in every cycle.
``fe_first``        Word 0. ``fe_resync`` is high with it on the first codeword after entering LOCK.
``fe_last``         Word 49.
``fe_abort``        ``phy_valid`` was low in LOCK at a codeword slot: the codeword in progress is discarded.
``stat_locked``     The framer is in LOCK.
``ev_lock_gained``  The third marker in a row entered LOCK.
``ev_lock_lost``    The fourth missed marker in a row left LOCK.
``ev_discard``      ``phy_valid`` was low in LOCK.
=================== ==================================================================================================

Syndromes
=========

The syndromes are S_i = r(alpha^i), i = 0 to 3, with r(x) the sum of symbol k times x^(249-k). Each cycle takes
the five symbols of a word by Horner's rule, acc_i = acc_i alpha^(5i) + sum over j of r_j alpha^(i(4-j)), where r_j
is byte ``[39-8j -: 8]`` of the word; ``fe_first`` starts the sum from zero. The words of a codeword come in 50
consecutive cycles, so the accumulators are clocked every cycle without an enable: what they hold between
codewords is not used. In the cycle after ``fe_last`` the syndrome register takes the accumulators,
``errors_present`` (any syndrome bit set) and the resync tag. All multipliers in this unit are constant, written as
8 x 8 bit matrices.

Solver
======

Errors at positions k_l have locators X_l = alpha^(249-k_l) and values e_l, so S_i = sum of e_l X_l^i. The solver
uses Peterson's equations for t = 2 without division in the locator:

.. code-block:: text

   det = S1^2 + S0 S2        n1 = S1 S2 + S0 S3        n2 = S2^2 + S1 S3

   two errors:  sigma1 = n1 / det, sigma2 = n2 / det
                locator  L(x) = det + n1 x + n2 x^2     (det times sigma(x), roots at X_l^-1)
   one error:   det = 0, n2 = 0 (S2^2 = S1 S3), S0 and S1 not 0
                locator  L(x) = S0 + S1 x,  e = S0

Forney's formula for a code whose first root is alpha^0 is e = X Omega(X^-1) / sigma'(X^-1), with
Omega(x) = S0 + (S1 + sigma1 S0) x and sigma'(x) = sigma1 for t = 2. It reduces to a value that is linear in X:

.. code-block:: text

   e = a X + b,   a = S0 det / n1,   b = S1 det / n1 + S0        (two errors)
                  a = 0,             b = S0                      (one error)

The inverse of n1 is the only division. The decoder must be exactly bounded-distance, so the solver decides
before the first word leaves whether the locator has all its roots among the 250 positions:

* Two errors. L(x) has two distinct roots in GF(2^8) if and only if n1 and n2 are not 0 and the trace of
  c = det n2 / n1^2 is 0 (the roots of y^2 + y = c). Neither root may be alpha^1 to alpha^5, which are the
  locators of the five positions that shortening removed (degrees 250 to 254).
* One error. The root S0 / S1 must not be alpha^1 to alpha^5.
* Anything else with ``errors_present`` is uncorrectable.

Stage 1 has four general multipliers and two squarers, stage 2 the inverse table of 256 entries and three
multipliers, stage 3 three multipliers, one squarer and the five removed-root evaluations of L, and stage 4 the
trace (the parity of c under a constant mask) and the decision. A general multiplier forms the 64 partial products
and reduces each product bit as one XOR of a constant mask of them, which synthesis builds as a balanced tree.

The decision gives two tags to the codeword: ``fix`` (errors present and correctable) and ``uncorr`` (errors
present and not correctable). A missed marker does not reach the decoder.

Chien search and Forney values
==============================

Five lanes evaluate the five symbols of a word in each cycle. Lane j holds, for symbol k = 5w + j,

.. code-block:: text

   t1 = L1 X^-1,   t2 = L2 X^-2,   u = a X,      with X^-1 = alpha^(k+6)

loaded at cycle 59 from the solver with the constants alpha^(j+6), alpha^(2j+12) and alpha^(249-j), and stepped
once a word by alpha^5, alpha^10 and alpha^250. A lane finds a root when L0 + t1 + t2 = 0, and its correction
byte is then u + b, else 0. The lanes hold the terms of word 0 in cycles 60 and 61 and those of word w in cycle
61 + w, so the correction register, which takes their result, is lined up with the buffer's capture register
(cycle 62 for word 0). Word 49 leaves the lanes in cycle 110, the cycle in which the next codeword loads them.

Buffer
======

Three ``cyl_sram_sp64x64`` banks, ``u_bank0`` to ``u_bank2``, hold the codewords in rotation: a codeword is written
into the current write bank, and the write bank advances when its word 49 has been written. A discarded codeword
leaves the bank unchanged, so the next codeword overwrites it. The read side keeps its own bank pointer, which
advances at each read start; since every complete codeword is read exactly once, the two pointers stay in step.
Codeword n is read in cycles 60 to 109 of its schedule while codewords n+1 and n+2 are written into the other two
banks, so a bank is never read and written in one cycle (an assertion checks this).

================ ====================================================================================================
entry bits       content
================ ====================================================================================================
39:0             the received word
40               first word of the codeword
41               last word of the codeword
63:42            written as 0, not read
================ ====================================================================================================

Each bank has its own pin registers (enable, write enable, address) next to the macro; the write data register is
shared. Every read data bit goes straight into a capture register, one per bank and bit (126 flip-flops), which
are clocked every cycle: a macro holds its output between reads. The codeword tags ``fix``, ``uncorr`` and
``resync`` are copied to each word at the read and travel with it through the pin, macro and capture stages. The
output register takes the captured entry of the word's bank, XORed with the correction register when the word's
own ``fix`` tag is set, and drives ``dec_first`` and ``dec_last`` from the stored bits 40 and 41.

When ``dec_valid`` is low, ``dec_first``, ``dec_last``, ``dec_resync`` and ``dec_uncorr`` are low and ``dec_data``
has no meaning.

Clock gates
===========

Every gate is a ``cyl_clkgate`` with ``scan_en`` on its test enable. Each uses a tag of the codeword that its
registers are about to take or hold, never a tag of a later codeword.

===================== ================== ==============================================================================
unit                  registers          enable
===================== ================== ==============================================================================
``cyl_rs_syndrome``   syndrome register  the codeword's last word was accumulated
``cyl_rs_solver``     stage 1            the syndrome register holds a codeword with ``errors_present``
``cyl_rs_solver``     stage 2            stage 1 holds a codeword with ``errors_present``
``cyl_rs_solver``     stage 3            stage 2 holds a codeword with ``errors_present``
``cyl_rs_chien``      lanes, L0 and b    load of a codeword with ``fix``, or a step of the lanes' codeword with ``fix``
``cyl_rs_chien``      correction         evaluation of a word of the lanes' codeword with ``fix``
===================== ================== ==============================================================================

A gated register keeps the values of the last codeword that clocked it. The tags that follow each codeword are
clocked every cycle, and every consumer of gated data checks the tag of its own codeword: the Chien load checks
``fix`` of the codeword being loaded, and the correction XOR checks ``fix`` of the word in the capture register. A
clean codeword after one with an error in word 49 therefore meets a frozen correction register and leaves
unchanged.

Counters and events
===================

All counters are 16 bits, saturate at 65,535 and are cleared by ``cnt_clear``. An event in the clearing cycle
leaves the counter at 1, so no event is lost between a snapshot and the clear.

========================== ==================== =======================================================================
counter                    unit                 counts
========================== ==================== =======================================================================
``cnt_lock_loss``          ``cyl_rx_front``     each ``ev_lock_lost``
``cnt_discard``            ``cyl_rx_front``     each ``ev_discard``
``cnt_cw_corrected``       ``cyl_rs_buffer``    codewords with errors that were corrected and are not flagged
``cnt_cw_uncorr``          ``cyl_rs_buffer``    codewords flagged uncorrectable, each with one ``ev_uncorr``
========================== ==================== =======================================================================

``ev_uncorr`` pulses with ``dec_first`` of a flagged codeword. The decoder's counters change one cycle later, from
that pulse and from a matching register for corrected codewords, so that the capture mux does not reach the
counters' carry chain.

Descrambler
===========

``cyl_descrambler`` keeps the last 58 bits of every delivered codeword word, data and parity, in ``history`` and
computes out(n) = in(n) XOR in(n-39) XOR in(n-58) over the serial order, ``in_data[39]`` first. For bit b of the
word this is ``in[b] ^ window[b+39] ^ window[b+58]`` with ``window = {history, in_data}``. The history starts at
zero after reset and is not cleared at a resync. The output is registered, one cycle after ``dec_*``, with the same
tags.

Decisions
=========

The specification leaves these points open. Each was decided as a user of the block would expect.

* A ``phy_valid`` low in LOCK at the marker slot is a framing error like any other: ``ev_discard`` pulses and the
  framer returns to HUNT. No codeword is in progress there, so ``fe_abort`` does not pulse, and the codeword before
  it leaves with the decoder's result.
* ``ev_lock_lost`` and ``cnt_lock_loss`` count only the fourth missed marker. A framing error leaves LOCK too but
  is counted as a discard only.
* The decoder needs no action on ``fe_abort``. A codeword enters the solver only at ``fe_last``, so a discarded one
  leaves no word, and its words in the bank are overwritten by the next codeword.
* A word that fails the marker check in CHECK returns to HUNT and is not itself compared again.
* The decoder counts a codeword from the tags of its first word as it leaves, so the counters agree with
  ``dec_uncorr``.

After a codeword that leaves uncorrected, the first 58 bits of the next codeword descramble with a wrong history
(data bytes 0 to 7, the pointer included) and carry no flag, so the parser takes nothing from that codeword
(specification, Parser rules).

Assertions
==========

``cyl_rs_decoder`` asserts the fixed latency in two parts: the buffer's read start comes 8 cycles after
``fe_last``, and ``dec_first`` 5 cycles after the read start. ``cyl_rs_buffer`` asserts that a codeword's words
come in consecutive cycles and that ``fe_last`` is word 49, so ``dec_first`` follows ``fe_first`` by exactly 62
cycles, 63 from the port register. Verilator warns of ``$past`` beyond 10 cycles, hence the two parts.
``cyl_rs_decoder`` also asserts the front end's contract that ``fe_abort`` comes without ``fe_valid``, and
``cyl_rs_buffer`` that no bank is read and written in one cycle. The
signals are all low in reset, so the assertions need no disable condition. Verilator does not take a sequence
before an implication, so the check that every complete codeword leaves is made by the unit bench.

Unit bench
==========

``tests/decoder`` holds a bench of the front end, decoder and descrambler, wired as in the top level, its vector
generator and a makefile (``make -C tests/decoder run``; ``SRAM_MODEL=kit`` runs it on the kit's behavioural
SRAM model in place of the bench's own). The generator has its own RS encoder, scrambler, framer reference and, as
the bounded-distance reference, an exhaustive search over every error pattern of one and two symbols: for each
position and pair of positions it solves the error values from S0 and S1 and keeps the pattern that also meets S2
and S3. It writes the link words with the expected front-end outputs per cycle, the expected decoded and
descrambled codewords, and the counter values at check points.

The vectors contain noise and lone markers, lock after three markers, single errors at all 250 positions and double
errors covering all positions with clean codewords in between, errors in words 46, 48 and 49 next to clean
codewords in both orders, 160 codewords with 3 to 10 errors and 12 random words, error patterns whose locator has
a root at a removed position, 40 single wire bit errors, one, three and four missed markers after clean and
corrected codewords, ``phy_valid`` gaps in CHECK and in LOCK at word 20, the marker slot, word 0 and word 49, and a
counter clear alone and in the same cycle as an event of three counters. After the vectors, a reset in mid-traffic
is followed by a marker in the first cycle after reset, and 131,080 frames drive both decoder counters into
saturation.

The bench checks every front-end output in every cycle, every decoded and descrambled word with its tags, the
latency of every codeword, ``ev_uncorr`` against the flagged first words, the counters at each check point, the
outputs in reset and the lock 103 cycles after reset. It prints the measured latency and ends with ``BENCH PASS``,
or with ``BENCH FAIL`` and a non-zero exit code.

Results
=======

The unit bench (seed 1) delivers 772 codewords: 514 corrected, 135 flagged and the rest clean. 536 of them are
also checked against the transmitter's data after descrambling, which ties the descrambler to the scrambler.
It passes on the bench's own SRAM model and on the kit's behavioural model, and with seed 2. The measured latency
of every codeword is 63 cycles from the west port register to ``dec_*``. A clean run, vectors and build
included, takes about 35 seconds.

The bench was seen to fail on each of these changes to the RTL, made in a copy for the purpose.

=============================================================== ======================================================
change                                                          seen as
=============================================================== ======================================================
correction XOR uses the newest codeword's ``fix`` tag           141 errors, from word 49 of a corrected codeword
correction XOR applied to every word                            5,222 errors, from word 0 of the next clean codeword
no trace check in the solver                                    10,101 errors
no removed-position check in the solver                         1,501 errors
a missed marker flags the codeword before it                    1,705 errors
lock after two markers, loss after three misses                 90,798 and 6,706 errors
resync mark kept after the first codeword                       76,100 errors
wrong Chien step constant                                       1,466 errors
descrambler tap at 57 in place of 58                            38,549 errors
read started one cycle early                                    the latency assertion
two banks in rotation in place of three                         the bank assertion
no saturation of ``cnt_cw_uncorr``                              the saturation check
a clear drops the discard in its own cycle                      the counter check
=============================================================== ======================================================

A change of the Chien correction gate's enable to one that ignores ``fix`` passes, as intended: it costs power
only, since the correction XOR checks each word's own tag.

Synthesis of each unit against the slow corner library (1.08 V, 125 C) and the 64 x 64 SRAM's slow Liberty model,
with an 8.51 ns clock, 0.25 ns uncertainty, a 5% late derate, 0.6 ns input and 0.5 ns output delays (3.0 ns on
``phy_*``), gives these figures. The slack is the synthesis tool's estimate before placement and without scan
flip-flops. Instances are cells without buffers and ties.

==================== ========= =========== ============ ======================================== =========
unit                 instances flip-flops  clock gates  worst path                               slack, ns
==================== ========= =========== ============ ======================================== =========
``cyl_rx_front``     333       136         0            frame slot to the lock-loss counter      2.86
``cyl_rs_syndrome``  410       70          1            input word to accumulator S3             5.57
``cyl_rs_solver``    2,252     166         3            n1 through the inverse table             4.62
``cyl_rs_chien``     927       194         2            lane to correction register              5.58
``cyl_rs_buffer``    717       311         0            decoder counter carry chain              2.47
``cyl_descrambler``  338       103         0            input valid to history enable            6.56
``cyl_rs_decoder``   4,266     741         6            macro read data to capture register      2.63
==================== ========= =========== ============ ======================================== =========

``cyl_rs_buffer`` and ``cyl_rs_decoder`` include the three macros. The decoder's four units together come to
about 4,300 instances against 7,200 in the plan's estimates, and the front end and descrambler to about 670
against 1,200.
