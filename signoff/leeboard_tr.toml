include = ["signoff/leeboard_tr.limits.toml", "signoff/power_sources.toml", "signoff/leeboard_tr.design.toml"]
design = "design.json"

[files]
synth = "build/leeboard_tr/flow/1_synth.v"
odb = "build/leeboard_tr/flow/final.odb"
gds = "build/leeboard_tr/flow/final.gds"

# Power and area of release 1.1 against release 1.0.1 (19.2 mW of standard cells, 79.4 mW, 7,055 um2)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.3

[[goal]]
figure = "power_mw"
max = 79.4

[[goal]]
figure = "cell_area_um2"
max = 6700

# Margins kept from release 1.0.1 (setup +12.9 ps at SS, hold +4.4 ps at FF)
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.004

# The hand-off views of main's layout, which make views writes from the final database; as a drop-in for 1.0.1 its abstract must equal views/1.0.1/leeboard_tr.lef
[[rebuilt]]
committed = "views/1.2/leeboard_tr.lef"
built = "build/leeboard_tr/flow/views/leeboard_tr.lef"

[[rebuilt]]
committed = "views/1.2/leeboard_tr_slow.lib"
built = "build/leeboard_tr/flow/views/leeboard_tr_slow.lib"

[[rebuilt]]
committed = "views/1.2/leeboard_tr_fast.lib"
built = "build/leeboard_tr/flow/views/leeboard_tr_fast.lib"

[[rebuilt]]
committed = "views/1.2/leeboard_tr_func.sdc"
built = "build/leeboard_tr/flow/views/leeboard_tr_func.sdc"

[[rebuilt]]
committed = "views/1.2/leeboard_tr_shift.sdc"
built = "build/leeboard_tr/flow/views/leeboard_tr_shift.sdc"
