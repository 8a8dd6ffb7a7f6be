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
