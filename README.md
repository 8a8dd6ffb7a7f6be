# Cyllene-DES

Cyllene-DES is the forward-channel video receiver of a display-side automotive link deserializer. It takes one
40-bit link word per cycle of the 117.5 MHz link clock, locks to the frame marker, corrects each shortened
RS(250,246) codeword, descrambles, parses packets, routes two virtual channels to two panel streams, buffers each
stream in its own line buffer across to the pixel clock, and drives two 1920 x 720 panels with RGB, DE, HS and VS.
A PI loop on the master stream's buffer occupancy steers the external fractional-N PLL that makes the pixel clock.
It is one flat block, `cyllene_des`, in IHP SG13G2 with seven SRAM macros, about 35,300 logic cells, in two
revisions: the base and revision B, an ECO of the routed base for tighter hold and transition limits. A speed grade
of the same block, `cyllene_des_6g25`, runs a 6.25 Gb/s link at 156.25 MHz with the same outline and pins, and the
compact derivative `cyllene_des_compact` lays the base's netlist out in 85.5% of the block's die area, with 30 groups
of spare cells for a later metal-only fix. The low-power revision `cyllene_des_lp` synthesizes the block's RTL again
with register clock gating and lays it out in the block's outline, pins and grid with revision B's limits.

<img src="runs/route/layout.png" width="480" alt="routed layout of cyllene_des">

## Current state: frame starts held as runs

Commit `6cd367e` mends two faults of the stream path that lost frames and pixels on legal input: the unpacker held
four frame-start pointers, so a stream whose buffer held more than four frame starts (frames under 128 words)
realigned every few frames, and the first frame of a new timing got its end address only at its first pixel, so a
one-line frame of 18 bytes or less after a timing change lost a pixel and underflowed. The pointers are now held as
runs of equal spacing, and the timing generator gives the next frame's lines and width in vertical blanking. Cases
2c to 2e and 4b of the stream unit bench fail on the RTL before it and pass on it, and case 2f holds four runs at
once. Every level was laid out again on
it, with a route stage that gives a stronger cell to the driver of every net over 90% of the transition limit on the
extraction scaled as the sign-off scales it (`26c04e6`; the base's first layout had one net at 1.297 ns against
1.2, run 88). Revision B's ECO (`eco/revision_b.tcl`) runs on the new base; no script or patch of an ECO or metal
change of an earlier layout is left over.

`make signoff` in a clean checkout of `0056acf` with an empty build folder (runs 94 to 98) built all five levels, ran
the project's checks, each with exit 0, and gave SIGNOFF PASS at every level:

| level | whole sign-off | run |
|---|---|---|
| base `cyllene_des` | **SIGNOFF PASS**, 30 passed | 94 |
| revision B `cyllene_des_revb`, on its own limits (60 ps hold uncertainty, 0.8 ns transition) | **SIGNOFF PASS**, 31 passed, `frozen` included | 95 |
| grade `cyllene_des_6g25` | **SIGNOFF PASS**, 30 passed | 96 |
| compact derivative `cyllene_des_compact` | **SIGNOFF PASS**, 30 passed | 97 |
| low-power revision `cyllene_des_lp` | **SIGNOFF PASS**, 30 passed | 98 |

The figures below come from those runs ([runs/runs.rst](runs/runs.rst), with the reports' lines in
[runs/signoff/signoff.rst](runs/signoff/signoff.rst)), at commit `0056acf`; the commits after it change documents,
run records and `signoff/pending` only.

