======================================================
Low-power revision: where the power goes before gating
======================================================

These runs break down the power of the block and of revision B per unit and per class, count the registers that
hold their value behind an enable, and measure revision B over the workload's steady state. They come before any
change for ``cyllene_des_lp``, and each later step is judged against them (design review LP-1 and LP-2).

The sign-off's power check ran alone on both released layouts, from the repository's root::

    signoff run signoff/cyllene_des.toml --only power --out build/signoff/power_base
    signoff run signoff/cyllene_des_revb.toml --only power --out build/signoff/power_revb

Both passed (300 s and 311 s) with 64.061 mW and 64.122 mW, the figures of runs 40 and 41. ``make lp-breakdown``
then ran ``scripts/power_breakdown.py`` on each folder and wrote ``breakdown_base.rst`` and ``breakdown_revb.rst``
(with their ``.tsv``) beside this record. The script reads the run's per-instance power, its ``report.json`` and its
activity, the final DEF whose sha256 the run recorded, and the synthesized netlist, which tells the cells of the
synthesized units from those that the flow added. A flow-added cell stands in the unit of the cells that it drives,
or of its source where it drives several units. Port buffers, and the buffer trees of input ports that reach
several units, form the group ports, and the tree builder's cells the group clock tree. Every instance was placed,
and the class totals equal the sign-off's own to the microwatt.

Classes
=======

Steady state is revision B over its window, first displayed frame to last link word (below).

============= ============ ===== ============ ===== ============ =====
class         base mW      %     revision B   %     steady state %
============= ============ ===== ============ ===== ============ =====
clock tree    8.711        13.6  8.712        13.6  8.728        13.0
registers     31.419       49.0  31.413       49.0  32.040       47.7
logic         4.920        7.7   4.987        7.8   5.441        8.1
of which hold 0.271        0.4   0.318        0.5   0.344        0.5
macros        19.010       29.7  19.010       29.6  20.913       31.2
total         64.061       100   64.122       100   67.122       100
============= ============ ===== ============ ===== ============ =====

Revision B's 0.061 mW over the base is its logic: the hold buffers and delay cells grow from 586 to 740 cells and
from 0.271 to 0.318 mW, most in ``u_fwd_pipe``, ``u_rx_front`` and ``u_rs_decoder``, and its added and resized
repair buffers take the rest. The macros' 19.0 mW is the delay buffer's three banks (2.84 to 2.86 mW each) and
the four line-buffer macros (2.59 to 2.64 mW each).

Units
=====

=================== ========= ========= ====== ====== ============ =========
unit (revision B)   clock     registers logic  macros total mW     base mW
=================== ========= ========= ====== ====== ============ =========
``u_rs_decoder``    0.011     2.370     0.967  8.537  11.884       11.859
``g_stream[0]``     0.010     4.552     0.674  5.237  10.474       10.471
``g_stream[1]``     0.010     4.542     0.667  5.236  10.455       10.452
clock tree          8.681     \-        \-     \-     8.681        8.680
``u_vc_router``     \-        4.662     0.228  \-     4.890        4.890
``u_pkt_parser``    \-        3.801     0.808  \-     4.608        4.609
``u_ahb_regs``      \-        3.421     0.002  \-     3.424        3.424
``u_fwd_pipe``      \-        1.702     1.200  \-     2.903        2.888
``u_cfg_pix``       \-        1.415     0.000  \-     1.415        1.415
``u_snap_link``     \-        1.147     0.000  \-     1.147        1.147
others              \-        3.803     0.440  \-     4.243        4.226
=================== ========= ========= ====== ====== ============ =========

The five largest units are ``u_rs_decoder``, both streams, ``u_vc_router`` and ``u_pkt_parser``, 66.0% of
revision B's power together, and the first three hold every macro. The clock column of a unit is its existing gates.

Registers with an enable
========================

