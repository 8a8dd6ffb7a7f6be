=============
Design review
=============

The plan was reviewed against the requirements before any design work, by reading only, in three kinds: ordinary
operation, limits and mode changes, and budgets. Each row gives the failing case that was shown, the fix that the
design carries, and the test or run that shows the fix. A row stays open until that test or run has passed, and the
status column names the run that closed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - finding
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-1
     - One enable gated the solver, Chien and Forney stages while they held two codewords, so a clean codeword after
       an errored one froze or reused corrections.
     - high
     - An ``errors_present`` bit travels with each codeword, and every stage's clock gate, the correction, the flag and
       the counters use the bit of the codeword that the stage holds.
     - decoder unit bench (``tests/decoder``), clean and errored codewords back to back; bench run ``fec_multi``
     - closed by the decoder unit bench and ``fec_multi``
   * - DR-2
     - One CRC engine could not close one packet and open the next in the same word.
     - high
     - Two byte-masked CRC-16 trees in the parser.
     - parser unit bench (``tests/parser``), boundaries in every byte lane; bench run ``packets``
     - closed by the parser unit bench and ``packets``
   * - DR-3
     - The link capacity was checked per frame although the line buffer holds less than a line.
     - high
     - Each line of both streams must cross within one line time (htotal at least 2,054 at 100 MHz); the source keeps
       to it.
     - model capacity rule; bench run ``workload`` at the shortest line time
     - closed by ``workload``
   * - DR-4
     - A closed-loop bit-for-bit check of the FFW could not pass on correct RTL.
     - medium
     - The loop is checked bit for bit in open loop on the RTL's own samples, and the closed loop against the bounds.
     - bench runs ``track_open`` and ``track_closed``; clock-tracking results under ``runs/clock_tracking``
     - closed by ``track_open``, ``track_closed`` and the model results
   * - DR-5
     - A descrambler ahead of the decoder turned one wire bit error into three symbol errors.
     - high
     - The marker is unscrambled, the decoder works on raw words and the descrambler follows it.
     - model test of every single wire bit error; bench run ``fec_single``
     - closed by the model test and ``fec_single``
   * - DR-6
     - Registering every AHB input broke zero-wait responses to IDLE transfers.
     - medium
     - The address phase is decoded from the ports, and only the response is registered.
     - AHB protocol checker in every bench run; bench run ``ahb``; AHB unit bench
     - closed by ``ahb`` and the AHB unit bench
   * - DR-7
     - Lost bytes shifted the rest of the frame.
     - high
     - The framer marks the first codeword after a discard or relock, video packets carry their position, and the
       router skips missing pixels, which read back as the fill colour.
     - bench runs ``framing`` and ``packets``
     - closed by ``framing`` and ``packets``
   * - DR-8
     - Nothing aligned the panel frame at start-up, and the loop could wind up.
     - high
     - Each timing generator waits for its frame start and the midpoint occupancy, the integrator holds until the
       master is aligned, and the FFW saturates below the 100 MHz that the constraints time.
     - bench runs ``startup``, ``overflow`` and ``track_closed``; model results
     - closed by ``startup``, ``overflow``, ``track_closed`` and the model results
   * - DR-9
     - Configuration changes while running could tear or freeze, and a stopped clock could stall the bus.
     - high
     - Shadow registers held until acknowledged, changes at safe points, disable by handshake, no AHB wait on
       another clock.
     - bench run ``config``; AHB unit bench with a stopped destination clock
     - closed by ``config`` and the AHB unit bench
   * - DR-10
     - About 47% of codewords with three or more errors decode wrongly without a flag.
     - medium
     - The bench follows the model's decoding, and the parser checks pointers and lengths. The plan also flagged a
       codeword whose next marker was missed; DR-16 withdrew that rule.
     - model statistics test; bench runs ``fec_multi`` and ``packets``
     - closed by the model test, ``fec_multi`` and ``packets``
   * - DR-11
     - The outline could not hold the floorplan.
     - high
     - Utilization over the core less a 20 um ring around each macro, line buffers in an east column, the decoder
       east of the delay-buffer stack.
     - floorplan script and placement run under ``runs/placement``
     - closed by the trial placement (52% at the start, setup met at placement)
   * - DR-12
     - The delay-buffer stack's channel was too narrow and blocked.
     - high
     - An 80 um bank channel open for placement.
     - placement and global route under ``runs/placement``
     - closed by the routed layout: no global-route overflow, no router violation (``runs/route``)
   * - DR-13
     - The ECO revision had no margin in the base.
     - high
     - The base repair runs with a hold margin and a transition target chosen for revision B, and the edit count is
       estimated before routing.
     - post-tree estimate on the base database
     - closed by the estimate on the base database: 0.03% of instances after the tree (``runs/cts/eco_estimate.rst``)
   * - DR-14
     - The IR budget was measured with the block fed over every top pin.
     - medium
     - Sign-off feeds the grid only where the chip top's straps land, and the integration notes give that pitch.
     - whole sign-off run with ``power.sources``
     - closed by sign-off ``ir`` fed at the strap ends: 0.27% and 0.24% (``runs/signoff``)
   * - DR-15
     - The instance estimates added to 28,200, not 31,000.
     - low
     - The first synthesis count decides ``NUM_VC`` and the planned size.
     - first synthesis count in the specification (Size)
     - closed: ``NUM_VC`` = 2, 32,761 logic cells

