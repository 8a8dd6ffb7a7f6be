================================
Speed grade 6.25 Gb/s: layouts
================================

These runs made the layouts of ``cyllene_des_6g25`` and signed them off (runs 26 to 38 of ``runs/runs.rst``), from
the released RTL at a 6.4 ns link clock to the routed layout of the grade's RTL with the block's floorplan. Every
figure is at the slow corner with scan flip-flops, clock gates, 5% derates and the 0.25 ns setup uncertainty, unless
it says otherwise. ``make grade-unit-paths``, ``grade-tree-unit-paths`` and ``grade-final-unit-paths`` write the
tables by unit (``flow/unit_paths.tcl``): the worst path of each unit, with the cells between its start and end,
their delay including the launching clock-to-output, the wire delay, and the count of the unit's ends within 0.45 ns
of the clock's worst slack.

.. image:: layout.png
   :width: 640
   :alt: routed layout of cyllene_des_6g25, run 96

Released RTL at 6.4 ns (run 26)
===============================

Synthesis of the released RTL with the grade's constraints gave 35,086 cells (the block's netlist has 34,885) and
estimated the link clock met with 0.15 ns to spare. At placement, with ideal clocks, every link path met:

=========================== ====== ==== ====== ===== ================================================================
unit                        slack  ends levels cell  worst path
=========================== ====== ==== ====== ===== ================================================================
decoder buffer              +0.260 126  1      5.563 bank 2 ``A_DOUT[1]`` to ``captured[2][1]``
parser                      +0.471 12   25     5.195 ``scan_sync`` to ``role_end`` (lane scan, cycle 3)
router                      +0.714 0    26     5.023 parser ``pk_len[8]`` to ``check_line[2]``
packer, stream 1            +0.797 0    23     4.943 ``byte_pos[1]`` to ``byte_pos[12]``
packer, stream 0            +1.038 0    22     4.744 ``frame_start_q`` to ``byte_pos[12]``
forwarding bus, outputs     +1.065 0    2      0.782 ``stage_b[48]`` to ``fwd_out[48]``
forwarding bus, inputs      +1.297 0    1      0.155 ``fwd_in[44]`` to ``stage_a[44]``
front end                   +1.727 0    18     3.939 ``port_data[36]`` to ``cnt_lock_loss[4]``
solver                      +1.747 0    12     4.001 ``stage1_n1[7]`` to ``stage2_inverse[5]``
Chien search, lane 4        +2.073 0    11     3.678 ``load_valid`` to ``t2[1]``
=========================== ====== ==== ====== ===== ================================================================

The packet-position loop itself (``word_first`` to ``held_check[6]``) took 5.57 ns with its setup time, +0.579 ns.
The plan's 6.56 ns for that loop, about -0.41 ns at 6.4 ns, came from the block's netlist, which synthesis sized for
8.51 ns; synthesized for 6.4 ns the same RTL is 201 cells larger and meets it. No group of paths failed, so no RTL
change was needed to meet 6.4 ns at placement. The parser's loop, whose structure the review named as the grade's
risk (SG-2), was rebuilt all the same for margin (run 31).

Global routing beside the delay-buffer stack (runs 27 to 29)
============================================================

After the tree, global routing overflowed on 18 gcell edges by one track each, all on Metal2 in the strip west of
the delay-buffer stack, between DB2's lower edge and DB1's upper edge (x 0 to 43 um, y 943 to 1,080 um). The strip
has no rows, so no cells and no pins, but about 130 nets cross it vertically: DB2's captured read data going up to
the bank-select logic that placement puts in the bank channel, the write data shared by the three banks, the tree's
branches into the channel and the repair's buffers on them. The block had the same strip with no track to spare.

=== ============================================================ ==========================================
run change                                                        overflow after the tree and repair
=== ============================================================ ==========================================
27  released flow with the grade's margins                        18 edges, 18 tracks (Metal2)
28  DB0 and DB1 share one early clock branch; strip 47 um wide    18 edges, 18 tracks (Metal2)
29  20% of Metal2 and Metal3 kept for pin access instead of 30%   none
=== ============================================================ ==========================================

A wider strip took more nets and stayed full, a region adjustment can only cut capacity (it raised the overflow to
157 tracks), and more rounds of the router changed nothing, since the router ended every try with one track over in
the same stretch. Metal4 beside it had room. Keeping 25% left one edge over after repair; 20% left none, and
detailed routing of the grade then ended with no violation. The shared branch was kept, because DB0 and DB1 face
each other across the channel and one wire then crosses the strip for both; the strip kept the block's 40 um.

