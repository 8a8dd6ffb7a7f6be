==============================
Line-buffer write clock branch
==============================

The worst hold path of the base at the sign-off (third whole run) is the write data of stream 1's line buffer,
``g_stream[1].u_packer.mem_din_q[23]`` to ``g_stream[1].u_lb_lo`` ``A_DIN[23]``, with +0.025 ns at the fast
corner. These runs asked whether the ``A_CLK`` branch of the line buffers can be brought to the mean arrival of the
``link_clk`` registers in the clock-tree stage, and what that gives.

What the tree does
==================

The macros' ``A_CLK`` pins take the ungated ``link_clk``. Only the launching registers sit behind the packer's
clock gate, whose branch reaches them near the register mean. The sign-off's path (``timing/func/fast_1p32V_m40C``)
shows the capture clock 44 ps after the launch clock:

::

  launch   clkbuf_leaf_0_link_clk/X                        0.1937
           g_stream[1].u_packer.u_clkgate.u_cell/GCLK      0.2872
           g_stream[1].u_packer.mem_din_q[23]$_DFF_PP0_/CLK 0.4833
  capture  clkbuf_3_7_0_link_clk/X                         0.3080
           clkbuf_6_54__f_link_clk/X        fanout 7      0.4120
           clkbuf_leaf_357_link_clk/X       fanout 1      0.5273
           g_stream[1].u_lb_lo.u_macro/A_CLK               0.5274
           library hold time                               0.3745
           slack (MET)                                     0.0247

The tree builder gives each macro clock pin a leaf buffer of its own next to the pin. Stream 1's two leaves
(``clkbuf_leaf_357`` and ``363``, at x = 1612 um) are fed from ``clkbuf_6_54__f``, a ``sg13g2_buf_8`` at x = 1869 um
whose other five loads are the leaves of the forwarding stage B registers at the east edge. The branch runs about
480 um east from ``clkbuf_3_7_0`` (x = 1391 um) and 530 um back west and south to the pins, behind a heavily loaded
buffer. The SRAM branch search in ``flow/cts.tcl`` does not take these pins, since it only looks at nets that
reach their driver 0.3 ns before the register mean. ``5_cts.log`` reports the two pins 28 and 29 ps after the mean.
Stream 0's pins hang from ``clkbuf_6_52__f`` and land about 20 ps before it.

The line buffers' A ports only write (``a_dout`` is open), so an earlier ``A_CLK`` gives their inputs hold slack and
costs write setup, which has about 5.9 ns to spare. The read paths that bind setup start at the B ports on
``pix_clk`` and the decoder banks, which these runs leave alone.

The change
==========

After the SRAM branches, ``flow/cts.tcl`` checks every macro clock pin that stays in the tree. Where such a pin
arrives after the register mean and its leaf buffer drives only that pin, the leaf is fed from the net one level
up, if that net has fewer than eight loads. The result is measured on estimated wires. The leaf is kept there if the
pin arrives earlier, but no more than the branches' 0.2 ns lead before the mean.

1. Attempt 1 left the leaf next to the pin, so that ``clkbuf_3_7_0`` drove two more wires of about 580 um. Both
   pins came 49 ps earlier, but every other sink under ``clkbuf_3_7_0`` came later. At the fast corner the stage B
   registers moved by 21 ps and stream 0's ``A_CLK`` by 9 ps, and port skew rose from 80 to 110 ps.
2. Attempt 2 also moves the leaf next to the driver of the upper net, so that the leaf drives the long wire and the
   upper net gains only one short load. On estimated wires the pins moved from 31 and 28 ps after the mean to
   21 ps after and 2 ps before it (``5_cts.log``). On the routed wires they gained about 90 ps, and the other sinks
   kept their arrival.

Both were rebuilt with ``make finish NUM_THREADS=4`` from the base's placement, which is unchanged. The same rebuild
with the committed scripts wrote a ``final.def`` identical to the base's, so the differences below come from the
change. The router left 0 violations in both.

Results
=======

All figures are from ``signoff run signoff/cyllene_des.toml --only slack,clocks,electrical -D layout=FOLDER``,
and all three runs passed the three checks. The base is ``build/signoff/slack_base``, attempt 1 (layout in
``build/flow_attempt1``) is ``build/signoff/slack_attempt1``, and attempt 2 (``build/flow``) is
``build/signoff/slack``. Arrivals are from ``flow/clock_report.tcl`` on the flow's extraction of ``7_finish.odb``.
Hold buffers were counted on ``7_finish.odb`` by following each one to the endpoint it delays.

