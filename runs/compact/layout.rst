================================
Compact derivative: the layout
================================

These runs made the layout of ``cyllene_des_compact`` in the frozen outline of shape (a) (``trials.rst``) and signed
it off (runs 46 to 49 of ``runs/runs.rst``): ``make compact-finish`` from the base's synthesized netlist, which
``make compact-base-netlist-check`` finds equal to release 1.0.1's (sha256 ``75b1436b...``), on 4 threads.

.. image:: layout.png
   :width: 560
   :alt: routed layout of cyllene_des_compact, run 97

First route (run 46)
====================

Placement, the clock tree and repair went as at the trial: after the tree, setup +1.899 ns and hold +0.079 ns at the
slow corner, +0.026 ns at the fast corner. Global routing with the block's 30% of Metal2 and Metal3 kept for pin
access then ended over capacity after repair, and the stage stopped before detailed routing::

    [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
    Error: global_route.tcl, 61 global route after repair: 18 gcell edges over capacity

Every edge over capacity was vertical, in the strip west of the delay-buffer stack (x = 0 to 14 um, y = 943 to 1,022
um), with 20 to 22 tracks of capacity and one more in use. The nets there are the clock branches and the wires that
wrap round the stack, as in the grade's run 33, and the derivative's denser west region puts more of them round its
west side. The cause is the capacity kept back for pin access in a strip that has no cells and so no pins.

Fix: 15% of Metal2 and Metal3 kept, the grade's setting for the same strip (``GRT_PIN_RESERVE`` in the Makefile's
``COMPACT_VARS``). The strip is not widened, since that would move the stack and the west pins that face it.

Routed layout (run 47)
======================

With 15% kept, global routing after repair had no gcell edge over capacity (usage Metal2 18.13%, Metal3 25.98%,
Metal4 26.05%, Metal5 21.10%), and detailed routing ended with no violation and no antenna violation. The flow's
own figures on its extraction:

==================== ================= ================= ================= =================
clock                setup slow        hold slow         setup fast        hold fast
==================== ================= ================= ================= =================
``link_clk``         +1.986 ns         +0.159 ns         +3.602 ns         +0.061 ns
``pix_clk``          +2.926 ns         +0.163 ns         +4.598 ns         +0.070 ns
``hclk``             +6.200 ns         +0.309 ns         +8.688 ns         +0.090 ns
==================== ================= ================= ================= =================

Hold repair added 602 hold buffers, 0.96% of the standard-cell area (``make compact-eco-estimate``, whose
``flow/cell_area.tcl`` counts hold buffers and delay cells), against 8% allowed; no endpoint is under 20 ps of hold
at 60 ps and no net over 0.8 ns. ``make compact-layout`` then passed the scan shift test (8 chains of 828 to 1,012
flops, 6,456 shifts each), the four-state reset check on the RTL and on the placed netlist with its spare cells, the
spare-cell check and the netlist digest check; ``make compact-check-floorplan`` passed (70.21% at the start of
placement, 30 spare flip-flops on no chain), and ``make compact-integration-check`` passed in both modes: the
functional models agree with flat timing within 27 ps (``pnl0_hs``, slow corner) and the shift models within 23 ps.

Whole sign-off (runs 48 and 49)
===============================

``signoff run signoff/cyllene_des_compact.toml`` on run 47 passed 29 checks, DRC (2,273 s) and LVS with the spare
cells among them, and failed two::

    FAIL  rtl          5 of 6 items passed, 1284 s
          fail registers: 87 of 7219 registers' next states differ from the RTL: u_pkt_parser.scan_fresh_good[0], ...
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for cyllene_des_compact: run once with --record, and commit it

``record`` needs the level's first row in ``runs/signoff.csv``, which a run with ``--record`` writes, as for the
grade's first whole run. A run of the checks that give the main figures (``--record --only bench,size,placement,
power,slack,constrained,exceptions,sdc,routing,goals,record``) wrote it.

The rtl check, run again alone on the same layout, failed in the same way (746 s), and so did a copy of the layout
with the 450 spare cells taken out, so the spare cells are not its cause. The same check passed on the base's routed
netlist of the same synthesized netlist in this session (7 of 7, 584 s), the whole run's ``equiv`` check proved the
derivative's routed netlist equal to that synthesized netlist, and ``make compact-rtl-equiv`` proved it equal to
the RTL. The first two registers reported, ``u_pkt_parser.scan_fresh_good[0]`` and ``[1]``, are loaded straight
from ``word_fresh_good``, one of the parser registers that the block's ``[[retimed]]`` list already rests on the
check's random runs, because synthesis merged the registers in front of them. Once these two did not compare, the
check read the RTL a second way and could not pair 85 more parser and counter registers, whose names that reading
changes.

Fix: the derivative's configuration lists ``u_pkt_parser.scan_fresh_good`` under ``[[retimed]]`` with that reason.
The rtl check then passed on run 47 (run 49, 7 of 7 in 761 s), with the same 56 compare points resting on 20,000
random cycles as the base's, and ``make compact-rtl-equiv`` stands beside it.

