=======================================
Edits of the second revision, estimated
=======================================

The second revision raises the hold uncertainty to 60 ps on every clock and tightens the transition limit of the
signal nets to 0.8 ns. ``flow/eco_estimate.tcl`` (``make eco-estimate``) reads a database with both corners, sources
the ``func`` constraints with ``scan_en`` free, sets those two limits on top, and counts the hold endpoints under
20 ps (a reserve for the difference between the flow's wires and the sign-off's) and the nets over 0.8 ns. Each is
taken as one edit. It runs on the tree's database, before routing, and on the routed one.

========================================================== ============== ==============
figure                                                     after the tree after routing
========================================================== ============== ==============
parasitics                                                 estimated      extracted
hold endpoints under 0 ns at 60 ps                         0              0
hold endpoints under 20 ps at 60 ps                        14             0
nets over 0.8 ns                                           0              2
standard-cell instances                                    42,437         43,253
edits, one cell each                                       14             2
edits, share of instances (budget 3%)                      0.03%          0.00%
hold buffers now, share of standard-cell area (budget 8%)  0.72%          1.10%
========================================================== ============== ==============

Before routing, the endpoints under 20 ps are SRAM inputs: the write data of stream 1's line buffers on their
``pix_clk`` port and two controls of DB0. The hold repair after global routing and the one on extracted wires after
detailed routing, at 45 ps, clear them. The nets over 0.8 ns after routing are a repair cell's output with one load
and one net of the packet parser; each takes one resized cell. The estimate rests on the flow's wires. The
sign-off's worst hold slack on the same routed database is 74 ps at the fast corner (DB2's write data), which
leaves 54 ps at 60 ps of uncertainty. On the netlist at ``NUM_VC`` = 4 the tree's database
gave 81 endpoints under 0 ns and 134 edits (0.31%), nearly all port paths into
forwarding stage A and the PHY input registers, 10 ps short at 60 ps.

On the routed layout of the third whole sign-off (``build/flow_s2``) the estimate gave 0 hold endpoints under 20 ps
at 60 ps and 4 nets over 0.8 ns (0.01% of 42,913 instances, hold buffers 0.74% of the cell area). The ECO itself
edited 0.56% of the instances (``runs/eco/revision_b.rst``): the estimate counts on the flow's extraction, while the
ECO had to cover the sign-off's heavier slow corner with transition margins and its lighter fast corner with a
45 ps hold margin. Both stay far inside the budgets of 3% and 8%.
