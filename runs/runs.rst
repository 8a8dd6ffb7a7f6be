====
Runs
====

Each run that decided something, in order, with its record. Setup is the worst slack at the slow corner and hold
the worst at the fast corner, from the flow's reports at the stage reached, unless marked as the sign-off's.
Overflow is in tracks of global routing, DRC the router's violations, area the standard-cell area. A dash is a
figure that the run did not measure.

=== ====== ===================================== ================ =========== === =========== ======== === ============
run NUM_VC change                                stage reached    setup ns    TNS hold ns     overflow DRC area um2
=== ====== ===================================== ================ =========== === =========== ======== === ============
1   4      trial placement                       global route     +1.396      0   \-          75       \-  747,758 [1]_
2   4      tree buffers at most 160 um apart     clock tree [2]_  \-          \-  \-          \-       \-  \-
3   4      tree buffers without a distance       clock tree [2]_  \-          \-  \-          \-       \-  \-
4   4      SRAM clock pins in the tree           clock tree       +1.773      0   +0.027      \-       \-  \-
5   4      SRAM clock pins on own branches       clock tree       +1.905      0   +0.026      \-       \-  \-
6   4      cuts 0.65, 0.5, 0.15, first floorplan global route     \-          \-  \-          73       \-  \-
7   4      strip without rows, run on below DB2  global route     \-          \-  \-          0 to 2   \-  \-
8   4      stage B region at 50%                 global route     \-          \-  \-          0        \-  \-
9   4      first route to layout                 partial sign-off +1.859 [3]_ 0   -0.005 [3]_ 0        0   811,740
10  2      hold repair on extracted wires        partial sign-off +1.526 [3]_ 0   +0.067 [3]_ 0        0   796,110
11  2      branch loads counted at each trial    partial sign-off +1.461 [3]_ 0   +0.024 [3]_ 0        0   789,516
12  2      kit's SRAM Liberty, plain route steps partial sign-off +1.696 [3]_ 0   +0.074 [3]_ 0        0   796,240
13  2      scan-enable nets renamed              whole sign-off   +1.696 [3]_ 0   +0.074 [3]_ 0        0   796,240
14  2      RTL of DR-16 and DR-20, same outline  whole sign-off   +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
15  2      revision B, rounds 1 to 5 [4]_        partial sign-off \-          \-  \-          \-       0   \-
16  2      revision B, stronger drivers held     whole sign-off   +1.677 [3]_ 0   +0.010 [3]_ 0        0   793,980
17  2      revision B rebuilt from a fresh base  layout           +1.714      0   +0.058      \-       0   793,980
18  2      late SRAM leaf fed one level up       partial sign-off +1.796 [3]_ 0   +0.048 [3]_ 0        0   \-
19  2      as 18, leaf moved to its new driver   partial sign-off +1.762 [3]_ 0   +0.049 [3]_ 0        0   \-
20  2      clean checkout, extra bench, views    whole sign-off   +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
21  2      revision B of run 20                  whole sign-off   +1.677 [3]_ 0   +0.010 [3]_ 0        0   793,980
22  2      release bars on runs 20 and 21        release [5]_     +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
23  2      release 1.0.1, clean checkout         whole sign-off   +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
24  2      revision B of run 23                  whole sign-off   +1.677 [3]_ 0   +0.010 [3]_ 0        0   793,980
25  2      release bars on runs 23 and 24        release [5]_     +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
26  2      grade: released RTL at 6.4 ns [6]_    placement        +0.260      0   \-          \-       \-  \-
27  2      grade: the grade's repair margins     global route     \-          \-  \-          18       \-  \-
28  2      grade: DB0 and DB1 share a branch     global route     \-          \-  \-          18       \-  \-
29  2      grade: 20% kept for pin access        layout           +0.786      0   +0.061      0        0   \-
30  2      grade: sign-off slack of run 29       partial sign-off +0.730 [3]_ 0   +0.028 [3]_ 0        0   \-
31  2      grade: parser loop rebuilt (SG-2)     layout           +0.813      0   +0.063      0        0   810,549
32  2      grade: the block's floorplan and pins layout           +0.349      0   +0.059      0        0   803,320
33  2      grade: banks' clock from the port     global route     \-          \-  \-          9        \-  \-
34  2      grade: 15% kept for pin access        layout           +0.925      0   +0.072      0        0   806,218
35  2      base: configurations split, run 23    whole sign-off   +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
36  2      grade: whole sign-off of run 34       whole sign-off   +0.871 [3]_ 0   +0.051 [3]_ 0        0   806,218
37  2      grade: run 36 with its record         whole sign-off   +0.871 [3]_ 0   +0.051 [3]_ 0        0   806,218
38  2      grade: release bars on run 37         release [5]_     +0.871 [3]_ 0   +0.051 [3]_ 0        0   806,218
39  2      revision B: configurations split      whole sign-off   +1.677 [3]_ 0   +0.010 [3]_ 0        0   793,980
40  2      release 1.1, clean checkout, base     whole sign-off   +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
41  2      release 1.1, revision B               whole sign-off   +1.677 [3]_ 0   +0.010 [3]_ 0        0   793,980
42  2      release 1.1, grade                    whole sign-off   +0.871 [3]_ 0   +0.051 [3]_ 0        0   806,218
43  2      release bars on runs 40 to 42         release [5]_     +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
44  2      compact: trial (a), block's height    global route     +1.697      0   \-          9 [7]_   \-  \-
45  2      compact: trial (b), 1.6:1, crossing   global route     +1.703      0   \-          1 [7]_   \-  \-
46  2      compact: shape (a), 30% kept          global route     +1.899 [8]_ 0   +0.026 [8]_ 18       \-  \-
47  2      compact: 15% kept for pin access      layout           +1.986      0   +0.061      0        0   803,242
48  2      compact: whole sign-off of run 47     whole sign-off   +1.960 [3]_ 0   +0.044 [3]_ 0        0   803,242
49  2      compact: scan_fresh_good retimed      partial sign-off \-          \-  \-          \-       \-  \-
50  2      release 1.2, clean checkout, base     whole sign-off   +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
51  2      release 1.2, revision B               whole sign-off   +1.677 [3]_ 0   +0.010 [3]_ 0        0   793,980
52  2      release 1.2, grade                    whole sign-off   +0.871 [3]_ 0   +0.051 [3]_ 0        0   806,218
53  2      release 1.2, compact derivative       whole sign-off   +1.960 [3]_ 0   +0.044 [3]_ 0        0   803,242
54  2      release bars on runs 50 to 53         release [5]_     +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
55  2      lp: power of base and revision B      partial sign-off \-          \-  \-          \-       \-  \-
56  2      lp: gates in ``hclk`` only (161)      partial sign-off +1.919 [3]_ 0   +0.056 [3]_ 0        0   \-
57  2      lp: gates in all domains (541)        layout [9]_      +1.846      0   +0.061      0        0   781,306
58  2      lp: sizing recovery after routing     partial sign-off +1.001 [3]_ 0   +0.041 [3]_ 0        0   777,646
59  2      lp: whole sign-off of run 58          whole sign-off   +1.001 [3]_ 0   +0.041 [3]_ 0        0   777,646
60  2      release 1.3, clean checkout, base     whole sign-off   +1.677 [3]_ 0   +0.025 [3]_ 0        0   792,588
61  2      release 1.3, revision B               whole sign-off   +1.677 [3]_ 0   +0.010 [3]_ 0        0   793,980
62  2      release 1.3, grade                    whole sign-off   +0.871 [3]_ 0   +0.051 [3]_ 0        0   806,218
63  2      release 1.3, compact derivative       whole sign-off   +1.960 [3]_ 0   +0.044 [3]_ 0        0   803,242
64  2      release 1.3, low-power revision       whole sign-off   +1.001 [3]_ 0   +0.041 [3]_ 0        0   777,646
65  2      release bars on runs 60 to 64         release [5]_     +1.001 [3]_ 0   +0.041 [3]_ 0        0   777,646
66  2      repaired stream path, base            whole sign-off   +1.745 [3]_ 0   +0.069 [3]_ 0        0   813,450
67  2      repaired RTL, revision B, own limits  whole sign-off   +1.766 [3]_ 0   +0.026 [3]_ \-       0   814,901
68  2      repaired RTL, grade                   layout           +0.434      0   +0.058      0        0   \-
69  2      repaired RTL, compact, restitched     layout           +1.693      0   +0.071      0        0   \-
70  2      lp: repaired RTL, 15% kept            global route     \-          \-  \-          18       \-  \-
71  2      lp: reserve off the strip, M2 and M3  global route     \-          \-  \-          2        \-  \-
72  2      lp: reserve off the strip, M2         global route     \-          \-  \-          2        \-  \-
73  2      lp: 10% kept for pin access           layout           +1.466      0   +0.065      0        0   \-
74  2      lp: whole sign-off of run 73          whole sign-off   +1.006 [3]_ 0   +0.052 [3]_ 0        0   797,370
75  2      revision B, ECO on scaled corners     whole sign-off   +1.763 [3]_ 0   +0.035 [3]_ \-       0   815,538
76  2      repaired RTL, grade, run 68           whole sign-off   +0.404 [3]_ 0   +0.061 [3]_ 0        0   827,450
77  2      grade: port loads behind buffer       sign-off [10]_   +0.428      0   +0.057      0        0   \-
78  2      grade, compact: 12% slew margin       layout [11]_     +0.721      0   +0.058      0        0   \-
79  2      compact: whole sign-off of run 78     whole sign-off   +1.548 [3]_ 0   +0.048 [3]_ 0        0   820,907
80  2      grade: whole sign-off of run 78       whole sign-off   +0.544 [3]_ 0   +0.059 [3]_ 0        0   831,826
81  2      base, built again, as run 66          whole sign-off   +1.745 [3]_ 0   +0.069 [3]_ 0        0   813,450
82  2      lp: placed at 0.72 from the shell     whole sign-off   +1.358 [3]_ 0   +0.047 [3]_ 0        0   793,876
83  2      make signoff, clean checkout: base    whole sign-off   +1.745 [3]_ 0   +0.069 [3]_ 0        0   813,450
84  2      same: revision B                      whole sign-off   +1.763 [3]_ 0   +0.035 [3]_ \-       0   815,538
85  2      same: grade                           whole sign-off   +0.544 [3]_ 0   +0.059 [3]_ 0        0   831,826
86  2      same: compact derivative              whole sign-off   +1.548 [3]_ 0   +0.048 [3]_ 0        0   820,907
87  2      same: low-power revision [12]_        whole sign-off   +1.006 [3]_ 0   +0.052 [3]_ 0        0   797,370
88  2      base on 6cd367e, first layout [13]_   partial sign-off +1.983 [3]_ 0   +0.042 [3]_ 0        0   847,280
89  2      base, stronger drivers after routing  partial sign-off +1.984 [3]_ 0   +0.024 [3]_ 0        0   847,503
90  2      revision B on run 89's base           partial sign-off +1.991 [3]_ 0   +0.046 [3]_ \-       0   849,297
91  2      grade on 6cd367e                      partial sign-off +0.786 [3]_ 0   +0.060 [3]_ 0        0   855,187
92  2      compact derivative on 6cd367e         partial sign-off +1.830 [3]_ 0   +0.037 [3]_ 0        0   858,218
93  2      low-power revision on 6cd367e         partial sign-off +1.284 [3]_ 0   +0.049 [3]_ 0        0   831,407
94  2      make signoff, clean checkout: base    whole sign-off   +1.984 [3]_ 0   +0.024 [3]_ 0        0   847,503
95  2      same: revision B                      whole sign-off   +1.991 [3]_ 0   +0.046 [3]_ \-       0   849,297
96  2      same: grade                           whole sign-off   +0.786 [3]_ 0   +0.060 [3]_ 0        0   855,187
97  2      same: compact derivative              whole sign-off   +1.830 [3]_ 0   +0.037 [3]_ 0        0   858,218
98  2      same: low-power revision              whole sign-off   +1.284 [3]_ 0   +0.049 [3]_ 0        0   831,407
=== ====== ===================================== ================ =========== === =========== ======== === ============