| requirement | target | base | revision B | grade 6.25 Gb/s | compact derivative | low-power revision | run |
|---|---|---|---|---|---|---|---|
| throughput (8) | one 40-bit word a link cycle, at least 4.7 Gb/s, both panels | 4.7004 Gb/s, every pixel delivered | same RTL | 6.25 Gb/s at 6.4 ns, every pixel delivered | same netlist as the base | same RTL, 4.7004 Gb/s | bench run `workload` (`workload_6g25`) |
| FEC latency (10) | at most 64 link cycles | 63 cycles for every word | same RTL | 63 cycles, decoder RTL unchanged | same netlist | same RTL | decoder unit bench (`tests/decoder`) |
| clock tracking (6) | occupancy within 341 pixels of the midpoint at +/-500 ppm, no under- or overflow | worst 195 pixels, none | same RTL | worst 187 pixels with paced traffic, none; back-to-back traffic misses (421) | same netlist | same RTL | reference model, [runs/clock_tracking](runs/clock_tracking/clock_tracking.rst) |
| size (9) | about 31,000 instances; sign-off allows 1.5 times | 35,316 logic cells at `NUM_VC` = 2, 37,658 synthesized (at most 46,500) | same netlist | 35,653 logic cells, 37,812 synthesized | the base's netlist, and 450 spare cells | 31,280 logic cells, 32,917 synthesized with inferred clock gates, and 450 spare cells | sign-off `size`, `make base-netlist-check` |
| hold uncertainty (13, 19) | 40 ps; revision B 60 ps | 40 ps | 60 ps | 60 ps | 60 ps | 60 ps | `constraints/revision_b.sdc` |
| setup, slow corner (12, 13, 21) | >= 0 on every clock and mode; revision B not below the base | +1.984 ns (link_clk, parser); shift +24.79 ns | +1.991 ns (same path); shift +25.02 ns | +0.786 ns (parser CRC); shift +24.67 ns | +1.830 ns (parser CRC); shift +24.80 ns | +1.284 ns (parser); shift +24.39 ns | sign-off `slack` |
| hold, slow and fast (12, 13) | >= 0 | +0.024 ns at 40 ps (fast corner, decoder bank 1 data) | +0.046 ns at 60 ps (fast corner, `fwd_in[76]`) | +0.060 ns at 60 ps (fast corner, `scan_in[6]`) | +0.037 ns at 60 ps (fast corner, `fwd_in[59]`) | +0.049 ns at 60 ps (fast corner, stream 1 line-buffer data) | sign-off `slack` |
| port budgets (14) | as specified | met, port registers within 79 ps of their clock's mean (bound 500) | met, 76 ps | met, 130 ps | met, 112 ps | met, 109 ps | sign-off `sdc`, `clocks` |
| modes (15) | func and scan shift at 25 MHz, eight chains, clock gating per stream and in the decoder | both modes timed; 8 chains shift clean; every stream and decoder clock gate follows its schedule | chains unchanged | both modes timed; 8 chains shift clean | both modes timed; 8 chains shift clean; spare flip-flops on no chain | both modes timed; 8 chains shift clean; inferred gates' test enables on `scan_en` | sign-off, `make scan-test`, extra bench |
| outline (16) | 1.6:1, 52% at the start; derivative at most 2,100,000 um2 | die 1,975.20 x 1,243.62 um (1.59:1), frozen at the RTL freeze; **55.60%** at the start (pending) | same outline | same outline and pins, 55.75% | die 1,688.16 x 1,243.62 um, 2,099,430 um2, 74.92% with the spare cells | the block's die, pins, macros and straps, 53.82% | `make check-floorplan`, sign-off `goals` |
| layers (17) | signals Metal1 to Metal5, grid Metal5 to TopMetal2 | met | met | met | met | met | sign-off `routing`, `grid` |
| IR drop (17) | at most 3% per rail | 0.27% VDD, 0.26% VSS | 0.27%, 0.26% | 0.35%, 0.31% | 0.32%, 0.24% | 0.27%, 0.26% | sign-off `ir` |
| transition (18, 19) | 1.2 ns signal (0.8 ns for the others), 0.5 ns clock | 0.928 ns signal, clock pins 130 ps at typical | 0.720 ns, 135 ps | 0.686 ns, 91 ps | 0.791 ns, 98 ps | 0.676 ns, 124 ps | sign-off `electrical`, `clocks` |
| ECO (20, 21) | cells added or resized only, at most 3% of instances moved, frozen pins, macros, tree and scan order, equal logic, hold buffers under 8% | | 318 of 46,372 instances edited (0.686%: 220 added, 92 resized, 19 moved, none removed), frozen check clean, netlist equal to the base's, hold buffers and delay cells 1.00% | no ECO revision: revision B's limits are built in | the same | the same | `make eco`, `make eco-equiv`, sign-off `frozen` |
| DRC and LVS | clean | 0 violations, LVS clean | 0, clean | 0, clean | 0, clean with the spare cells | 0, clean with the spare cells | sign-off `drc`, `lvs` |
| coverage | 90% lines and branches | 99.1% and 98.0% | same bench | 99.1% and 98.1% | same bench | same bench | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20; 24 of 30 by the design's own bench, which binds at a release | same | same | same | same | sign-off `mutants` |
| hand-off views | models agree with flat timing within their bounds | functional within 35 ps, shift within 35 ps | 36 ps, 36 ps | 20 ps, 20 ps | 21 ps, 21 ps | 44 ps, 44 ps (`scan_out[7]`) | `make integration-check` and the levels' own |
| power | at the workload | 66.55 mW | 66.58 mW | 78.90 mW | 67.41 mW | **57.69 mW** (at most 59.0) | sign-off `power` |

