====================================
Low-power revision: gates and layout
====================================

These runs synthesized the block's RTL with register clock gating, laid ``cyllene_des_lp`` out in the block's
frozen outline, channels and pins with revision B's limits and the derivative's spare cells, and measured each step
with the sign-off's ``power`` on the routed layout (runs 56 to 59 of ``runs/runs.rst``). Each layout is
``make lp-finish`` on 4 threads, which took 5 to 6 minutes from the synthesized netlist to GDS.

.. image:: layout.png
   :width: 560
   :alt: routed layout of cyllene_des_lp, run 98

What synthesis takes as an enable
=================================

The first gated synthesis (``make lp-synth``, at least four bits an enable, the list of
``constraints/ungated_registers.txt``) inferred 14 gates for 77 bits on the whole block::

    Note: [SEQ-011] module cyllene_des: 14 clock gates for 77 bits, of which 63 keep a multiplexer; no gate
    for 0 bits in small sets and 0 with a late or untimed enable

Small test designs showed the cause. Synthesis infers a gate only for an enable whose source registers have a
reset that it counts as timed to their clock. Every register of the block is reset through the test bypass of its
domain's synchronizer, ``rst_sync_n = test_mode ? rst_n : stage2``, and ``rst_n`` has no clock (a delay limit and a
hold false path). Timing ``rst_n`` as an input of one clock gave gates in that domain alone (``link_clk`` 767 bits,
``hclk`` 863); input delays on all three clocks, false paths or multicycles between them through ``rst_n``, a
disabled ``rst_n`` arc and the reset options of synthesis gave none. Run 56 is the layout of the ``hclk``-only
netlist, 161 inferred gates: 63.04 mW at the workload, 1.08 mW under revision B, registers 1.83 mW lower and the
clock tree and logic 0.39 and 0.36 mW higher.

Two settings of the gated synthesis alone then gave gates in all three domains: the reset synchronizer read as a
cell whose output changes on its clock (``tools/cyl_rst_sync_slow.lib``; its own netlist goes in afterwards), and
the three clocks read as asynchronous groups in place of the crossing limits, since synthesis also infers no gate
for a register at either end of a delay limit between clocks::

    Note: [SEQ-011] module cyllene_des: 541 clock gates for 3032 bits, of which 0 keep a multiplexer; no gate
    for 30 bits in small sets and 0 with a late or untimed enable
    Note: [FLOW-040] 30065 cells, 7370 of them registers, area 1344414.7; the clock of 8.51 ns is met with
    0.007 ns to spare, by an estimate of the layout

Layout and sign-off read ``constraints/crossings.sdc`` as before, and the sign-off's ``crossings`` check passes on
the result. No inferred gate takes its clock from another gate, and no port register, synchronizer, forwarding stage
or register behind the block's ten gates has one. ``make lp-rtl-equiv`` proves the routed netlist equal to the RTL
with the hints of the gates (EQUIVALENT, 28 s), and ``make lp-rtl-equiv-fault`` ends NOT-EQUIVALENT on two swapped
read-data bits.

Steps and their gain
====================

Each row is the sign-off's ``power`` over the whole workload on a routed layout (``--only power``, each with its own
``--out``); setup is the worst at the slow corner and hold the worst at the fast corner from the flow's final
report, area the standard-cell area.

========================= ===== ===== ===== ====== ===== ====== ====== ======= ====== ====
step (run)                total clock regs  logic  macro setup  hold   area    gates  hold
                          mW    mW    mW    mW     mW    ns     ns     um2            %
========================= ===== ===== ===== ====== ===== ====== ====== ======= ====== ====
revision B (41)           64.12 8.71  31.41 4.99   19.01 +1.677 +0.010 793,980 10     0.94
gates, ``hclk`` only (56) 63.04 9.11  29.59 5.34   19.00 +1.919 +0.056 \-      171    \-
gates, all domains (57)   56.06 9.52  22.17 5.37   19.01 +1.846 +0.061 781,306 551    0.98
sizing recovery (58)      55.96 9.53  22.15 5.27   19.01 +1.053 +0.053 777,646 551    0.98
========================= ===== ===== ===== ====== ===== ====== ====== ======= ====== ====

