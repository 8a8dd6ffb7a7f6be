include = ["signoff/cyllene_des.limits.toml", "signoff/cyllene_des.common.toml"]
name = "cyllene_des_revb"
design = "design.json"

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
# the abstract (.lef) and the three corners' models (.lib) among the built views
built = "$layout/views/cyllene_des*.l[ei][fb]"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/revision_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/revision_b.sdc"]

# hold uncertainty of 60 ps on every clock; setup as in the base
[[timing.clock]]
name = "link_clk"
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "pix_clk"
uncertainty_ns = [0.06, 0.30]

[[timing.clock]]
name = "hclk"
uncertainty_ns = [0.06, 0.60]

# the ECO adds and resizes cells only; fill is removed and placed again around them
[frozen]
start = "$base/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B may add and resize cells and move up to 3% of instances, but keeps its logic, pins, outline and clock tree"
