==========
Clock tree
==========

``flow/cts.tcl`` builds the trees of ``link_clk``, ``pix_clk`` and ``hclk`` on the placed database, with leaves of at
most eight registers (the library's fanout limit) and a skew bound of 150 ps. It then sources the ``func``
constraints again with ``clock_tree_built`` set, so that the port budgets count from the mean arrival of each
clock's registers, and repairs at both corners: the slow corner's Liberty of the cells and both SRAMs for setup, and
the fast corner's (``fast_1p32V_m40C``, the SRAMs' ``fast_1p32V_m55C``) for hold. ``scan_en`` is left free in these
sessions, so that the shift paths get hold repair as well. These runs decided the buffer distance, on the netlist at
``NUM_VC`` = 4, and the SRAM clock pins, on both netlists.

Distance between buffers
========================

The tree builder takes a longest distance between two cells of the tree of at least 40 rows (151 um). Set to
160 um, as a root buffer distance for this kit is usually chosen, it strung buffers along every trunk from the west
port to the east column:

=========== ================== ================== ==================
distance    ``link_clk``       ``pix_clk``        ``hclk``
=========== ================== ================== ==================
160 um      27 levels, 2.17 ns 22 levels, 2.27 ns 10 levels, 0.83 ns
300 um      13 levels, 2.14 ns 11 levels, 2.10 ns 6 levels, 0.93 ns
none        10 levels, 1.19 ns 7 levels, 1.41 ns  4 levels, 0.68 ns
=========== ================== ================== ==================

Latencies are the tree builder's latest register arrival at the slow corner. The tree is built without the
option, since half the latency also halves what the 5% derates take from every path that the trees do not share.

SRAM clock pins
===============

The SRAM inputs hold for 0.25 to 0.4 ns after the clock at the fast corner, so registers that launch at the macro's
own clock arrival fail hold there by up to 0.3 ns, and every address, data and control input of the seven macros
needs delay cells. A macro clocked earlier needs fewer, and its read path gains the same time at the slow corner.
The tree is built with the SRAM clock pins as sinks like the registers. Each pin is then offered a branch of its own
from the nearest nets of its clock's tree that carry the clock upright, reach their driver at least 0.3 ns before
the register mean at the fast corner, and have room for one more load: a ``sg13g2_buf_8`` beside that net's driver,
which loads the tree with one pin, and a ``sg13g2_buf_4`` at the macro's pin edge where the wire is over 250 um.
Routes round the macros made the delay of a branch hard to estimate (a 400 um branch to DB0 first went round the
stack, 1.2 mm), so the five nearest nets are tried and measured, and the best is kept if it gains 50 ps over the
pin's place in the tree.

Both runs at the tree stage, each pair from one placement:

======= ============================ ================= ================= =============== ==========================
NUM_VC  SRAM clock pins              setup link_clk    setup pix_clk     hold buffers    of which on SRAM inputs
======= ============================ ================= ================= =============== ==========================
4       in the tree                  +1.773 ns         +2.440 ns         518             470, at 276 pins
4       own branches, 7 of 11 pins   +1.905 ns         +2.929 ns         344             306, at 249 pins
2       in the tree                  +1.878 ns         +2.415 ns         563             534, at 320 pins
2       own branches, 3 of 11 pins   +1.749 ns         +2.417 ns         417             399, at 262 pins
======= ============================ ================= ================= =============== ==========================

The branches keep 146 to 174 hold buffers out of the tree stage, and where they reach the line buffers' B ports they
give the read path on ``pix_clk`` 0.5 ns. How many pins find a branch depends on the tree: the line buffers' A
ports on ``link_clk`` gain little, because the packer registers beside them are all behind the packer's clock gate
and the ungated nets of the ``link_clk`` tree lie 600 um away, so a branch arrives about when the tree does; and the
nets near the other pins often have their eight loads already. On the final netlist DB2 and the B ports of stream
1 took branches, and the other eight pins stayed in the tree. A first version took the nets without regard to
their loads and put two branches on one leaf net, which then drove nine pins; the sign-off's fanout check failed on
it, and the candidates are now counted at each trial.

Clock report
============

``flow/clock_report.tcl`` times one corner per session and reports the arrival of the rising edge at each clock pin,
midway between early and late as the port budgets take it, by register group. Spread is the largest difference
within a group, offset the largest distance of a group's pins from its clock's register mean. ``make clock-report``
writes it for the tree's database (estimated wires) and for the routed one (extracted wires) at the slow, typical
and fast corners. Excerpt for the routed database, final run:

::

  corner slow, parasitics extract on 7_finish.odb
  clock    group                     pins    mean     min     max  spread  offset    slew
  link_clk all registers             3700   1.072   0.994   1.149   0.156   0.078   0.184
  link_clk PHY input registers         41   1.067   1.055   1.078   0.024   0.017   0.121
  link_clk forwarding stage A          96   1.057   1.022   1.074   0.051   0.049   0.133
  link_clk forwarding stage B          96   1.044   1.023   1.066   0.043   0.049   0.151
  link_clk SRAM clock pins              7   0.915   0.418   1.028   0.609   0.653   0.104
  link_clk clock gates                  8   0.602   0.484   0.680   0.196   0.587   0.084
  pix_clk  all registers             2023   1.248   1.154   1.304   0.150   0.094   0.143
  pix_clk  panel output registers      54   1.264   1.154   1.278   0.123   0.094   0.126
  pix_clk  PLL word registers          25   1.215   1.209   1.221   0.012   0.039   0.125
  pix_clk  SRAM clock pins              4   0.920   0.658   1.181   0.523   0.590   0.076
  hclk     all registers             1657   0.647   0.624   0.661   0.037   0.023   0.134
  hclk     AHB input registers        808   0.647   0.633   0.661   0.027   0.014   0.134
  hclk     AHB output registers        34   0.648   0.624   0.656   0.032   0.023   0.131

  corner fast, parasitics extract on 7_finish.odb
  SRAM clock pin                                clock     arrival     lead
  g_stream[0].u_lb_hi.u_macro/A_CLK             link_clk    0.442    0.021
  g_stream[0].u_lb_hi.u_macro/B_CLK             pix_clk     0.487    0.049
  g_stream[0].u_lb_lo.u_macro/A_CLK             link_clk    0.430    0.033
  g_stream[0].u_lb_lo.u_macro/B_CLK             pix_clk     0.488    0.048
  g_stream[1].u_lb_hi.u_macro/A_CLK             link_clk    0.446    0.017
  g_stream[1].u_lb_hi.u_macro/B_CLK             pix_clk     0.282    0.254
  g_stream[1].u_lb_lo.u_macro/A_CLK             link_clk    0.455    0.008
  g_stream[1].u_lb_lo.u_macro/B_CLK             pix_clk     0.282    0.254
  u_rs_decoder.u_buffer.u_bank0.u_macro/A_CLK   link_clk    0.430    0.033
  u_rs_decoder.u_buffer.u_bank1.u_macro/A_CLK   link_clk    0.430    0.033
  u_rs_decoder.u_buffer.u_bank2.u_macro/A_CLK   link_clk    0.179    0.284

Insertion delay (mean arrival) and skew (spread) per clock over all its registers, after the tree on estimated wires
and after routing on extracted wires:

========== ========= ========================= ========================= =========================
clock      database  slow                      typical                   fast
========== ========= ========================= ========================= =========================
link_clk   tree      1.151 ns, 89 ps           0.755 ns, 98 ps           0.520 ns, 117 ps
link_clk   routed    1.072 ns, 156 ps          0.690 ns, 99 ps           0.463 ns, 66 ps
pix_clk    tree      1.381 ns, 92 ps           0.904 ns, 91 ps           0.621 ns, 100 ps
pix_clk    routed    1.248 ns, 150 ps          0.804 ns, 110 ps          0.536 ns, 85 ps
hclk       tree      0.721 ns, 39 ps           0.475 ns, 27 ps           0.324 ns, 26 ps
hclk       routed    0.647 ns, 37 ps           0.416 ns, 25 ps           0.279 ns, 17 ps
========== ========= ========================= ========================= =========================

Every port-path group stays within 94 ps of its clock's mean at every corner, against the 500 ps of the timing
budgets, and the slowest register clock pin at the typical corner has a 124 ps edge. The clock gates' clock pins sit
0.2 to 0.9 ns ahead of the registers, which the tree builder's reports count as skew. The spread grows from the
tree's estimated wires to the routed ones (``link_clk`` 89 to 156 ps at the slow corner), so the tree's bound of
150 ps holds only before routing. The sign-off run of the final database reads clock skew 165 ps, port skew 92 ps
and a clock slew of 121 ps at the typical corner, and passes its clock checks.

Margins
=======

The repair after the tree and after global routing aims at a transition of 0.78 ns (a 35% margin on the 1.2 ns
limit) and a hold slack of 25 ps, and the repair on the detailed routes at 45 ps of hold, since the sign-off's
fast corner, with its lighter wires, read 16 ps less hold slack than the flow's extraction on the first routed
database. The constraints keep the limits of the first revision; the margins are only the repair's.