Second review
=============

A second reading of the plan against the requirements worked five more cases through it. Two were faults of the
design as built and were fixed. The design already handled the other three, and each now has a directed test that
was seen to fail on a copy of the RTL with the fault planted.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - finding
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-16
     - A single bit error in the unprotected marker flagged the clean codeword before it as uncorrectable. The
       marker is 40 of every 2,040 bits, so about 2% of single wire bit errors lost a whole codeword, one every
       108 s at a raw error rate of 1e-10.
     - medium
     - Missed markers drive only the lock state machine, and a codeword's flag comes from the decoder alone.
     - model test of a one-bit marker error; decoder unit bench; bench run ``framing`` with four one-bit marker
       errors next to clean codewords
     - fixed; the three failed on the frozen RTL and pass now
   * - DR-17
     - A timing generator that takes its configuration only at a frame start would hold an apply busy for ever when
       no frame start comes: a stream mapped to a VC that the source does not send, a stream disabled after its
       source stopped, or one whose clocks are gated.
     - high
     - None needed: the destination captures the shadow and acknowledges on its free-running clock, and a stopped
       timing generator loads its lengths at once.
     - bench runs ``startup`` (wrong VC, then corrected) and ``config`` (disable after the source stopped, apply
       while gated), each apply leaving busy within eight reads
     - already handled
   * - DR-18
     - A gap that shows only when the next packet of a stream arrives cannot be filled by writing fill pixels,
       since the packet's own pixels follow at 40 bits per cycle with nowhere to wait.
     - high
     - None needed: the packer moves its write position over the gap in one cycle, and the pixel side writes the
       fill colour back into every word that it reads.
     - bench run ``startup`` (a flagged codeword holds the header of a 340-pixel packet and the next packet follows
       at once); stream unit bench (a 340-pixel skip followed by pixels at the full rate)
     - already handled
   * - DR-19
     - A read whose address phase falls in the data phase of a write to the same register returns the old value,
       so a busy bit read right after ``apply`` reads clear.
     - medium
     - None needed: the read data merges the write of the same cycle, busy bits and interrupt status included.
     - bench run ``ahb``; AHB unit bench (reads right after writes of every size)
     - already handled
   * - DR-20
     - The pointer of the first codeword after lost data is descrambled with a stale history. After a relock the
       design already skipped that codeword; after an uncorrectable codeword it resynchronized on the next pointer,
       and a false header passed the 8-bit check about once in 256.
     - medium
     - The codeword after an uncorrectable one only refills the descrambler history, and the parser resynchronizes
       at the pointer of the codeword after it.
     - model tests; parser unit bench (cases ``resync`` and ``refill``); bench run ``fec_multi`` with errors in the
       last 58 bits of a flagged codeword
     - fixed; ``refill`` and ``fec_multi`` failed on the frozen RTL and pass now

