# Cyllene-DES

Cyllene-DES is the forward-channel video receiver of a display-side automotive link deserializer. It takes one
40-bit link word per cycle of the 117.5 MHz link clock, locks to the frame marker, corrects each shortened
RS(250,246) codeword, descrambles, parses packets, routes two virtual channels to two panel streams, buffers each
stream in its own line buffer across to the pixel clock, and drives two 1920 x 720 panels with RGB, DE, HS and VS.
A PI loop on the master stream's buffer occupancy steers the external fractional-N PLL that makes the pixel clock.
It is one flat block, `cyllene_des`, in IHP SG13G2 with seven SRAM macros, about 32,700 logic cells, in two
revisions: the base and revision B, an ECO of the routed base for tighter hold and transition limits.

<img src="runs/route/layout.png" width="480" alt="routed layout of cyllene_des">

## Targets and results

Figures come from the third whole sign-off run of the base, on the routed layout of commit `404fec4` (RTL frozen
at `d47c3fb`, changed for review findings DR-16 and DR-20 in `a3e3c61`, `NUM_VC` = 2), and from the sign-off run of
revision B on the ECO of that layout, unless the row names another run.
[runs/signoff/signoff.rst](runs/signoff/signoff.rst) has the report's lines.

| requirement | target | measured | run |
|---|---|---|---|
| throughput (8) | one 40-bit word a link cycle, at least 4.7 Gb/s, both panels | 4.7004 Gb/s, every pixel delivered | bench run `workload` |
| FEC latency (10) | at most 64 link cycles | 63 cycles for every word | decoder unit bench (`tests/decoder`) |
| clock tracking (6) | occupancy within 341 pixels of the midpoint at +/-500 ppm, no under- or overflow | worst 195 pixels, none | reference model, [runs/clock_tracking](runs/clock_tracking/clock_tracking.rst) |
| size (9) | about 31,000 instances, `NUM_VC` 2 to 8 | 32,684 logic cells at `NUM_VC` = 2; planned size corrected | synthesis |
| setup, slow corner (12, 13) | >= 0 on every clock, every mode | +1.677 ns (link_clk), pix_clk and hclk more | sign-off `slack` |
| hold, slow and fast (12, 13) | >= 0 | +0.025 ns (fast corner) | sign-off `slack` |
| port budgets (14) | as specified | met, port registers within 80 ps of the mean | sign-off `sdc`, `clocks` |
| modes (15) | func and scan shift at 25 MHz, eight chains, clock gating | both modes timed; 8 chains of 828 to 1,012 flops shift clean | sign-off, `make scan-test` |
| outline (16) | 1.6:1, 52% at the start | core 1,959.84 x 1,228.50 um (1.595:1), 52.01% at the freeze, 52.08% now | `flow/frozen_outline.tcl` |
| layers (17) | signals Metal1 to Metal5, grid Metal5 to TopMetal2 | met | sign-off `routing`, `grid` |
| IR drop (17) | at most 3% per rail | 0.28% VDD, 0.28% VSS, fed at the strap ends | sign-off `ir` |
| transition (18) | 1.2 ns signal, 0.5 ns clock | met | sign-off `electrical` |
| DRC and LVS | clean | 0 violations, LVS clean | sign-off `drc`, `lvs` |
| coverage | 90% lines and branches | 99.5% and 98.8% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 19 of 20 | sign-off `mutants` (open) |
| ECO revision (19 to 21) | 60 ps hold, 0.8 ns transition, at most 3% edited, hold buffers under 8%, setup kept | 0.554% of instances edited (238: 182 added, 50 resized, 10 moved, none removed), hold +0.010 ns at 60 ps, worst transition 0.713 ns, setup +1.677 ns as in the base, hold buffers and delay cells 0.94% | `make eco`, revision B sign-off |

## What is closed and what is open

Neither revision is **signed off**. The third whole sign-off run of the base gave SIGNOFF OPEN: every check passed
but `mutants`, which stands in `signoff/pending`. The sign-off run of revision B gave SIGNOFF OPEN
in the same way, with its `[frozen]` check showing no change to the base's ports, logic, clock tree, pins and
outline ([runs/eco/revision_b.rst](runs/eco/revision_b.rst)).

- `mutants` catches 25 of 30 in the full draw, one short of the bar, after three rounds of better tests and the
  tests of the second review's cases, which left the draw and its survivors as they were. Four of the five survivors
  change no port behaviour. The fifth removes the hold of stream 1's frame-start pointer, which only guards the
  pixel side's capture against a pointer that changes while it is synchronized, a hazard that the bench's zero-delay
  simulation cannot show ([doc/verification.rst](doc/verification.rst), Mutants).
- A second review of the plan gave five cases, DR-16 to DR-20 in
  [doc/design_review.rst](doc/design_review.rst). Two were faults of the RTL and are fixed after the freeze: a
  single bit error in a marker no longer flags the clean codeword before it, and the codeword after an
  uncorrectable one only refills the descrambler, so that the parser never resynchronizes on a wrongly descrambled
  pointer. Three were already handled and now have directed tests: an apply to a stream that waits for a frame start
  that never comes, a gap that shows only at the next packet, and a read right after a write to the same register.

The RTL was frozen at commit `d47c3fb`; the two changes above each name their finding, and a later RTL change
needs a reason from a report, a review finding or a failing test. The outline of the freeze is kept in
`flow/frozen_outline.tcl`. Closed: the specification, interface and review table (all twenty findings closed by
their runs), the reference model and its tests, the RTL, the bench (eleven runs), constraints of both modes and of
revision B, synthesis and equivalence, the layout from floorplan to GDS, the ECO script of revision B, the hand-off
views of both revisions (`make views`), the scan shift test and the four-state reset check. Open: the mutant bar; a
chip-top check of the hand-off views, whose Liberty models leave out exceptions with `-through` or `-to`; and the
`cells` limit, which sign-off reads as the planned size and so allows 93,000 cells (`signoff/pending`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lint, unit benches, the bench with coverage and mutants, synthesis, early sign-off, equivalence, layout to placement with its checks, the scan and reset checks |
| `make synth` | synthesis into `build/syn` |
| `make finish` | layout from the netlist to the final DEF, netlist and GDS in `build/flow` |
| `make eco` | revision B, the ECO of the routed base, in `build/flow/revision_b` |
| `make eco-equiv` | proves revision B's final netlist equal to the base's |
| `make eco-worst` | setup and hold per clock and the worst transitions of both revisions, with the sign-off's functional constraints |
| `make views` | the hand-off views of both revisions in `views` beside each layout: LEF, Liberty per corner, netlist, SPEF, SDC and GDS |
| `make signoff` | both layouts from a clean checkout and the whole sign-off of each, with the scan and reset checks |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases` |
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
