=================
Integration notes
=================

This document gives the chip top what it needs to place, feed, clock and test the block. The ports and their timing
are in :doc:`interface`; the figures here are those of the layout that the README names.

Outline and pins
================

The block is a rectangle of 1,975.20 x 1,243.62 um (die), width to height 1.59. Its signal pins are on Metal2 (south
edge) and Metal3 (west and east edges), and the north edge has none.

========== ================================================= ==========================================================
edge       ports                                             position
========== ================================================= ==========================================================
west       ``fwd_in[95:0]``                                  beside the centre channel, facing forwarding stage A
west       ``link_clk``                                      just north of ``fwd_in``
west       ``phy_data[39:0]``, ``phy_valid``                 from ``link_clk`` up to the delay-buffer stack
east       ``pnl0_*``                                        at the stream 0 channel, between the two upper macros
east       ``fwd_out[95:0]``                                 at the centre channel
east       ``pnl1_*``                                        at the stream 1 channel, between the two lower macros
south      ``ahb_*``, ``irq``, ``hclk``                      the first 45% of the edge west of the line-buffer column
south      ``rst_n``, ``test_mode``, ``scan_*``              the next 20%
south      ``pll_ffw[23:0]``, ``pll_ffw_upd``, ``pix_clk``   the rest, up to the line-buffer column
========== ================================================= ==========================================================

The floorplan script places the pins from the die size, so their positions follow the outline. The LEF abstract of
the routed block gives them exactly.

The block's layout carries filler cells but no metal or active fill, and the DRC run of its sign-off leaves the
density rules out. The chip top's fill must cover the block, and the density rules are checked on the chip.

Forwarding bus
==============

The serializer's 96-bit bus enters on the west edge and leaves on the east edge after exactly two ``link_clk``
cycles, through stage A within 100 um of the west pins and stage B within 100 um of the east pins. Both edges are
budgeted at 4.3 ns outside the block. The bus has no valid bit, and ``fwd_out`` is zero while the link domain is in
reset.

Clocks and reset
================

``link_clk``, ``pix_clk`` and ``hclk`` are asynchronous to each other and need no phase relation. The block is timed
at 8.51, 10.0 and 20.0 ns with the uncertainty of the specification, and the chip top must deliver each clock with
no more uncertainty than that. ``pix_clk`` must stay at or below 100 MHz, which the clock-tracking range guarantees
with the reset nominal word. ``rst_n`` is asynchronous and active low; each domain leaves reset two or three edges
of its own clock after ``rst_n`` rises, so the chip top needs no reset sequencing, but it must not start an AHB
transfer before ``ahb_hreadyout`` has risen.

Power
=====

The supply pins ``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 4.0 um wide, across the whole width of the block
at a pitch of 75.6 um (20 rows).

====== =================================== =========
net    centre lines                        straps
====== =================================== =========
VSS    y = 26.46 + 75.6 k um, k = 0 to 16  17
VDD    y = 64.26 + 75.6 k um, k = 0 to 15  16
====== =================================== =========

Sign-off feeds each strap at both ends, 2 um inside the west and east edges, which is where the chip top's grid is
expected to meet them. The static IR drop that sign-off measures from those points is the block's share of the 3%
budget per rail; the chip top adds the drop of its own grid up to those points. A chip top that feeds the straps
more often sees less drop in the block.

Scan
====

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, each in one clock domain. In shift mode
``scan_en`` and ``test_mode`` are 1, every clock runs at 40 ns, and each port has 10 ns outside the block.

====== ============ =========
chain  clock        length
====== ============ =========
0      ``link_clk`` 924
1      ``hclk``     828
2      ``link_clk`` 924
3      ``pix_clk``  1,011
4      ``hclk``     829
5      ``link_clk`` 924
6      ``pix_clk``  1,012
7      ``link_clk`` 924
====== ============ =========

The chain order is written by the flow in DEF scan-chain form, and ``make scan-test`` shifts patterns through every
chain of the placed netlist.

Revisions and views
===================

The block comes in two revisions with the same logic, pins, outline, clock tree and scan order. The base revision is
timed with 40 ps of hold uncertainty and a 1.2 ns transition limit on signal nets. Revision B is an ECO of the routed
base (``eco/revision_b.tcl``) that holds 60 ps of hold uncertainty on every clock and 0.8 ns on signal nets
(``constraints/revision_b.sdc``). It only adds and resizes cells, so a chip top can take either without a change
of its own floorplan.

``make views`` writes the views of each revision into ``views`` beside its layout (``build/flow/views`` and
``build/flow/revision_b/views``).

================================== ======================================================================================
view                               content
================================== ======================================================================================
``cyllene_des.lef``                abstract: outline, pins, obstructions
``cyllene_des_<corner>.lib``       timing model at the slow, typical and fast corner, each written in a session of its
                                   own, with the clocks' insertion delay in its arcs
``cyllene_des.sdc``                the constraints that the models were written with
``cyllene_des.v``, ``.spef``       the routed netlist and its extracted parasitics, for flat timing at the chip top
``cyllene_des.gds``                the layout with the kit's cell and SRAM layouts
================================== ======================================================================================

The timing models are written from constraints without the inputs' driving cell, which the model would otherwise
count into every arc. They leave out the timing exceptions that name a ``-through`` or ``-to`` point inside the block
(the crossings' maximum delays), which flat timing with the netlist and SPEF keeps. The views have not been checked
at a chip top.
