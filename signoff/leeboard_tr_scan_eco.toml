include = ["signoff/leeboard_tr.limits.toml", "signoff/power_sources.toml", "signoff/leeboard_tr.design.toml"]
name = "leeboard_tr-scan_eco"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/scan_eco/final.odb"
gds = "build/flow/scan_eco/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.0.1 changes only scan connections of release 1.0 and the wires of the nets whose pins changed, with any neighbour that the router moves, on the routing layers M2 to M7 and the vias V1 to V6, whose V1 vias land on the M1 pins; logic is left out because the command compares scan inputs too, so every reconnected scan input counts as a change, while equiv and rtl compare the functional mode"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[rebuilt]]
committed = "views/1.0.1/leeboard_tr.lef"
built = "build/flow/scan_eco/views/leeboard_tr.lef"

[[rebuilt]]
committed = "views/1.0.1/leeboard_tr_slow.lib"
built = "build/flow/scan_eco/views/leeboard_tr_slow.lib"

[[rebuilt]]
committed = "views/1.0.1/leeboard_tr_fast.lib"
built = "build/flow/scan_eco/views/leeboard_tr_fast.lib"

[[rebuilt]]
committed = "views/1.0.1/leeboard_tr_func.sdc"
built = "build/flow/scan_eco/views/leeboard_tr_func.sdc"

[[rebuilt]]
committed = "views/1.0.1/leeboard_tr_shift.sdc"
built = "build/flow/scan_eco/views/leeboard_tr_shift.sdc"
