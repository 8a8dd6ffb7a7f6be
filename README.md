# Cyllene-DES

Cyllene-DES is the forward-channel video receiver of a display-side automotive link deserializer. It takes one
40-bit link word per cycle of the 117.5 MHz link clock, locks to the frame marker, corrects each shortened
RS(250,246) codeword, descrambles, parses packets, routes two virtual channels to two panel streams, buffers each
stream in its own line buffer across to the pixel clock, and drives two 1920 x 720 panels with RGB, DE, HS and VS.
A PI loop on the master stream's buffer occupancy steers the external fractional-N PLL that makes the pixel clock.
It is one flat block, `cyllene_des`, in IHP SG13G2 with seven SRAM macros, about 33,600 logic cells, in two
revisions: the base and revision B, an ECO of the routed base for tighter hold and transition limits. A speed grade
of the same block, `cyllene_des_6g25`, runs a 6.25 Gb/s link at 156.25 MHz with the same outline and pins, and the
compact derivative `cyllene_des_compact` lays the base's netlist out in 85.5% of the block's die area, with 30 groups
of spare cells for a later metal-only fix. The low-power revision `cyllene_des_lp` synthesizes the block's RTL again
with register clock gating and lays it out in the block's outline, pins and grid with revision B's limits.

<img src="runs/route/layout.png" width="480" alt="routed layout of cyllene_des">

## Current state: the stream-path repair

Commit `dd075ff` repairs the stream path and clock tracking (frame-start pointers with their lap bit, held four
deep; frame ends that count an empty buffer as an underflow; the frame's end address five lines ahead; disabled
streams that finish their frame; one configuration for each tracking sample), with a test for each fault in the
stream and tracking unit benches. Every level was laid out again on it. Revision B now takes its own locked limits
(`signoff/cyllene_des_revb.limits.toml`: 60 ps of hold uncertainty, 0.8 ns transition). Figures of this state come
from the layouts built in `build/` at commits `5e0a478` to `14bc8cc` and their whole sign-off runs (runs 66 to 74 of
[runs/runs.rst](runs/runs.rst)); CI passed on `14bc8cc` (15 minutes, empty HOME).

| level | whole sign-off on the repaired RTL | setup / hold (ns) | power |
|---|---|---|---|
| base `cyllene_des` | **SIGNOFF PASS**, 30 passed (run 66) | +1.745 slow / +0.069 fast at 40 ps; shift +24.88 | 65.55 mW |
| low-power revision `cyllene_des_lp` | **SIGNOFF PASS**, 30 passed (run 74) | +1.006 / +0.052 at 60 ps | 55.85 mW (at most 59.0) |
| revision B `cyllene_des_revb` | **SIGNOFF FAIL**, 30 passed, `electrical` failed on its own 0.8 ns limit: 2 pins at 0.9125 and 0.9086 ns (run 67, pending) | +1.766 / +0.026 at 60 ps | 65.59 mW |
| grade `cyllene_des_6g25` | not yet run | flow: +0.434 / +0.058 at 60 ps | |
| compact derivative `cyllene_des_compact` | not yet run | flow: +1.693 / +0.071 at 60 ps | |

