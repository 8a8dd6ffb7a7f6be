==========================
Revision B, the ECO rounds
==========================

Revision B holds 60 ps of hold uncertainty on every clock and 0.8 ns of transition on signal nets. Every round ran
``make eco RESULTS=build/flow_s2 NUM_THREADS=4`` on the same routed base (the third whole sign-off's layout) and
was judged by ``signoff run signoff/cyllene_des_revb.toml -D base=build/flow_s2 -D layout=build/flow_s2/revision_b``,
with ``--only frozen,electrical,slack`` until the last round. Each ECO took about one minute.

Rounds
======

===== ============================================== =========== ========================================================
round change                                         edited      sign-off
===== ============================================== =========== ========================================================
1     transition margin 10%, hold margin 20 ps       0.09%       electrical fails: 4 pins over 0.8 ns at the slow corner,
                                                                 worst 0.847 ns (``rebuffer1562/A``); slack passes
2     transition margin 20%                          0.19%       frozen passes; electrical: 2 pins, 0.812 ns
3     drivers of nets over 0.68 ns on the base's     0.19%       electrical: the same 2 pins
      extraction sized up first
4     the same over 0.6 ns                           0.22%       electrical passes; slack fails: hold -0.001 ns at the
                                                                 fast corner, ``u_bank0`` ``A_DIN[17]``
5     hold margin 45 ps                              0.56%       slack passes (hold +0.014 ns); electrical fails again:
                                                                 2 pins, 0.849 ns
6     the sized-up drivers held through the hold     0.56%       frozen, electrical and slack pass
      repair
===== ============================================== =========== ========================================================

Diagnosis
=========

The sign-off's slow corner takes the extraction's capacitance 12% higher than the flow's, and the resizer judges
transitions on its own estimates of the wires rather than on the extraction it has read. The net from
``load_slew8312`` (a ``sg13g2_buf_1``) to ``rebuffer1562`` read 0.61 ns on the base's extraction; the ECO's routing
lengthened it (0.096 to 0.112 pF), and it then read 0.71 ns in the flow and 0.81 to 0.85 ns at the sign-off. The
script therefore first gives the next stronger cell of its kind to the driver of every net whose extracted transition
exceeds 0.6 ns (28 drivers, six of them flip-flops), before the repair on estimates. In round 5 the hold repair sized
that driver back down to add delay, so the stronger drivers are now held until the hold repair is done.

The hold miss of round 4 was at an SRAM data input, where the sign-off's fast corner, with lighter wires than the
flow's extraction, reads less slack than the flow. The base's own repair on extracted wires uses 45 ps for the same
reason, and the ECO now does too.

Result
======

The whole sign-off run of the last round, ``signoff run signoff/cyllene_des_revb.toml -D base=build/flow_s2
-D layout=build/flow_s2/revision_b --record`` (commit ``a2419dc``, 52 minutes, 42 of them in DRC), gave:

::

  PASS  lock, design, size, bench, placement, structure, grid, antenna, coverage, macros, equiv, crossings,
        parasitics, electrical, corners, slack, frozen, gatesim, power, routing, ir, clocks, constrained,
        exceptions, sdc, lvs, rtl, drc, goals
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF OPEN cyllene_des_revb (not signed off): 29 passed; open: mutants

``frozen`` found no change to the ports, logic, clock tree, pins, pin order or outline of the base.
``runs/signoff.csv`` holds the run's figures under the name ``cyllene_des_revb``. The sign-off counts 534 nets
rerouted, against the 139 whose wires the script destroyed, since the router also moves wires beside them.

=============================== ========================= ========================= ===============================
figure                          base, at 40 ps and 1.2 ns revision B                limit of revision B
=============================== ========================= ========================= ===============================
setup slack                     +1.677 ns                 +1.677 ns                 0, and not below the base
hold slack, fast corner         +0.025 ns at 40 ps        +0.010 ns at 60 ps        0
worst signal transition, slow   1.017 ns                  0.713 ns                  0.8 ns
cell area                       792,588 um2               793,980 um2               \-
IR drop, VDD and VSS            0.28%, 0.28%              0.28%, 0.28%              3%
power, workload                 64.1 mW                   64.1 mW                   \-
DRC, LVS                        0, clean                  0, clean                  0
=============================== ========================= ========================= ===============================

Budgets, timing and equivalence
===============================

The figures below come from the final ECO run at commit ``a0aa2c3`` (``make finish eco``, then ``make eco-worst
eco-equiv``). The clean build of commit ``11027a5`` for the fourth whole sign-off run wrote the same synthesized
netlist, the same final DEF and netlist of both revisions and the same edit list, byte for byte.
The ECO's own count, ``reports/8_eco_edits.rpt``, is written by ``eco/revision_b.tcl`` with ``flow/cell_area.tcl``. It compares every instance of the base, fill left out, with revision B by name, master and
location, and ``reports/8_eco_edit_list.rpt`` lists each edit. The hold buffers are the cells that a hold repair
names ``hold`` and every delay cell, those of the base's own repairs included, and the standard-cell area is that
of the core cells, which leaves out the SRAMs, the fill and the 19 antenna diodes (103 um2). The kit has no tap
cells. The delay cells count by their master because the base's hold repair after the tree turns 27 slew buffers
into delay cells and keeps their ``load_slew`` names (417 um2). A first count by name alone left them out and gave
0.89%, and it added the four cells that were both resized and moved twice, which gave 0.564% edited.

``make eco-worst`` times both databases on the flow's extraction with the sign-off's constraints of the functional
mode, ``constraints/func.sdc`` with ``scan_en`` held at 0, and ``constraints/revision_b.sdc`` on top for revision
B (``reports/7_finish_worst_slow.rpt`` and ``reports/8_eco_worst_slow.rpt``, with a fast-corner pair beside
them). The flow's own timing tables leave ``scan_en`` free and agree within 2 ps.

============================= =========================== =========================== =================
figure                        base                        revision B                  limit
============================= =========================== =========================== =================
instances, fill left out      42,939                      43,121                      \-
cells added, resized, moved   \-                          182, 50, 10 (none removed)  \-
edited instances              \-                          238, 0.554%                 3%
moved instances               \-                          10, 0.023%                  3%
standard-cell area            792,485 um2                 793,876 um2                 \-
hold buffers and delay cells  583 cells, 6,298 um2, 0.79% 740 cells, 7,471 um2, 0.94% 8%
setup WNS ``link_clk``, slow  +1.714 ns                   +1.714 ns                   0, not below base
setup WNS ``pix_clk``, slow   +2.637 ns                   +2.833 ns                   0, not below base
setup WNS ``hclk``, slow      +5.812 ns                   +5.812 ns                   0, not below base
hold WNS, fast                +0.060 ns at 40 ps          +0.058 ns at 60 ps          0
worst signal transition, slow 0.918 ns                    0.640 ns                    0.8 ns
worst clock transition, slow  0.153 ns                    0.153 ns                    0.5 ns
============================= =========================== =========================== =================

Four cells were both resized and moved, so 238 instances were edited. Of the ten moved cells, six kept their master (two flip-flops, three gates and a buffer) and
were shifted by the repair commands themselves, since legalization reports no displacement. The flow's transitions
are below the sign-off's, whose slow corner takes the capacitance 12% higher. The worst signal pin of the base is
``rebuffer5944/A`` and that of revision B ``g_stream[0].u_stream_out.u_timing._1077_/B1``, and the worst clock
transition is at a register clock pin of the router unit in both.

``make eco-equiv`` proves revision B's final netlist equal to the base's, the base as reference. Registers are paired
by name and compared from the first cycle, ``scan_en`` is held at 0, the scan outputs are taken off both copies,
every clock is listed, and the seven SRAMs and the antenna diodes are compared at their pins. It passed (exit code
0) in 3 s, with 7,386 register pairs, 210 outputs and 2,101 macro pins compared. A copy of revision B's netlist with
one gate changed from NAND to NOR failed as it should, with exit code 1, 48 register inputs that differ, and the
changed gate ``_2734_`` and the inverter that it drives named as the suspects:

::

  sed '43567s/sg13g2_nand2_1/sg13g2_nor2_1/' revision_b/final.v > revision_b_nand_to_nor.v
  make eco-equiv ECO_EQUIV_NETLIST=revision_b_nand_to_nor.v

Repeatability
=============

``make finish eco`` at 4 threads in an empty build folder rebuilt the synthesized netlist and the base's
``final.def`` and ``final.v`` byte for byte as in the main build, and revision B's edit list, ``final.def``,
``final.v`` and ``final.spef`` byte for byte as well. The DEF has no date line. The GDS files differ only in the
date fields of their library and cell headers. ``make eco`` on a copy of the main build's base, run again to get
its edit list, gave the same list and a ``final.def`` equal to the main build's revision B, so the edit list
changes nothing in the result.

Not checked
===========

The sign-off was not run again on this build. The signed-off layout (``build/flow_s2``) is not kept, so it was not
compared file by file with this one; its counts, hold share and cell area are the same. Thread counts other than 4
were not tried. In revision B's DEF the seven SRAMs are PLACED rather than FIXED, because the script returns every
unchanged instance to PLACED after legalization; their locations and orientations are unchanged. With ``scan_en``
free and the scan outputs kept, the same equivalence job also passed once by hand.

The ECO on the repaired base (runs 67 and 75)
=============================================

Revision B's whole run on the repaired base with its own limits file (run 67, ECO script of ``913c915``) failed
``electrical`` alone, on one net at the slow corner in both modes::

  FAIL  electrical   17 of 19 items passed, 304 s
      fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer1545/A 0.9125 ns (at most 0.8),
      load_slew8493/X 0.9086 ns (at most 0.8)

``load_slew8493`` is a ``sg13g2_dlygate4sd2_1`` of the base's hold repair. It drives about 195 um of wire to
``rebuffer1545``, which feeds data input 22 of delay-buffer banks 0 and 1. The ECO's sizing step found the net over
0.6 ns but has no stronger cell of a delay cell's kind, and its hold repair then gave the cell a
``sg13g2_dlygate4sd3_1``, whose output is as weak. The ECO judged the net on the nominal extraction, where its own
report ``8_eco_limits.rpt`` read 0.807 ns against 0.8 ns. The same extraction with the capacitance scaled by 1.12,
as the sign-off's slow corner takes it, read 0.900 ns, and the sign-off 0.9125 ns.

The ECO now reads the base's extraction scaled as the sign-off scales it (capacitance x1.12 slow, x0.88 fast) for
its sizing step, which takes drivers over 85% of the limit (0.68 ns), and for its repairs. After routing it
extracts the layout again and, while a slow-corner transition is over 95% of the limit, repairs transitions and hold
and routes the changes again, for at most two rounds. On the scaled copy the sizing step took 40 drivers, the repair
on estimates found 59 transition misses where it had found 22, and ``load_slew8493`` became a ``sg13g2_buf_1``. The
check after routing found no pin over 0.76 ns, so no round was taken. Two trials were made on the same base:

- A second transition and hold repair right after the first hold repair found no transition miss and padded 16 more
  hold buffers, so it was left out.
- The rounds after routing, with the threshold at 80% of the limit and a repair margin of 22% (a copy of the script,
  to make them run), found 6 drivers in the first round and 1 in the second, and routed clean.

=============================================== =============================== ===============================
figure                                          run 67 (ECO of ``913c915``)     run 75 (ECO of ``34a06c5``)
=============================================== =============================== ===============================
cells added, resized, moved (none removed)      169, 67, 24                     251, 92, 26
edited, percent of the base's instances         0.572%                          0.811%
hold buffers and delay cells, cell area         1.03%                           1.09%
worst signal transition, slow (sign-off)        0.9125 ns, 2 pins over 0.8      0.6954 ns (``rebuffer1580/A``)
setup slack, slow (sign-off)                    +1.766 ns                       +1.763 ns (base +1.745)
hold slack, fast, at 60 ps (sign-off)           +0.026 ns                       +0.035 ns
cell area (sign-off)                            814,901 um2                     815,538 um2
verdict                                         SIGNOFF FAIL, electrical        SIGNOFF PASS, 31 passed
=============================================== =============================== ===============================

Run 75 is ``signoff run signoff/cyllene_des_revb.toml --record`` on ``make finish eco`` of ``34a06c5`` in
``build/``, 23 minutes, of which DRC took 1,354 s::

  SIGNOFF PASS cyllene_des_revb: 31 passed; not applicable: levels, faults, record
  figures: cell_area_um2=8.1554e+05 power_mw=65.592 setup_slack_ns=1.7629 hold_slack_ns=0.034642

``frozen`` found no change to the ports, logic, clock tree, pins, pin order or outline of the base. The worst hold
is at data input 22 of decoder bank 0, the net of the diagnosis, now behind the new buffer. IR drop 0.29% on
``VDD`` and 0.26% on ``VSS``, port registers within 165 ps of their mean (``pnl_hs`` of stream 0, slow), clock
pins 97 ps at typical, power 65.59 mW at the workload. ``make eco-equiv`` proved revision B's final netlist equal to
the base's (EQUIVALENT, exit 0).

On the base of the stream-path RTL with frame starts held as runs (runs 90 and 95)
==================================================================================

``make eco`` on the base of ``6cd367e`` first stopped in its first step::

  stronger driver for the extracted transition: scan_en_buffer_0_465 sg13g2_buf_2 -> sg13g2_buf_4
  [ERROR ODB-0368] Attempt to change master of dont_touch instance scan_en_buffer_0_465

The base holds the buffers of the ``scan_en`` tree ``dont_touch``, and on this layout one of them drove a net over
85% of the 0.8 ns limit on the scaled extraction. The step now releases such a driver for the swap, holds it again
and leaves it held after the hold repair (``7ca5f71``). Its procs moved to ``flow/extracted_slew.tcl``, which the
route stage sources too (``26c04e6``), without a change to what the ECO does. The ECO then gave 45 drivers a
stronger cell, needed one round after routing and ended with no pin over 95% of the limit.

=============================================== ===============================
figure                                          runs 90 and 95 (ECO of ``0056acf``)
=============================================== ===============================
cells added, resized, moved (none removed)      220, 92, 19
edited, percent of the base's instances         0.686% of 46,372
hold buffers and delay cells, cell area         1.00%
worst signal transition, slow (sign-off)        0.7196 ns (``u_rs_decoder.u_buffer._0851_/B``)
setup slack, slow (sign-off)                    +1.991 ns (base +1.984)
hold slack, fast, at 60 ps (sign-off)           +0.046 ns (``fwd_in[76]``)
cell area (sign-off)                            849,297 um2
verdict                                         SIGNOFF PASS, 31 passed (run 95)
=============================================== ===============================

Run 95 is revision B's whole sign-off in ``make signoff`` in a clean checkout of ``0056acf``::

  SIGNOFF PASS cyllene_des_revb: 31 passed; not applicable: levels, faults, record

``frozen`` found no change to the ports, logic, clock tree, pins, pin order or outline of the base, and ``make
eco-equiv`` in the same ``make signoff`` proved the final netlist equal to the base's.
