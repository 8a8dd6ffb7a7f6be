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
``runs/signoff.csv`` holds the run's figures under the name ``cyllene_des_revb``.

=============================== ========================= ========================= ===============================
figure                          base, at 40 ps and 1.2 ns revision B                limit of revision B
=============================== ========================= ========================= ===============================
setup slack                     +1.677 ns                 +1.677 ns                 0, and not below the base
hold slack, fast corner         +0.025 ns at 40 ps        +0.010 ns at 60 ps        0
worst signal transition, slow   1.017 ns                  0.713 ns                  0.8 ns
cells added, resized, moved     \-                        182, 50, 10               \-
edited, share of instances      \-                        0.56% of 42,939           3%
cells removed                   \-                        0                         0
hold buffers, share of area     0.74%                     0.89%                     8%
cell area                       792,588 um2               793,980 um2               \-
IR drop, VDD and VSS            0.28%, 0.28%              0.28%, 0.28%              3%
power, workload                 64.1 mW                   64.1 mW                   \-
DRC, LVS                        0, clean                  0, clean                  0
=============================== ========================= ========================= ===============================

The hold buffer share is the flow's count of the repair's buffers (``reports/8_eco_edits.rpt``); the sign-off counts
534 nets rerouted, against the 139 whose wires the script destroyed, since the router also moves wires beside them.
