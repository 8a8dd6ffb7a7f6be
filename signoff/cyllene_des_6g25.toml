include = ["signoff/cyllene_des_6g25.limits.toml", "signoff/cyllene_des.common.toml", "signoff/cyllene_des.power.toml"]
name = "cyllene_des_6g25"
design = "design_6g25.json"

# every tool's time-out is multiplied by this; a mutant's proof took 66 to 79 s of CPU on this design where it
# decided (survivors 16, 18 and 23, run by hand without the 20 s limit), and 6 would give it 120 s; the command
# keeps its 20 s limit on the proofs all the same (signoff/pending, mutant-proofs)
patience = 6

[vars]
layout = "build/6g25/flow"

[files]
synth = "build/6g25/syn/cyllene_des.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the abstract and timing models that the repository keeps for the chip top, as make committed-views copies them
[[rebuilt]]
committed = "views/grade_6g25/*"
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
plusargs = ["+test=config_6g25", "+test=startup_6g25", "+test=framing_6g25", "+test=ahb_6g25", "+test=fec_single_6g25"]

[[retimed]]
registers = ["u_pkt_parser.scan_fresh_good"]
reason = "each lane's scan_fresh_good is a copy of word_fresh_good, which the included list rests on the random runs; on the grade's routed netlist of the repaired RTL the rtl check reports both bits as different and then cannot pair the 85 parser registers behind them, so they rest on the random runs as well, and make grade-rtl-equiv proves the routed netlist equal to the grade's RTL"

[[mode]]
name = "func"
sdc = ["constraints/func_6g25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/revision_b.sdc"]

