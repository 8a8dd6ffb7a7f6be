=================
Integration notes
=================

Cyllene-DES is handed to the chip top as one hard block, ``cyllene_des``, in two revisions. The base revision is
timed with 40 ps of hold uncertainty and a 1.2 ns transition limit on signal nets. Revision B is an ECO of the routed
base that holds 60 ps and 0.8 ns. Both have the same logic, outline, pins, clock tree and scan order, so a chip top
can take either without changing its floorplan. The ports and their behaviour are specified in :doc:`interface`.

The figures in this document belong to the layouts of every level laid out again on the RTL of commit ``6cd367e`` with
the route stage of commit ``26c04e6``, whose views are those of commit ``0056acf``. They come from the partial
sign-off runs on these layouts, runs 89 (base), 90 (revision B), 91 (6.25 Gb/s grade), 92 (compact derivative) and 93
(low-power revision), which leave out DRC, LVS, coverage and mutants, and from the flow's reports and scripts on the
same layouts. The release sign-off (runs 94 to 98) takes the same DEFs byte for byte. Each table names the script or
run that gave it. Where the two revisions differ, both are given.

Outline and pins
================

The block is a rectangle of 1,975.20 x 1,243.62 um with its origin at the south-west corner. Signal pins are
rectangles 0.20 um wide and 0.72 um deep at the die edge, on Metal3 on the west and east edges and on Metal2 on the
south edge. The north edge has no pins. Positions are the pin centres, measured along the edge from the south-west
corner (y on the west and east edges, x on the south edge). Bit 0 of every bus has the lowest position, and
``fwd_in[i]`` and ``fwd_out[i]`` lie at the same height.

===== ===================================== ====== =============================== ==============
edge  ports                                 layer  position (um)                   pitch (um)
===== ===================================== ====== =============================== ==============
west  ``fwd_in[95:0]``                      Metal3 559.44 to 681.24                1.26 to 1.68
west  ``link_clk``                          Metal3 691.74
west  ``phy_data[39:0]``                    Metal3 704.76 to 932.40                5.46 to 5.88
west  ``phy_valid``                         Metal3 938.28
south ``ahb_haddr[11:0]``                   Metal2 11.04 to 80.64                  6.24 to 6.72
south ``ahb_hrdata[31:0]``                  Metal2 86.88 to 283.68                 6.24 to 6.72
south ``ahb_hready``, ``ahb_hreadyout``     Metal2 290.40, 296.64
south ``ahb_hresp``, ``ahb_hsel``           Metal2 302.88, 309.12
south ``ahb_hsize[2:0]``                    Metal2 315.84 to 328.32                6.24
south ``ahb_htrans[1:0]``                   Metal2 334.56 to 341.28                6.72
south ``ahb_hwdata[31:0]``                  Metal2 347.52 to 544.32                6.24 to 6.72
south ``ahb_hwrite``, ``hclk``, ``irq``     Metal2 550.56, 556.80, 563.52
south ``rst_n``, ``scan_en``                Metal2 573.12, 586.08
south ``scan_in[7:0]``                      Metal2 599.04 to 690.72                12.96 to 13.44
south ``scan_out[7:0]``                     Metal2 703.68 to 795.36                12.96 to 13.44
south ``test_mode``                         Metal2 808.32
south ``pll_ffw[23:0]``                     Metal2 823.20 to 1,207.68              16.32 to 16.80
south ``pll_ffw_upd``, ``pix_clk``          Metal2 1,224.48, 1,241.28
east  ``pnl1_de``, ``pnl1_hs``              Metal3 229.32, 233.10
east  ``pnl1_rgb[23:0]``                    Metal3 236.88 to 323.40                3.36 to 3.78
east  ``pnl1_vs``                           Metal3 327.18
east  ``fwd_out[95:0]``                     Metal3 559.44 to 681.24                1.26 to 1.68
east  ``pnl0_de``, ``pnl0_hs``              Metal3 913.50, 917.28
east  ``pnl0_rgb[23:0]``                    Metal3 921.06 to 1,007.58              3.36 to 3.78
east  ``pnl0_vs``                           Metal3 1,011.36
===== ===================================== ====== =============================== ==============

``python3 scripts/pin_map.py final.def`` gives this table from the routed DEF, and it gives the same output for both
revisions. The LEF abstract holds the same pins.

Supply pins and the IR budget
=============================

The supply pins ``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 4.0 um wide, across the whole width of the
block from x = 0 to x = 1,975.20 um, at a pitch of 75.6 um for each net. Both revisions have the same straps.

====== =========================================== =========
net    centre lines                                straps
====== =========================================== =========
VSS    y = 26.46 + 75.6 k um, k = 0 to 16          17
VDD    y = 64.26 + 75.6 k um, k = 0 to 15          16
====== =========================================== =========

The chip top must meet every strap at both ends, at the west and the east edge of the block. Sign-off feeds the grid
at these points, 2 um inside each edge (``[power]`` sources in ``signoff/cyllene_des.common.toml``, which
``scripts/power_sources.py`` writes from the final DEF). From them the static IR drop of the block is 0.27% on ``VDD``
(3.3 mV at 1.20 V) and 0.26% on ``VSS`` (3.1 mV), in runs 89 and 90 of both revisions alike. Because the drops of the
levels add, the chip top's own drop up to the strap ends must stay within 2.72% on ``VDD`` and 2.73% on ``VSS`` for
the chip to keep 3% in total. A chip top that feeds the straps at one end only, or at fewer straps, makes the block's
drop larger than this figure, which was not measured.