The low-power revision draws 8.89 mW (13.4%) less than revision B at the workload. Its steady-state window
(`make lp-window-power`) was not measured again on this RTL.

## What is closed and what is open

Closed: the five levels on the RTL of `6cd367e`, each with SIGNOFF PASS in one `make signoff` from a clean checkout,
and the project's own checks on the same layouts, each with exit 0: revision B's netlist proved equal to the base's,
the chip-top check of all five levels' views in both modes, scan shift and the four-state reset check of every level,
the unit benches, the base's netlist against its recorded digest (now that of `6cd367e`), the grade's abstract against
the base's and the block's cases on the grade's RTL, the derivative's and the low-power revision's spare-cell checks,
the grade's, the derivative's and the revision's routed netlists proved equal to their RTL, and the extra bench on
the revision's routed netlist. The specification, interface, stream document, integration notes, RTL and benches
state the design as it is now.

Open, each written down where it applies:

- The release bars were not run on this RTL. At a release only the design's own bench counts for mutants, and it
  catches 24 of 30 of the full draw (80.0%, bar 85%). Of the survivors, 7 and control 101 change values that are
  written before they are read, and the stream unit bench catches control survivor 92, which the sign-off does not
  count. The survivors' proofs run under the sign-off's fixed 20 s CPU limit, which `patience` does not raise. Both
  stay in `signoff/pending` (`release-mutants`, `mutant-proofs`; [doc/verification.rst](doc/verification.rst), Mutants).
- Requirement 16's 52% starting utilization and the locked die limit cannot both hold: the netlist of `6cd367e`
  starts at 55.60% in the die frozen at the RTL freeze, and 52% would need 2,554,076 um2 against 2,456,400 um2
  (`signoff/pending`, `floorplan-utilization`).
- The unpacker holds frame starts as four runs of equal spacing, one run for each frame size in the buffer. A
  stream that is to show every frame with five frame sizes in its buffer at once, each new timing applied to its
  pixel side at the frame where the size changes, realigns at the fifth ([doc/units/stream.rst](doc/units/stream.rst)).
- The flow's settings are make variables with `?=`, so a value in the caller's environment overrides them
  ([runs/lp/layout.rst](runs/lp/layout.rst)). make also follows the content of files, not changed make variables: a
  stage whose only change is a variable must be removed by hand.
- The sign-off's DRC leaves out the density rules, and no level has metal fill ([doc/integration.rst](doc/integration.rst)).
- The grade's clock tracking holds its bound only with paced traffic; back-to-back lines miss it by up to 421 pixels
  of the 341 allowed ([runs/clock_tracking](runs/clock_tracking/clock_tracking.rst)).
- The extra bench runs on every level's netlist only by hand; no metal-only fix has used the derivative's spare cells.

