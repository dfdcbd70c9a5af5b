# Final database and netlist

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
source $flow_dir/common.tcl

read_db $build_dir/7_5_eco.odb
set ::clock_tree_built 1
read_flow_constraints

# Check the routed design
if {![design_is_routed]} {
  utl::error FLW 190 "the design has unrouted nets"
}
check_supply_pins
check_macros

# Write the final views
# The database is written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Report timing at both corners on extracted wires
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_setup $build_dir/reports/final_paths.rpt
puts "hold WNS [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/final_hold_paths.rpt
