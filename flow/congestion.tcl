# Congestion estimate

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/common.tcl

read_db $build_dir/5_place.odb
set_layers_and_parasitics

# Route globally and keep going through overflow
# The usage and overflow table is printed only with -verbose.
global_route -allow_congestion -verbose
