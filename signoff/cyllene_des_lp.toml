include = ["signoff/cyllene_des_lp.limits.toml", "signoff/cyllene_des.common.toml", "signoff/cyllene_des.power.toml"]
name = "cyllene_des_lp"
design = "design_lp.json"

# every tool's time-out is multiplied by this; a mutant's proof took 66 to 79 s of CPU on this design where it
# decided (survivors 16, 18 and 23, run by hand without the 20 s limit), and 6 would give it 120 s; the command
# keeps its 20 s limit on the proofs all the same (signoff/pending, mutant-proofs)
patience = 6

[vars]
layout = "build/lp/flow"

# the revision's own synthesis of the block's RTL, with the clock gates that it inferred
[files]
synth = "build/lp/syn/cyllene_des.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the abstract and timing models that the repository keeps for the chip top
[[rebuilt]]
committed = "views/lp/*"
# the abstract (.lef) and the models of both modes at the three corners (.lib) among the built views
built = "$layout/views/cyllene_des*.l[ei][fb]"

# The design's own bench may not reach inside the design, so the checkers on the delay-buffer banks and on the
# stream clock gates are bound to the kit's macro and gate cells in a second build of the same bench.
[[extra_bench]]
top = "cyllene_des_tb"
files = [
  "tb/checker_census_pkg.sv",
  "tb/buffer_schedule_checker.sv",
  "tb/stream_enable_monitor.sv",
  "tb/decoder_gate_checker.sv",
  "tb/clock_gate_checker.sv",
  "tb/checker_census.sv",
  "tb/ahb_checker.sv",
  "tb/panel_checker.sv",
  "tb/tracking_checker.sv",
  "tb/pll_model.sv",
  "tb/cyllene_des_tb.sv",
  "tb/design_checkers.sv",
]
plusargs = ["+test=config", "+test=startup", "+test=framing", "+test=ahb", "+test=fec_single"]

# revision B's 60 ps hold uncertainty and 0.8 ns transition come from constraints/revision_b.sdc in both modes.
# The spare cells need no entry here: their inputs, the spare flip-flop's clock and reset among them, are on tie
# cells, so no clock reaches that flip-flop and no path starts or ends at a spare; they have no counterpart in the
# RTL, and the equivalence checks compare the synthesized netlist, which holds none
[[mode]]
name = "func"
sdc = ["constraints/func_lp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/revision_b.sdc"]