Revision B's setup and hold are the sign-off's; run 56's too (its layout was not kept). The steps of the
specification's estimate fall as follows.

- Register gating and the tree for the gates (steps 1 and 3, run 57): 8.06 mW. Registers give 9.24 mW, the clock
  tree costs 0.81 mW (the 541 gates' own clock pins, 119 buffers behind them and the deeper balanced tree), and
  logic 0.38 mW, of which 0.35 mW is in the forwarding stages' buffers (``u_fwd_pipe`` 1.20 to 1.55 mW) and the
  rest spread over the units; the spare cells draw nothing at the workload. The estimate from the breakdown was
  6.7 to 7.7 mW for the whole job.
- The test enable (step 2): no power in the functional mode.
- SRAM enables (step 4): none cut (``sram_accesses.rst``).
- Sizing recovery (step 5, run 58): 0.10 mW, 1,446 cells resized in two passes (``flow/recover_power.tcl``); the
  second pass gained under 0.05% and ended the stage. It leaves +1.00 ns of setup at the slow corner by the
  sign-off and held every limit.

Over the steady-state window, first displayed frame to last link word (18.77 to 132.76 us), the revision draws
59.03 mW against revision B's 67.12 mW (``make lp-window-power``; ``breakdown_lp_window.rst``,
``breakdown_revb_window.rst``). The energy saved is 1,123 nJ over the whole run and 923 nJ inside the window, so
18% of the saving falls outside it, in 17% of the run.

Where the revision's power goes (run 58, ``breakdown_lp.rst``): the AHB slave fell from 3.42 to 0.40 mW, the
configuration captures from 1.75 to 0.14 mW, the counter snapshots from 1.62 to 0.15 mW and the router from 4.89 to
3.72 mW. The enabled registers left without a gate hold 0.47 mW of clock-pin power while their enables are inactive.
What remains is clocked every cycle by its function: the forwarding stages, the parser's and decoder's pipeline
registers and the streams behind their own gates, and the macros' accesses.

The enable paths to the gates, which the tree reaches ahead of their registers, were first timed at placement with
ideal clocks (``make lp-placed-timing``, ``4_3_place_timing_slow_gates.rpt``): the worst is +2.13 ns on
``link_clk`` (the parser's gates), +4.10 ns on ``pix_clk`` and +8.21 ns on ``hclk`` (the AHB slave's gates, from
``ahb_hwdata`` within its 9.0 ns budget), and the setup of every clock at placement was +1.398, +2.466 and
+5.419 ns.

Clock tree
==========

The tree is the block's (``flow/cts.tcl``: leaves of at most eight, a skew bound of 150 ps). Synthesis bounds the
bits behind a gate by its drive, 3 to 6 flip-flops (337 gates of 6, 195 of 5, 8 of 4, 1 of 3); the tree builder put a
buffer behind 119 gates, and the rest drive their flip-flops directly. ``make lp-clock-report`` on the routed
layout:

========== ============= ============== ============= =========================== ============
clock      insertion ns  register       behind gates  port registers from mean    worst slew
           slow/typ/fast spread ps      vs free, typ  ps, slow                    ps, typ
========== ============= ============== ============= =========================== ============
link_clk   1.540 / 0.987 213 / 136 / 98 -14 ps        stage A 17, stage B 66,     135
           / 0.659                                    PHY 28
pix_clk    1.341 / 0.865 164 / 108 / 79 +29 ps        panels 106, PLL word 84     123
           / 0.579
hclk       1.155 / 0.738 105 / 68 / 43  +27 ps        AHB in 56, out 45           127
           / 0.491
========== ============= ============== ============= =========================== ============

A gate stands a median 34 um from the farthest register it clocks (90% within 57 um, at most 216 um). The
insertion is 0.4 to 0.5 ns longer than the block's (``link_clk`` 1.040 ns slow), since the free branches are
balanced to the gated ones, which pass a gate and often a buffer; the chip top reads it from the revision's own
timing models. The sign-off's ``clocks`` check passed on run 58 (clock-pin slew at most 150 ps at typical, port
registers within their bound of the mean at every corner).

