include = ["signoff/cyllene_des_revb.limits.toml", "signoff/cyllene_des.common.toml", "signoff/cyllene_des.power.toml"]
name = "cyllene_des_revb"
design = "design.json"

# every tool's time-out is multiplied by this; a mutant's proof took 66 to 79 s of CPU on this design where it
# decided (survivors 16, 18 and 23, run by hand without the 20 s limit), and 6 would give it 120 s; the command
# keeps its 20 s limit on the proofs all the same (signoff/pending, mutant-proofs)
patience = 6

# revision B is the ECO of the routed base, written beside it
[vars]
base = "build/flow"
layout = "build/flow/revision_b"

# the ECO changes no logic, so the base's synthesized netlist stands for both
[files]
synth = "build/syn/cyllene_des.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the abstract and timing models that the repository keeps for the chip top, as make committed-views copies them
[[rebuilt]]
committed = "views/revision_b/*"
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

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/revision_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/revision_b.sdc"]

# the ECO adds and resizes cells only; fill is removed and placed again around them
[frozen]
start = "$base/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B may add and resize cells and move up to 3% of instances, but keeps its logic, pins, outline and clock tree"