The project's checks passed on these layouts: revision B's netlist equal to the base's, the chip-top check of all
five levels, scan shift and four-state reset checks, the unit benches (with the new stream cases and the tracking
bench), the base's netlist against its new digest, the grade's pin check and block cases, the derivative's and the
low-power revision's spare-cell, equivalence and gate checks, and the extra bench on the revision's netlist. The
repaired netlist has 33,568 logic cells (35,738 synthesized) and starts at 53.23% in the outline frozen at the RTL
freeze (52.01% with the freeze's netlist), whose die the specification's limits hold; the floorplan check now holds
each level's die to its frozen outline and states the utilization. The low-power revision keeps 10% of Metal2 and
Metal3 for pin access (runs 70 to 73 in [runs/lp/layout.rst](runs/lp/layout.rst)).

Open: revision B's transition on two nets under its own 0.8 ns limit (`signoff/pending`), and the whole sign-off of the grade and the derivative on the repaired RTL; the README table below
still holds release 1.3's figures for those three and for the columns not listed above. No ECO or metal-fix script of
an earlier layout is left over: revision B's ECO (`eco/revision_b.tcl`) runs on the new base. A stream of frames
shorter than 64 words (171 pixels) realigns every few frames, because the pixel side holds four frame-start
pointers (doc/units/stream.rst). The release bars were not run on the repaired RTL; the whole run's mutant notes
give 24 of 30 by the design's own bench (`release-mutants`).

## Release 1.3

Release 1.3 is made from commit `26d28cc`, and the commits after it change only documents, run records and the
temporary file of the source-date record (`scripts/source_dates.py`, which lets makes run side by side). It adds
the low-power revision to the base, revision B, the 6.25 Gb/s grade and the compact derivative, whose layouts are
those of release 1.2 byte for byte (release 1.2 stays buildable from `61f9503`; release 1.1 from `6b21b09`). Its
figures come from `make signoff` in a clean checkout of `26d28cc` with an empty build folder, which built all five
levels to GDS from the RTL (the block's RTL frozen at `d47c3fb` and changed for review findings DR-16 and DR-20 in
`a3e3c61`, the grade's parser change behind its define in `e26db90`, `NUM_VC` = 2; the low-power revision the same
RTL synthesized with register clock gating), ran the project's own checks and the whole sign-off of each level, and
from the release runs of all five levels on the same build, the commands of `make release` one at a time (runs 60 to 65 of [runs/runs.rst](runs/runs.rst)).
[runs/signoff/signoff.rst](runs/signoff/signoff.rst) has the reports' lines, [runs/grade_6g25/layout.rst](runs/grade_6g25/layout.rst)
the grade's layouts, [runs/compact](runs/compact/layout.rst) the derivative's trials and layout, and
[runs/lp](runs/lp/layout.rst) the low-power revision's breakdown, steps and layout. The other levels' targets are the
block's except where their cells say so.

| requirement | target | base | revision B | grade 6.25 Gb/s | compact derivative | low-power revision | run |
|---|---|---|---|---|---|---|---|
| throughput (8) | one 40-bit word a link cycle, at least 4.7 Gb/s, both panels | 4.7004 Gb/s, every pixel delivered | same RTL | 6.25 Gb/s at 6.4 ns (target 6.25), every pixel delivered | same netlist as the base, 4.7004 Gb/s | same RTL, 4.7004 Gb/s | bench run `workload` (`workload_6g25`) |
| FEC latency (10) | at most 64 link cycles | 63 cycles for every word | same RTL | 63 cycles, decoder RTL unchanged | same netlist | same RTL | decoder unit bench (`tests/decoder`) |
| clock tracking (6) | occupancy within 341 pixels of the midpoint at +/-500 ppm, no under- or overflow | worst 195 pixels, none | same RTL | worst 187 pixels with paced traffic, none; back-to-back traffic misses (421) | same netlist | same RTL | reference model, [runs/clock_tracking](runs/clock_tracking/clock_tracking.rst) |
| size (9) | about 31,000 instances; sign-off allows 1.5 times | 32,684 logic cells at `NUM_VC` = 2, 34,878 cells synthesized (at most 46,500) | same netlist | 33,000 logic cells, 34,910 synthesized | the base's netlist byte for byte, and 450 spare cells | 30,067 cells synthesized with 541 inferred clock gates, and 450 spare cells | synthesis, sign-off `size`, `make base-netlist-check` |
| hold uncertainty (13, 19) | 40 ps; revision B 60 ps | 40 ps | 60 ps | 60 ps | 60 ps | 60 ps | `constraints/revision_b.sdc` |
| setup, slow corner (12, 13, 21) | >= 0 on every clock and mode; revision B not below the base | +1.677 ns (link_clk, parser); shift +24.60 ns | +1.677 ns, as the base; shift +24.60 ns | +0.871 ns at 6.4 ns (link_clk, parser CRC stage); shift +24.62 ns | +1.960 ns; shift +25.06 ns | +1.001 ns (link_clk, parser); shift +24.10 ns | sign-off `slack` |
| hold, slow and fast (12, 13) | >= 0 | +0.025 ns at 40 ps (fast corner, stream 1 line-buffer write data) | +0.010 ns at 60 ps (fast corner, decoder bank 0 write data) | +0.051 ns at 60 ps (fast corner, `scan_in[5]` to an AHB shadow register) | +0.044 ns at 60 ps (fast corner) | +0.041 ns at 60 ps (fast corner, stream 0 line-buffer write data) | sign-off `slack` |
| port budgets (14) | as specified | met, port registers within 80 ps of the mean | met | met, port registers within 116 ps of the mean | met, port registers within 93 ps of the mean | met, port registers within 97 ps of the mean | sign-off `sdc`, `clocks` |
| modes (15) | func and scan shift at 25 MHz, eight chains, clock gating per stream and in the decoder | both modes timed; 8 chains of 828 to 1,012 flops shift clean; every stream and decoder clock gate follows its schedule | chains unchanged | both modes timed; 8 chains shift clean; gate checks pass | both modes timed; 8 chains restitched, shift clean; spare flip-flops on no chain | both modes timed; 8 chains restitched, shift clean; the block's ten gates and the 541 inferred ones follow their enables, test enables on `scan_en` | sign-off, `make scan-test`, extra bench |
| outline (16) | 1.6:1, 52% at the start; derivative at most 2,100,000 um2 | die 1,975.20 x 1,243.62 um (1.59:1), 52.08% at the start | same outline | same outline and pins, 52.18% at the start | die 1,688.16 x 1,243.62 um (1.36:1), 2,099,430 um2, 70.21% at the start with the spare cells; west and east pins as the block's | the block's die, pins, macros and straps, 50.33% at the start | `flow/frozen_outline.tcl`, `flow/compact_outline.tcl`, sign-off `goals` |
| layers (17) | signals Metal1 to Metal5, grid Metal5 to TopMetal2 | met | met | met | met | met | sign-off `routing`, `grid` |
| IR drop (17) | at most 3% per rail | 0.28% VDD, 0.28% VSS, fed at the strap ends | 0.28% VDD, 0.28% VSS | 0.35% VDD, 0.35% VSS | 0.31% VDD, 0.23% VSS | 0.26% VDD, 0.24% VSS | sign-off `ir` |
| transition (18, 19) | 1.2 ns signal (revision B 0.8 ns), 0.5 ns clock | 1.017 ns signal (limit 1.2), clock 99 ps at typical | 0.713 ns signal (limit 0.8), clock 99 ps at typical | 0.772 ns signal (limit 0.8), clock 99 ps at typical | 0.710 ns signal (limit 0.8), clock 97 ps at typical | 0.651 ns signal (limit 0.8), clock 131 ps at typical | sign-off `electrical` |
| ECO (20, 21) | cells added or resized only, at most 3% of instances moved, frozen pins, macros, tree and scan order, equal logic, hold buffers under 8% | | 238 instances edited (0.554%: 182 added, 50 resized, 10 moved, none removed), frozen check clean, netlist equal to the base's, hold buffers and delay cells 0.94% | no ECO revision: revision B's limits are built in | no ECO revision: revision B's limits built in; hold buffers and delay cells 0.96% | no ECO revision: revision B's limits built in; hold buffers and delay cells 0.98% | `make eco`, `make eco-equiv`, sign-off `frozen`, [runs/eco/revision_b.rst](runs/eco/revision_b.rst) |
| DRC and LVS | clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean with the spare cells | 0 violations, LVS clean with the spare cells | sign-off `drc`, `lvs` |
| coverage | 90% lines and branches | 99.5% and 98.8% | same bench | 99.5% and 98.8% | same bench | same bench | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; 25 of 30 by the design's own bench, which binds at a release | same | 27 of 30, 19 of 20; 25 of 30 by the design's own bench | same as the base | 27 of 30, 19 of 20; 25 of 30 by the design's own bench | sign-off `mutants`, `make mutant-traces` |
| hand-off views | models agree with flat timing within 2% of the period | functional: all 410 timed ports agree at three corners, `rst_n` within 26 ps, 37 ps elsewhere (bounds 170 to 400 ps); shift: the 16 scan ports and `rst_n` agree, within 35 ps (bound 800 ps) | functional: `rst_n` 26 ps, 38 ps elsewhere; shift 35 ps | functional: `rst_n` within 6 ps of 128 ps allowed, 21 ps elsewhere; shift 20 ps | functional 27 ps (`pnl0_hs`); shift 23 ps | functional 34 ps (`pnl0_de`); shift 32 ps | `make integration-check`, `make grade-integration-check`, `make compact-integration-check`, [runs/integration](runs/integration/integration_check.rst) |
| power | at the workload | 64.1 mW | 64.1 mW | 77.2 mW | 64.5 mW | **56.0 mW** (at most 59.0) | sign-off `power` |

## Low-power revision

The revision `cyllene_des_lp` is part of release 1.3. Its layout is that of run 58, which the release's clean
build rebuilt byte for byte; its figures come from its whole sign-off in the release's `make signoff` (run 64 of
[runs/runs.rst](runs/runs.rst)), which gave the same figures as its first whole sign-off (run 59). The records are
[runs/lp/breakdown.rst](runs/lp/breakdown.rst) (where the power went before any change),
[runs/lp/layout.rst](runs/lp/layout.rst) (gates, steps and layout) and [runs/lp/sram_accesses.rst](runs/lp/sram_accesses.rst).
Its targets are the block's with revision B's hold uncertainty and transition, its die at most the block's, and its
power at most 59.0 mW at the block's workload.