Layers over the block
=====================

Inside the block, signals use Metal1 to Metal5, the SRAMs block Metal1 to Metal4, and the power grid uses Metal5
(over the SRAMs only), TopMetal1 (vertical straps) and TopMetal2 (the supply straps above). The LEF abstract
obstructs the whole outline on every layer from Metal1 to TopMetal2, so the chip top routes no wire across the block.
It connects to the signal pins at the edges and to the TopMetal2 straps at their ends.

Metal fill
==========

The block has filler cells but no metal or active fill, and the DRC runs of its sign-off leave the density rules
out. The chip top's fill must therefore cover the block's area as well, and must be drawn on the chip's GDS with the
block's layout in place, since the abstract shows every metal layer as blocked. The block's SPEF does not include
fill, so a chip top that times the block with fill in place extracts it again.

The density rules of the kit's KLayout DRC deck are these. Their windows are 800 x 800 um, stepped by 400 um from
the chip's south-west corner.

==================================== ========== ============== ==========
rule                                 layer      density        area
==================================== ========== ============== ==========
AFil.g, AFil.g1                      Activ      35% to 55%     whole chip
AFil.g2, AFil.g3                     Activ      25% to 65%     any window
GFil.g                               GatPoly    at least 15%   whole chip
M1.j, M1.k, Mn.j, Mn.k (n = 2 to 5)  Metal1-5   35% to 60%     whole chip
MFil.h, MFil.k                       Metal1-5   25% to 75%     any window
TM1.c, TM1.d                         TopMetal1  25% to 70%     whole chip
TM2.c, TM2.d                         TopMetal2  25% to 70%     whole chip
==================================== ========== ============== ==========

The block's own density, measured on its GDS with the kit's cell and SRAM layouts, is given below over the whole
block and over the windows of the same grid laid from the block's south-west corner, clipped to the block. The two
revisions differ by at most 0.2 point. The last two columns give the points of density that fill in the block's area
must add, so that the block's area meets the whole-chip minimum by itself and so that the worst window inside it meets
the window minimum. Fill elsewhere on the chip can make up the first but not the second, because the block holds
whole windows. No layer is near a maximum.

========= ===== ================== ===================== =====================
layer     block windows            to add, whole chip    to add, worst window
========= ===== ================== ===================== =====================
Activ     34.9% 34.1% to 36.1%     0.1                   none
GatPoly   21.0% 19.0% to 23.7%     none                  no window rule
Metal1    29.5% 27.3% to 31.7%     5.5                   none
Metal2    17.6% 8.2% to 27.2%      17.4                  16.8
Metal3    21.5% 11.3% to 32.9%     13.5                  13.7
Metal4    18.4% 6.0% to 30.2%      16.6                  19.0
Metal5    13.3% 6.8% to 20.5%      21.7                  18.2
TopMetal1 5.8%  5.7% to 6.0%       19.2                  no window rule
TopMetal2 10.6% 10.5% to 11.0%     14.4                  no window rule
========= ===== ================== ===================== =====================

``scripts/layer_density.py final.gds`` gives the densities, here on the base's GDS of run 89. It combines the drawing,
fill and slot layers as the deck does, but the chip's windows will fall elsewhere, so the window figures are estimates
of the chip's.

Clocks
======

============ ===== ======= ================= ================= ==========================================
clock        pin   period  setup uncertainty hold uncertainty  source
============ ===== ======= ================= ================= ==========================================
``link_clk`` west  8.51 ns 0.25 ns           40 ps, B 60 ps    CDR
``pix_clk``  south 10.0 ns 0.30 ns           40 ps, B 60 ps    external PLL, steered by ``pll_ffw``
``hclk``     south 20.0 ns 0.60 ns           40 ps, B 60 ps    fabric
============ ===== ======= ================= ================= ==========================================

The clocks are asynchronous to each other and need no phase relation. The chip top must deliver each clock with no
more uncertainty than the table gives. ``pix_clk`` must stay at or below 100 MHz, which the clock-tracking range of
the reset configuration keeps. In scan shift every clock runs at 40 ns.

Each clock pin drives its own tree. The insertion delay below is the mean arrival of the rising edge at the clock pins
of the clock's registers, midway between early and late, and the spread is the difference between the earliest and
the latest of them. The timing models carry these delays in their arcs.

======== ============ ================== ================== ==================
revision clock        slow               typical            fast
======== ============ ================== ================== ==================
base     ``link_clk`` 1.109 ns, 145 ps   0.716 ns, 97 ps    0.482 ns, 66 ps
base     ``pix_clk``  1.330 ns, 131 ps   0.855 ns, 99 ps    0.568 ns, 69 ps
base     ``hclk``     0.674 ns, 61 ps    0.437 ns, 37 ps    0.293 ns, 22 ps
B        ``link_clk`` 1.108 ns, 141 ps   0.715 ns, 96 ps    0.482 ns, 67 ps
B        ``pix_clk``  1.330 ns, 131 ps   0.855 ns, 99 ps    0.568 ns, 69 ps
B        ``hclk``     0.674 ns, 61 ps    0.437 ns, 37 ps    0.293 ns, 22 ps
======== ============ ================== ================== ==================

``link_clk`` has 3,700 registers, ``pix_clk`` 2,437 and ``hclk`` 1,657. The registers at the ports lie within 77 ps of
their clock's mean at every corner in both revisions, and the slowest register clock pin has a 198 ps edge at the slow
corner (204 ps in revision B). The figures are those of ``flow/clock_report.tcl``, which ``make clock-report`` runs,
on each revision's routed database with wires extracted by the flow's rules.

