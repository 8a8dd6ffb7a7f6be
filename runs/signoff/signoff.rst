===================
Whole sign-off runs
===================

``signoff run signoff/cyllene_des.toml -D layout=FOLDER --record`` ran on the routed layout of commit ``11aca82``,
built by ``make finish RESULTS=FOLDER`` (RTL of ``d47c3fb``, ``NUM_VC`` = 2) in 51 minutes, most of it in the DRC
deck's extra rules. It is the first whole run, and ``runs/signoff.csv`` holds its figures.

Verdict
=======

::

  PASS  lock, design, size, bench, placement, grid, antenna, coverage, equiv, macros, crossings, parasitics,
        electrical, corners, slack, gatesim, power, routing, ir, constrained, clocks, exceptions, sdc, lvs, drc, goals
  FAIL  structure    4 of 6 items passed
        fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahb_hresp
        fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0],
          ahb_hwdata[28], ahb_hwdata[29], ahb_hwdata[30], ahb_hwdata[31]
  FAIL  rtl          5 of 6 items passed
        fail registers: 29 of 7336 registers' next states differ from the RTL: u_pkt_parser.header_error,
          u_pkt_parser.role_end, u_pkt_parser.role_end_late, u_pkt_parser.role_end_tree, u_pkt_parser.role_head[0]
          and 24 more
        note: 3 registers of the RTL have no partner: u_pkt_parser.scan_fresh_low[2], u_pkt_parser.scan_fresh_low[0],
          u_pkt_parser.scan_fresh_low[1]
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF FAIL cyllene_des (not signed off): 26 passed; failed: rtl, structure; open: mutants

Diagnosis and what followed
===========================

The structure check found the AHB response tied low and five AHB inputs that no register reads. Both follow from
the interface: the slave answers every transfer with OKAY and zero wait states, ``htrans[0]`` only tells SEQ from
NONSEQ, and no register has a writable bit above 27. They are listed under ``[[allow]]`` with that reason, and a run
of ``--only structure,power,ir`` on the same layout passed structure (7 of 7).

The rtl check found no partner for three registers of the parser that synthesis removed (lane 1's low length bits
of a fresh header), and then could not match the parser registers behind them. eqcheck proves the same netlist equal
to the RTL. The parser is now listed under ``[[retimed]]``, so that its registers rest on the check's random runs. A run of
``--only rtl`` on the same layout then passed (7 of 7).

The first run fed the grid over all its TopMetal2 pins (0.11% drop). The configuration now feeds it only at both ends
of every supply strap, where the chip top meets the block, and the same layout then read 0.27% on VDD and 0.24% on
VSS.

Figures
=======

========================== =========================== ============================
figure                     value                       limit
========================== =========================== ============================
setup slack, func          +1.696 ns (slow)            0
hold slack, func           +0.074 ns (fast)            0
setup slack, shift         +24.73 ns (slow)            0
hold slack, shift          +0.074 ns (fast)            0
clock skew, port skew      165 ps, 92 ps               port registers within 500 ps
clock slew at typical      121 ps                      150 ps
IR drop, fed at strap ends 0.27% VDD, 0.24% VSS        3%
power, workload            64.3 mW                     none
DRC, LVS                   0 violations, clean         0
router violations          0                           0
logic cells                32,761                      1.5 x 62,000
utilisation_pct            64.4%                       none
coverage                   99.5% lines, 98.8% branches 90%
mutants                    25 of 30, 19 of 20          26 of 30, 14 of 20
========================== =========================== ============================

Not checked by this run: the DRC deck's density rules (the note says density was not checked) and the inside of the
kit's SRAM macros, which both decks take as black boxes.

Second whole run
================

The same command on the same layout, after the ``[[allow]]`` and ``[[retimed]]`` entries and the feed points at the
strap ends, took 48 minutes and gave:

::

  PASS  lock, design, size, bench, placement, structure, grid, antenna, coverage, macros, equiv, crossings,
        electrical, parasitics, slack, corners, gatesim, power, routing, ir, clocks, constrained, exceptions, sdc,
        lvs, rtl, drc, goals
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF OPEN cyllene_des (not signed off): 28 passed; open: mutants

``runs/signoff.csv`` now holds this run's figures.

Third whole run: RTL after DR-16 and DR-20
==========================================

The RTL changes for review findings DR-16 and DR-20 (commit ``a3e3c61``) went through synthesis (32,684 logic
cells) and the whole flow again, on the outline of the freeze, which ``flow/frozen_outline.tcl`` now keeps. The
layout of commit ``404fec4`` (``make finish RESULTS=build/flow_s2 NUM_THREADS=4``, 3 min 28 s) was signed off with
``signoff run signoff/cyllene_des.toml -D layout=build/flow_s2 --record`` in 58 minutes, 43 of them in DRC:

::

  PASS  lock, design, size, bench, placement, structure, grid, antenna, coverage, macros, equiv, crossings,
        parasitics, electrical, corners, slack, gatesim, power, ir, routing, constrained, clocks, exceptions, sdc,
        lvs, rtl, drc, goals
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF OPEN cyllene_des (not signed off): 28 passed; open: mutants