.. [1] At the start of placement, scan flip-flops counted.
.. [2] Insertion delay only: 2.17 ns on ``link_clk`` with the distance, 1.19 ns without.
.. [3] The sign-off's figure.
.. [4] Each failed electrical or slack at the sign-off; the record gives each round.
.. [5] SIGNOFF FAIL on both revisions (run 38: the grade; run 43: all three levels; run 54: all four; run 65: all five) for ``mutants`` alone, which
   counts only the design's own bench at a release (25 of 30); revision B's hold there is +0.010 ns, the grade's
   setup +0.871 ns and hold +0.051 ns.
.. [6] Runs 26 to 38 marked grade, and run 42, are of ``cyllene_des_6g25`` at a 6.4 ns link clock, with 60 ps of hold uncertainty
   and the 0.8 ns transition limit; their setup is that of ``link_clk`` at the slow corner.
.. [7] At placement, as a report: the placement stage's global route with 15% of Metal2 and Metal3 kept, before the
   clock tree and repair; runs 44 to 48 are of ``cyllene_des_compact``, with 60 ps of hold uncertainty.
.. [8] After the clock tree, before global routing stopped over capacity.
.. [9] With the sign-off's ``power`` alone; runs 55 to 59 are of ``cyllene_des_lp`` (run 55 of the released base and
   revision B), with 60 ps of hold uncertainty.