Earlier releases: release 1.3 is commit `26d28cc` (all five levels on the RTL before the stream-path repairs, signed
off by runs 60 to 65, release bars failed on mutants alone with 25 of 30); release 1.2 is `61f9503`, release 1.1
`6b21b09`, release 1.0.1 `64947d6` and release 1.0 `11027a5`. The stream-path repair of `dd075ff` was signed off at
every level by runs 74 to 87 on the layouts of `9fb007f`. A checkout of any of them builds it with `make signoff`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lint, unit benches, the bench with coverage and mutants, synthesis, early sign-off, equivalence, layout to placement with its checks, the scan and reset checks, the grade's early sign-off, the derivative's placement with its checks and early sign-off, and the low-power revision's gated synthesis and placement with its early sign-off, floorplan and test-enable checks |
| `make synth` | synthesis into `build/syn` |
| `make finish` | layout from the netlist to the final DEF, netlist and GDS in `build/flow` |
| `make eco` | revision B, the ECO of the routed base, in `build/flow/revision_b` |
| `make eco-equiv` | proves revision B's final netlist equal to the base's |
| `make eco-worst` | setup and hold per clock and the worst transitions of both revisions, with the sign-off's functional constraints |
| `make views` | the hand-off views of both revisions in `views` beside each layout: LEF, Liberty of both modes and SPEF per corner, netlist, SDC of both modes and GDS |
| `make committed-views` | copies the LEF and the Liberty models of both modes and revisions into `views/base` and `views/revision_b`, which sign-off holds to the build |
| `make integration-check` | times a small chip top with the models and flat, per port, corner and mode, and compares the LEF with the routed DEF (`make integration-faults` shows the checks failing on damaged copies) |
| `make mutant-traces` | after a sign-off run, compares every output and kit-cell pin of the bench runs with and without each surviving mutant (`make mutant-traces-fault` shows it failing on a caught one; `make grade-mutant-traces` for the grade's runs) |
| `make signoff` | all five layouts from a clean checkout (base, revision B, the 6.25 Gb/s grade, the compact derivative, the low-power revision), the views, the project's own checks and the whole sign-off of each level, recorded in `runs/signoff.csv` |
| `make release` | the release bars of the five levels on the same build |
| `make grade-<target>` | any layout target for the 6.25 Gb/s grade in `build/6g25` (`grade-synth`, `grade-place`, `grade-finish`, `grade-unit-paths`, `grade-clock-report`, `grade-port-report`, ...) |
| `make grade-layout` | the grade's layout, views, scan shift and reset checks; `make grade-integration-check` times its views in a chip top; `make committed-grade-views` refreshes `views/grade_6g25` |
| `make compact-<target>` | any layout target for the compact derivative in `build/compact`, from the base's netlist (`compact-place`, `compact-finish`, `compact-check-floorplan`, `compact-clock-report`, `compact-spare-check`, ...); `compact-outline-now` computes its outline under the die area cap |
| `make compact-layout` | the derivative's layout, views, scan shift, reset, spare-cell and netlist digest checks; `make compact-integration-check` times its views in a chip top, `make compact-rtl-equiv` proves its routed netlist equal to the RTL, `make committed-compact-views` refreshes `views/compact` |
| `make lp-<target>` | any layout target for the low-power revision in `build/lp`, with its gated synthesis (`lp-synth`, `lp-place`, `lp-finish`, `lp-clock-report`, `lp-check-floorplan`, `lp-gate-check`, ...) |
| `make lp-layout` | the revision's layout, views, scan shift, reset, spare-cell, test-enable, pin and digest checks; `make lp-integration-check` times its views in a chip top, `make lp-rtl-equiv` proves its routed netlist equal to the RTL, `make lp-extra-bench` runs the extra bench on it, `make committed-lp-views` refreshes `views/lp` |
| `make lp-breakdown`, `lp-window-power` | power per unit and class from a sign-off power run, and a level's power over the workload's steady-state window (variables in `tests/lp/power.mk`) |
| `make grade-pin-check`, `grade-block-cases`, `grade-parser-equiv`, `grade-rtl-equiv`, `base-netlist-check` | the grade's abstract against the base's, the block's cases on the grade's RTL, the grade's parser proved equal to the block's, the grade's routed netlist proved equal to its RTL, and the base's netlist against its recorded digest (each but `grade-rtl-equiv` with a `-fault` target that must see it fail) |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases` |
| `python3 model/gen_cases.py --grade 6g25` | regenerates the 6.25 Gb/s grade's vectors in `tests/cases/*_6g25` |
| `python3 model/track_results.py` | regenerates the clock-tracking results in `runs/clock_tracking` |

`build/` may be a link to a larger disk. The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the layout platform in
`$FLOW_HOME`, Verilator, Python 3.11 with the packages in `requirements.txt`, the sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the link format, the units, clocking, floorplan and power grid
- [doc/interface.rst](doc/interface.rst): ports, timing of each interface, reset behaviour and the register map
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that close them
- [doc/verification.rst](doc/verification.rst): the testbench, its runs and the project's own checks
- [doc/integration.rst](doc/integration.rst): what the chip top needs to know
- [runs/runs.rst](runs/runs.rst): the table of layout runs and their records
- [tools/README.rst](tools/README.rst): the tools, their versions and which step each runs