| requirement | target | low-power revision | revision B | run |
|---|---|---|---|---|
| power at the workload | at most 59.0 mW (revision B less 8%) | **55.96 mW**: clock tree 9.53, registers 22.15, logic 5.27, macros 19.01 | 64.12 mW: 8.71, 31.41, 4.99, 19.01 | sign-off `power`, `goals` |
| power, steady state | reported beside it | 59.03 mW (first displayed frame to last link word) | 67.12 mW | `make lp-window-power` |
| clock gates | inferred, none behind the block's gates | 541 inferred for 3,032 bits (3 to 6 each) beside the block's ten; test enables on `scan_en` | the block's ten | `make lp-gate-check`, `make lp-extra-bench` |
| throughput | at least 4.7 Gb/s | 4.7004 Gb/s, every pixel delivered | same | bench run `workload` |
| setup, slow corner | >= 0 | +1.001 ns; shift +24.10 ns | +1.677 ns | sign-off `slack` |
| hold, slow and fast | >= 0 at 60 ps | +0.041 ns (fast corner) | +0.010 ns | sign-off `slack` |
| outline and pins | the block's | the block's die, pins, layers and straps (pin check against the base's abstract); 50.33% at the start | the block's | `make lp-pin-check`, `make lp-check-floorplan` |
| transition | 0.8 ns signal, 0.5 ns clock; clock pins 150 ps at typical | 0.651 ns signal (slow), clock pins 131 ps at typical | 0.713 ns, 99 ps | sign-off `electrical`, `clocks` |
| clock tree | port registers within their bound of the mean | within 97 ps (panel outputs, slow); insertion 1.54 ns on `link_clk` (slow), 0.50 ns over the block's | within 80 ps; 1.04 ns | sign-off `clocks`, `make lp-clock-report` |
| hold buffers | under 8% of cell area | 0.98% | 0.94% | `flow/recover_power.tcl` report |
| equivalence | routed netlist equal to the RTL | proved with the gates' hints | equal to the base | `make lp-rtl-equiv`, sign-off `equiv`, `rtl` |
| IR drop | at most 3% per rail | 0.26% VDD, 0.24% VSS | 0.28%, 0.28% | sign-off `ir` |
| DRC and LVS | clean | 0 violations, LVS clean | clean | sign-off `drc`, `lvs` |
| hand-off views | models agree with flat timing | functional within 34 ps (`pnl0_de`), shift within 32 ps | 38 ps, 35 ps | `make lp-integration-check` |

## What is closed and what is open

All five levels passed their whole sign-off in one `make signoff` from a clean checkout of `26d28cc`:
`SIGNOFF PASS cyllene_des: 30 passed`, `SIGNOFF PASS cyllene_des_revb: 31 passed` (its `frozen` check included),
`SIGNOFF PASS cyllene_des_6g25: 30 passed`, `SIGNOFF PASS cyllene_des_compact: 30 passed` and
`SIGNOFF PASS cyllene_des_lp: 30 passed`, and the project's own checks passed with them: revision B's netlist proved
equal to the base's, the chip-top check of all five levels' views in the functional mode and in scan shift, the scan
shift test and the four-state reset check of the block, the grade, the derivative and the low-power revision, the
unit benches, the base's netlist against release 1.0.1's, the grade's and the revision's abstracts against the
base's, the block's cases on the grade's RTL, the derivative's and the revision's spare-cell checks, the revision's
test-enable check, and the derivative's and the revision's routed netlists proved equal to the RTL, the revision's
with the hints of its clock gates, and the extra bench on the revision's routed netlist. The base, revision B, the
grade, the derivative and the low-power revision are **signed off**. The revision draws 55.96 mW at the block's
workload against its target of at most 59.0 mW and revision B's 64.12 mW (59.03 mW against 67.12 mW over the
steady-state window).