The plan's section for the 6.25 Gb/s grade had a review of its own, by one reader and by reading only. Its findings
are SG-1 to SG-5. Release 1.1 (runs 40 to 43) rebuilt the grade's layout of run 34 byte for byte from a clean
checkout and signed it off again, so the figures below hold for it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - finding
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - SG-1
     - At 156.25 MHz a source that sends each line's packets back to back from the start of its slot leaves the
       master stream's buffer without data for about 6.7 us of a line, and occupancy leaves the 341-pixel bound.
     - high
     - The grade's source spreads each line's packets over its slot, at most 1,020 bytes ahead of an even spread;
       the model's link rate and pipeline cycles follow the level.
     - ``model/track_results.py`` at 156.25 MHz and +/-500 ppm (``runs/clock_tracking``); model tests
       (``tests/model/test_pacing.py``); bench runs ``track_closed_6g25`` and ``track_open_6g25``
     - closed: paced traffic stays within 187 pixels (288 at the run-ahead bound); back to back misses by up to
       421 pixels, as the finding said
   * - SG-2
     - The parser's packet-position loop was the released layout's worst path (about 6.56 ns), and a register inside
       it breaks one word a cycle with back-to-back 6-byte packets.
     - high
     - The grade's loop finds only the lane of the one header that can start in a word and selects the rest from
       candidates of the word; two length tests move a cycle earlier. Outputs are unchanged cycle for cycle.
     - ``make grade-parser-equiv``; bench run ``lanes_6g25`` (6-byte packets in every byte lane); parser unit bench
       with the define; ``runs/grade_6g25/layout.rst``, runs 26 and 31
     - closed: the loop takes 5.08 ns at placement (5.57 ns from the released RTL synthesized for 6.4 ns, which
       already met); proved equal
   * - SG-3
     - An extra decoder cycle or an earlier bank read would break the extra bench's checkers, which hold the decoder's
       cycle table, and a bank is read in 50 consecutive cycles.
     - medium
     - The cycle table stays; the solver meets 6.4 ns in its four cycles and is not rebalanced; the bank clock pins
       take branches at least 0.2 ns early at the fast corner, DB0 and DB1 sharing one.
     - extra bench on the grade's cases (sign-off ``bench``); clock report of the grade (bank pins 0.61 to 0.68 ns
       before the registers' mean at the slow corner); sign-off ``slack`` at both corners
     - closed: bank reads +0.95 ns at routing with the banks' clock 0.65 to 0.72 ns early (slow corner), solver
       +1.69 ns; at the fast corner the banks' inputs keep +0.085 to +0.134 ns of hold and their read data +1.42 ns
   * - SG-4
     - The forwarding bus's output budget counts from the mean clock arrival, so an early branch for stage B would
       break the 500 ps port-register spread and need hold repair on all 96 outputs at the fast corner.
     - medium
     - Stage B stays on the tree near the mean and spends its 1.85 ns on clock-to-output and the pin wire.
     - clock report and ``make grade-port-report`` on the routed grade; sign-off ``clocks`` and ``slack``
     - closed: stage B's registers within 72 ps of the mean; the 96 outputs +0.94 to +1.19 ns setup (slow) and
       +0.13 to +0.21 ns hold (fast)
   * - SG-5
     - Rebuilding the base on the grade's parser and router changes would ship a base that is not the one on
       engineering samples, and a revision B that is no ECO of it.
     - high
     - Every change of the grade sits behind ``CYL_GRADE_6G25``, which only the grade's design JSON sets.
     - ``make base-netlist-check`` (in CI) against the base netlist's recorded digest, ``make base-netlist-fault``; the base's
       layout rebuilt byte-identical to release 1.0.1's; the base's whole sign-off with the split configuration (run 35);
       release 1.1 from a clean checkout (runs 40 to 43)
     - closed: at release 1.1 the base's netlist and both revisions' layouts are release 1.0.1's byte for byte, and
       both revisions pass their whole sign-off

