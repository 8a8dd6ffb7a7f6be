=====================================
Hand-off views at a chip top
=====================================

This run checks the hand-off views of both revisions the way a chip top uses them. It was made from the layout of
commit a0aa2c3, with ``make views``, ``make integration-check`` and ``make integration-faults``. The clean build
of commit ``11027a5``, whose layouts are the same byte for byte, passed ``make integration-check`` again with the
same figures within its ``make signoff``. The models of scan shift and their check were added afterwards and run on
the layouts of that clean build, with the same three targets. The functional views, tops and results came out the
same byte for byte as before.

Views
=====

``make views`` writes, per revision, the GDS, the LEF abstract, a Liberty model of each mode (functional and scan
shift) at each of the slow, typical and fast corners (one session a corner), the routed netlist, one SPEF a corner and
the SDC of each mode that its models were made with. The parasitics are extracted once from the routed database with
the kit's reference rules, which are nominal only:

==================================== ==================================================================================
SPEF                                 content
==================================== ==================================================================================
``cyllene_des_typ_1p20V_25C.spef``   nominal extraction
``cyllene_des_slow_1p08V_125C.spef`` the same wires with every capacitance 1.12 times nominal (``*C_UNIT 1.12 PF``),
                                     resistance nominal
``cyllene_des_fast_1p32V_m40C.spef`` the same with 0.88 times nominal capacitance (``*C_UNIT 0.88 PF``)
==================================== ==================================================================================

The factors are the spread of the kit's maximum and minimum rule sets (their total capacitance on this layout is
11.4% above and below their nominal set), and they are the corners that the sign-off extracts. Each model reads its
own corner's SPEF. Every LEF and Liberty file begins with a comment that names ``make views``, ``flow/views.tcl``
and the database and SPEF it came from. A second ``make views`` from scratch gave the same bytes in all 22 view files
of both revisions, GDS and SPEF included.

The LEF and the six models of each revision are kept in ``views/base/`` and ``views/revision_b/``
(``make committed-views`` refreshes them), and both sign-off configurations compare them with the build
(``[[rebuilt]]``). ``signoff run ... --only rebuilt`` passed for both, 4 of 4 items each with the functional models
alone and 7 of 7 with the shift models added. With one capacitance of the
committed slow model changed (``sed -i '0,/capacitance : 0.0201;/s//capacitance : 0.0301;/'``) it failed:

.. code-block:: text

   FAIL  rebuilt      3 of 4 items passed, 2 s
           fail views/base/cyllene_des_slow_1p08V_125C.lib: 1 entries differ from build/flow/views/cyllene_des_slow_1p08V_125C.lib: cyllene_des/bus/fwd_in[40]/capacitance (0.0301 against 0.0201)

Models against flat timing
==========================

A script writes a chip top from the block's port list. Each data input of the block is driven by a register and
each output is captured by one, on the clock that the block's SDC gives the port. The external delays are the port
budgets of ``signoff/cyllene_des.limits.toml`` (scan ports: a quarter of their chain clock's period), put on the
registers as their clock-to-output delay and their setup and hold values. They count from the midpoint of the
model's shortest and longest clock latency, which stands for the block's mean clock arrival. The top takes the
block's uncertainties and 5% derates, and ``scan_en`` and ``test_mode`` are held at 0. The same top is timed twice
at each corner, once with the technology, cell and block LEF and the block's Liberty, and once with the routed
netlist and the corner's SPEF read under the block's instance. Each port's worst setup and hold slack are compared.
The bound is 20 ps or 2% of the port's clock period, whichever is larger (170 ps on ``link_clk``, 200 ps on
``pix_clk``, 400 ps on ``hclk``).

All 410 timed ports agree at every corner in both revisions. Eleven ports are not compared: the three clocks,
``scan_en`` and ``test_mode`` (held constant), and ``ahb_hresp``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:28]``,
which have no path in either view.

Base revision, worst disagreement (model minus flat):