The release bars are **not met**. The commands of `make release` ran one at a time on the build of `make signoff`,
the low-power revision's first, and all five gave SIGNOFF FAIL for `mutants` alone, with every other check passed
(run 65), as the four earlier levels did at release 1.2 on the same layouts (run 54). At a release only the design's own bench
counts, and it catches 25 of 30 mutants of the full draw against a bar of 26. The whole runs also count an extra
bench whose checkers are bound to the delay-buffer banks and the clock gates, and it catches two more (27 of 30).
The sign-off's proofs of the survivors run under a fixed 20 s CPU limit, which the configuration's `patience` does
not raise (still so in signoff 1.6d at this release: 75 of the 78 proof command files of each whole run, 77 of the
80 of each release run), so they end without an answer; run by hand without the limit they find mutants 16, 18 and 23
different from the design, and leave 3, 24 and 91 undecided after 19 to 38 minutes of CPU time. `make
mutant-traces` compares every output and every SRAM and clock-gate pin of the eleven bench runs: no output differs
for any survivor, and 16 and 23 change only the pins of a delay-buffer bank and a clock gate, which the design's
bench may not reach. This stays in `signoff/pending` as `release-mutants`, with 25 of 30 as the best figure, and
the proof limit as `mutant-proofs`, a fault of the sign-off command ([doc/verification.rst](doc/verification.rst),
Mutants).