Port budgets
============

Every external delay counts from the clock edge at the block's register nearest the mean arrival of its clock, so the
insertion delay is inside the budget, not outside it. Every minimum external delay is 0 ns. The budgets assume that
each input is driven by a ``sg13g2_buf_4`` and each output loaded with 20 fF, and they hold at the slow corner for
setup and at the slow and fast corners for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 24 14

   * - ports
     - clock
     - direction
     - outside, functional
     - outside, shift
   * - ``phy_data``, ``phy_valid``
     - ``link_clk``
     - in
     - 3.0 ns
     - 10.0 ns
   * - ``fwd_in``
     - ``link_clk``
     - in
     - 4.3 ns
     - 10.0 ns
   * - ``fwd_out``
     - ``link_clk``
     - out
     - 4.3 ns
     - 10.0 ns
   * - ``pnl0_*``, ``pnl1_*``
     - ``pix_clk``
     - out
     - 4.5 ns
     - 10.0 ns
   * - ``pll_ffw``, ``pll_ffw_upd``
     - ``pix_clk``
     - out
     - 4.5 ns
     - 10.0 ns
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``hclk``
     - in
     - 9.0 ns
     - 10.0 ns
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - ``hclk``
     - out
     - 9.0 ns
     - 10.0 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - in, out
     - a quarter of the period (2.13, 2.5 or 5.0 ns)
     - 10.0 ns
   * - ``scan_en``, ``test_mode``
     - none
     - in
     - held at 0
     - held at 1
   * - ``rst_n``
     - none
     - in
     - asynchronous (see the exceptions)
     - asynchronous

The budgets are those of ``signoff/cyllene_des.limits.toml`` and ``signoff/cyllene_des.common.toml``, which
``constraints/func.sdc`` and ``constraints/shift.sdc`` apply. Signal nets are limited to a 1.2 ns transition in the
base and 0.8 ns in revision B, and clock nets to 0.5 ns in both, so the chip top's nets into the block must keep the
same limits.

Forwarding bus
--------------

The serializer's 96-bit bus enters on the west edge and leaves on the east edge after exactly two ``link_clk``
cycles, through stage A within 100 um of the west pins and stage B within 100 um of the east pins. The bus has no
valid bit, and ``fwd_out`` is zero while the link domain is in reset.

Timing exceptions at the boundary
=================================

