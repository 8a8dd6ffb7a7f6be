==================
Floorplan trials
==================

These runs decided the blockages beside the macros, the bank channel width, and the layers and strap width of
the power grid. Each placement trial ran the flow to global routing on the netlist of the trial placement, once
for each of three seeds of the first global placement, and is judged by the global router's overflow after the
same layer reductions. The first two trials ran with the TopMetal straps 5.3 um lower than now.

Strips beside the macros
========================

The delay-buffer stack stands 40 um from the west edge and the line-buffer column 30 um from the east edge. With
only the 10 um blank-side halos, the strips between the macros and the core edge took cells, and the vertical
layers beside the stack filled with the wires of those cells and of the bank channel's west end. A first run,
on a netlist of the RTL as it stood before the router was written, showed 591 tracks of overflow in the strip
beside the stack, with its tightest area at 110 % of what detailed routing can fill. Where a blank side lies
nearer the core edge than the least channel (60 um), the hard blockage now runs on to the edge, so that the
strip carries wires only.

============ ======================= =======================
seed         strips open (overflow)  strips blocked (overflow)
============ ======================= =======================
1            120                     75
2            120                     24
3            127                     58
============ ======================= =======================

On that earlier netlist, widening the west clearance to 60 um with the strip open was worse (926 to 1,284
tracks against 111 to 158), since the wider strip drew more cells.

Bank channel width
==================

The tightest place after the change is the east mouth of the bank channel (102 % to 105 % in these draws). A 100 um
bank channel moved it a little north and lowered its peak to 94 % to 101 %, but the total overflow was 129, 41 and
109 tracks against 75, 24 and 58. The channel stays at 80 um.

Metal5 straps over the rows
===========================

The grid was first built with Metal5 straps over the whole core (1.6 um at a 75.6 um pitch, fed from TopMetal1),
as well as over the SRAMs. The grid builder then found no connection for the VSS rails under and beside each
Metal5 strap and stopped, whether the straps lay over a rail or between two:

::

  [WARNING PDN-0178] Remaining channel (7.6800, 37.5800) - (1277.2800, 53.1400) on Metal1 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

The stacked vias under TopMetal1 already feed every rail, so the core has no Metal5 straps. Metal5 carries
supply over the SRAMs only, where it joins their Metal4 pins (12.6 um pitch, so that the short VDDARRAY! band of
each macro meets a pair), and stays free for signals elsewhere.

TopMetal1 strap width
=====================

The stacked vias from the rails to each TopMetal1 strap are as wide as the strap, and they block the vertical
tracks of Metal2 and Metal4 beneath it at every row. Straps of 3.0 um left 174, 95 and 130 tracks of overflow,
straps of 2.2 um 75, 54 and 91. At 1.8 um the grid builder made no via between TopMetal1 and the SRAMs' Metal5
straps, and the power grid check found the macros cut off:

::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 7 part(s) with 0 cell and 14 block pins.
  [ERROR PSM-0025] VDD does not contain any terminals

The straps are 2.2 um wide.