Also open, and written down where they apply:

- The sign-off's DRC leaves out the density rules, and no level has metal fill. The integration notes give the
  density that the chip top's fill must add over the block ([doc/integration.rst](doc/integration.rst)).
- The SPEF of each corner is one nominal extraction with the capacitance scaled as the sign-off's corners are. The
  crossings' bounds and the paths inside the block need flat timing with the netlist and SPEF.
- Revision B's worst hold (+0.010 ns at 60 ps) is on a decoder bank input that its ECO buffers for the 0.8 ns
  transition limit. Balancing the line-buffer write clock branch raises the base's hold margin to +0.049 ns but not
  revision B's, and was not adopted ([runs/cts/line_buffer_branch.rst](runs/cts/line_buffer_branch.rst)).
- The extra bench is not run on the netlists by the sign-off. `make signoff` runs two of its five runs on the
  low-power revision's routed netlist (`make lp-extra-bench`); all five ran by hand on the routed netlists of all five
  levels from the build of release 1.3 and passed ([doc/verification.rst](doc/verification.rst)), but no target
  runs them on every level.
- The low-power revision's synthesis reads the reset synchronizer as a cell and the clocks as asynchronous groups,
  without which it infers gates in one clock domain at most; layout and sign-off time the real netlist with the
  crossing limits ([runs/lp/layout.rst](runs/lp/layout.rst)). Its tree is 0.4 to 0.5 ns deeper than the block's,
  which the chip top takes from the revision's own timing models ([doc/integration.rst](doc/integration.rst)).