Checks on the layout
====================

``make lp-layout`` passed on run 58: views, the scan shift test through all eight chains (828 to 1,012 flops), the
four-state reset check on the RTL and on the placed netlist, the spare-cell check (30 groups, 450 cells), the
test-enable check (551 gates on the ``scan_en`` tree, 4 to 6 buffers and inverter pairs from the port), the pin check
against the base's abstract and the base's netlist digest. ``make lp-gate-enable-fault`` and ``make lp-pin-fault``
fail as they should. The floorplan check holds the die to the block's frozen outline and states the starting
utilization, 50.33% against the block netlist's 52.01% (``make lp-check-floorplan``). ``make lp-integration-check``
agrees with flat timing on every port, within 34 ps (``pnl0_de``, slow) in the functional mode and 32 ps
(``scan_out[5]``) in scan shift. ``make lp-extra-bench`` runs the extra bench's gate checkers on the gated netlist:
the block's ten gates found, the 541 inferred ones checked, and ``make lp-extra-bench-fault`` fails naming a gate
whose output follows its clock.

At the first route the sign-off's ``electrical`` found two nets over 0.8 ns at the slow corner (0.848 ns at
``rebuffer1891/A``) on the ``hclk``-only layout, whose heavier extraction the flow's repair margin of 5% did not
cover; the sizing recovery stage repairs transitions on the sign-off's corner parasitics, and runs 57 and 58 passed.

Whole sign-off (run 59)
=======================

``signoff run signoff/cyllene_des_lp.toml --record`` on run 58 (from the repository's root, its own ``--out``) took
47 minutes, DRC 2,789 s of them::

    PASS  rtl          7 of 7 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 2789 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_link_gbps=4.7004 synth_cells=30067 die_area_um2=2.4564e+06 core_area_um2=2.4077e+06
    cell_area_um2=7.7777e+05 wire_length_um=2.4558e+06 power_mw=55.956 period_ns=8.51 setup_slack_ns=1.0014
    hold_slack_ns=0.041238 timed_endpoints=46131 exceptions=38 excepted_endpoints=18094 max_delays_ns=58.51
    SIGNOFF PASS cyllene_des_lp: 30 passed; not applicable: frozen, levels, faults, record

Per clock, from the sign-off's functional-mode timing reports (setup / hold, ns, hold with 60 ps of uncertainty):

============ ================= ================= =================
clock        slow              typical           fast
============ ================= ================= =================
``link_clk`` +1.001 / +0.175   +3.368 / +0.100   +3.586 / +0.041
``pix_clk``  +2.411 / +0.116   +4.425 / +0.103   +4.727 / +0.069
``hclk``     +5.102 / +0.284   +7.216 / +0.153   +8.404 / +0.073
============ ================= ================= =================

The worst setup path at the slow corner runs in the parser, from ``header_index[0]`` to ``body_left[1]``
(+1.001 ns), and the worst hold at the fast corner from stream 0's packer (``mem_din_q[1]``) into its line-buffer
macro (+0.041 ns). Setup is +1.001 ns at the slow corner (+3.368 typical, +3.586 fast), hold +0.116, +0.100 and +0.041 ns with 60 ps
of uncertainty, and scan shift +24.10 ns and +0.041 ns. The sign-off's clock skew is 243 ps (the block's 167), port
skew 97 ps, clock-pin slew 131 ps at typical; IR drop 0.26% on ``VDD`` (3.07 mV) and 0.24% on ``VSS``; wire length
2,455,845 um. The ``rtl`` check paired every register without a ``[[retimed]]`` entry of the revision's own, and
``equiv`` and ``crossings`` passed on the gated netlist. Coverage is 99.5% of lines and 98.8% of branches, and the
mutants 27 of 30 and 19 of 20 with the extra bench (survivors 3, 18 and 24, control 91), 25 of 30 by the design's
own bench as for the block. The mutants' proofs still run under a 20 s CPU limit (75 of the 78 command files), as
``signoff/pending`` lists under ``mutant-proofs``. The run wrote the revision's first row of ``runs/signoff.csv``.

