include = ["signoff/leeboard_tr6.limits.toml", "signoff/leeboard_tr6.power_sources.toml", "signoff/leeboard_tr6.design.toml"]
design = "design_tr6.json"

[files]
synth = "build/leeboard_tr6/flow/1_synth.v"
odb = "build/leeboard_tr6/flow/final.odb"
gds = "build/leeboard_tr6/flow/final.gds"

# The outline fixed at RTL freeze: die 240.084 x 185.220 um, core 237.924 x 183.060 um
[[goal]]
figure = "die_area_um2"
max = 44469
