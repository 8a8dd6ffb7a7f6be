include = ["signoff/cyllene_des.limits.toml", "signoff/cyllene_des.common.toml"]
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "build/syn/cyllene_des.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the abstract and timing models that the repository keeps for the chip top, as make committed-views copies them
[[rebuilt]]
committed = "views/base/*"
# the abstract (.lef) and the models of both modes at the three corners (.lib) among the built views
built = "$layout/views/cyllene_des*.l[ei][fb]"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

