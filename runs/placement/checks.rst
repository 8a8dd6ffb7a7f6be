=====================================
Outline script and floorplan check
=====================================

Both scripts were run once on inputs broken by hand, to see them fail.

The outline script was given the netlist with one inverter renamed to a cell that the kit lacks, and then the
good netlist with a least channel of 300 um, which the line-buffer column cannot hold. It stopped with exit
status 1 both times:

::

  outline: cell sg13g2_inv_9 is in the netlist but in no LEF file
  outline: core height 1236.06 um cannot hold a column of 1779.08 um

The floorplan check was given a copy of the placed DEF in which LB0b was turned to R0 and ``pnl0_de`` was
moved to the west edge. It failed on both, and on the blank side of LB0b that the turn left without a blockage:

::

  FAIL  line-buffer column R0, MX, R0, MX  R0 R0 R0 MX
  FAIL  hard blockage on the north side of g_stream[0].u_lb_hi.u_macro
  FAIL  pins on the edge of their interface  pnl0_de
  FAIL  no unconstrained endpoint  There are 16 unconstrained endpoints
  4 failed

On the placed design itself the check passes 73 items and fails one, the unconstrained scan ports that the trial
placement records:

::

  pass  no chain crosses a clock domain
  pass  chains stitched in the layout
  pass  no chain ends on a synchronizer's first stage
  pass  chains of link_clk balanced  4 chains of 958 to 959 flops
  FAIL  no unconstrained endpoint  There are 16 unconstrained endpoints
  1 failed