A register has an enable where its D returns its own Q while a net is inactive. The script finds this from the
logic of the D cone as the layout holds it, since synthesis merges the hold multiplexers into other cells (only 82
``mux2`` cells remain). It finds the multiplexer with its reset and AND forms, and counters whose loaded value also
depends on Q. Of the 3,994 registers that synthesis built with an enable, 3,876 are found, 96 are left undecided
(the cone from Q to D needs more than 18 inputs, ``h_left`` and ``byte_pos`` counters) and 22 only invert when
loaded (a counter's lowest bit). The reset and AND forms add 306 registers that synthesis built without one.

The clock-pin power of a register is the internal power of the registers of its domain that never toggle in the
run: 2.12 uW at ``hclk``, 4.98 uW at ``link_clk`` and 4.25 uW at ``pix_clk``, about 42 fJ a cycle each, against
the 30 fJ of the plan's estimate. Held is that power times the share of the run in which the register's enable is
inactive, from the run's own activity. Revision B, whole run, registers behind the ten existing gates apart:

========== ========= ============ ======= ======= ============== ======= ========= ============
domain     registers behind gates enabled enables clock pins mW  held mW no enable no enable mW
========== ========= ============ ======= ======= ============== ======= ========= ============
``hclk``   1,657     0            1,566   61      3.322          3.320   91        0.189
link_clk   3,696     864          1,063   213     5.297          4.347   1,769     11.301
pix_clk    2,023     1,250        569     33      2.419          2.163   204       0.810
all        7,376     2,114        3,198   307     11.038         9.829   2,064     12.300
========== ========= ============ ======= ======= ============== ======= ========= ============

The layout holds ten ``sg13g2_slgcp_1`` cells: the two packers' gates with 252 registers each, the decoder's six
with 34 to 136, and the two stream outputs' with 625 each. The enabled registers that no gate covers are, by unit:

==================== ========== ======= ======= ======= ===================================================
unit                 domain     enabled enables held mW what holds
==================== ========== ======= ======= ======= ===================================================
``u_ahb_regs``       hclk       1,566   61      3.320   registers and shadows, AHB idle
``u_vc_router``      link_clk   426     109     1.752   contexts between packets
``u_snap_link``      link_clk   225     1       1.121   counter snapshots
``u_pkt_parser``     link_clk   138     61      0.572   header and counter registers
``u_cfg_link``       link_clk   62      1       0.309   configuration
``u_rs_decoder``     link_clk   63      12      0.243   outside its six gates
``u_cfg_pix``        pix_clk    328     1       1.394   configuration shadows
``u_snap_pix``       pix_clk    109     1       0.463   counter snapshots
``g_stream[*]``      both       100     8       0.446   packer and timing registers outside the gates
``u_clk_track``      pix_clk    56      17      0.000   loaded every cycle: the enable nets stay active
==================== ========== ======= ======= ======= ===================================================

Bits per enable
===============

Enabled registers outside the existing gates, grouped by the net that selects their hold (or the pair of nets where
none does alone), as the clock-gating synthesis puts one gate on each enable. Revision B, whole run, enables /
registers, then their held clock-pin power in mW:

========== ========= ======= ======= ======= ======== ========= =======
domain     1         2-3     4-7     8-15    16-31    32+       held mW
========== ========= ======= ======= ======= ======== ========= =======
hclk       17 / 17   6 / 12  5 / 24  2 / 22  6 / 164  25 / 1327 3.320
link_clk   151 / 151 22 / 54 13 / 65 10 / 97 11 / 193 6 / 503   4.347
pix_clk    23 / 23   2 / 4   0 / 0   1 / 9   4 / 64   3 / 469   2.163
held mW    0.626     0.297   0.271   0.400   1.457    6.778     9.829
========== ========= ======= ======= ======= ======== ========= =======

Where gating can save
=====================

The held clock-pin power that gating can reach is 9.83 mW, against the plan's estimate of 7.3 mW gross (2.3, 3.5
and 1.5 mW per domain). The ``hclk`` domain gives 3.32 mW from the AHB registers alone. The link domain gives
4.35 mW, mostly from the router's contexts and the counter snapshots, and the pixel domain 2.16 mW, mostly from the
configuration shadows, whose 328 bits share one enable. The single-bit enables, 191 of the 307, hold only 0.63 mW,
so a gate for one bit is never worth its own clock power. With at least 4 bits behind a gate, 86 gates (38, 40 and
8 per domain) reach 8.91 mW, and with at least 8 bits, 68 gates reach 8.63 mW. A gate draws 1.76 uW at
``link_clk`` where it stays shut (the decoder's gates over this run), about 15 fJ a cycle, so 86 gates cost about
0.11 mW.

The leaf cells of the tree also drive the clock pins and wires of their registers, and their power, charged to the
tree, is 0.59 mW (``hclk``), 2.99 mW (``link_clk``) and 0.73 mW (``pix_clk``) outside the existing gates (the
script's clock tree table). Gated branches save the held share of it as well, less the buffers behind each gate
that LP-3 requires and the balancing of gated against free branches. The 2,064 registers without an enable draw
12.3 mW, 11.3 mW of it in the link domain (the parser's and router's datapath, the decoder outside its gates, the
forwarding stages and the front end), and no register gating reaches them. The 2,114 registers behind the existing
gates draw 7.9 mW. On these figures, gates of 4 bits or more have about 8.8 mW of register clock-pin power net of
their own to work on, beside part of the 4.3 mW of leaf power, for a goal of 5.1 mW (8% of 64.12 mW). This is an
upper bound before the trees, buffers and hold cells that the gated layout adds.

Steady-state window
===================

The bench prints the time at which each frame has been displayed in full, not its first pixel, and nothing at the
last link word. ``make lp-window-power`` therefore builds the locked bench on the RTL with
``tests/lp/window_probe.sv`` bound into it, runs the ``workload`` case at 8.51 ns, and reads the probe's lines::

    window: stream 0 first pixel 18766.300 ns
    window: stream 1 first pixel 19476.300 ns
    window: last link word 132760.655 ns, word 14544 of 14544

The run's eight ``displayed frame`` lines (41,041.3 to 125,751.3 ns) agree exactly with those of the sign-off's
gate-level workload run in ``build/signoff/power_revb``, so the times hold for the netlist.
``tests/lp/window_config.py`` then writes ``build/lp_window/cyllene_des_revb.toml``, revision B's configuration
with ``from_ns = 18766.300`` and ``to_ns = 132760.655`` added to its ``[power]`` table and every path as it was
(``signoff lock`` passes, and the copy is not a level). The script stops where the bench did not pass, where a
time is missing or where the frames differ from the sign-off's, as a copy of that log with one frame 10 ns late
showed. ``signoff run build/lp_window/cyllene_des_revb.toml --only power --out
build/signoff/power_revb_window`` passed in 319 s::

    note: activity is counted from 18766.3 to 132761 ns of the run's 137523
    figures: power_mw=67.122

================ ========== ============ ==============
revision B       whole run  steady state outside window
================ ========== ============ ==============
span, ns         137,522.9  113,994.4    23,528.5
clock tree, mW   8.712      8.728        8.633
registers, mW    31.413     32.040       28.375
logic, mW        4.987      5.441        2.788
macros, mW       19.010     20.913       9.792
total, mW        64.122     67.122       49.589
held, mW         9.829      9.758        10.174
================ ========== ============ ==============

The window covers 82.9% of the run, and the stretches outside it (before the first pixel and after the last link
word) draw 49.6 mW. The held clock-pin power of the enabled registers is nearly the same inside and outside, so
about 17.7% of a register-gating saving would be made outside the window, close to its 17.1% of the run. The
steady-state breakdown is ``breakdown_revb_window.rst``. For the revision, ``make lp-window-power
LP_WINDOW_CONFIG=signoff/cyllene_des_lp.toml`` with its design JSON, DEF and netlist gives the same window.

Not checked
===========

- The enable search is a reading of the netlist's logic: 19 registers outside the gates stay undecided and count
  as without an enable, a pair of nets is taken as independent for its share of the run, and a counter takes the
  enable that most of its bits share. The held figures are estimates from the run's activity, not a gated run.
- The leaf-power share that gating saves, the buffers behind the gates and the tree's balancing are not estimated
  here. They are measured on the first gated layout.
- The base's steady state was not run.