Released RTL, routed (run 30)
=============================

With the grade's margins (transition 5% under 0.8 ns, hold 25 ps, 25 ps after routing), the routed layout met every
clock in the flow's own timing and in sign-off's ``slack`` and ``electrical`` checks:

============================== ======================================= ==========================================
figure                         value                                   path or pin
============================== ======================================= ==========================================
setup, sign-off, slow          +0.730 ns                               parser ``tree_start[1]`` to ``pk_crc_ok``
hold, sign-off, fast, 60 ps    +0.028 ns                               ``fwd_in[18]`` to ``stage_a[18]``
output setup, slow             +0.776 ns                               ``stage_b[2]`` to ``fwd_out[2]``
output hold, fast              +0.164 ns                               ``stage_b[57]`` to ``fwd_out[57]``
transition                     0.674 ns (limit 0.8)                    a panel timing gate input
============================== ======================================= ==========================================

The worst routed path is the parser's CRC stage, whose RTL the grade does not change, and not its loop.

Parser loop rebuilt (run 31)
============================

The grade's parser (``rtl/cyl_pkt_parser.sv`` under ``CYL_GRADE_6G25``) finds in its loop only the lane of the one
header that can start in a word, and selects the header's bytes, check and next state from candidates of the word;
two length tests are registered a cycle earlier. At placement the loop went from 5.57 ns to 5.08 ns (+0.579 to
+1.053 ns) for 8 registers more and 48 logic cells fewer in the parser, and ``make grade-parser-equiv`` proves its
outputs and registers equal to the block's in every cycle from reset. The parser's worst path is then its CRC stage
(+0.318 to +0.67 ns over six placements). Routed with the grade's own floorplan, whose centre channel its stronger
forwarding-stage flip-flops had widened, link setup was +0.813 ns in the flow's timing.

The block's floorplan (run 32)
==============================