.. [10] Stopped in DRC once ``electrical`` had failed on one net at 0.8146 ns; every other check that ran passed,
   ``rtl`` among them. Setup and hold are the flow's.
.. [12] Failed ``rebuilt`` alone, on the views committed from run 82's layout; with the views of this build, which
   are committed again, ``--only rebuilt`` passed on the same build.
.. [11] Both levels; the grade's figures, the derivative's +1.639 ns and +0.065 ns. Neither has a pin over 0.76 ns
   on its extraction scaled as the sign-off's slow corner.
.. [13] Failed ``electrical`` alone on one net at 1.297 ns against 1.2 ns; the area is the sign-off's figure to its
   five digits. Runs 88 to 93 left out ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``drc`` and ``lvs``
   (run 93 ran ``bench`` and ``goals``), and every check that ran in runs 89 to 93 passed.

Records:

- run 1: Trial placement of the first netlist (``placement/placement.rst``), with the floorplan trials before it
- runs 2 to 5: Clock tree (``cts/clock_tree.rst``)
- runs 6 to 8: Global routing round the delay-buffer stack (``route/global_route.rst``)
- runs 9 to 12: Routing to layout (``route/route.rst``); Edits of the second revision, estimated
  (``cts/eco_estimate.rst``)
- run 13: Whole sign-off runs (``signoff/signoff.rst``), twice on the same layout, the second with the
  configuration fixes (SIGNOFF OPEN, mutants pending)
