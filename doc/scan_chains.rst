===========
Scan chains
===========

Every flip-flop of the block is a scan flip-flop on one of eight chains, from ``scan_in[i]`` to ``scan_out[i]``.
The flow replaces the flip-flops after the floorplan and stitches the chains after the first global placement,
so that each chain follows the placement. In the ``shift`` mode ``scan_en`` selects the scan input of every
flip-flop and opens every clock gate, ``test_mode`` passes the raw ``rst_n`` to every clear, and each chain
shifts on the rising edge of its own clock.

Chains and clock domains
========================

No chain crosses a clock domain, so no chain needs a lockup latch. A flip-flop's domain is the clock port found
behind its clock pin, through clock gates and buffers. Each domain gets at least one chain, and the eight chains
are shared among the domains in proportion to their flip-flops, the remainders going to the largest fractions.
Within a domain the chains differ in length by at most one flip-flop.

Order
=====

The flip-flops of a domain are cut into as many strips, west to east, as the domain has chains, each with the
same count. A chain rises through the west half of its strip and falls through the east half, crossing each half
in bands that run alternately west and east, so that it starts and ends near the south edge, where the scan ports
are. The chains are numbered west to east by their first flip-flop, and chain i runs from ``scan_in[i]`` to
``scan_out[i]``.

No chain ends on the first stage of a synchronizer, since that would make a port of a flip-flop whose output may
be metastable. A first stage is a flip-flop whose data come, through buffers only, from a flip-flop of another
domain, or the first flip-flop of a reset synchronizer, whose data input is tied and whose clear is ``rst_n``.
Where a chain would end on one, the nearest flip-flop before it that is not a first stage moves to the end.

Connections
===========

The first flip-flop's scan input is joined to ``scan_in[i]``, each flip-flop's ``Q`` to the next one's scan
input, and the last ``Q`` to ``scan_out[i]``. The constant that drove ``scan_out`` in the netlist is removed, and
placement puts a buffer at each scan port as at every other port. ``scan_en`` drives its loads through a buffer
tree of groups of at most eight loads by location, which is the fanout limit of the library, with
``sg13g2_buf_2`` at the leaves, ``sg13g2_buf_4`` one level up and ``sg13g2_buf_8`` above, where the wires span
the die. The tree is kept from later repair.

Chain file
==========

The flow writes the chains to ``build/flow/scan_chains.def`` in the DEF ``SCANCHAINS`` form. Each chain gives
its start and stop ports, its flip-flops in shift order with their scan input and output pins, and its clock
domain as the partition:

::

  - chain0
    + START PIN scan_in[0]
    + ORDERED
      u_vc_router.position_counter\[3\]$_DFFE_PP0P_ ( IN SCD ) ( OUT Q )
      ...
    + STOP PIN scan_out[0]
    + PARTITION link_clk ;

The first flip-flop listed is nearest ``scan_in``, so the bit shifted in first leaves ``scan_out`` after as many
shift cycles as the chain has flip-flops. The flip-flop names are those of the synthesized netlist.

The floorplan check holds the placed design to these rules: eight chains, every scan flip-flop on exactly one,
one clock domain per chain as traced in the layout, lengths balanced within each domain and chain counts in
proportion, every link present in the placed netlist through any buffers or inverter pairs that repair put in,
and no chain that ends on a synchronizer's first stage.
