# Extraction of the first ECO round's route for the second round
# The database is only read: writing it after extraction would drop the router's patches.

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
source $flow_dir/common.tcl

read_db $build_dir/7_4_eco.odb
set ::clock_tree_built 1
read_flow_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/7_4_eco.spef
read_spef $build_dir/7_4_eco.spef
puts "after the first ECO round: setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
