===========================================
Global routing round the delay-buffer stack
===========================================

The trial placement left 75 tracks of overflow on Metal2, with capacity cuts of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above. On the netlist that followed it, the same cuts left 149 at placement and 73 after the clock tree, every
one on a vertical edge in the strip between the west core edge and the delay-buffer stack, beside DB1 and DB2
(x 7 to 43 um, y 957 to 1,094 um):

::

  Metal2          154347         51858           33.60%             0 /  3 / 148
  [INFO GRT-9010] 94 gcell edges exceed the adjusted capacity by 149 tracks; all have free tracks.
  violation type: Vertical congestion
      srcs: ... u_rs_decoder.u_buffer.bank_din[17] ... u_rs_decoder.u_buffer.captured[2][15] ...
      comment: capacity:11 usage:15 congestion:4
      bbox = (21.6000, 1080.0000) - (28.8000, 1087.2000)

Cause
=====

DB2 faces the decoder core, away from the bank channel, so every bit of the delay buffer joins both sides of the
stack: the capture registers of DB2 feed the read multiplexer in the channel, and the write registers feed DB2's
pins as well as those of DB0 and DB1. Of the nets, 167 join the channel and the area south of the stack, and those
of the western half of the bits go round the west end, through the 32 um strip. The strip holds no cells, yet it
kept its rows, so the rails' via stacks under the TopMetal1 strap at x = 26 um took a third of its vertical
tracks (capacity 11 against 17 beside it), and the cut of 0.65 kept two thirds of Metal2 back for pin access where
there are no pins. The router's own measure put the strip at free tracks, but the global routes did not fit.

Trials
======

Each trial was judged at global routing, after the clock tree, with the same placement where the floorplan did not
change. The figures are tracks of overflow.

============================================================================ =========== ====================================
change                                                                       overflow    where
============================================================================ =========== ====================================
none (cuts 0.65, 0.5, 0.15)                                                  73          west strip
strip rows removed                                                           22          west strip
strip rows removed, Metal2 cut 0.55                                          4           strip's south end, stage B
strip rows removed, west clearance 48 um instead of 40 um                    23          west strip, south end
strip rows removed and strip run on 8 rows below DB2, Metal2 cut 0.55        2           stage B region, horizontal
read and write logic of the buffer held at the channel's east mouth          635         along the bank channel, Metal3
strip as before, cut 0.3 on every layer                                      0 (2 on     stage B region, centre channel
                                                                             the next    west mouth, horizontal
                                                                             placement)
and stage B's region at 50% instead of 60% density                           0
netlist at ``NUM_VC`` = 2, cut 0.3 on every layer                            4 to 5      centre channel and bank channel
                                                                                         east mouths, Metal3 and Metal5
cut 0.3 on Metal2 and Metal3, 0.15 on Metal4 and Metal5                      0
============================================================================ =========== ====================================

A wider strip drew as many more nets as it had tracks. Holding the buffer's read and write logic at the east mouth
sent every bit along the channel instead, which the channel's horizontal layers could not carry.

Fix
===

- The floorplan removes the rows of the strip and runs the strip's hard blockage on 8 rows below DB2, where the
  wires turn east under its pins (84 row pieces). No rail and no via stack is left there.
- The forwarding stage B region is sized for 50% density, which makes the centre channel 143 um instead of 128 um
  and the stream channels take the difference (98 um on the final netlist), so that the bus and the stage's port
  buffers find horizontal tracks at the region's west edge.
- Global routing keeps back 0.3 of Metal2 and Metal3 for pin access, with the tracks on the cells' grid, and 0.15
  of Metal4 and Metal5.
- ``flow/global_route.tcl`` stops when its congestion report lists any edge over capacity, before and after the
  repair on global routes. Run once with a cut of 0.85, it stopped as it should:

::

  Error: global_route_tight.tcl, 43 global route: 20000 gcell edges over capacity, listed in ...congestion.rpt

Result
======

On the final netlist, global routing ends with no overflow, before and after its repair:

::

  Metal2          305285         58419           19.14%             0 /  0 /  0
  Metal3          359661         99201           27.58%             0 /  0 /  0
  Metal4          362668         78617           21.68%             0 /  0 /  0
  Metal5          577844        113048           19.56%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (835.2, 1051.2) (864.0, 1080.0) um: 109% of what detailed routing can fill;
  0.1% of the die is above 100%.

The tightest area is now the east mouth of the bank channel, beside DB1, where the read data turn south. Detailed
routing finishes there with no violation. Heavier cuts on Metal2 and Metal3 are chosen to shorten detailed routing,
which here takes 9 s for the whole block on four threads.