``runs/signoff.csv`` now holds this run's figures. The mutant draw is the same as before, since the draw follows
each expression's text, and the five survivors are the same.

========================== =============================== ===============================
figure                     second run (RTL of the freeze)  third run
========================== =============================== ===============================
setup slack, func          +1.696 ns (slow)                +1.677 ns (slow, parser)
hold slack, func           +0.074 ns (fast)                +0.025 ns (fast)
setup slack, shift         +24.73 ns (slow)                +24.60 ns (slow)
hold slack, shift          +0.074 ns (fast)                +0.025 ns (fast)
port skew, worst clock     92 ps                           80 ps (``link_clk``, slow)
clock slew at typical      121 ps                          99 ps
IR drop, fed at strap ends 0.27% VDD, 0.24% VSS            0.28% VDD, 0.28% VSS
power, workload            64.3 mW                         64.1 mW
cell area                  796,240 um2                     792,588 um2
DRC, LVS                   0 violations, clean             0 violations, clean
logic cells                32,761                          32,684
========================== =============================== ===============================

The worst hold path is now the write data of stream 1's line buffer (``g_stream[1].u_packer.mem_din_q[23]`` to
``u_lb_lo`` ``A_DIN[23]``) at the fast corner, 49 ps less than before. In both layouts the tree found no earlier
branch for the ``A_CLK`` pins of stream 1's two macros, which stay in the tree and take the clock about 30 ps after
the mean of the ``link_clk`` registers at the fast corner (``5_cts.log``), so the hold repair covers their inputs
with delay cells, and the margin that it leaves differs from run to run. The flow's own timing on its extraction gave
+0.060 ns for the worst ``link_clk`` hold at the fast corner. At revision B's 60 ps of hold uncertainty this path
would keep 5 ps.

Fourth whole runs: both revisions from a clean checkout
=======================================================

``make signoff`` ran in a fresh clone of commit ``11027a5`` with an empty build folder and ``HOME`` set to an empty
folder. It synthesized the RTL, built the base to GDS (about 5 minutes on 4 threads) and revision B by its ECO, wrote
the hand-off views of both, proved revision B's final netlist equal to the base's, ran the chip-top check of the
views, the scan shift test, the four-state reset check and the unit benches, all of which passed, and then ran the
whole sign-off of each revision with ``--record``. Since the third runs the configuration gained the extra bench with
checkers bound to the delay-buffer banks and the stream clock gates, a ``[[retimed]]`` entry narrowed to the 46
parser registers that the rtl check names, ``[[rebuilt]]`` entries for the committed views, the locked planned size
of 31,000 cells and the die-area goal, and revision B lost its ``[[timing.clock]]`` entries, which never bound.

::

  PASS  lock, rebuilt, design, size, bench, placement, structure, grid, antenna, equiv, coverage, macros,
        crossings, parasitics, electrical, corners, slack, gatesim, power, routing, mutants, ir, constrained,
        clocks, exceptions, sdc, lvs, rtl, drc, goals
  PASS  mutants      2 of 2 items passed
        note: all: 83.3% by the design's own bench alone, which is what binds at a release
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cyllene_des: 30 passed; not applicable: frozen, levels, faults, record

Revision B, ``signoff run signoff/cyllene_des_revb.toml --record`` on the ECO of the same base:

::

  PASS  lock, rebuilt, design, size, bench, placement, structure, grid, antenna, macros, coverage, equiv,
        crossings, parasitics, electrical, corners, slack, gatesim, frozen, power, mutants, routing, ir, clocks,
        constrained, exceptions, sdc, lvs, rtl, drc, goals
  PASS  frozen       6 of 6 items passed
  N/A   levels, faults, record
  SIGNOFF PASS cyllene_des_revb: 31 passed; not applicable: levels, faults, record

Both runs wrote the same figures to ``runs/signoff.csv`` as the runs before them, so the file did not change: the
flow rebuilt both layouts exactly. The base took 49 minutes and revision B 46, most of each in the DRC deck's extra
rules.

The timing of revision B's run holds 60 ps of hold uncertainty on every clock at the slow and the fast corner, as
``constraints/revision_b.sdc`` sets it (``timing/func/fast_1p32V_m40C/sta.tsv`` and the ``slow`` one alike):

::

  sdc	set_clock_uncertainty	-hold	0.060000	link_clk
  sdc	set_clock_uncertainty	-hold	0.060000	pix_clk
  sdc	set_clock_uncertainty	-hold	0.060000	hclk

and every hold path in ``hold.rpt`` carries ``0.0600 ... clock uncertainty``.

