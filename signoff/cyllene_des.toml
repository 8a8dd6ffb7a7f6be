include = ["signoff/cyllene_des.limits.toml", "signoff/cyllene_des.common.toml"]
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "build/syn/cyllene_des.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

