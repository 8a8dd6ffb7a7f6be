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
hold endpoints under 0 ns at 60 ps                         2              0
hold endpoints under 20 ps at 60 ps                        82             0
nets over 0.8 ns                                           2              4
standard-cell instances                                    42,082         42,658
edits, one cell each                                       84             4
edits, share of instances (budget 3%)                      0.20%          0.01%
hold buffers now, share of standard-cell area (budget 8%)  0.79%          1.10%
========================================================== ============== ==============

Before routing, the endpoints under 20 ps are mostly port paths into forwarding stage A and the PHY input registers,
whose budgets count from a reference register chosen anew in each session. The hold repair after global routing
and the one on extracted wires after detailed routing, at 45 ps, clear them. The nets over 0.8 ns after routing are
three repair cells' outputs, each with one load, and one net of a panel timing generator; each takes one resized
cell. The estimate rests on the flow's wires. The sign-off's worst hold slack on the same routed database is 60 ps
at the fast corner (a configuration register into a panel timing generator, then DB1's write data), which leaves
40 ps at 60 ps of uncertainty.
