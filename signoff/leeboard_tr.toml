include = ["signoff/leeboard_tr.limits.toml", "signoff/power_sources.toml", "signoff/leeboard_tr.design.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[rebuilt]]
committed = "views/leeboard_tr.lef"
built = "build/flow/views/leeboard_tr.lef"

[[rebuilt]]
committed = "views/leeboard_tr_slow.lib"
built = "build/flow/views/leeboard_tr_slow.lib"

[[rebuilt]]
committed = "views/leeboard_tr_fast.lib"
built = "build/flow/views/leeboard_tr_fast.lib"

[[rebuilt]]
committed = "views/leeboard_tr_func.sdc"
built = "build/flow/views/leeboard_tr_func.sdc"

[[rebuilt]]
committed = "views/leeboard_tr_shift.sdc"
built = "build/flow/views/leeboard_tr_shift.sdc"