That layout's abstract failed ``make grade-pin-check``: 233 pins stood up to 3.8 um from the block's, because the
floorplan sizes the centre channel from stage B's flip-flops, which the grade's synthesis takes at drive 2 for the
output budget. The grade now takes the stream channels from the block's floorplan log, and its macros and pins are
the block's exactly (the DEF's pin section and macro placements are identical, and ``make grade-pin-check``
passes). Stage B's region then holds its cells at 55% instead of 50%. In this layout the tree's offer of early
branches left DB0 in the tree (0.054 ns before the registers' mean at the slow corner), and routed link setup fell
to +0.349 ns in the flow's timing, with the parser's CRC stage worst (it took -0.154 ns at placement).

Planned bank clock (runs 33 and 34)
===================================

The banks' clock pins now take branches from the ``link_clk`` port itself, DB0 and DB1 sharing one
(``EARLY_CLOCK_MACROS`` in ``flow/cts.tcl``). A first try took the earliest buffered net of the tree instead
(``clknet_1_0_0``), whose branch to DB0 ran 575 um and arrived only 0.051 ns early at the fast corner. From the
port the branches lead by 0.204 (DB0), 0.192 (DB1, shared) and 0.268 ns (DB2) at the fast corner. The two branch
wires run up the strip west of the stack, and global routing after repair was one track over on 9 edges there with
20% of Metal2 and Metal3 kept back (run 33); with 15% it fitted (run 34), and detailed routing ended with no
violation.

================================ ================ ================ ================
figure (flow's timing, routed)   run 30           run 32           run 34
================================ ================ ================ ================
link setup, slow                 +0.786 ns        +0.349 ns        +0.925 ns
link hold, fast, 60 ps           +0.061 ns        +0.059 ns        +0.072 ns
parser worst                     +0.786 (CRC)     +0.349 (CRC)     +0.925 (CRC)
bank read worst                  +0.834           +0.390           +0.952
bank clock lead, slow            0.61 to 0.68 ns  0.05 to 0.63 ns  0.65 to 0.72 ns
pins as the block's              no               yes              yes
================================ ================ ================ ================

The worst path of each unit in run 34 (``make grade-final-unit-paths``):

=========================== ====== ==== ====== ===== ================================================================
unit                        slack  ends levels cell  worst path
=========================== ====== ==== ====== ===== ================================================================
parser                      +0.925 73   21     4.869 ``tree_state[0][15]`` to ``pk_crc_ok`` (CRC stage)
router                      +0.926 230  27     4.843 ``check_h_active[0]`` to ``sum_good``
forwarding bus, outputs     +0.943 96   2      0.873 ``stage_b[51]`` to ``fwd_out[51]``
decoder buffer              +0.952 132  0      5.455 bank 0 ``A_DOUT[18]`` to ``captured[0][18]``
forwarding bus, inputs      +0.998 96   3      0.352 ``fwd_in[36]`` to ``stage_a[36]``
packer, stream 1            +1.020 88   24     4.689 ``rd_bin[1]`` to ``mem_din_q[7]``
=========================== ====== ==== ====== ===== ================================================================

``ends`` counts the unit's ends within 0.45 ns of the clock's worst, so the six units lie close together, and no
unit is far behind the others. The router's and packers' paths have stages where latency is free, but with more than
0.9 ns of slack none was added.

Sign-off of the grade (runs 36 and 37)
======================================

The grade's whole sign-off (``signoff run signoff/cyllene_des_6g25.toml``) on the layout of run 34 passed every
check in run 36 but ``record``, which wants the grade's first row in ``runs/signoff.csv``; run 37 repeated it with
``--record`` (``runs/signoff/signoff.rst`` has the lines). The figures:

=================================== ============================== ===============================================
figure                              grade (run 36)                 block, base (run 35)
=================================== ============================== ===============================================
setup, slow, functional             +0.871 ns, parser CRC stage    +1.677 ns at 8.51 ns
setup, typical and fast             +1.319 ns, +1.498 ns           +3.363 ns, +3.586 ns
hold, fast (60 ps; block 40 ps)     +0.051 ns, ``scan_in[5]``      +0.025 ns
hold, slow and typical              +0.210 ns, +0.112 ns           +0.196 ns, +0.088 ns
setup and hold, scan shift          +24.62 ns, +0.051 ns           +24.60 ns, +0.025 ns
forwarding outputs, setup slow      +0.985 ns (``fwd_out[51]``)    \-
outputs, hold fast                  +0.150 ns (``pll_ffw_upd``)    \-
worst transition (limit 0.8 ns)     0.772 ns                       1.017 ns (limit 1.2)
clock skew, port-register skew      167 ps; 68 / 116 / 12 ps       167 ps; 80 ps
                                    (link / pix / fabric, slow)
power at the workload               77.2 mW                        64.1 mW
  clock tree                        11.1 mW                        8.7 mW
  registers                         37.3 mW                        31.4 mW
  other logic                       6.7 mW                         4.9 mW
  macros                            22.1 mW                        19.0 mW
IR drop, VDD and VSS                0.354%, 0.347%                 0.276%
cells: synthesized, logic, placed   34,910; 33,000; 44,049         34,878; 32,684; 42,932
standard-cell area                  806,218 um2                    792,588 um2
coverage, lines and branches        99.5%, 98.8%                   99.5%, 98.8%
mutants, all and control draws      27 of 30, 19 of 20             27 of 30, 19 of 20
DRC, LVS                            0 violations, clean            0 violations, clean
=================================== ============================== ===============================================

The mutant draws are the grade's own, over the grade's RTL: survivors 3, 18 and 24 of the all draw and 90 of the
control draw, the first three the block's survivors. At a release only the design's own bench counts, and it
catches 25 of 30 (83.3%), as for the block.

On the routed layout, in the flow's extraction, the banks' clock pins lead the ``link_clk`` registers' mean by 0.65
(DB0, DB1) and 0.72 ns (DB2) at the slow corner; the bank reads keep +0.95 ns, and at the fast corner the banks'
inputs keep +0.085 to +0.134 ns of hold and their read data +1.42 ns. Forwarding stage B's registers lie 72, 41 and
22 ps from the mean at the slow, typical and fast corners, and its 96 outputs keep +0.94 to +1.19 ns of setup (slow)
and +0.13 to +0.21 ns of hold (fast) (``make grade-port-report``, ``make grade-clock-report``).

Per clock, with the functional constraints and the sign-off's parasitics of run 36 (``flow/worst_report.tcl``, one
corner a session), setup and hold in ns:

============ =============== =============== ===============
clock        slow            typical         fast
============ =============== =============== ===============
``link_clk`` +0.870, +0.238  +1.281, +0.149  +1.490, +0.067
``pix_clk``  +2.903, +0.213  +4.358, +0.132  +4.683, +0.072
``hclk``     +5.626, +0.206  +7.493, +0.114  +8.532, +0.055
============ =============== =============== ===============

The release bars (``signoff run signoff/cyllene_des_6g25.toml --release``, run 38) on the same build failed on
``mutants`` alone, as the block's do: the design's own twelve runs catch 25 of 30 of the all draw (83.3%, bar 85%),
with survivors 3, 16, 18, 23 and 24, the block's five, and 19 of 20 of the control draw; every other check passed.

::

  FAIL  mutants      1 of 2 items passed, 599 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
  SIGNOFF FAIL cyllene_des_6g25 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Release 1.1 (runs 42 and 43) built the grade again from a clean checkout of ``6b21b09`` with ``make signoff``. Its
synthesized netlist, routed DEF and netlist came out the same byte for byte as run 34's, its whole sign-off gave
``SIGNOFF PASS cyllene_des_6g25: 30 passed`` with the same figures, and its release bars failed on ``mutants`` alone
as in run 38. ``make grade-mutant-traces`` on the release run's survivors found no output that differs in any of the
twelve runs (``doc/verification.rst``, Mutants).

The repaired RTL (runs 68, 76 to 78 and 80)
===========================================

The grade's layout on the RTL of ``dd075ff`` (run 68: flow setup +0.434 ns, hold +0.058 ns, no router violations)
failed its first whole sign-off (run 76) on two checks, with the other 28 passed (setup +0.404 ns, hold +0.061 ns at
60 ps, 77.79 mW)::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  FAIL  rtl          5 of 6 items passed
        fail registers: 87 of 7372 registers' next states differ from the RTL: u_pkt_parser.scan_fresh_good[0],
        u_pkt_parser.scan_fresh_good[1], u_pkt_parser.align_count[0], ...

``buffer_ports`` had left ``input185`` as ``rst_n``'s only load, and the timing-driven global placement that follows
joined the first stages of the three reset synchronizers (``RESET_B``) to the port again, ahead of the buffer, for the
reset's 6.4 ns bound. ``flow/place.tcl`` now records each input port's buffer and moves such loads back to the
buffer's output; on the grade it moved those three pins, and on the base and the derivative it moved none (their
placed DEFs are unchanged byte for byte). The rtl check found the two ``scan_fresh_good`` bits different and could
then not pair the 85 parser registers behind them, as on the derivative at release 1.2; the grade's configuration
now lists ``u_pkt_parser.scan_fresh_good`` under ``[[retimed]]`` as the derivative's does, and ``make
grade-rtl-equiv`` proves the grade's routed netlist equal to its RTL (EQUIVALENT, exit 0).

