==================================
Compact derivative: outline trials
==================================

Two outlines of ``cyllene_des_compact`` were taken to placement and global route on the base's synthesized netlist
with the 30 spare-cell groups (runs 44 and 45 of ``runs/runs.rst``). Both have the largest die under the cap of
2,100,000 um2 that whole sites and rows give, and ``flow/outline.py`` computes their starting utilization from the
netlist with the spare cells counted. Placement used a target density of 0.72: the rows hold 61.5% of their area in
cells at the start of global placement, so the block's 0.60 lies below the derivative's row utilization and cannot
be used. Timing is at placement with ideal clocks and estimated wires, before any hold repair, with the derivative's
constraints (60 ps hold uncertainty). The commands were::

    make compact-outline-now COMPACT_BUILD=build/compact_a
    make compact-place compact-place-picture compact-place-maps compact-placed-timing \
      COMPACT_BUILD=build/compact_a COMPACT_OUTLINE=build/compact_a/flow/outline_now.tcl
    make compact-outline-now COMPACT_BUILD=build/compact_b COMPACT_SHAPE="--aspect 1.6"
    make compact-place compact-place-picture compact-place-maps compact-placed-timing \
      COMPACT_BUILD=build/compact_b COMPACT_SHAPE="--aspect 1.6" COMPACT_COLUMN=crossing \
      COMPACT_OUTLINE=build/compact_b/flow/outline_now.tcl

Shapes
======

(a) keeps the block's height and narrows the west region. The line-buffer column, its channels and the east pins
keep their places measured from the die's south-east corner, and the delay-buffer stack, the west pins and the
forwarding stage A theirs from the south-west corner. The gap between the stack's east end and the column falls
from 435 to 147.7 um. The stack stays at the north-west corner with DB0 R0, DB1 MX and DB2 R0, because the trial
shows that gap, where the bank channel's read data leave and stream 0's channel opens west, at 99% at most with no
overflow.

(b) is 1.6:1. With the column of four line-buffer macros kept and a centre channel sized for stage B at 50%, the
stream channels would be 49 um, under the least channel of 60 um. The trial therefore rearranges the column: the
two inner macros (stream 0's ``LB0b`` and stream 1's ``LB1a``) stand back to back across a 37 um crossing without
cells that the forwarding bus takes through the column, and stage B moves to rows east of the column, which stands
78 um from the east edge. The stream channels are then 102 um. ``fwd_in`` and ``fwd_out`` are spread over stage B's
221 um in place of the centre channel's 123 um.

======================================= ============================= =============================
figure                                  (a) block's height            (b) 1.6:1, crossing
======================================= ============================= =============================
die, um                                 1,688.16 x 1,243.62           1,833.12 x 1,145.34
die area, um2                           2,099,430                     2,099,546
width to height                         1.357                         1.601
starting utilization (ringed measure)   70.21%                        70.25%
rows filled at global placement         61.48%                        61.31%
channels, um                            stream 98.28, centre 143.11   stream 102.06, crossing 37.27
stack to column, um                     147.7                         244.6
setup, slow (link / pix / hclk), ns     +1.697 / +2.395 / +5.292      +1.703 / +2.291 / +5.237
hold, slow (link / pix / hclk), ns      -0.585 / -0.698 / +0.384      -0.670 / -0.671 / +0.353
setup, fast, ns                         +3.643 / +4.478 / +8.301      +3.660 / +4.548 / +8.266
hold, fast, ns                          -0.244 / -0.289 / +0.116      -0.278 / -0.278 / +0.105
hold ends under 0, slow / fast          482 / 451                     524 / 559
setup on global-route wires, ns         +1.661                        +1.739
global-route wire length, um            3,083,550                     3,129,667
cell density per 40 um tile             mean 0.576, highest 0.852     mean 0.613, highest 0.900
======================================= ============================= =============================

The negative hold slack at placement lies on the SRAM paths and the short register paths that hold repair after the
clock tree fixes. The block's own placement (release 1.0.1's, with its 40 ps hold uncertainty) read +1.413 ns setup and
-0.700 ns hold at the slow corner, so both derivatives gain about 0.28 ns of setup from their shorter wires.

Global route
============

Usage by layer after the placement stage's global route, with 15% of Metal2 and Metal3 kept for pin access:

======= ================ ================ =======================
layer   (a)              (b)              block, 30% kept
======= ================ ================ =======================
Metal2  16.70%           16.97%           17.72%
Metal3  25.09%           24.71%           26.50%
Metal4  24.46%           24.59%           20.97%
Metal5  20.11%           21.17%           18.09%
total   21.54%           21.89%           20.55%
======= ================ ================ =======================

================================ ================================================ ==================================================
figure                           (a)                                              (b)
================================ ================================================ ==================================================
overflow, 15% kept               9 tracks on 9 gcell edges                        1 track on 1 gcell edge
tightest area, 15% kept          (14.4, 1051.2) to (43.2, 1080.0) um, 107%        (0.0, 950.4) to (28.8, 979.2) um, 106%
overflow, 30% kept               0                                                13 tracks on 13 gcell edges
tightest area, 30% kept          (1022.4, 921.6) to (1051.2, 950.4) um, 99%       (835.2, 950.4) to (864.0, 979.2) um, 103%
================================ ================================================ ==================================================

Both shapes are tightest in the strip west of the delay-buffer stack, which has no rows and carries the wires round
the stack, and (b) with 30% kept also at the stack's east end beside DB1, the bank channel's mouth. In (a) the gap
between the stack and the column peaks at 99% at stream 0's channel mouth. The routing demand maps show the same
places: the strip west of the stack, the corridor of the forwarding bus and the stream channels.

Forwarding bus and decoder
==========================

The density maps draw the 96 bus bits from stage A to stage B and the cells of the decoder and descrambler. In (a)
the bus runs between y = 569 and 667 um and crosses the decoder's cells between x = 72 and 342 um; in (b) it runs
between y = 490 and 656 um over the same stretch of the decoder (x = 83 to 340 um). In both the crossing lies in the
west region next to the west pins, as in the block, and no tile there is above 0.85 in (a).

.. image:: trial_a_place.png
   :width: 600
   :alt: placement of shape (a)

.. image:: trial_a_congestion.png
   :width: 600
   :alt: routing demand of shape (a)

.. image:: trial_a_density.png
   :width: 600
   :alt: cell density of shape (a) with the forwarding bus and decoder

.. image:: trial_b_place.png
   :width: 600
   :alt: placement of shape (b)

.. image:: trial_b_congestion.png
   :width: 600
   :alt: routing demand of shape (b)

.. image:: trial_b_density.png
   :width: 600
   :alt: cell density of shape (b) with the forwarding bus and decoder

Choice
======

Shape (a) is frozen in ``flow/compact_outline.tcl``. The two shapes time alike (within 0.11 ns on every clock at
placement), but (a) keeps the column, its channels and every west and east pin where the block has them, measured
from the die's corners, so that the serializer's bus and the panel nets at the chip top keep their tracks, and it
keeps the floorplan's rules (least channel, centre channel for stage B) without rearranging macros. (b) needs the
rearranged column, moves the forwarding pins and stage B, and has the higher density (0.900) and the longer wires
(1.5%). Only the south pins of (a) move: they are spread over the shorter south edge west of the column, in the
block's order.

Not tried: other places or orientations of the delay-buffer stack in (a), since the gap it leaves did not overflow;
cell padding, since no area of (a) overflowed at placement.
