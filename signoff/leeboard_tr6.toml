include = ["signoff/leeboard_tr6.limits.toml", "signoff/leeboard_tr6.power_sources.toml", "signoff/leeboard_tr6.design.toml"]
design = "design_tr6.json"

[files]
synth = "build/leeboard_tr6/flow/1_synth.v"
odb = "build/leeboard_tr6/flow/final.odb"
gds = "build/leeboard_tr6/flow/final.gds"


# Release 2.0: the hand-off views of leeboard_tr6, which make views writes from the final database
[[rebuilt]]
committed = "views/2.1/leeboard_tr6.lef"
built = "build/leeboard_tr6/flow/views/leeboard_tr6.lef"

[[rebuilt]]
committed = "views/2.1/leeboard_tr6_slow.lib"
built = "build/leeboard_tr6/flow/views/leeboard_tr6_slow.lib"

[[rebuilt]]
committed = "views/2.1/leeboard_tr6_fast.lib"
built = "build/leeboard_tr6/flow/views/leeboard_tr6_fast.lib"

[[rebuilt]]
committed = "views/2.1/leeboard_tr6_func.sdc"
built = "build/leeboard_tr6/flow/views/leeboard_tr6_func.sdc"

[[rebuilt]]
committed = "views/2.1/leeboard_tr6_shift.sdc"
built = "build/leeboard_tr6/flow/views/leeboard_tr6_shift.sdc"