The second whole run (run 77, flow +0.428 ns / +0.057 ns) passed ``rtl`` and every check up to DRC, which was stopped
once ``electrical`` had failed on one net at the slow corner::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer3906/A 0.8146 ns (at most 0.8),
        g_stream[1].u_stream_out.u_timing._0940_/Y 0.8145 ns (at most 0.8)

The grade repaired transitions with 5% of the 0.8 ns limit in hand, on global-route estimates, and the sign-off's
slow corner takes the wires' capacitance 12% higher. The derivative's layout on the repaired RTL had the same fault
(``rebuffer1797/A`` at 0.822 ns, after a ``sg13g2_buf_1`` driving about 620 um). Both now repair with 12% in hand
(run 78); read on their own extraction scaled as the sign-off scales it, neither layout has a pin over 0.76 ns.

========================================= ======================= =======================
figure (flow, routed)                     run 77, 5% in hand      run 78, 12% in hand
========================================= ======================= =======================
setup, ``link_clk``, slow                 +0.428 ns               +0.721 ns
hold, fast, at 60 ps                      +0.057 ns               +0.058 ns
pins over 0.8 ns, slow, scaled extraction 2                       0
pins over 0.72 ns, same                   5                       0
router violations                         0                       0
========================================= ======================= =======================

The tree stage had to be removed by hand to rebuild the grade, since make does not follow a changed variable.

The whole sign-off of run 78's layout (run 80, ``signoff run signoff/cyllene_des_6g25.toml --record``, 27 minutes)
passed::

  SIGNOFF PASS cyllene_des_6g25: 30 passed; not applicable: frozen, levels, faults, record
  figures: synth_cells=35846 cell_area_um2=8.3183e+05 power_mw=77.695 setup_slack_ns=0.54419 hold_slack_ns=0.058953

Setup is +0.683 ns on data (``link_clk``, the parser's length scan) and +0.544 ns on the reset's recovery check, hold
+0.059 ns at 60 ps (``phy_data[34]`` into its port register, fast corner). The worst signal transition is 0.6998 ns
(limit 0.8), clock pins 98 ps at typical, port registers within 77 ps of their mean, IR drop 0.35% on ``VDD`` and
0.31% on ``VSS``, 33,843 logic cells, and the mutant check caught 26 of 30 and 18 of 20 (the block's survivors).