=============== ============== ================ ========= ============== ===================================
corner          setup ps       port             hold ps   port           setup ps without ``rst_n``, port
=============== ============== ================ ========= ============== ===================================
slow_1p08V_125C -107           ``rst_n``        -35       ``scan_in[4]`` -37, ``ahb_hrdata[21]``
typ_1p20V_25C   -83            ``rst_n``        -31       ``ahb_hwdata`` -31, ``ahb_hrdata[19]``
fast_1p32V_m40C -71            ``rst_n``        -26       ``ahb_hwdata`` -27, ``ahb_hrdata[19]``
=============== ============== ================ ========= ============== ===================================

Revision B, worst disagreement (model minus flat):

=============== ============== ================ ========= ============== ===================================
corner          setup ps       port             hold ps   port           setup ps without ``rst_n``, port
=============== ============== ================ ========= ============== ===================================
slow_1p08V_125C -116           ``rst_n``        -35       ``ahb_hwdata`` -38, ``ahb_hrdata[30]``
typ_1p20V_25C   -83            ``rst_n``        -31       ``ahb_hwdata`` -31, ``ahb_hrdata[19]``
fast_1p32V_m40C -71            ``rst_n``        -26       ``scan_in[1]`` -27, ``ahb_hrdata[19]``
=============== ============== ================ ========= ============== ===================================

Ports on ``pix_clk`` agree within 4 ps, those on ``link_clk`` within 21 ps, those on ``hclk`` within 38 ps.
The hold columns name one of several ``ahb_hwdata`` bits with the same figure.

Three things had to be found before the two views agreed:

- The models hold the block's derates in their setup and hold checks but not in their clock-to-output arcs. Without
  derates at the top, outputs read up to 131 ps better in the model than flat at the slow corner. The chip top's
  own cell derates (``set_timing_derate -cell_delay``) scale the model's arcs and not its checks, so with the block's
  5% on the model instance the two agree.
- ``rst_n`` is bounded by ``set_max_delay -ignore_clock_latency``, which the model cannot carry: its checks on
  ``rst_n`` already subtract the block's clock latency, so the same bound at the top read 892 ps better than flat.
  The top takes each domain's longest latency (the model's ``max_clock_tree_path``) off the bound, which leaves
  the model 71 to 116 ps on the safe side.
- Input registers that share one data signal were first timed as switching together inside the flat block, which
  made ``ahb`` paths up to 0.4 ns slower than in the model. Each input register of the top now toggles on its own.

Scan shift
==========

The shift models are written as the functional ones, from ``constraints/shift.sdc`` (every clock at 40 ns,
``scan_en`` and ``test_mode`` held at 1, 10.0 ns outside on every port) without its driving cells, and for revision
B with ``constraints/revision_b.sdc`` after it, as its sign-off configuration times the shift mode. Their libraries
are named ``cyllene_des_shift_<corner>``. Each is about 1.2 MB, as the functional ones are:

========== ========================================= ============ ============
revision   model                                     bytes        arcs
========== ========================================= ============ ============
base       ``cyllene_des_shift_slow_1p08V_125C.lib`` 1,197,056    833
base       ``cyllene_des_shift_typ_1p20V_25C.lib``   1,207,082    833
base       ``cyllene_des_shift_fast_1p32V_m40C.lib`` 1,221,607    833
B          ``cyllene_des_shift_slow_1p08V_125C.lib`` 1,202,082    833
B          ``cyllene_des_shift_typ_1p20V_25C.lib``   1,223,107    833
B          ``cyllene_des_shift_fast_1p32V_m40C.lib`` 1,222,854    833
========== ========================================= ============ ============

In every one of them each ``scan_in`` has a setup and a hold check against its chain's clock, each ``scan_out`` two
clock-to-output arcs (early and late) from it, ``rst_n`` a recovery check against each of the three clocks, and
``scan_en`` and ``test_mode`` no arc, since the mode holds them constant. The chains' clocks are those of the scan
chain table of the integration notes. Every port has the same arcs as in the functional model of its corner. Apart
from ``rst_n`` the values agree with the functional model within 0.5 ps, and on the scan ports within 0.1 ps: the
scan paths are timed alike in both modes. ``rst_n`` differs, because in shift it reaches every clear through the
test bypass, and its recovery checks at the slow corner are 3.7 to 5.8 ns, against at most 1.24 ns in the
functional mode. A second run of the six sessions gave the same bytes.