=========================== =============================== ===============================
figure                      base                            revision B
=========================== =============================== ===============================
setup slack, func           +1.677 ns (slow, parser)        +1.677 ns (slow, parser)
hold slack, func            +0.025 ns (fast, at 40 ps)      +0.010 ns (fast, at 60 ps)
worst hold endpoint         stream 1 ``u_lb_lo`` A_DIN[23]  decoder ``u_bank0`` A_DIN[17]
setup slack, shift          +24.60 ns (slow)                +24.60 ns (slow)
hold slack, shift           +0.025 ns (fast)                +0.011 ns (fast)
worst signal transition     1.017 ns (limit 1.2)            0.713 ns (limit 0.8)
clock skew, port skew       167 ps, 80 ps                   170 ps, 74 ps
clock slew at typical       99 ps                           99 ps
IR drop, fed at strap ends  0.28% VDD, 0.28% VSS            0.28% VDD, 0.28% VSS
power, workload             64.1 mW                         64.1 mW
cell area                   792,588 um2                     793,980 um2
placed cells                42,932                          43,114
DRC, LVS                    0 violations, clean             0 violations, clean
coverage, lines, branches   99.5%, 98.8%                    99.5%, 98.8%
mutants, all, control       27 of 30, 19 of 20              27 of 30, 19 of 20
frozen against the base     \-                              no change in 6 of 6 items
=========================== =============================== ===============================

Not checked by these runs: the DRC deck's density rules (``density was not checked``), the inside of the kit's
SRAMs, shift-mode timing at a chip top, and the extra bench on the netlists, which the sign-off's netlist
simulation does not run (``doc/verification.rst``, Mutants).


Release bars
============

``make release`` ran ``signoff run ... --release`` on both revisions of the same build. At a release the sign-off
counts only the design's own bench for mutants and coverage and leaves out the DRC deck's extra rules, which
a design of over 10,000 cells may do. Every check passed but ``mutants``:

::

  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF FAIL cyllene_des (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
  SIGNOFF FAIL cyllene_des_revb (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The design's own bench may only use the ports, and of the five mutants that it leaves, two change only the pins of a
delay-buffer bank and of a clock gate, which the extra bench catches, and three change nothing at the ports (the
pointer bound, the clear-request synchronizer's reset and the frame-start hold, ``doc/verification.rst``). The
release bar for mutants therefore stays open, as ``release-mutants`` in ``signoff/pending``, with 25 of 30 as its
best figure.


Fifth whole runs: release 1.0.1
===============================

``make signoff`` ran in a fresh clone of commit ``64947d6`` with an empty build folder and ``HOME`` set to an empty
folder. The RTL, constraints and layout scripts are those of release 1.0, and the synthesized netlist, both routed
DEFs and netlists and every view came out the same byte for byte as in the build of ``11027a5``; the two GDS files
differ only in their date stamps, and KLayout finds their cells and shapes identical. Since the fourth runs the
configurations set ``patience = 6``, the extra bench checks the decoder's six clock gates and runs ``fec_single``
as well, and ``[[rebuilt]]`` also holds the shift-mode models in ``views/``. The project's checks passed: revision
B's netlist equal to the base's, the chip-top check of both revisions in the functional mode and, new, in scan shift,
the scan shift test (8 chains, 6,456 shifts each), the four-state reset check and the unit benches.

::

  SIGNOFF PASS cyllene_des: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS cyllene_des_revb: 31 passed; not applicable: levels, faults, record

Both runs wrote the same figures to ``runs/signoff.csv`` as the fourth runs, so the file did not change, and the
table of the fourth runs holds for these too. The whole ``make signoff`` took 1 hour 53 minutes on 4 threads. The
longest checks were the DRC deck with its extra rules (2,893 s for the base, 3,320 s for revision B), and the mutant
check took 625 and 664 s.

In both runs the mutant check caught 27 of 30 and 19 of 20, and left 3, 18, 24 and 91. Every proof ran under
``prlimit --cpu=20`` (75 command files in ``mutants/proofs`` of the base's run), although the configuration sets
``patience = 6``, so the survivors' proofs ended without an answer as before. The proofs run by hand without that
limit, and the comparison of every output and kit-cell pin of the survivors, are in ``doc/verification.rst``
(Mutants).

The chip-top check of the shift-mode models, model minus flat on the scan ports and ``rst_n`` (bound 800 ps):

::

  base
  corner           ports  setup ps  setup port  hold ps  hold port
  slow_1p08V_125C  17     -118      rst_n       -35      scan_in[4]
  typ_1p20V_25C    17     -90       rst_n       -31      scan_in[4]
  fast_1p32V_m40C  17     -71       rst_n       -26      scan_in[1]
  every compared port agrees within its bound

  revision B
  slow_1p08V_125C  17     -127      rst_n       -35      scan_in[1]
  typ_1p20V_25C    17     -90       rst_n       -31      scan_in[4]
  fast_1p32V_m40C  17     -71       rst_n       -26      scan_in[1]
  every compared port agrees within its bound

Not checked by these runs: the DRC deck's density rules (``density was not checked``), the inside of the kit's
SRAMs, and the extra bench on the netlists, which the sign-off's netlist simulation does not run.

Release bars of release 1.0.1
-----------------------------

``make release`` on the same build failed on ``mutants`` alone, as at release 1.0:

::

  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF FAIL cyllene_des (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
  SIGNOFF FAIL cyllene_des_revb (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The survivors at the release are 3, 16, 18, 23 and 24 of the all draw and 91 of the control draw. Each one's
``proofN.log.cmd`` in ``build/signoff/release/mutants/proofs`` starts the prover under ``prlimit --cpu=20`` and its
log is empty. ``make mutant-traces MUTANTS_DIR=build/signoff/release/mutants`` on the same build then compared the
eleven runs of the design's bench without a mutant and with each of the six: no output differs in any of the 66
pairs of runs, mutant 16 changes the pins of decoder bank 0 in every run, mutant 23 the enable of stream 0's pixel
clock gate and the B ports of its line buffers in every run, mutant 3 the B ports of stream 1's line buffers in
``packets``, and 18, 24 and 91 change no pin. The bar stays open as ``release-mutants`` with 25 of 30.

Base with the configuration for three levels (run 35)
-----------------------------------------------------

For the 6.25 Gb/s grade the extra bench moved from ``signoff/cyllene_des.common.toml`` into each level's own
configuration, since its runs name each level's cases, and ``constraints/func.sdc`` takes the link period from a
variable that the grade's constraints set first. A whole run of the base with these files, on the layout of run 23
(whose DEF, netlist and parasitics the present flow rebuilds byte for byte), passed as before:

::

  SIGNOFF PASS cyllene_des: 30 passed; not applicable: frozen, levels, faults, record
  figures: setup_slack_ns=1.676885 hold_slack_ns=0.024722 power_mw=64.061 ir_drop_pct=0.276 drc_violations=0

Revision B's whole run with these files, on its layout of run 24, passed as well (run 39), its record compared
with ``runs/signoff.csv``:

::

  PASS  record       16 of 16 items passed, 0 s
  figures: ... power_mw=64.122 period_ns=8.51 setup_slack_ns=1.6769 hold_slack_ns=0.010489
  SIGNOFF PASS cyllene_des_revb: 32 passed; not applicable: levels, faults

The grade's whole runs (runs 36 and 37)
---------------------------------------

The grade's first whole run on its layout of run 34 passed every check but ``record``, which needs a row of the
grade in ``runs/signoff.csv`` that only a run with ``--record`` writes:

::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for cyllene_des_6g25: run once with --record, and commit it
  figures: bench_link_gbps=6.25 synth_cells=34910 ... power_mw=77.201 period_ns=6.4 setup_slack_ns=0.87077
  hold_slack_ns=0.050893
  SIGNOFF FAIL cyllene_des_6g25 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Run 37 repeated it with ``--record``:

::

  PASS  drc          3 of 3 items passed, 2534 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_link_gbps=6.25 synth_cells=34910 ... power_mw=77.201 period_ns=6.4 setup_slack_ns=0.87077
  hold_slack_ns=0.050893
  SIGNOFF PASS cyllene_des_6g25: 30 passed; not applicable: frozen, levels, faults, record

Sixth whole runs: release 1.1 (runs 40 to 43)
=============================================

``make signoff`` ran in a fresh clone of commit ``6b21b09`` with an empty build folder, and built all three levels
from the RTL: the base, revision B by its ECO on the routed base, and the 6.25 Gb/s grade with its own design JSON,
constraints and layout settings. It took 2 hours 24 minutes on 4 threads. The base's synthesized netlist, both
revisions' routed DEFs and netlists and the grade's synthesized netlist, routed DEF and netlist came out the same byte
for byte as in the builds of runs 23, 24 and 34, so the layouts are release 1.0.1's and the grade's run 34.

The project's checks passed in the same run: revision B's netlist proved equal to the base's, the chip-top check of
both revisions in the functional mode and in scan shift (model minus flat at most -107 ps and -116 ps on ``rst_n``,
37 and 38 ps elsewhere), the scan shift test of both levels (8 chains, 6,456 shifts each), the four-state reset check of
both levels, the unit benches (FEC latency 63 cycles, the parser bench with and without the grade's define), the
base's netlist against release 1.0.1's digest (``75b1436b...``), the grade's abstract against the base's (outline,
423 pins and 520 shapes) and the block's eleven cases of the locked bench on the grade's RTL. The chip-top check of
the grade failed, as listed under ``grade-reset-model``:

::

  corner           ports  setup ps  setup port  hold ps  hold port
  slow_1p08V_125C  410    -152      rst_n       -17      scan_in[6]
  typ_1p20V_25C    410    -105      rst_n       -16      scan_in[6]
  fast_1p32V_m40C  410    -69       rst_n       -13      scan_in[6]
  FAIL slow_1p08V_125C: port rst_n setup slack 5.068 in the model, 5.220 flat, -152 ps outside 128 ps

Its shift models agree (-89 ps on ``rst_n`` against 800 ps, 17 ps on the scan ports), every other functional port
agrees within 21 ps, and its LEF agrees with its DEF. ``make signoff`` therefore ended with exit 2 after the three sign-off runs, which gave:

::

  SIGNOFF PASS cyllene_des: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS cyllene_des_revb: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS cyllene_des_6g25: 30 passed; not applicable: frozen, levels, faults, record
  grade-integration-check exit 2

Each run wrote the same figures to ``runs/signoff.csv`` as before (the file did not change), so the tables of the
fourth runs and of run 37 hold for them. The longest checks were the DRC deck with its extra rules (2,399 s for the
base, 2,717 s for revision B, 2,685 s for the grade) and the mutant check (607, 570 and 658 s). In each run the
mutant check caught 27 of 30 and 19 of 20. The proofs of the survivors still run under ``prlimit --cpu=20`` in
signoff 1.6d (75 of the 78 command files in each run's ``mutants/proofs``), so ``mutant-proofs`` stays listed.

Not checked by these runs: the DRC deck's density rules (``density was not checked``), the inside of the kit's
SRAMs, and the extra bench on the netlists, which the sign-off's netlist simulation does not run.

Release bars of release 1.1
---------------------------

``make release`` on the same build took 1 hour 6 minutes and failed on ``mutants`` alone at all three levels, as at
release 1.0.1; every other check passed, ``record`` included, which compared each level's figures with
``runs/signoff.csv``:

::

  FAIL  mutants      1 of 2 items passed, 641 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF FAIL cyllene_des (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
  SIGNOFF FAIL cyllene_des_revb (not signed off): 31 passed; failed: mutants; not applicable: levels, faults
  SIGNOFF FAIL cyllene_des_6g25 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The survivors are 3, 16, 18, 23 and 24 of the all draw at every level, and 91 of the block's control draw (90 in the
grade's, the same line of the router). 77 of the 80 proof command files in each run's ``mutants/proofs`` start the
prover under ``prlimit --cpu=20``. The bar stays open as ``release-mutants`` with 25 of 30.

Seventh whole runs: release 1.2 (runs 50 to 54)
===============================================

``make signoff`` ran in a fresh clone of commit ``61f9503`` with an empty build folder, and built all four levels
from the RTL: the base, revision B by its ECO on the routed base, the 6.25 Gb/s grade with its own design JSON,
constraints and layout settings, and the compact derivative from the base's synthesized netlist in its own outline
with its spare cells. It took 3 hours 34 minutes on 4 threads, beside the release run below on a second clone. The base's
synthesized netlist, both revisions' routed DEFs and netlists, the grade's routed DEF and netlist, and the
derivative's routed DEF and netlist came out the same byte for byte as in the builds of release 1.1 (runs 40 to 42)
and of run 47, so the layouts are release 1.1's and the derivative's run 47.

The project's checks passed in the same run, all of them: revision B's netlist proved equal to the base's, the
chip-top check of all four levels in the functional mode and in scan shift, the scan shift test (8 chains, 6,456
shifts each) and the four-state reset check of the block, the grade and the derivative, the unit benches, the base's
netlist against release 1.0.1's digest (``75b1436b...``, also as the derivative's input), the grade's abstract
against the base's, the block's eleven cases on the grade's RTL, the derivative's spare-cell check (30 groups, 450
cells, 0 failed) and its routed netlist proved equal to the RTL. The chip-top check now bounds the reset with the
clock latency counted in both views (``runs/integration/integration_check.rst``), and its largest disagreements,
model minus flat, were:

============= ============================== ============== ============================= ==============
level         functional, other ports        ``rst_n``      shift, scan ports             ``rst_n``
============= ============================== ============== ============================= ==============
base          -37 ps (``ahb_hrdata[27]``)    +26 ps         -35 ps (``scan_out[1]``)      +16 ps
revision B    -38 ps (``ahb_hrdata[30]``)    +26 ps         -35 ps (``scan_out[1]``)      +16 ps
grade         -21 ps (``pnl1_de``)           +6 ps          -20 ps (``scan_out[6]``)      +16 ps
derivative    -27 ps (``pnl0_hs``)           +4 ps          -23 ps (``scan_out[6]``)      +4 ps
============= ============================== ============== ============================= ==============

All are at the slow corner and within their bounds (2% of the period: 170 to 400 ps, 128 ps for the grade's
``link_clk`` ports, 800 ps in shift). The four sign-off runs gave:

::

  SIGNOFF PASS cyllene_des: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS cyllene_des_revb: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS cyllene_des_6g25: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS cyllene_des_compact: 30 passed; not applicable: frozen, levels, faults, record
  grade-integration-check exit 0, compact-integration-check exit 0

``make signoff`` ended with exit 0. The GDS files differ from the earlier builds' only where they hold the date.

Each run wrote the same figures to ``runs/signoff.csv`` as before (the file did not change). The longest checks were
the DRC deck with its extra rules (3,462 s for the base, 2,798 s for revision B, 2,664 s for the grade and 2,355 s for the derivative) and the mutant check
(1,065, 803, 673 and 642 s), longer than at release 1.1 because the release run shared the machine. In each run the
mutant check caught 27 of 30 and 19 of 20.

Not checked by these runs: the DRC deck's density rules (``density was not checked``), the inside of the kit's
SRAMs, and the extra bench on the netlists, which the sign-off's netlist simulation does not run.

Release bars of release 1.2
---------------------------

``make release`` ran in a second fresh clone of ``61f9503``, after ``make finish eco views grade-layout
compact-layout`` had built the four layouts there (19 minutes, the same DEFs byte for byte). It took 1 hour 35 minutes
and failed on ``mutants`` alone at all four levels, as at release 1.1; every other check passed, ``rtl`` and
``record`` included, which compared each level's figures with ``runs/signoff.csv``:

::

  FAIL  mutants      1 of 2 items passed, 902 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
  SIGNOFF FAIL cyllene_des (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
  SIGNOFF FAIL cyllene_des_revb (not signed off): 31 passed; failed: mutants; not applicable: levels, faults
  SIGNOFF FAIL cyllene_des_6g25 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
  SIGNOFF FAIL cyllene_des_compact (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The survivors are 3, 16, 18, 23 and 24 of the all draw at every level, and 91 of the control draw (90 in the grade's,
the same line of the router). 77 of the 80 proof command files in each run's ``mutants/proofs`` start the prover
under ``prlimit --cpu=20``, so ``mutant-proofs`` stays listed. The bar stays open as ``release-mutants`` with 25 of 30.

Eighth whole runs: release 1.3 (runs 60 to 64)
==============================================

``make signoff`` ran in a fresh clone of commit ``26d28cc`` with an empty build folder, on a new machine of the same
kind, and built all five levels from the RTL: the base, revision B by its ECO on the routed base, the 6.25 Gb/s grade,
the compact derivative from the base's synthesized netlist, and the low-power revision from its own gated synthesis
of the block's RTL. It took 5 hours 23 minutes on 4 threads, with a CI run and a layout build beside it in its first
half hour and the extra bench runs of ``doc/verification.rst`` later: 48 minutes to build the five layouts and run
the project's checks, and 45 to 65 minutes for each sign-off run. The base's synthesized netlist, both revisions' routed DEFs and netlists, the grade's and the
derivative's routed DEFs and netlists came out the same byte for byte as those that ``make finish eco grade-layout
compact-layout`` built at the same time in a fresh clone of release 1.2's commit ``61f9503``, so these four layouts
are release 1.2's. The low-power revision's routed DEF is run 58's (sha256 ``6ee9b6d1e0af3e33...``, the figure that
its breakdown records), and its figures are run 59's: 55.956 mW at the workload, setup +1.001 ns, hold +0.041 ns at
60 ps, 777,766 um2 of cells, 2,455,845 um of wire.

The project's checks passed in the same run, all of them: revision B's netlist proved equal to the base's, the
chip-top check of all five levels in the functional mode and in scan shift, the scan shift test (8 chains, 6,456
shifts each) and the four-state reset check of the block, the grade, the derivative and the revision, the unit
benches, the base's netlist against release 1.0.1's digest (``75b1436b...``, also as the derivative's and the
revision's check), the grade's and the revision's abstracts against the base's, the block's eleven cases on the
grade's RTL, the derivative's and the revision's spare-cell checks (30 groups, 450 cells, 0 failed), the revision's
test-enable check (551 gates on ``scan_en``, 4 to 6 buffers from the port), the derivative's routed netlist proved
equal to the RTL, the revision's proved equal to the RTL with its gates' hints (``make lp-rtl-equiv``, EQUIVALENT),
and the extra bench on the revision's routed netlist (``config`` and ``fec_single``). The chip-top check's largest
disagreements, model minus flat, were:

============= ============================== ============== ============================= ==============
level         functional, other ports        ``rst_n``      shift, scan ports             ``rst_n``
============= ============================== ============== ============================= ==============
base          -37 ps (``ahb_hrdata[27]``)    +26 ps         -35 ps (``scan_out[1]``)      +16 ps
revision B    -38 ps (``ahb_hrdata[30]``)    +26 ps         -35 ps (``scan_out[1]``)      +16 ps
grade         -21 ps (``pnl1_de``)           +6 ps          -20 ps (``scan_out[6]``)      +16 ps
derivative    -27 ps (``pnl0_hs``)           +4 ps          -23 ps (``scan_out[6]``)      +4 ps
low-power     -34 ps (``pnl0_de``)           +8 ps          -32 ps (``scan_out[5]``)      +25 ps
============= ============================== ============== ============================= ==============

All are at the slow corner and within their bounds (2% of the period: 170 to 400 ps, 128 ps for the grade's
``link_clk`` ports, 800 ps in shift); the first four rows are release 1.2's. The five sign-off runs gave:

::

  SIGNOFF PASS cyllene_des: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS cyllene_des_revb: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS cyllene_des_6g25: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS cyllene_des_compact: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS cyllene_des_lp: 30 passed; not applicable: frozen, levels, faults, record
  grade-integration-check exit 0, compact-integration-check exit 0, lp-integration-check exit 0

``make signoff`` ended with exit 0. The GDS files of the first four levels equal those of the build of ``61f9503``
once the dates of their library and structure records are cleared; those dates are all that differs.

Each run wrote the same figures to ``runs/signoff.csv`` as before (the file did not change). The longest checks were
the DRC deck with its extra rules (3,761 s for the base, 3,506 s for revision B, 3,323 s for the grade, 3,056 s for the derivative and 2,715 s
for the low-power revision) and the ``rtl`` check (1,847, 1,810, 1,496, 1,732 and 1,481 s). In each run the mutant check caught
27 of 30 and 19 of 20 (survivors 3, 18 and 24 of the all draw, and 91 of the control draw, 90 in the grade's). 75 of the 78 proof command
files in each run's ``mutants/proofs`` still start the prover under ``prlimit --cpu=20`` in signoff 1.6d, so
``mutant-proofs`` stays listed.

Not checked by these runs: the DRC deck's density rules (``density was not checked``), the inside of the kit's
SRAMs, and the extra bench on the netlists, which the sign-off's netlist simulation does not run; its five runs
passed by hand on all five routed netlists of this build (``doc/verification.rst``).


Release bars of release 1.3
---------------------------

The five commands of ``make release`` ran one at a time on the build of ``make signoff``, after it, the low-power
revision's first (run 65), as ``signoff run signoff/cyllene_des_lp.toml --release --out
build/signoff/release_lp``. It took 21 minutes and failed on ``mutants`` alone, as the other levels did at release
1.2; every other check passed, ``rtl`` and ``record`` included, which compared its figures with ``runs/signoff.csv``:

::

  FAIL  mutants      1 of 2 items passed, 675 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
  SIGNOFF FAIL cyllene_des_lp (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The survivors are the block's: 3, 16, 18, 23 and 24 of the all draw and 91 of the control draw. 77 of the 80 proof
command files in its ``mutants/proofs`` start the prover under ``prlimit --cpu=20``, so ``mutant-proofs`` stays
listed. The bar stays open as ``release-mutants`` with 25 of 30.

The release runs of the other four levels followed on the same build, one at a time, with the commands of ``make
release`` for ``cyllene_des``, ``cyllene_des_revb``, ``cyllene_des_6g25`` and ``cyllene_des_compact`` (their own
``--out`` folders, 89 minutes for the four). Each failed on ``mutants`` alone, with every other check passed,
``record`` included, as at release 1.2:

::

  SIGNOFF FAIL cyllene_des (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
  SIGNOFF FAIL cyllene_des_revb (not signed off): 31 passed; failed: mutants; not applicable: levels, faults
  SIGNOFF FAIL cyllene_des_6g25 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
  SIGNOFF FAIL cyllene_des_compact (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
  SIGNOFF FAIL cyllene_des_lp (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The survivors are again 3, 16, 18, 23 and 24 of the all draw at every level, and 91 of the control draw (90 in the
grade's, the same line of the router). In each, 77 of the 80 proof command files start the prover under
``prlimit --cpu=20``.

Ninth whole runs: the stream-path repair (runs 66 and 74)
=========================================================

The RTL of ``dd075ff`` (stream path and clock tracking) was laid out again at every level in ``build/``, with
``make finish``, ``make eco``, ``make grade-finish``, ``make compact-finish`` and ``make lp-finish`` at 4 threads, and
the project's checks of ``make signoff`` ran on them, each with exit 0: ``eco-equiv``, ``integration-check``,
``scan-test`` (8 chains, 6,888 shifts), ``x-check``, ``unit-benches``, ``grade-layout``, ``grade-pin-check``,
``grade-block-cases``, ``compact-layout``, ``compact-rtl-equiv``, ``lp-layout``, ``lp-rtl-equiv``,
``lp-extra-bench`` and the three levels' integration checks (the derivative's again after its restitch). The whole
sign-off of the base and of the low-power revision ran one at a time with ``--record``::

    SIGNOFF PASS cyllene_des: 30 passed; not applicable: frozen, levels, faults, record
    figures: synth_cells=35731 cell_area_um2=8.1345e+05 wire_length_um=2.5744e+06 power_mw=65.548
    setup_slack_ns=1.7445 hold_slack_ns=0.069343
    SIGNOFF PASS cyllene_des_lp: 30 passed; not applicable: frozen, levels, faults, record
    figures: synth_cells=31025 cell_area_um2=7.9737e+05 wire_length_um=2.4984e+06 power_mw=55.853
    setup_slack_ns=1.0062 hold_slack_ns=0.051736

The base took 52 minutes (DRC and ``rtl`` the longest); the low-power revision's ``rtl`` took 1,244 s and DRC
3,008 s. The base's mutant check caught 26 of 30 and 18 of 20 (survivors 3, 7, 18 and 24, control 91 and 92; 24 of
30 by the design's own bench), IR drop 0.29% on ``VDD`` (3.44 mV), worst signal transition 1.088 ns (limit 1.2),
clock-pin slew 97 ps at typical, port registers within 164 ps of their mean (``pnl_hs`` of stream 0, slow).

Revision B's whole run (run 67) on its own limits file, ``signoff/cyllene_des_revb.limits.toml``, ended::

    FAIL  electrical   17 of 19 items passed, 304 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer1545/A 0.9125 ns (at most 0.8),
        load_slew8493/X 0.9086 ns (at most 0.8)
    figures: cell_area_um2=8.149e+05 power_mw=65.588 setup_slack_ns=1.7656 hold_slack_ns=0.026416
    SIGNOFF FAIL cyllene_des_revb (not signed off): 30 passed; failed: electrical

Every other check passed, ``frozen`` and ``slack`` among them (hold +0.026 ns at 60 ps). With the block's limits the
revision's transition was held to 1.2 ns by the sign-off and to 0.8 ns only by its SDC and the ECO's repair on the
flow's extraction; these two nets pass that repair and miss 0.8 ns on the sign-off's slow-corner wires. The miss is
listed in ``signoff/pending`` with its figures until the ECO repairs on those wires.

Not run at this commit: the whole sign-off of the grade and of the derivative on the repaired RTL, and the release
bars. The DRC deck's density rules stay unchecked.

Tenth whole runs: every level on the repaired RTL (runs 75 to 82)
==================================================================

The machine was new and ``build/`` empty. ``make finish``, ``make eco``, ``make grade-finish``, ``make
compact-finish`` and ``make lp-layout`` built every level at 4 threads, and each level's whole sign-off ran one at a
time with ``--record``. Revision B, the grade and the derivative needed changes first, each with its record:

- revision B (run 67 failed ``electrical`` on its own 0.8 ns limit): the ECO repairs on the sign-off's scaled
  corners (``eco/revision_b.rst``);
- the grade (run 76 failed ``electrical`` on an unbuffered ``rst_n`` and ``rtl`` on 87 parser registers, run 77
  ``electrical`` on one net at 0.8146 ns) and the derivative (one net at 0.822 ns on the scaled extraction): port
  loads kept behind their buffers, ``scan_fresh_good`` under ``[[retimed]]`` with ``make grade-rtl-equiv``, and a
  12% transition margin (``grade_6g25/layout.rst``, ``compact/layout.rst``).

The last run of each level::

    SIGNOFF PASS cyllene_des_revb: 31 passed; not applicable: levels, faults, record          (run 75)
    SIGNOFF PASS cyllene_des_compact: 30 passed; not applicable: frozen, levels, faults, record (run 79)
    SIGNOFF PASS cyllene_des_6g25: 30 passed; not applicable: frozen, levels, faults, record   (run 80)
    SIGNOFF PASS cyllene_des: 30 passed; not applicable: frozen, levels, faults, record        (run 81)
    SIGNOFF PASS cyllene_des_lp: 30 passed; not applicable: frozen, levels, faults, record     (run 82, see below)

=============== ========== ========== =========== ======== ======== ========== ========= ========
level           setup ns   hold ns    transition  IR VDD   power    cell area  mutants   minutes
=============== ========== ========== =========== ======== ======== ========== ========= ========
base            +1.745     +0.069     1.088 / 1.2 0.29%    65.55 mW 813,450    26, 18    24
revision B      +1.763     +0.035     0.695 / 0.8 0.29%    65.59 mW 815,538    26, 18    23
grade           +0.544     +0.059     0.700 / 0.8 0.35%    77.70 mW 831,826    26, 18    27
derivative      +1.548     +0.048     0.761 / 0.8 0.28%    65.67 mW 820,907    26, 18    18
low-power       +1.358     +0.047     0.737 / 0.8 0.27%    56.01 mW 793,876    26, 18    25
=============== ========== ========== =========== ======== ======== ========== ========= ========

Setup is the sign-off's worst at the slow corner (the grade's is the reset's recovery; +0.683 ns on data), hold the
worst at the fast corner with 40 ps of uncertainty for the base and 60 ps for the others, transition the worst
signal pin at the slow corner against its limit, mutants the caught ones of the all (30) and control (20) draws. The
base's figures equal run 66's. In every run the design's own bench alone caught 24 of 30 (80.0%) of the all draw;
the survivors are 3, 7, 18 and 24 and control 91 and 92 (90 and 91 in the grade's numbering).

The project's checks of ``make signoff`` ran on these layouts with exit 0: ``eco-equiv``, ``integration-check``,
``scan-test``, ``x-check``, ``base-netlist-check``, ``unit-benches``, ``grade-layout``, ``grade-pin-check``,
``grade-block-cases``, ``grade-rtl-equiv``, ``compact-layout``, ``compact-rtl-equiv``, ``lp-layout``,
``lp-rtl-equiv``, ``lp-extra-bench`` and the grade's, the derivative's and the low-power revision's integration
checks. Not run: the release bars, and ``make signoff`` as one command from a clean checkout. The DRC deck's
density rules stay unchecked.

Run 82's layout of the low-power revision was placed at the derivative's density of 0.72, which the shell that
started its make had exported for a probe (``lp/layout.rst``); make does not build it.

Eleventh whole runs: make signoff in a clean checkout (runs 83 to 87)
======================================================================

``make signoff`` ran in a clean checkout of ``9fb007f`` with ``build/`` linked to an empty folder, from 19:21 to
21:30 on this machine. It built the five levels, whose DEFs equal those of runs 75, 79, 80 and 81 and run 73's for
the low-power revision byte for byte, ran the project's checks, each with exit 0 (the three integration checks
printed ``grade-integration-check exit 0, compact-integration-check exit 0, lp-integration-check exit 0``), and the
five whole sign-offs::

    SIGNOFF PASS cyllene_des: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS cyllene_des_revb: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS cyllene_des_6g25: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS cyllene_des_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL cyllene_des_lp (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

``make signoff`` therefore ended with exit 2. The figures of the first four equal those of runs 81, 75, 80 and 79
(``runs/signoff.csv`` is unchanged by them), and the low-power revision's equal run 74's. Its ``rebuilt`` check
compared the build's views with those committed from run 82's layout; the clean build's views equal the ones
committed at ``ca99abe``, which are committed again, and ``--only rebuilt`` on the same build then passed (7 of 7).
A second ``make signoff`` with them was not run.