Layout of the repaired stream path (runs 70 to 73)
===================================================

The stream-path repair of ``dd075ff`` changes the revision's RTL as the block's, and its gated synthesis gives
31,023 cells (the block's 35,738). The first layout on it (run 70) stopped at global routing after repair, with 18
gcell edges one track over their adjusted capacity in one column, x 7.2 to 14.4 um and y 943 to 1,073 um::

    [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
    violation type: Vertical congestion
        comment: capacity:24 usage:25 congestion:1
        bbox = (7.2000, 943.2000) - (14.4000, 950.4000) on Layer -

That column is the strip west of the delay-buffer stack, which holds no rows and carries the wires round the stack,
here among them a net of the decoder's buffer and nets of buffers that repair added. Its vertical capacity is
Metal2 and Metal4, 15 tracks each in a 7.2 um gcell, less the 15% kept for pin access on Metal2 and Metal3 and the
15% kept on Metal4 and Metal5: 24 tracks for 25 wires.

Two tries kept the pin reserve off the strip, which has no pins. With the reserve on Metal2 and Metal3 given as
region adjustments over the rows alone (run 71), the strip took more wires and global routing stopped before repair
at the strip's east edge, where the stack blocks Metal1 to Metal4: two horizontal edges at x 36.0 to 43.2 um
(capacity 16, usage 19 and 18). With the region adjustments on Metal2 alone (run 72) it stopped at the same column,
two vertical edges at y 1,072.8 to 1,087.2 um (capacity 10, usage 11). Both show the strip's own capacity at its
limit, so the region adjustments went, and ``flow/global_route.tcl`` is as before.

Run 73 keeps 10% of Metal2 and Metal3 for pin access in this revision (``GRT_PIN_RESERVE``), which gives the
strip's column 26 vertical tracks. Global routing fits after repair, detailed routing ends with 0 violations, and
the flow's figures after sizing recovery are, setup / hold in ns at the slow and fast corners with 60 ps of hold
uncertainty on the flow's extraction: ``link_clk`` +1.466 / +0.065, ``pix_clk`` +1.794 / +0.083, ``hclk``
+5.749 / +0.068. Pin access over the rows held with the smaller reserve (no router violation).

A layout built with the derivative's density (run 82)
=====================================================

On a new machine with an empty build folder, ``make lp-layout`` gave a layout that differed from run 73's from
global placement on: after sizing recovery ``link_clk`` +1.264 / +0.054 ns, ``pix_clk`` +1.862 / +0.053 ns and
``hclk`` +4.999 / +0.073 ns (setup / hold), against run 73's +1.466 / +0.065, +1.794 / +0.083 and +5.749 / +0.068,
and 2.22 m of wire against 2.50 m. Its global placement log reads a target density of 0.72, the derivative's, where
the revision takes the block's 0.60: the make was started from a shell that had exported ``PLACE_DENSITY=0.72`` for
a placement probe of the derivative, and the flow takes its settings with ``?=``, so the caller's environment set
it. Its whole sign-off (run 82) passed (56.01 mW, setup +1.358 ns, hold +0.047 ns), but make does not build that
layout, and its views, committed for a while, went back to those of run 73's layout.

``make signoff`` in a clean checkout of ``9fb007f`` (run 87) built run 73's layout again, whose views equal those
committed at ``ca99abe``. Its whole sign-off passed every check but ``rebuilt``, which compared them with the views
of run 82's layout, committed at that time; with the views of ``ca99abe`` committed again, ``signoff run
signoff/cyllene_des_lp.toml --only rebuilt`` on the same build passed (7 of 7). Its figures equal run 74's: setup
+1.006 ns (reset recovery; +1.374 ns on data), hold +0.052 ns at 60 ps, 55.85 mW at the workload (clock tree 8.97,
registers 22.51, logic 5.36, macros 19.01), worst signal transition 0.747 ns, clock pins 126 ps at typical, IR drop
0.24% on ``VDD``.
