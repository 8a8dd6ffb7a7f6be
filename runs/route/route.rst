=================
Routing to layout
=================

The flow ran from the synthesized netlist at ``NUM_VC`` = 2 (34,835 cells, 7,380 registers) to the GDS with ``make
finish`` on four threads pinned to four cores, from an empty build folder. Two such runs of an earlier state of
the scripts wrote the same ``final.def``. After placement come the clock tree (``flow/cts.tcl``), global routing with its repair and antenna
diodes (``flow/global_route.tcl``), detailed routing with a hold repair on extracted wires and a second route of the
nets that it touched (``flow/route.tcl``), fill, the final DEF and netlist with timing on extracted wires
(``flow/finish.tcl``), and the GDS, streamed by KLayout from the DEF and the kit's layouts (``flow/stream_gds.py``).

Timing
======

Worst slack per clock in ns, from the flow's own reports: after the tree on estimated wires, after routing on the
flow's extraction.

========== ======= ============= ============ ============= ============
clock      corner  setup, tree   hold, tree   setup, routed hold, routed
========== ======= ============= ============ ============= ============
link_clk   slow    +1.749        +0.069       +1.729        +0.158
link_clk   fast    +3.457        +0.033       +3.457        +0.059
pix_clk    slow    +2.417        +0.042       +2.430        +0.145
pix_clk    fast    +4.472        +0.033       +4.592        +0.079
hclk       slow    +5.896        +0.201       +5.894        +0.295
hclk       fast    +8.504        +0.058       +8.550        +0.101
========== ======= ============= ============ ============= ============

No endpoint fails, so the total negative slack is 0 at every stage. Recovery and removal keep +3.42 and +0.35 ns,
the crossings' maximum delays +7.24 ns. The worst setup paths are in the packet parser on ``link_clk``.

Layout
======

===================================== ============================================
global-route overflow                 0 tracks, before and after its repair
router violations                     0 after the detailed route, 0 in the sign-off's check with fill
antenna violations                    0; 17 diodes, 9 of them from global routing
standard-cell area                    796,240 um2, of which hold buffers 1.10%
cells and macros over the core        64.4%
wire length                           2.51 m, 337,313 vias
===================================== ============================================

The GDS takes the layer map of the kit's KLayout technology, which puts pin shapes on the kit's pin datatype (2,
with labels on 25), so no copy between datatypes is needed. Its top cell holds the same shapes, layer by layer, as
a GDS written by the layout tool itself. The script stops on any cell left without a layout (run once without the
512x32 macro's GDS, it did: ``stream_gds: no layout for 1 cells, such as RM_IHPSG13_2P_512x32_c2_bm_bist``), except
the SRAMs' empty bit-kit cells, which are allowed by name.

Run times
=========

============================== ========== =======================================================
make target                    seconds    steps
============================== ========== =======================================================
floorplan                      1.5        outline, floorplan
pdn                            1.5        scan flops, power grid
place                          12.6       first placement, scan stitch, placement, trial global route
cts                            58.4       tree, SRAM clock branches, repair at two corners
global-route                   31.4       global route, repair, antenna diodes
route                          35.7       detailed route (9 s), hold repair, second route
finish                         30.6       fill, DEF, netlist, extraction, reports, GDS (9 s)
clock-report, eco-estimate     150        three corners on two databases, two estimates (three cores)
============================== ========== =======================================================

Sign-off, in part
=================

``signoff run signoff/cyllene_des.toml --only slack,electrical,clocks,placement,routing,antenna`` takes 9 to 13
minutes on eight cores. Four runs:

1. On the routed database of the netlist at ``NUM_VC`` = 4, hold failed by 4.8 ps at the fast corner. The flow's
   extraction had read +11 ps as the worst hold slack of ``link_clk`` there, and the flow repaired hold last on
   global routes; the sign-off's fast corner takes the wires 11% lighter.

   ::

     fail hold/func/fast_1p32V_m40C: -0.004793 ns (at least 0), g_stream[0].u_packer.mem_addr_q[2]$_DFF_PP0_/Q to
       g_stream[0].u_lb_lo.u_macro/A_ADDR[2]; 1 of 15677 endpoints miss, by 0.004793 ns in all

   ``flow/route.tcl`` now repairs hold again on extracted wires after the detailed route, with a margin of 45 ps.

2. On the netlist at ``NUM_VC`` = 2, slack passed and the fanout limit failed on one clock net, which two SRAM clock
   branches had joined (nine loads). The branches now count a net's loads at each trial.

3. All six groups passed, with setup +1.461 ns and hold +0.024 ns.

4. The layout stages then took the SRAMs' Liberty from the kit's SRAM folder, since the platform's copy of the 64x64
   view states its output load limit in the wrong unit and the flow repaired against a limit of 0; the sign-off reads
   0.064 pF. The repair after detailed routing and the GDS were also moved to plain commands of the routing step
   and to KLayout, with the same timing at the end. On the final database, built again once the ``scan_en`` tree's
   buffers had taken names apart from their nets:

   ::

     PASS  placement    3 of 3 items passed, 23 s
     PASS  antenna      1 of 1 items passed, 118 s
     PASS  electrical   19 of 19 items passed, 474 s
     PASS  slack        39 of 39 items passed, 475 s
     PASS  routing      6 of 6 items passed, 552 s
     PASS  clocks       22 of 22 items passed, 783 s
     figures: die_area_um2=2.4564e+06 core_area_um2=2.4077e+06 cell_area_um2=7.9624e+05 wire_length_um=2.5135e+06
       period_ns=8.51 setup_slack_ns=1.6959 hold_slack_ns=0.074271
     SIGNOFF PARTIAL cyllene_des (not signed off): 6 passed

============ ========== ========== ==========
mode         corner     setup      hold
============ ========== ========== ==========
func         slow       +1.696 ns  +0.170 ns
func         typical    +3.262 ns  +0.120 ns
func         fast       +3.517 ns  +0.074 ns
shift        slow       +24.731 ns +0.170 ns
shift        typical    +26.605 ns +0.120 ns
shift        fast       +27.631 ns +0.074 ns
============ ========== ========== ==========

The worst setup path runs in the packet parser (``header_index`` to ``header_held``), the worst hold paths into the
SRAMs' write data (DB2, and a line buffer of stream 1) and from the configuration shadow into a panel timing
generator. Clock skew is 165 ps, port skew 92 ps and the slowest register clock edge 121 ps at the typical corner.
DRC, LVS, IR drop, power and the other checks were not run.

Equivalence
===========

``make eqcheck EQCHECK_NETLIST=build/flow/4_3_place.v`` proves the placed netlist, with its chains stitched, equal
to the RTL in 18 s, and the same with ``build/flow/final.v`` proves the routed one. A copy of the placed netlist with
one inverter turned into a buffer gave ``NOT-EQUIVALENT`` and exit status 2.

.. image:: layout.png