- run 14: Third whole sign-off run, on the RTL after DR-16 and DR-20 (``signoff/signoff.rst``, SIGNOFF OPEN,
  mutants pending)
- runs 15 and 16: Revision B, the ECO rounds (``eco/revision_b.rst``, SIGNOFF OPEN, mutants pending)
- run 17: Revision B's budgets, equivalence to the base and repeatability (``eco/revision_b.rst``)
- runs 18 and 19: Line-buffer write clock branch, not adopted (``cts/line_buffer_branch.rst``)
- runs 20 to 22: Fourth whole sign-off runs, both revisions from a clean checkout, and the release bars
  (``signoff/signoff.rst``, SIGNOFF PASS on both; release bars failed on mutants)
- runs 23 to 25: Fifth whole sign-off runs, release 1.0.1 from a clean checkout on the layout of runs 20 and 21, and
  the release bars (``signoff/signoff.rst``, SIGNOFF PASS on both; release bars failed on mutants)
- runs 26 to 34: Layouts of the 6.25 Gb/s grade, from the released RTL at 6.4 ns to the grade's RTL with the block's
  floorplan and a planned bank clock (``grade_6g25/layout.rst``)
- runs 35 and 39: The base's and revision B's whole sign-off with the configuration split for three levels, on the
  layouts of runs 23 and 24 (``signoff/signoff.rst``, SIGNOFF PASS on both)
