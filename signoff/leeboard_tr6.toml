include = ["signoff/leeboard_tr6.limits.toml", "signoff/leeboard_tr6.power_sources.toml", "signoff/leeboard_tr6.design.toml"]
design = "design_tr6.json"

[files]
synth = "build/leeboard_tr6/flow/1_synth.v"
odb = "build/leeboard_tr6/flow/final.odb"
gds = "build/leeboard_tr6/flow/final.gds"