======================================== ======================== ======================== ========================
figure                                   base                     attempt 1                attempt 2
======================================== ======================== ======================== ========================
stream 1 ``A_CLK`` lead, fast / slow     -0.013 / +0.010 ns       +0.037 / +0.177 ns       +0.079 / +0.196 ns
hold, fast, worst                        +0.025 ns                +0.048 ns                +0.049 ns
worst hold endpoint                      stream 1 lo ``A_DIN``    PHY input register       stream 0 hi ``A_ADDR``
hold, fast, stream 1 A inputs lo / hi    +0.025 / +0.061 ns       +0.068 / +0.082 ns       +0.111 / +0.126 ns
hold, fast, endpoints under 50 / 65 ps   1 / 8                    5 / 14                   1 / 9
hold, typical / slow                     +0.088 / +0.196 ns       +0.080 / +0.125 ns       +0.114 / +0.191 ns
setup, slow, worst                       +1.677 ns, parser        +1.796 ns, parser        +1.762 ns, router
setup, line-buffer reads (B port)        +2.981 ns                +2.996 ns                +2.982 ns
setup, decoder bank reads                +2.231 ns                +2.199 ns                +2.198 ns
setup, stream 1 writes (A port)          +5.861 ns                +5.656 ns                +5.880 ns
output setup, ``fwd_out``                +2.981 ns                +2.870 ns                +3.064 ns
clock skew, port skew                    167 ps, 80 ps            207 ps, 110 ps           164 ps, 67 ps
clock slew at typical                    99.2 ps                  98.2 ps                  98.8 ps
hold buffers, area                       556, 5,881 um2           447, 5,128 um2           434, 5,167 um2
of which stream 1 A inputs               108                      129                      102
of which stage A and PHY inputs          145                      0                        9
======================================== ======================== ======================== ========================

Attempt 2 keeps the earlier arrival without moving any other sink. The line buffers' write inputs then leave the
list of the worst hold paths. The worst is now one of nine endpoints under 65 ps, most of them SRAM inputs, at the
level that the hold repair's 45 ps margin on the flow's own extraction leaves at the sign-off. The hold buffers fall
by 122, but only six of them were on stream 1's inputs. The forwarding stage A and PHY inputs have 136 fewer, since
the base's repair on the routes happened to add them there, so the count follows the repair's choices more than
the clock. The leaf that drives the long wire gives the pins a slower edge, 149 ps at the slow corner against 68 ps
before, within the 0.5 ns limit on clock nets.

Revision B
==========

``make eco`` on attempt 2's layout, judged by ``signoff run signoff/cyllene_des_revb.toml --only
frozen,electrical,slack -D base=FOLDER -D layout=FOLDER/revision_b``, passed frozen, electrical and slack, with
edits to 0.51% of instances (the base's ECO: 0.55%) and hold buffers at 0.78% of standard-cell area (0.94%).
The same command on the base's revision B (``build/signoff/revb_slack_base``) and on the new one
(``build/signoff/revb_slack``):

=================================== ========================================= =========================================
figure                              revision B on the base                    revision B on attempt 2
=================================== ========================================= =========================================
hold, fast, worst                   +0.010 ns, ``u_bank0`` ``A_DIN[17]``      +0.003 ns, ``u_bank0`` ``A_DIN[17]``
hold, stream 1 A inputs lo / hi     +0.075 / +0.073 ns                        +0.104 / +0.104 ns
endpoints under 20 / 50 ps          2 / 5                                     2 / 7
setup, slow                         +1.677 ns                                 +1.762 ns
=================================== ========================================= =========================================

Revision B's worst hold is not on the line buffer. It is a decoder bank input whose wire the ECO buffers for the
0.8 ns transition limit (``load_slew10456`` in the new layout). The input had +0.237 ns before the ECO and
+0.003 ns after it, against +0.114 and +0.010 ns in the base. The ECO's own timing read +0.052 ns as the worst
``link_clk`` hold at the fast corner, so its repair saw no miss there. In the base's revision B, the line-buffer
path was already at +0.120 ns.

Conclusion
==========

The branch can be balanced in the clock-tree stage. Feeding each late macro leaf from one level higher, with the
leaf moved next to its new driver, brings stream 1's ``A_CLK`` pins from 13 ps after the ``link_clk`` register mean
to 78 ps before it at the fast corner, with the other sinks unchanged. For the base, the worst hold goes from +0.025
to +0.049 ns, setup loses nothing, and skew and port skew stay at the base's figures or below. It does not help
revision B. There the worst hold is set by the ECO's own transition and hold repair at a decoder bank input, and on
the new base that input read +0.003 ns against +0.010 ns.

Adopting it means committing the change to ``flow/cts.tcl``, rebuilding the base from the tree (about four minutes
from the kept placement), running the base's whole sign-off again (about an hour), and then redoing revision B,
since it is an ECO on the base: ``make eco``, its whole sign-off (about 50 minutes), and possibly another look at
its hold margin, which came out lower here. The figures in ``runs/runs.rst``, ``runs/signoff.csv`` and the README
and the hand-off views of both revisions would follow. The change is worth taking when the base is rebuilt for
another reason. It does not pay for a rebuild of both revisions on its own, so ``flow/cts.tcl`` is left as it was and the
signed-off base keeps its tree.

Not checked
===========

Only the slack, clocks and electrical checks ran on the new layouts, with frozen for revision B. Routing, antennas,
DRC, LVS, IR drop and the rest of the sign-off did not run. The B ports on ``pix_clk`` and the decoder banks were
not changed. Both pins took the new feed in both attempts, so the step that puts a leaf back was never
exercised. The layouts are kept in the build folder only.