- runs 36 to 38: Whole sign-off of the grade and its release bars (``grade_6g25/layout.rst``; run 36 failed only
  ``record``, which needs the first recorded run; SIGNOFF PASS in run 37; release bars failed on mutants)
- runs 40 to 43: Release 1.1, all three levels from a clean checkout of ``6b21b09`` and their release bars
  (``signoff/signoff.rst``, SIGNOFF PASS on all three; the grade's chip-top model check failed on ``rst_n``;
  release bars failed on mutants)
- runs 44 and 45: The compact derivative's outline trials (``compact/trials.rst``)
- runs 46 to 49: The compact derivative's layout and its whole sign-off (``compact/layout.rst``; run 48 failed
  ``rtl``, which run 49 passed with the parser's header-start flags under ``[[retimed]]``, and ``record``, which wants
  the level's first row)
- runs 50 to 54: Release 1.2, all four levels from a clean checkout of ``61f9503`` and their release bars
  (``signoff/signoff.rst``; release bars failed on mutants)
- run 55: Where the power goes before any change, by unit and class, and revision B's steady-state window
  (``lp/breakdown.rst``); the macros' accesses at the workload (``lp/sram_accesses.rst``)
- runs 56 to 59: The low-power revision's gated synthesis, its layouts step by step with their power, and its whole
  sign-off (``lp/layout.rst``; run 56 missed the 0.8 ns transition on two nets)
- runs 60 to 65: Release 1.3, all five levels from a clean checkout of ``26d28cc`` and the release bars
  (``signoff/signoff.rst``; release bars failed on mutants)
- runs 66 to 74: The stream-path repair laid out at every level; the base's and the low-power revision's whole
  sign-off (``signoff/signoff.rst``, SIGNOFF PASS on both), the revision's global-route tries (``lp/layout.rst``)
- runs 67 and 75: Revision B's ECO on the repaired base, its transition miss and the repair on the sign-off's scaled
  corners (``eco/revision_b.rst``, SIGNOFF PASS in run 75)
- runs 76 to 80: The grade's and the derivative's whole sign-off on the repaired RTL, the unbuffered reset port,
  the grade's rtl check and the 12% transition margin (``grade_6g25/layout.rst``, ``compact/layout.rst``, SIGNOFF
  PASS in runs 79 and 80)
- runs 81 and 82: The base's whole sign-off on the layout built here, and the low-power revision's on a layout
  placed by mistake at the derivative's density (``signoff/signoff.rst``, ``lp/layout.rst``)
- runs 83 to 87: ``make signoff`` in a clean checkout of ``9fb007f`` (``signoff/signoff.rst``, SIGNOFF PASS on four
  levels, the low-power revision failed ``rebuilt`` alone)
- runs 88 to 98: Every level on the RTL of ``6cd367e`` (frame starts held as runs), the base's transition miss on a
  net taken round the delay-buffer banks and the route stage's stronger drivers, and ``make signoff`` in a clean
  checkout of ``0056acf`` (``signoff/signoff.rst``)
- Hand-off views at a chip top, models against flat timing and the abstract against the DEF
  (``integration/integration_check.rst``)