================================== ================================ ================================
figure                             derivative (run 48)              block, base (run 40)
================================== ================================ ================================
die                                1,688.16 x 1,243.62 um           1,975.20 x 1,243.62 um
die area                           2,099,430 um2 (cap 2,100,000)    2,456,398 um2
utilization, start (ringed)        70.21%                           52.08%
utilization, placed (ringed)       73.63%                           54.17%
utilization, routed (ringed)       77.01%                           56.79%
cells and macros over the core     72.33%, 74.07%, 75.78%           61.47%, 62.72%, 64.24%
(start, placed, sign-off)
setup, slow / typ / fast           +1.960 / +3.411 / +3.614 ns      +1.677 / +3.363 / +3.586 ns
hold, slow / typ / fast            +0.177 / +0.098 / +0.044 ns      +0.196 / +0.088 / +0.025 ns
                                   (60 ps uncertainty)              (40 ps)
setup and hold, scan shift         +25.06 ns, +0.044 ns             +24.60 ns, +0.025 ns
worst transition (flow's           0.710 ns (limit 0.8), clock      1.017 ns (limit 1.2), clock
extraction, slow)                  0.158 ns                         99 ps (typical)
clock skew (sign-off)              182 ps                           167 ps
port registers from the mean       93 ps (sign-off ``port_skew``)   80 ps
wire length                        2,319,435 um                     2,490,358 um
power at the workload              64.49 mW                         64.06 mW
  clock tree                       9.15 mW                          8.71 mW
  registers                        31.31 mW                         31.42 mW
  other logic                      5.02 mW                          4.92 mW
  macros                           19.01 mW                         19.01 mW
IR drop, VDD and VSS               0.31%, 0.23% (3.70, 2.77 mV)     0.28%, 0.28%
standard-cell area                 803,242 um2                      792,588 um2
DRC, LVS                           0 violations, clean              0 violations, clean
coverage, lines and branches       99.5%, 98.8%                     99.5%, 98.8%
mutants, all and control draws     27 of 30, 19 of 20               27 of 30, 19 of 20
================================== ================================ ================================

Per clock, on the flow's extraction scaled as the sign-off's corners are (``flow/worst_report.tcl`` with the views'
SPEF of each corner and ``constraints/func_compact.sdc``):

============ ================= ================= =================
clock        slow              typical           fast
============ ================= ================= =================
``link_clk`` +1.893 / +0.183   +3.406 / +0.106   +3.615 / +0.055
``pix_clk``  +2.932 / +0.190   +4.275 / +0.113   +4.644 / +0.060
``hclk``     +6.043 / +0.313   +7.781 / +0.176   +8.749 / +0.085
============ ================= ================= =================

Each cell is setup / hold in ns. Clock insertion from ``make compact-clock-report`` (mean of each clock's registers,
slow / typical / fast): ``link_clk`` 1.080 / 0.693 / 0.462 ns with a spread of 152 / 103 / 79 ps, ``pix_clk`` 1.212 /
0.775 / 0.519 ns, ``hclk`` 0.688 / 0.440 / 0.297 ns. Forwarding stage A lies within 60 ps of the ``link_clk`` mean
and stage B within 35 ps at the slow corner, against 500 ps allowed; the port registers lie within 103 ps of their
clock's mean (panel outputs, slow corner). The shorter wires save 6.9% of wire length and give 0.28 ns more setup
than the block; the denser rows cost hold margin, which repair restored with 0.96% of the area in hold buffers. The
clock tree takes 0.44 mW more for its longer branches into a denser region, and the IR drop on ``VDD`` rises with the
current per strap.

The repaired RTL (runs 69, 78 and 79)
=====================================

The derivative was laid out again from the base's netlist of ``dd075ff`` (run 69, restitched after the scan stitcher
learned to pass through inverters: flow setup +1.693 ns, hold +0.071 ns). Its extraction, scaled as the sign-off's
slow corner takes it, read one net over the 0.8 ns limit (``rebuffer1797/A`` 0.822 ns, driven by a ``sg13g2_buf_1``
over about 620 um), because the flow repaired transitions with 5% of the limit in hand on global-route estimates.
With 12% in hand (run 78, the same change as the grade's) no pin is over 0.76 ns on that reading; flow setup +1.639
ns, hold +0.065 ns, no router violations, the spare-cell, scan shift and four-state checks pass, ``make
compact-rtl-equiv`` proves the routed netlist equal to the RTL, and the chip-top check of its views passes.

Its whole sign-off (run 79, ``signoff run signoff/cyllene_des_compact.toml --record``, 18 minutes) passed::

  SIGNOFF PASS cyllene_des_compact: 30 passed; not applicable: frozen, levels, faults, record
  figures: cell_area_um2=8.2091e+05 wire_length_um=2.3443e+06 power_mw=65.665 setup_slack_ns=1.5481 hold_slack_ns=0.047656

Setup +1.548 ns (an SRAM read of delay-buffer bank 2), hold +0.048 ns at 60 ps (a byte mask of stream 1's line
buffer), worst signal transition 0.7607 ns (limit 0.8), clock pins 99 ps at typical, port registers within 108 ps of
their mean, IR drop 0.28% on ``VDD`` and 0.24% on ``VSS``, and the mutant check caught 26 of 30 and 18 of 20.
