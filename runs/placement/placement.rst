=======================================
Trial placement of the first netlist
=======================================

The flow ran from the synthesized netlist to global routing with ``make place place-picture check-floorplan``
on four threads: 36,250 cells with 7,511 registers at ``NUM_VC`` = 4, the ``func`` constraints, and the slow
corner's Liberty for the cells and both SRAMs. Clocks are ideal and the parasitics are estimated from the
placement, then from the global routes. Nothing was repaired beyond what timing-driven placement does.

Outline
=======

``flow/outline.py`` measures the netlist and sizes the core for 52% by the definition in the floorplan section
of the specification: the standard-cell area with every flop counted as its scan twin, over the core less each
macro with a 20 um ring.

================================== ==================================
cell area in the netlist           638,734 um2
scan flops                         7,511, +109,024 um2
start of placement                 747,758 um2
macros                             754,068 um2 (1,011,970 um2 ringed)
core                               1,981.92 x 1,236.06 um (1.603:1)
die                                1,997.28 x 1,251.18 um
utilization as specified           52.01 % at the start, 54.25 % placed
cells and macros over the core     61.30 % at the start, 62.62 % placed
================================== ==================================

The placed figure includes the 410 port buffers, the 1,075 buffers of the ``scan_en`` tree and the cells that
timing-driven placement added or enlarged (+5.3 % of cell area).

Macros
======

Lower-left corners in um from the die origin.

====== ================================= ================== ===========
macro  instance                          corner             orientation
====== ================================= ================== ===========
DB0    ``u_rs_decoder.u_buffer.u_bank0`` 40.32, 1,175.58    R0
DB1    ``u_rs_decoder.u_buffer.u_bank1`` 40.32, 1,028.16    MX
DB2    ``u_rs_decoder.u_buffer.u_bank2`` 40.32, 952.56      R0
LB0a   ``g_stream[0].u_lb_lo``           1,281.60, 1,020.60 R0
LB0b   ``g_stream[0].u_lb_hi``           1,281.60, 687.96   MX
LB1a   ``g_stream[1].u_lb_lo``           1,281.60, 340.20   R0
LB1b   ``g_stream[1].u_lb_hi``           1,281.60, 7.56     MX
====== ================================= ================== ===========

The bank channel is 83.06 um, both stream channels 109.62 um and the centre channel 127.99 um, which holds
forwarding stage B's 96 scan flops at 61 % of its region. The column stands 30.19 um from the east edge and
the stack 40.32 um from the west edge.

Timing at placement
===================

Worst setup slack per path group at the slow corner, with 5 % derates and the setup uncertainty:

================= ========= ================================================================
group             slack     worst endpoint
================= ========= ================================================================
``link_clk``      +1.396 ns ``u_pkt_parser.pk_crc_ok`` from the CRC tree, 16 gates
``pix_clk``       +2.033 ns ``u_clk_track.integ_candidate[32]``
``hclk``          +5.144 ns ``u_ahb_regs.ahb_hrdata[19]``
recovery          +0.717 ns ``u_rs_decoder.u_buffer.captured[2][36]/RESET_B``, unbuffered reset
crossings         +7.328 ns ``g_stream[1].u_stream_out.u_unpacker.fs_reg[1]``
================= ========= ================================================================

No path fails, and the worst slack after global routing is +1.432 ns. The recovery path runs on the
synchronized reset of ``link_clk`` before any buffering of that net.

::

  u_pkt_parser.pk_crc_ok$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    7.905    6.509    1.396 (MET)
  u_clk_track.integ_candidate[32]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.346    7.313    2.033 (MET)
  u_ahb_regs.ahb_hrdata[19]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)   19.025   13.881    5.144 (MET)

Congestion
==========

Global routing with capacity reductions of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above:

======= ========= ======== ======= ========
layer   resource  demand   usage   overflow
======= ========= ======== ======= ========
Metal2  154,517   51,747   33.5 %  74
Metal3  268,808   97,029   36.1 %  1
Metal4  372,287   78,707   21.1 %  0
Metal5  588,985   112,537  19.1 %  0
total   1,384,597 340,020  24.6 %  75
======= ========= ======== ======= ========

::

  [INFO GRT-9011] Tightest area (864.0, 1022.4) (892.8, 1051.2) um: 108% of what detailed routing can fill;
  0.0% of the die is above 100%.

The tightest area is the east mouth of the bank channel, where the capture registers' read data turn south
past DB2. Three draws of the first placement put it at 107 % to 108 %.

Run times
=========

========================= =======
stage                     seconds
========================= =======
outline                   1.0
floorplan                 1.2
scan swap                 0.7
power grid                0.9
first global placement    1.9
scan stitch               1.8
placement and reports     13.4
picture                   3.2
floorplan check           4.5
========================= =======

The largest session took 404 MB.

Open
====

- The ``func`` constraints leave ``scan_in[7:0]`` and ``scan_out[7:0]`` without port delays, so 16 endpoints
  are unconstrained and the floorplan check fails on them. ``signoff --early`` on the placed DEF fails its
  ``constrained`` check on the same ports and passes the rest.
- The east mouth of the bank channel is above what detailed routing can fill. A 100 um bank channel did not
  help (Floorplan trials, Bank channel width).
- Hold, the clock tree, the fast corner and repair were not run. Figures rest on the SRAMs' slow-corner Liberty.

.. image:: placement.png
