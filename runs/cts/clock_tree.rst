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
and fast corners.

The figures below come from ``make clock-report`` on the layout of run 20 (``runs.rst``), built from a clean checkout
of commit ``11027a5``, which is the present base layout. Excerpt for the routed database at the slow corner:

::

  corner slow, parasitics extract on 7_finish.odb
  clock    group                     pins    mean     min     max  spread  offset    slew
  link_clk all registers             3696   1.040   0.938   1.112   0.174   0.101   0.153
  link_clk PHY input registers         41   1.023   1.006   1.073   0.067   0.034   0.126
  link_clk forwarding stage A          96   1.015   1.001   1.024   0.023   0.039   0.138
  link_clk forwarding stage B          96   1.076   1.054   1.098   0.044   0.058   0.144
  link_clk SRAM clock pins              7   0.909   0.549   1.031   0.481   0.491   0.068
  link_clk clock gates                  8   0.554   0.463   0.586   0.123   0.577   0.084
  pix_clk  all registers             2023   1.468   1.402   1.509   0.107   0.066   0.137
  pix_clk  panel output registers      54   1.478   1.423   1.495   0.072   0.045   0.122
  pix_clk  PLL word registers          25   1.458   1.449   1.472   0.023   0.020   0.118
  pix_clk  SRAM clock pins              4   0.746   0.612   0.880   0.269   0.856   0.051
  pix_clk  clock gates                  2   0.623   0.524   0.723   0.199   0.944   0.116
  hclk     all registers             1657   0.699   0.668   0.719   0.051   0.031   0.136
  hclk     AHB input registers        808   0.698   0.674   0.719   0.045   0.025   0.136
  hclk     AHB output registers        34   0.702   0.684   0.710   0.026   0.015   0.129

  corner fast, parasitics extract on 7_finish.odb
  SRAM clock pin                                clock     arrival     lead
  g_stream[0].u_lb_hi.u_macro/A_CLK             link_clk    0.414    0.033
  g_stream[0].u_lb_hi.u_macro/B_CLK             pix_clk     0.369    0.260
  g_stream[0].u_lb_lo.u_macro/A_CLK             link_clk    0.415    0.032
  g_stream[0].u_lb_lo.u_macro/B_CLK             pix_clk     0.373    0.255
  g_stream[1].u_lb_hi.u_macro/A_CLK             link_clk    0.460   -0.013
  g_stream[1].u_lb_hi.u_macro/B_CLK             pix_clk     0.257    0.371
  g_stream[1].u_lb_lo.u_macro/A_CLK             link_clk    0.459   -0.012
  g_stream[1].u_lb_lo.u_macro/B_CLK             pix_clk     0.259    0.369
  u_rs_decoder.u_buffer.u_bank0.u_macro/A_CLK   link_clk    0.426    0.021
  u_rs_decoder.u_buffer.u_bank1.u_macro/A_CLK   link_clk    0.394    0.053
  u_rs_decoder.u_buffer.u_bank2.u_macro/A_CLK   link_clk    0.229    0.218

Insertion delay (mean arrival) and skew (spread) per clock over all its registers, after the tree on estimated wires
and after routing on extracted wires, in the same run:

========== ========= ========================= ========================= =========================
clock      database  slow                      typical                   fast
========== ========= ========================= ========================= =========================
link_clk   tree      1.117 ns, 177 ps          0.732 ns, 101 ps          0.504 ns, 96 ps
link_clk   routed    1.040 ns, 174 ps          0.668 ns, 109 ps          0.447 ns, 70 ps
pix_clk    tree      1.584 ns, 48 ps           1.036 ns, 65 ps           0.704 ns, 79 ps
pix_clk    routed    1.468 ns, 107 ps          0.945 ns, 72 ps           0.628 ns, 58 ps
hclk       tree      0.780 ns, 51 ps           0.515 ns, 40 ps           0.357 ns, 34 ps
hclk       routed    0.699 ns, 51 ps           0.452 ns, 35 ps           0.304 ns, 25 ps
========== ========= ========================= ========================= =========================

Every port-path group stays within 58 ps of its clock's mean at every corner of the routed database, against the
500 ps of the timing budgets, and the slowest register clock pin has a 153 ps edge at the slow corner. The clock
gates' clock pins sit 0.2 to 0.9 ns ahead of the registers, which the tree builder's reports count as skew. The
A ports of the line buffers of stream 1 take ``link_clk`` up to 13 ps after the register mean at the typical and
fast corners, which is the late leaf that ``line_buffer_branch.rst`` discusses. The routed figures are those of the integration notes for the base
revision. The sign-off runs 20 and 21 read clock skew 167 and 170 ps and port skew 80 and 74 ps, and pass their clock
checks.

Margins
=======

The repair after the tree and after global routing aims at a transition of 0.78 ns (a 35% margin on the 1.2 ns
limit) and a hold slack of 25 ps, and the repair on the detailed routes at 45 ps of hold, since the sign-off's
fast corner, with its lighter wires, read 16 ps less hold slack than the flow's extraction on the first routed
database. The constraints keep the limits of the first revision; the margins are only the repair's.