The shift top is written by the same script with ``--mode shift``, from the shift models and
``cyllene_des_shift.sdc``: every clock at 40 ns, ``scan_en`` and ``test_mode`` held at 1 by case analysis, the
shift budgets (10.0 ns) as external delays, and the same derates and uncertainties. It keeps a register on every
port, but only the sixteen scan ports and ``rst_n`` are timed and compared. The bound is 2% of the 40 ns period,
800 ps, and a compared port with no path in either view fails. ``rst_n`` is bounded as in the functional top, with
each domain's longest latency in the model taken off 40 ns. All seventeen ports agree at every corner in both
revisions.

================ =============== ========================= ========================= =========
revision         corner          setup ps, port            hold ps, port             ``rst_n``
================ =============== ========================= ========================= =========
base             slow_1p08V_125C -35, ``scan_out[1]``      -35, ``scan_in[1]``       -118
base             typ_1p20V_25C   -31, ``scan_out[1]``      -31, ``scan_in[1]``       -90
base             fast_1p32V_m40C -27, ``scan_out[1]``      -26, ``scan_in[1]``       -71
B                slow_1p08V_125C -35, ``scan_out[1]``      -35, ``scan_in[1]``       -127
B                typ_1p20V_25C   -31, ``scan_out[1]``      -31, ``scan_in[1]``       -90
B                fast_1p32V_m40C -27, ``scan_out[1]``      -26, ``scan_in[1]``       -71
================ =============== ========================= ========================= =========

The scan columns are model minus flat, over the sixteen scan ports, and chain 4 gives the same figure as chain 1.
Ports on ``link_clk`` agree within 20 ps and those on ``pix_clk`` within 2 ps, the same pattern as in the functional
top. A few lines of the base's report at the slow corner:

.. code-block:: text

   port         clock     setup model  setup flat  ps    hold model  hold flat  ps   bound ps  result
   rst_n        link_clk  33.418       33.536      -118  none        none       -    800       agrees
   scan_in[1]   hclk      28.680       28.648      +31   0.452       0.487      -35  800       agrees
   scan_in[3]   pix_clk   29.425       29.426      -0    -0.042      -0.042     +0   800       agrees
   scan_out[1]  hclk      28.691       28.727      -35   0.539       0.508      +31  800       agrees

The top's hold slack on ``scan_in[3]`` and ``scan_in[6]`` (chains on ``pix_clk``) is slightly negative, -42 ps at
most, in both views alike. It comes from the top's reference, the midpoint of the model's ``pix_clk`` latency
range, which lies about 0.46 ns before the block's mean register arrival, as the last section says. The block's own
shift timing counts from the mean and passes sign-off.

Abstract against the routed DEF
===============================

The same target reads the LEF and the routed DEF of each revision: all 423 pins (520 shapes, supply pins included)
have the same layers and rectangles in both, and on every layer that the layout uses (Metal1 to Metal5, TopMetal1,
TopMetal2) the obstructions cover the whole block outside the pins.

Failures on damaged copies
==========================

``make integration-faults`` runs each check on a damaged copy of the base's views and passes only if the check
fails. The model copy loses one arc (``tests/integration/drop_arc.py --pin 'phy_data[0]'``):

.. code-block:: text

   removed the hold_rising arc of pin phy_data[0] against link_clk
   FAIL slow_1p08V_125C: port phy_data[0] has no hold path in the model

The LEF copy has one pin moved by one row (``tests/integration/move_pin.py --pin 'phy_data[0]' --dy 0.42``):

.. code-block:: text

   moved pin phy_data[0] by (0, 0.42) um
   FAIL pin phy_data[0] differs: DEF has [('Metal3', (0, 704660, 720, 704860))], LEF has [('Metal3', (0, 705080, 720, 705280))]

The shift model copy has 1.0 ns added to every delay value of one scan output's arcs
(``tests/integration/delay_arc.py --pin 'scan_out[0]' --delay 1.0``), beyond the 800 ps bound:

.. code-block:: text

   added 1.000 ns to the 4 delay tables of pin scan_out[0] against link_clk
   FAIL slow_1p08V_125C: port scan_out[0] setup slack 27.593 in the model, 28.663 flat, -1069 ps outside 800 ps
   FAIL slow_1p08V_125C: port scan_out[0] hold slack 1.812 in the model, 0.845 flat, +966 ps outside 800 ps

A LEF without its Metal3 obstruction also failed, by hand:
``FAIL Metal3 is used but the obstructions leave 2456356.752 um2 open outside the pins``.

The reset's constraint at the chip top
======================================

The grade's functional model read ``rst_n`` 152 ps more pessimistic than flat timing at the slow corner (105 ps
typical, 69 ps fast) against its bound of 128 ps, at release 1.1 (``grade-reset-model``). The block bounds the reset
by ``set_max_delay`` with ``-ignore_clock_latency``, which ``write_timing_model`` cannot keep: each model gives
``rst_n`` a setup check against each clock whose value is the reset's arrival plus the recovery time less the early
clock latency of the synchronizer flip-flop that it reaches (``u_rst_link.stage2`` for ``link_clk``), without naming
that flip-flop or its latency. The chip top had then taken the model's ``max_clock_tree_path`` off the bound, which
is the latest ``link_clk`` register's latency, 1.100 ns at the slow corner, while the model had taken off the
synchronizer's 0.947 ns (0.997 ns less the 5% early derate):

====== ========== ============ ========== ===================== ========================= ========= ========
corner model arc  flat arrival recovery   synchronizer latency  ``max_clock_tree_path``   predicted measured
====== ========== ============ ========== ===================== ========================= ========= ========
slow   0.232 ns   0.936 ns     0.244 ns   0.947 ns              1.100 ns                  -153 ps   -152 ps
typ    0.118 ns   0.571 ns     0.140 ns   0.592 ns              0.698 ns                  -106 ps   -105 ps
fast   0.053 ns   0.365 ns     0.088 ns   0.399 ns              0.469 ns                  -70 ps    -69 ps
====== ========== ============ ========== ===================== ========================= ========= ========

So the difference was the chip-top check's own constraint, 103 ps from the synchronizer's earlier place on the tree
and 50 ps from the derate, not the model or the layout. ``tests/integration/make_top.py`` now gives both views the
block's bound with the clock latency counted, ``set_max_delay`` of one link period from the reset's source to each
clock, which is the latency that the models' checks take off. The 2% bound and the comparison are unchanged. The
grade's functional ``rst_n`` then agrees within 6 ps (5 ps fast) and its shift ``rst_n`` within 16 ps; the base's
and revision B's ``rst_n`` within 26 ps (the ``hclk`` synchronizer), where they read 107 to 127 ps before. A copy of
the grade's slow model with 0.2 ns added to the reset arcs fails at -194 ps. The chip top now checks the reset with
the clock latency counted; the block's own sign-off still holds the latency-free bound.

Not checked
===========

- In scan shift, the ports other than the scan ports and ``rst_n``. Their arcs in the shift models agree with the
  functional models within 0.5 ps, and the functional top compares them.
- Paths inside the block, and the crossings' bounds, which the models leave out and only flat timing keeps.
- The top's external delays count from the midpoint of the model's latency range. The block counts from the mean
  arrival at its registers, so the top's port slacks differ from the block's own by up to half that range (0.46 ns
  on ``pix_clk`` at the slow corner). The comparison between the two views is not affected.
- The wires of the input ports inside the block. In the flat view the SPEF's port nets meet the top's drivers
  only at the block pin, so the timer lumps those wires (855 loads of 416 nets), while the models hold them. This
  may be part of the differences of 16 to 38 ps.
- The SPEFs' extraction against the sign-off's own. The sign-off extracts with another engine and read 3% less
  capacitance on revision B's layout.
- Whether the chip top's router reaches the pins through the obstructions, which cover the pins too. The GDS was
  only copied.