- The grade's clock tracking holds its bound only with paced traffic, at most 1,020 bytes of a stream ahead of an
  even spread over the line (worst 187 pixels); a source that sends each line's packets back to back misses it by up
  to 421 pixels of the 341 allowed ([runs/clock_tracking](runs/clock_tracking/clock_tracking.rst)).
- The derivative's rtl check rests the parser's two header-start flags on random runs, as the block's rests the
  registers behind them; `make compact-rtl-equiv` proves its routed netlist equal to the RTL
  ([runs/compact/layout.rst](runs/compact/layout.rst)). No metal-only fix has used its spare cells, and the `[frozen]`
  table that the integration notes give for one has not been run.

Closed: the specification with the grade's, the derivative's and the low-power revision's sections, the interface
and review table (the block's twenty findings, the grade's five, the derivative's seven and the revision's eight
closed or written down by their runs), the reference model with the grade's paced traffic, the RTL (frozen at
`d47c3fb`, changed since only for DR-16 and DR-20, and for the grade behind its define; the revision changes none),
the bench and its extra bench with the checks of every stream and decoder clock gate and of the revision's inferred
gates, the grade's twelve cases, constraints of both modes, of revision B, of the grade, of the derivative and of the
revision, synthesis (the revision's with register clock gating) and equivalence, the layouts from floorplan to GDS,
the derivative's outline trials and spare cells, revision B's ECO with its record, repeatability and equivalence to
the base, the revision's power breakdown, gating, test enables and sizing recovery, the hand-off views of all five
levels with timing models of both modes and their committed copies, the chip-top check in both modes, the
integration notes, the scan shift test and the four-state reset check.

Earlier releases: release 1.2 is commit `61f9503` (the base, revision B, the grade and the derivative), signed off by
runs 50 to 54; in a clean checkout of it on the machine of release 1.3, `make finish eco grade-layout
compact-layout` built the four layouts with the same DEFs and netlists as release 1.3's, byte for byte. Release 1.1
is commit `6b21b09` (the base, revision B and the grade), signed off by runs 40 to 43; release 1.0.1 is commit
`64947d6` (both revisions, with the shift-mode models and the decoder gate checks), signed off by runs 23 to 25;
release 1.0 is commit `11027a5`, with the same layouts and figures but without those, signed off by runs 20 to 22. A
checkout of any of them builds it with `make signoff`.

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
| `make grade-pin-check`, `grade-block-cases`, `grade-parser-equiv`, `base-netlist-check` | the grade's abstract against the base's, the block's cases on the grade's RTL, the grade's parser proved equal to the block's, and the base's netlist against release 1.0.1's (each with a `-fault` target that must see it fail) |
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