The plan's section for the compact derivative had a review of its own, by one reader and by reading only. Its
findings are CD-1 and CD-2, and its lesser points follow them in the table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - finding
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - CD-1
     - Spare flip-flops placed at the floorplan go through the scan swap, which makes each a new scan instance
       without its place or fixed status; the stitch stops on their tied clocks, and the floorplan check fails
       "every scan flop in one chain".
     - high
     - The spare cells are inserted by a stage of their own after the scan swap and before the first global
       placement (``flow/spare_cells.tcl``), fixed and named ``spare_gNN_*``; the stitch takes scan flip-flops only.
       The specification, the derivative's constraints and its sign-off configuration state how the spare
       flip-flops are treated.
     - ``make compact-spare-check`` with ``spare-fault-floating`` and ``spare-fault-chain``; ``make
       compact-check-floorplan`` (every scan flop in one chain, no spare flop on a chain); ``make compact-layout``
       (scan shift test, 8 chains of 828 to 1,012 flops); sign-off ``equiv``, ``structure``, ``constrained``, ``lvs``
     - closed: 30 spare flip-flops off every chain, clock and reset tied; scan shift and sign-off pass
   * - CD-2
     - The spare cells' area was counted two ways: the outline script measured the netlist alone while the floorplan
       check measured the placed layout with the spares, so the check would read 70.8% against 70%; at a fixed 70%
       the die would be 2,105,200 um2, over the cap.
     - high
     - One figure: 30 groups on a 200 um grid in ``flow/spare_cells.plan``, which ``flow/outline.py`` counts into the
       start of placement; the utilization follows from the 2,100,000 um2 cap and is frozen with the outline.
     - ``make compact-outline-now``; ``make compact-check-floorplan``
     - closed: outline and check both read 70.21% (die 2,099,430 um2)
   * - CD-3
     - A 1.6:1 shape with one line-buffer column leaves stream channels of about 49 to 53 um, under the least
       channel of 60 um.
     - medium
     - The 1.6:1 trial rearranges the column (inner macros back to back across a bus crossing, stage B east of the
       column); the block's height with a narrower west region is the other trial.
     - ``runs/compact/trials.rst`` (runs 44 and 45)
     - closed: both trials placed and routed globally; the block's height chosen
   * - CD-4
     - The block's placement density of 0.60 lies below the derivative's row utilization (61.5% at the start of
       global placement).
     - medium
     - Density 0.72, from the first trial; global routing keeps 15% of Metal2 and Metal3 after the strip west of
       the stack was one track short on 18 gcell edges with 30%.
     - ``runs/compact/trials.rst``; ``runs/compact/layout.rst`` (runs 46 and 47)
     - closed: no overflow after repair, detailed routing without violations
   * - CD-5
     - If the delay-buffer stack moves, the west pins that face it must move with it; ``link_clk`` is on the west
       edge.
     - low
     - The stack stays at the block's place from the south-west corner, so every west pin, ``link_clk`` among them,
       keeps its place.
     - the pin table of :doc:`specification` (Compact derivative); ``make compact-check-floorplan`` (pins face their
       channel or logic)
     - closed: west and east pins at the block's positions
   * - CD-6
     - Spare groups at the bank channel's east mouth or in the strip west of the stack would take the block's
       tightest routing.
     - low
     - The spare stage keeps groups 60 um from the bank channel's east mouth and out of the strip.
     - ``make compact-spare-check`` (positions); ``flow/spare_cells.tcl``
     - closed: no group there
   * - CD-7
     - A later metal-only fix needs the sign-off's ``frozen`` check to allow edits to the spare cells alone.
     - low
     - The integration notes give the ``[frozen]`` table for such a fix.
     - :doc:`integration` (Compact derivative)
     - written down; no fix has been made