The timing models are written by ``write_timing_model``, which leaves out every exception that names a ``-through``
or ``-to`` point. The table lists each exception and case setting of ``constraints/*.sdc`` that touches a port, what
the models keep of it, and the constraint that the chip top must write in its place, with ``INST`` for the block's
instance.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - block constraint
     - mode
     - in the models
     - chip top
   * - ``set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]``
     - func
     - Recovery of the six reset synchronizer flip-flops, as setup checks of ``rst_n`` against ``link_clk``,
       ``pix_clk`` and ``hclk``, which already take off the clock latency of those flip-flops. The bound itself is
       not kept, and the models do not name the flip-flops or their latency.
     - For each clock C, ``set_max_delay 8.51 -from`` the reset's source ``-to [get_clocks C]`` with propagated
       clocks and the clock latency counted, with the models and flat alike (flat, also ``-through [get_pins
       INST/rst_n]``). The counted latency is the one that the models' checks take off, while a bound with
       ``-ignore_clock_latency`` would need the flip-flops' latency, which the models do not give.
   * - ``set_false_path -hold -from [get_ports rst_n]``
     - func
     - No removal checks.
     - Nothing with the models. Flat, ``set_false_path -hold -through [get_pins INST/rst_n]``.
   * - ``set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]``
     - shift
     - Recovery of every flip-flop, because ``test_mode`` passes ``rst_n`` to every clear, as setup checks of
       ``rst_n`` against the three clocks, which already take off each flip-flop's clock latency. The bound itself
       is not kept.
     - For each clock C, ``set_max_delay 40.0 -from`` the reset's source ``-to [get_clocks C]`` with the clock
       latency counted, as in the functional mode, with the shift models and flat alike.
   * - ``set_false_path -hold -from [get_ports rst_n]``
     - shift
     - No removal checks.
     - Nothing with the shift models. Flat, ``set_false_path -hold -through [get_pins INST/rst_n]``.
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - func
     - The two pins have no arcs.
     - ``set_case_analysis 0`` on ``INST/scan_en`` and ``INST/test_mode``, or both pins tied low
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - shift
     - The two pins have no arcs in the shift models.
     - ``set_case_analysis 1`` on ``INST/scan_en`` and ``INST/test_mode``

``constraints/crossings.sdc`` also holds fifteen maximum delays, each with a hold false path, on the crossings between
the three clocks. Each ends at a register inside the block, and none starts at a port, so leaving them out changes
no arc of the models. Flat timing with the netlist and SPEF needs them, with the chip top's names for the three
clocks and the block's instance path. No constraint file holds a multicycle path.

Resets
======

``rst_n`` asserts every flip-flop of all three domains at once and may assert at any time. Its release reaches the
two-flip-flop reset synchronizer of each domain, and the chip top must bound it as the exceptions table gives. No
order among the domains is needed, but a domain whose clock is stopped stays in reset until the clock runs.
:doc:`interface` (Resets) gives what each domain does meanwhile and what the others see of it.

.. list-table::
   :header-rows: 1
   :widths: 10 28 30 32

   * - domain
     - leaves reset
     - at the ports while in reset
     - the chip top
   * - link
     - two to three ``link_clk`` edges after ``rst_n`` rises
     - ``fwd_out`` is zero and PHY words are ignored.
     - Runs ``link_clk``. The next serializer stage sees zero words meanwhile.
   * - pixel
     - two to three ``pix_clk`` edges after ``rst_n`` rises
     - The panel outputs are inactive, ``pll_ffw`` holds the reset nominal word 15,099,494 (93.6 MHz) and
       ``pll_ffw_upd`` is low.
     - Runs the PLL on the reset word, because the domain needs ``pix_clk`` to leave reset.
   * - fabric
     - ``ahb_hreadyout`` rises at the third or fourth ``hclk`` edge after ``rst_n`` rises
     - ``ahb_hreadyout``, ``ahb_hrdata`` and ``irq`` are low.
     - Starts no AHB transfer to the block before ``ahb_hreadyout`` has risen.

After reset both streams are disabled and no router context is enabled, so the block routes nothing until software
configures it. In test mode ``test_mode`` passes ``rst_n`` to every clear directly, and the tester holds ``rst_n``
high while the chains shift.

Scan chains
===========

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, each in one clock domain and shifting on
that domain's clock. In shift mode ``scan_en`` and ``test_mode`` are 1 and every clock runs at 40 ns.

====== ============ =========
chain  clock        length
====== ============ =========
0      ``link_clk`` 925
1      ``hclk``     828
2      ``link_clk`` 925
3      ``pix_clk``  1,218
4      ``hclk``     829
5      ``link_clk`` 925
6      ``pix_clk``  1,219
7      ``link_clk`` 925
====== ============ =========

The 7,794 scan flip-flops are every flip-flop of the block. The flow writes the order in DEF scan-chain form
(``scan_chains.def``), :doc:`scan_chains` describes it, and ``make scan-test`` shifts patterns through every chain
of the placed netlist. Revision B keeps the order, and a trace of both routed netlists from each ``scan_in`` to its
``scan_out``, through the buffers and delay cells of repair, finds every link and these lengths in both.

Power
=====

At the bench's sustained workload (bench run ``workload``, with a link word in every 8.51 ns cycle for both panels),
in the functional mode at the typical corner with extracted parasitics, the block draws 66.5 mW in the base and
66.6 mW in revision B (runs 89 and 90). This is the power that the IR figure above is computed for.

Figures that rest on the SRAM models or are estimates
======================================================

The port arcs of the timing models do not pass through a macro, since every port is registered next to its pins and
every SRAM read goes straight into flip-flops. The figures below rest on the kit's SRAM models or are estimates.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - figure
     - rests on
   * - SRAM clock to output at the slow corner, 5.07 to 5.24 ns (64x64) and 6.46 to 6.59 ns (512x32)
     - The kit's Liberty of the two macros. It sets the slack of the internal read paths, which the models do not
       show.
   * - hold slack at the fast corner, +0.024 ns (base) and +0.046 ns (revision B)
     - The kit's SRAM Liberty, since the base's worst hold path ends at an SRAM data input. Revision B's worst hold
       path runs from ``fwd_in[76]`` to forwarding stage A and passes no macro. The kit gives both macros at
       the slow, typical and fast corners, but its fast models are at -55 C where the cells' are at -40 C, so the
       fast corner mixes the two temperatures.
   * - power, 66.5 mW (base) and 66.6 mW (revision B)
     - Estimate in its SRAM part, which comes from the kit's Liberty power tables of the macros.
   * - IR drop, 0.27% on ``VDD`` and 0.26% on ``VSS``
     - Estimate. It is static, at the workload's average power, with the SRAMs' current from their Liberty power.
   * - clock insertion delays at the typical and fast corners
     - The flow's one set of extraction rules, which the report uses at every corner.
   * - density per window
     - Estimate of the chip's windows, which fall elsewhere.

Revisions
=========

Revision B applies ``constraints/revision_b.sdc`` after each mode's own constraints, which sets 60 ps of hold
uncertainty on every clock at both corners and in both modes, and 0.8 ns of transition on signal nets. The ECO
(``eco/revision_b.tcl``, run by ``make eco``) adds and resizes cells only, and keeps the pins, the outline, the clock
tree, the scan order and the logic of the base. Revision B's sign-off proves it equal to the same synthesized netlist
and finds no change to the base in its ``[frozen]`` table.

======================================= ========================= ========================================
figure                                  base                      revision B
======================================= ========================= ========================================
hold uncertainty                        40 ps                     60 ps
signal-net transition limit             1.2 ns                    0.8 ns
worst signal transition, slow corner    0.928 ns                  0.720 ns
setup slack, slow corner                +1.983 ns                 +1.991 ns
hold slack, fast corner                 +0.024 ns at 40 ps        +0.046 ns at 60 ps
cells added, resized, moved, removed    \-                        220, 92, 19, 0 (318, 0.686% of 46,372)
hold buffers, share of cell area        0.86%                     1.00%
standard-cell area                      847,503 um2               849,297 um2
IR drop, VDD and VSS                    0.27%, 0.26%              0.27%, 0.26%
power at the workload                   66.5 mW                   66.6 mW
======================================= ========================= ========================================

The figures come from runs 89 and 90, the edits from the ECO's report of this layout (``make eco``), and the shares of
hold buffers from the standard-cell instances of each final DEF, counted as ``flow/cell_area.tcl`` counts them. As
``make views`` writes them, the LEF abstracts of the two revisions differ only in the antenna figures of a few pins.
The timing models differ where the ECO's cells lie on port paths, by up to 0.32 ns in a setup arc and 6 ps in the
minimum period of ``link_clk`` at the slow corner, so a chip top that changes revision times the block again with that
revision's models.

Hand-off views
==============

``make views`` writes the views of each revision beside its layout, in ``build/flow/views`` for the base and
``build/flow/revision_b/views`` for revision B. The LEF and the Liberty models of both modes and both revisions
are also kept in the repository, under ``views/base`` and ``views/revision_b``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - content
   * - ``cyllene_des.gds``
     - the layout with the kit's cell and SRAM layouts, without fill
   * - ``cyllene_des.lef``
     - abstract: outline, pins, supply straps, every metal layer obstructed
   * - ``cyllene_des_slow_1p08V_125C.lib``, ``cyllene_des_typ_1p20V_25C.lib``, ``cyllene_des_fast_1p32V_m40C.lib``
     - timing models of the functional mode, one corner a session, with the clocks' insertion delay in their arcs
   * - ``cyllene_des_shift_slow_1p08V_125C.lib``, ``cyllene_des_shift_typ_1p20V_25C.lib``,
       ``cyllene_des_shift_fast_1p32V_m40C.lib``
     - timing models of scan shift, made in the same way, with the libraries named as their files
   * - ``cyllene_des.v``
     - the routed netlist
   * - ``cyllene_des_slow_1p08V_125C.spef``, ``cyllene_des_typ_1p20V_25C.spef``, ``cyllene_des_fast_1p32V_m40C.spef``
     - the parasitics for flat timing with the netlist: one nominal extraction with the kit's rules, written as it is
       for the typical corner and with every capacitance scaled by 1.12 (slow) and 0.88 (fast), resistance nominal
   * - ``cyllene_des.sdc``
     - the functional constraints that the functional models were written with
   * - ``cyllene_des_shift.sdc``
     - the shift constraints that the shift models were written with

The functional models are written from ``constraints/func.sdc`` without its driving cells, which the model would
otherwise count into every arc. The shift models are written in the same way from ``constraints/shift.sdc``, which
holds ``scan_en`` and ``test_mode`` at 1 and runs every clock at 40 ns. Revision B's models of each mode are written
with ``constraints/revision_b.sdc`` after the mode's own file, as its sign-off times both modes, so they carry the
0.8 ns transition limit on their pins. Each model reads its own corner's SPEF. Every LEF and Liberty file begins with
a comment naming ``make views``, ``flow/views.tcl`` and the database and SPEF it came from, and the views are the
same byte for byte from build to build.

The models of both modes describe one cell, ``cyllene_des``, in libraries of different names
(``cyllene_des_slow_1p08V_125C`` and ``cyllene_des_shift_slow_1p08V_125C`` at the slow corner), so a chip top reads
the model of the mode that it times. Every port has the same kinds of arcs against the same clocks in both modes,
and ``scan_en`` and ``test_mode`` have none in either. The scan ports' arcs of the two modes agree within 0.2 ps,
because the scan paths are the same. The arcs of ``rst_n`` differ, because in shift ``test_mode`` passes it to every
clear. At the slow corner its recovery checks require 3.0 to 4.4 ns in shift, against 0.30 ns at most in the
functional mode, where it reaches only the reset synchronizers.

The models hold the block's 5% derates in their setup and hold checks but not in their clock-to-output arcs, and
they hold no clock uncertainty. A chip top that times the block by its models therefore sets the 5% cell derate on
the block's instance as well (``set_timing_derate -cell_delay``, which scales the model's arcs and not its checks)
and the hold uncertainty of the revision it takes, 40 ps for the base and 60 ps for revision B.

``make integration-check`` times a small chip top that drives every input of the block from a register and captures
every output in one, with the port budgets as the registers' external delays, once with the LEF and models and once
flat with the routed netlist and each corner's SPEF, and compares each port's worst setup and hold slack. It also
compares the LEF's pins with the routed DEF and checks that its obstructions cover every layer outside the pins. On
the layouts of runs 89 and 90 both revisions pass at all three corners. The largest disagreement, model minus flat, is
-35 ps in the base and -36 ps in revision B (``scan_out[7]`` at the slow corner). ``rst_n``, bounded as the exceptions
table gives, reads 12 ps above flat timing at the slow corner in both revisions (11 ps typical, 9 ps fast).

The same target times a second top in scan shift, from the shift models and ``cyllene_des_shift.sdc``, with every
clock at 40 ns, ``scan_en`` and ``test_mode`` held at 1 by case analysis and the shift budget of 10.0 ns on every
port. It compares the sixteen scan ports and ``rst_n``, each within 2% of the 40 ns period (0.8 ns), and fails if one
of them has no path in either view. All seventeen agree at the three corners in both revisions. The largest
disagreements, model minus flat, are these:

======== =============== ============================ ============================ ==============
revision corner          scan ports, setup            scan ports, hold             ``rst_n``
======== =============== ============================ ============================ ==============
base     slow_1p08V_125C -35 ps (``scan_out[7]``)     -31 ps (``scan_in[5]``)      +28 ps
base     typ_1p20V_25C   -31 ps (``scan_out[7]``)     -28 ps (``scan_in[5]``)      +14 ps
base     fast_1p32V_m40C -25 ps (``scan_out[7]``)     -24 ps (``scan_in[5]``)      +9 ps
B        slow_1p08V_125C -36 ps (``scan_out[7]``)     -32 ps (``scan_in[5]``)      +28 ps
B        typ_1p20V_25C   -30 ps (``scan_out[7]``)     -28 ps (``scan_in[5]``)      +14 ps
B        fast_1p32V_m40C -25 ps (``scan_out[7]``)     -24 ps (``scan_in[5]``)      +9 ps
======== =============== ============================ ============================ ==============

The largest figures are those of the chains on ``link_clk``. The chains on ``hclk`` agree within 16 ps and those on
``pix_clk`` within 21 ps. ``rst_n`` is timed with the bound that the exceptions table gives for the shift models. The
figures come from ``make integration-check`` on the layouts of runs 89 and 90. The run record,
``runs/integration/integration_check.rst``, describes the check on the layouts of release 1.0.

Beside the views the block hands over the ECO script of revision B (``eco/revision_b.tcl``, run by ``make eco`` on
the routed base), the clock-tracking results (``runs/clock_tracking``, made by ``python3 model/track_results.py``)
and the FEC latency of 63 link cycles, which the decoder unit bench (``tests/decoder``) measures on every codeword
and the reference model holds.

Speed grade 6.25 Gb/s
=====================

The grade ``cyllene_des_6g25`` has the block's outline, pins, layers, supply pins and scan chains, so a chip top
takes either grade without changing its floorplan; ``make grade-pin-check`` compares its abstract with the base's,
pin by pin. Its views are built by ``make grade-layout`` in ``build/6g25/flow/views`` and kept in
``views/grade_6g25``. What differs for the chip top is this:

- ``link_clk`` runs at 156.25 MHz (6.4 ns) with 0.25 ns of setup uncertainty; ``pix_clk`` and ``hclk`` are unchanged.
  The port budgets in nanoseconds are the block's, counted from the mean clock arrival as before.
- Hold is timed with 60 ps of uncertainty on every clock at both corners and transition with 0.8 ns on signal nets,
  as in revision B, so the grade serves either outcome of the aging review without an ECO of its own.
- The link source must pace each line's packets over its line slot, at most 1,020 bytes of a stream ahead of an even
  spread (:doc:`specification`, Paced traffic and clock tracking). A source that sends a line back to back from the
  start of its slot leaves the clock-tracking bound at this rate.
- ``rst_n`` must reach the block within one link period, 6.4 ns.
- Power and the IR budget follow the higher link clock: 78.9 mW at the grade's workload (run 91) against the block's
  66.5 mW (run 89), of which the clock tree takes 11.4 mW (block 9.3), registers 39.1 (33.2), other logic 6.3 (5.1)
  and the macros 22.1 (19.0), and a static drop of 0.35% on ``VDD`` and 0.31% on ``VSS`` against 0.27% and 0.26%, fed
  at the same strap ends.

======================================= ============================ =====================================
figure                                  block, base                  grade
======================================= ============================ =====================================
``link_clk`` period                     8.51 ns                      6.4 ns
hold uncertainty, transition limit      40 ps, 1.2 ns                60 ps, 0.8 ns
``link_clk`` insertion, slow/typ/fast   1.109 / 0.716 / 0.482 ns     1.050 / 0.680 / 0.469 ns
``link_clk`` register spread            145 / 97 / 66 ps             130 / 86 / 56 ps
``pix_clk`` insertion, slow/typ/fast    1.330 / 0.855 / 0.568 ns     1.167 / 0.752 / 0.505 ns
``hclk`` insertion, slow/typ/fast       0.674 / 0.437 / 0.293 ns     0.668 / 0.430 / 0.288 ns
port registers from their clock's mean  77 ps at most                124 ps at most (panel outputs, slow)
forwarding stage B from the mean        within 43 ps                 34 ps (slow), 27 (typ), 24 (fast)
power at the workload                   66.5 mW                      78.9 mW
IR drop, VDD and VSS                    0.27%, 0.26%                 0.35%, 0.31%
======================================= ============================ =====================================

The grade's insertion delays come from ``make grade-clock-report`` on its routed layout; the delay-buffer banks' clock
pins take planned early branches and lead the registers' mean by 0.63 to 0.66 ns at the slow corner, which the timing
models carry in their arcs like every other internal path. The chip-top check of the grade's views
(``make grade-integration-check``) agrees on every port at the three corners, within 20 ps (``pnl0_vs``) against the
128 ps that 2% of 6.4 ns allows. ``rst_n``, bounded by 6.4 ns with the clock latency counted, agrees within 10 ps. In
scan shift the sixteen scan ports agree within 20 ps and ``rst_n`` within 15 ps, against 800 ps.

Compact derivative
==================

The derivative ``cyllene_des_compact`` is a new layout of the base's synthesized netlist in a smaller outline, with
spare cells for a later metal-only fix. Its ports, their behaviour, budgets and modes, its scan chains (restitched,
eight as before, but with chain 2 on ``pix_clk`` and chain 3 on ``link_clk``) and its clocks are the block's, and it
holds revision B's 60 ps of hold uncertainty and 0.8 ns of signal transition from its first layout, so it serves
either outcome of the aging review without an ECO. Its views are built by ``make compact-layout`` in
``build/compact/flow/views`` and kept in ``views/compact``. What differs for the chip top is this:

- The die is 1,688.16 x 1,243.62 um (2,099,430 um2), 286.04 um narrower than the block's, at the same height. The
  west and east pins are at the block's positions; the east edge is at x = 1,688.16 um. The south pins keep their
  order and layer but are spread over the shorter south edge, from x = 10.08 to 956.16 um (the block's run to
  1,241.28 um); :doc:`specification` (Compact derivative) has the pin table.
- The supply straps are the block's 17 ``VSS`` and 16 ``VDD`` TopMetal2 straps at the same heights and 75.6 um pitch,
  across the narrower die from x = 0 to 1,688.16 um. The chip top meets each at both ends; sign-off feeds them 2 um
  inside each edge, at x = 2.00 and 1,686.16 um (``signoff/cyllene_des_compact.power.toml``).
- The cells are denser, 82.3% of the core less the macros' rings at sign-off against the block's 60.7%, so the
  power and drop per area rise a little; the figures are in the table below.

======================================= ============================ =====================================
figure                                  block, base                  compact derivative
======================================= ============================ =====================================
die                                     1,975.20 x 1,243.62 um       1,688.16 x 1,243.62 um
die area                                2,456,398 um2                2,099,430 um2
utilization at the start (ringed,       55.60%, 63.55%               74.92%, 74.72%
cells and macros over the core)
utilization at sign-off (same)          60.72%, 66.52%               82.28%, 78.46%
hold uncertainty, transition limit      40 ps, 1.2 ns                60 ps, 0.8 ns
``link_clk`` insertion, slow/typ/fast   1.109 / 0.716 / 0.482 ns     1.101 / 0.707 / 0.470 ns
``link_clk`` register spread            145 / 97 / 66 ps             169 / 115 / 81 ps
``pix_clk`` insertion, slow/typ/fast    1.330 / 0.855 / 0.568 ns     1.552 / 0.990 / 0.657 ns
``hclk`` insertion, slow/typ/fast       0.674 / 0.437 / 0.293 ns     0.727 / 0.464 / 0.312 ns
port registers from their clock's mean  77 ps at most                111 ps at most (panel outputs, slow)
forwarding stages A and B from the mean within 43 ps                 73 ps and 40 ps (slow)
wire length                             2,661,677 um                 2,533,460 um
power at the workload                   66.5 mW                      67.4 mW
  clock tree, registers                 9.3 mW, 33.2 mW              10.1 mW, 33.1 mW
  other logic, macros                   5.1 mW, 19.0 mW              5.2 mW, 19.0 mW
IR drop, VDD and VSS                    0.27%, 0.26%                 0.32%, 0.24%
======================================= ============================ =====================================

The derivative's figures come from run 92 and ``make compact-clock-report`` on its layout, the block's from run 89 and
the base's clock report. The utilizations at the start are those of each layout's DEF before placement. As for the
block, the chip top's own drop up to the strap ends must stay within 3% less the derivative's drop per rail.
``make compact-integration-check`` agrees on every port at the three corners, within 21 ps (``scan_out[5]``) in the
functional mode and 21 ps in scan shift, against 170 to 400 ps and 800 ps.

The spare cells
---------------

There are 30 groups, each of 15 cells in one row, 48 um long, with its cells in this order from the west:
three ``sg13g2_tielo``, then ``sg13g2_nand2_1`` x 2, ``sg13g2_nor2_1`` x 2, ``sg13g2_inv_2`` x 2,
``sg13g2_mux2_1`` x 2, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_buf_2`` and ``sg13g2_dfrbp_1`` (a flip-flop
with an active-low asynchronous reset). The instances are named ``spare_gNN_CELL_K`` (``spare_g07_mux2_1_1``), and
the tie nets ``spare_gNN_tie_K``. Every input is on a tie net of its group, the flip-flop held in reset with its clock
low, and every output is open, so no spare switches. Positions are those of the group's first cell, the west end of
its row, from the die's south-west corner; N rows are upright and FS rows flipped. ``make compact-spare-check``
writes this list from the routed DEF and netlist.

===== ========= ========= ====== ============================================================================
group x (um)    y (um)    row    where
===== ========= ========= ====== ============================================================================
g00   319.68    120.96    N      west region, near the south edge
g01   519.84    120.96    N      west region, near the south edge
g02   869.76    120.96    N      west region, near the south edge and the column
g03   120.00    321.30    FS     west region
g04   319.68    321.30    FS     west region
g05   519.84    321.30    FS     west region
g06   720.00    321.30    FS     west region
g07   919.68    321.30    FS     mouth of stream 1's channel
g08   1,119.84  268.38    FS     stream 1's channel
g09   1,320.00  268.38    FS     stream 1's channel
g10   1,519.68  268.38    FS     stream 1's channel, east end
g11   720.00    521.64    N      west region
g12   120.00    718.20    N      west region, above the forwarding corridor
g13   319.68    718.20    N      west region, above the forwarding corridor
g14   519.84    718.20    N      west region, above the forwarding corridor
g15   869.76    718.20    N      west region, beside the column
g16   1,119.84  669.06    FS     centre channel
g17   1,320.00  669.06    FS     centre channel
g18   1,519.68  669.06    FS     centre channel, west of stage B
g19   120.00    918.54    FS     below the delay-buffer stack
g20   319.68    918.54    FS     below the delay-buffer stack
g21   519.84    918.54    FS     below the delay-buffer stack
g22   720.00    918.54    FS     below the delay-buffer stack, east end
g23   919.68    918.54    FS     mouth of stream 0's channel
g24   1,119.84  918.54    FS     stream 0's channel
g25   1,320.00  918.54    FS     stream 0's channel
g26   1,519.68  918.54    FS     stream 0's channel, east end
g27   120.00    1,118.88  N      bank channel, west
g28   319.68    1,118.88  N      bank channel
g29   670.08    1,118.88  N      bank channel, 100 um from its east mouth
===== ========= ========= ====== ============================================================================

A metal-only fix changes no cell and no base layer. It cuts a spare input from its tie net and wires it, and the
spare's output, to the logic it mends, on Metal1 to Metal5 and their vias; a spare flip-flop takes the clock of the
registers beside it (the nearest clock net of the tree's leaves) and the reset of its domain's synchronizer. The
fix is signed off as a level of its own with the derivative's limits, the resynthesized RTL as ``files.synth``, and
a ``[frozen]`` table that starts from the derivative's final DEF:

.. code-block:: toml

   [frozen]
   start = "build/compact/flow/final.def"
   keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
   except = ["spare_g*"]
   reason = "a metal-only fix rewires spare cells alone; a spare flip-flop that is used joins the clock tree"

``logic`` is not kept, since the fix changes the function; ``base_layers`` and ``placement`` hold every cell, fill
included, in its place, and ``except`` lets the used spares change their connections and a used spare flip-flop
join the clock tree's sinks. No such fix has been made, and this table has not been run.

Low-power revision
==================

The revision ``cyllene_des_lp`` is the block's RTL synthesized again with register clock gating and laid out in the
block's outline, so it drops into the block's slot: the die, every signal pin with its layer and shape, the supply
straps and the macro places are the block's (``make lp-pin-check`` holds its abstract to ``views/base``), its ports
behave as the block's and its budgets and modes are the block's, with revision B's 60 ps of hold uncertainty and
0.8 ns of signal transition. Its views are built by ``make lp-layout`` in ``build/lp/flow/views`` and kept in
``views/lp``. It carries the derivative's 30 groups of spare cells (Compact derivative, The spare cells) on the
block's standard-cell area. What differs for the chip top is this:

- Power at the workload is 57.69 mW against revision B's 66.58 mW (runs 93 and 90). Over the steady-state window
  it was 59.03 mW against 67.12 mW on the earlier layouts of runs 58 and 55, and the window was not measured on
  these. The static drop is 0.27% on ``VDD`` and 0.26% on ``VSS``, fed at the same strap ends, so the chip top keeps
  2.73% and 2.74% of the 3% for its own drop (table below).
- The clock tree is deeper, since its free branches are balanced to those behind the 549 added gates: the insertion of
  ``link_clk`` is 0.22 ns and that of ``hclk`` 0.29 ns longer than the block's at the slow corner, and that of
  ``pix_clk`` 0.07 ns shorter. The timing models carry it, and a chip top that balances its own tree to the block's
  must take the revision's models.
- The scan chains are restitched (eight, 828 to 1,219 flip-flops, balanced within each domain), so their order differs
  from the block's, and chain 2 shifts on ``pix_clk`` and chain 3 on ``link_clk``. The chains on ``hclk`` and
  ``pix_clk`` have the block's lengths, and those on ``link_clk`` hold 924 or 925 flip-flops against the block's 925,
  since the revision has 3,698 ``link_clk`` registers against 3,700. In shift every gate is open.

======================================= ============================ =====================================
figure                                  revision B                   low-power revision
======================================= ============================ =====================================
power at the workload                   66.6 mW                      57.7 mW
  clock tree, registers                 9.3 mW, 33.2 mW              9.9 mW, 23.7 mW
  other logic, macros                   5.1 mW, 19.0 mW              5.1 mW, 19.0 mW
steady-state window, runs 55 and 58     67.1 mW                      59.0 mW
clock gates                             10                           559 (549 inferred, 3,080 bits)
``link_clk`` insertion, slow/typ/fast   1.108 / 0.715 / 0.482 ns     1.333 / 0.857 / 0.576 ns
``link_clk`` register spread            141 / 96 / 67 ps             206 / 137 / 101 ps
``pix_clk`` insertion, slow/typ/fast    1.330 / 0.855 / 0.568 ns     1.263 / 0.814 / 0.545 ns
``hclk`` insertion, slow/typ/fast       0.674 / 0.437 / 0.293 ns     0.967 / 0.617 / 0.419 ns
port registers from their clock's mean  77 ps at most                112 ps at most (panel outputs, slow)
forwarding stages A and B from the mean within 44 ps                 64 ps and 94 ps (slow)
utilization at the start                55.60%                       53.82%
wire length                             2,647,587 um                 2,543,434 um
IR drop, VDD and VSS                    0.27%, 0.26%                 0.27%, 0.26%
======================================= ============================ =====================================

Revision B's clock figures are those of ``flow/clock_report.tcl`` on its routed database, whose tree is the block's.
Power per unit on the earlier layouts, beside the block's and revision B's, is in ``runs/lp/breakdown_lp.rst``,
``runs/lp/breakdown_base.rst`` and ``runs/lp/breakdown_revb.rst`` (runs 58 and 55). On the layouts of runs 93 and 90,
``scripts/power_breakdown.py`` (``make lp-breakdown``) finds that the five largest units of the revision are the
decoder (11.7 mW, 8.5 of it macros), each stream (11.0 mW, 5.2 of it macros), the parser (4.2 mW) and the router
(3.7 mW, revision B 4.9). The AHB slave, whose registers hold while the bus is idle, falls from 3.4 to 0.4 mW.
``make lp-integration-check`` agrees on every port at the three corners, within 44 ps (``scan_out[7]``, slow) in the
functional mode and 44 ps (``scan_out[7]``) in scan shift.
