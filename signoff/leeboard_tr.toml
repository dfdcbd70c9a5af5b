include = "signoff/leeboard_tr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/leeboard_tr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leeboard_tr_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