The plan's section for the low-power revision had a review of its own, by one reader and by reading only, against
the kit's typical Liberty (clock gate, scan flip-flop and SRAM power tables), the block's power, clock-tree and
revision B records, the bench's workload and the synthesis tool's clock-gating options. Its findings are LP-1 to
LP-3, and its lesser points follow them in the table as LP-4 to LP-8.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - finding
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - LP-1
     - The goal was set before the estimate and counted savings that the workload does not have. The macros' 19.0 mW
       is access energy that the function needs, the decoder's stages are already gated and the tree's leaves are
       already at the fanout of 8, so a 10% cut from register clock pins alone needs about 2,000 held link-clock
       flip-flops. The reference was the base (run 40), about 0.4 mW under the same netlist at revision B's limits.
     - high
     - The plan estimates per domain, about 6 mW net. The goal is 8% under revision B's 64.12 mW (run 41), at most
       59.0 mW, and the breakdown per unit and class measured on the block's layout comes before any change and
       replaces the estimate. Each step is measured by the sign-off's ``power`` on a routed layout before the next.
     - breakdown of the block's and revision B's layouts (run 55, 64.06 and 64.12 mW); sign-off ``power`` and the
       ``power_mw`` goal on the revision's routed layout (runs 57 to 59: 56.06 mW gated, 55.96 mW after sizing)
     - closed
   * - LP-2
     - The power figure credits the bench's idle stretches. The whole ``workload`` run counts, with about 8 us
       before the first link word and the pixel side's wait for mid-occupancy and its drain, 11 to 16% of the run,
       in which new gates shut what the base clocks; about 1 to 1.5 mW of the saving could come from there.
     - high
     - The goal stays on the sign-off's whole-run figure, like for like with runs 40 and 41. The steady-state
       window's figures (first displayed frame to last link word) of the revision and of revision B are reported
       beside it, with the share of the saving made outside the window.
     - sign-off ``power`` over the steady-state window (18.77 to 132.76 us): revision B 67.12 mW (run 55), the
       revision 59.03 mW (run 58); 18% of the saving falls outside the window, in 17% of the run
     - closed
   * - LP-3
     - Gates of a few bits have no tree and break the clock-slew limit. ``sg13g2_slgcp_1`` comes in one size, its
       output transition is about 170 to 190 ps at eight scan flip-flops and their wire, over the sign-off's 150 ps
       at clock pins (typical), and the tree builder may leave a net of ten registers or fewer without a tree.
     - high
     - Synthesis bounds the bits behind a gate by the gate's drive, 3 to 6 flip-flops, and the tree builder puts a
       buffer behind a gate where its load asks for one (119 of 541); the tree is the block's, counted in power and
       skew, and the gates are placed beside the registers they drive.
     - sign-off ``clocks`` (clock-pin slew at typical at most 135 ps, port registers within their bound) and
       ``electrical`` on the revision's layout (runs 58 and 59)
     - closed
   * - LP-4
     - Synthesis leaves an inferred gate's test enable tied, and the scan swap rewires flip-flops only, so shift
       would stop at every such gate.
     - medium
     - The scan swap stage joins each gate's test enable to ``scan_en``, on the ``scan_en`` buffer tree. A check
       lists every gate whose test enable is not on ``scan_en`` and is seen failing once on a copy with one left
       tied.
     - ``make lp-gate-check`` (551 of 551 gates on ``scan_en``) and ``lp-gate-enable-fault``; scan shift test and
       four-state reset check on the gated netlist (``make lp-layout``, run 58)
     - closed
   * - LP-5
     - A gate inferred behind one of the block's instantiated gates would stand behind another gate. The block has
       ten, not the eleven that the plan counted: one on each packer, one on each stream's pixel side and six in
       the decoder. The synthesis rule against it covers only registers in the gate's own module, and the pixel
       gate of each stream drives ``cyl_unpacker`` and ``cyl_panel_timing`` through their ``gclk`` ports.
     - medium
     - Every register behind the ten gates is in the list of registers that keep their multiplexers, with the
       forwarding-bus stages, the synchronizers, the reset synchronizers and the port registers (:doc:`specification`,
       Register clock gating).
     - count of inferred gates whose clock comes from another gate in the synthesized netlist: none of 541
       (``runs/lp/layout.rst``); the extra bench finds the ten among the inferred ones (``make lp-extra-bench``)
     - closed
   * - LP-6
     - A cut SRAM enable cannot be proved at the macro pins, where the equivalence proofs compare macros.
     - medium
     - A cut is made only where the per-instance report shows an access whose data no register takes. It sits
       behind ``CYL_LP`` with that reason and is compared with the block's unit by simulation.
     - macro accesses at the workload (run 55, ``runs/lp/sram_accesses.rst``): every read's data is taken, and
       the one cut that keeps the function is worth 0.037 mW, so none is made and ``CYL_LP`` is not defined
     - closed
   * - LP-7
     - A sizing stage that downsizes cells for power could break the 0.8 ns transition limit, hold at 60 ps at the
       fast corner or the clock tree.
     - medium
     - The recovery stage leaves the clock-tree cells alone, routes incrementally once per pass and measures each
       pass. Setup stays non-negative at the slow corner, hold is met with 60 ps at the fast corner, and no net
       exceeds 0.8 ns.
     - the stage's report of each pass (1,446 cells resized, 0.10 mW saved, +1.00 ns of setup left) and the
       sign-off's ``slack``, ``electrical`` and ``clocks`` on its layout (runs 58 and 59)
     - closed
   * - LP-8
     - A change behind ``CYL_LP`` has to meet the mutant bars of the whole sign-off, and at a release the bar is met
       at no level (25 of 30 with the design's bench alone).
     - low
     - The release mutant bar stays listed for every level in ``signoff/pending``, the revision among them.
     - release run of the revision at release 1.3 (run 65): 25 of 30 by the design's own bench, the block's five
       survivors, SIGNOFF FAIL on ``mutants`` alone; its whole runs 59 and 64 catch 27 of 30 and 19 of 20
     - written down
