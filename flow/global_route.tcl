# Global route

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
source $flow_dir/common.tcl
source $flow_dir/slew_fix.tcl

read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers_and_parasitics
set_dont_use $dont_use_cells

# Reserve part of each layer's capacity
set_global_routing_layer_adjustment M2-M7 0.25

# Route
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
global_connect

# Repair on the routed estimate
# Wires now follow their guides, which moves some slack, so setup and hold are repaired once more before detailed routing.
# Legalization and the incremental route after the repair took 22 ps from the worst path on the half-drive cells of release 1.1 (11 ps in 1.0.1), so the margin here is 20 ps.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $repair_cap_margin
upsize_slew_drivers 3
repair_timing -setup -setup_margin 20 -skip_last_gasp
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_final.rpt
global_connect
utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {ERROR|violat} $placement_messages]} {
  utl::error FLW 170 "repair after global routing left illegal cells"
}

# Report timing at both corners
estimate_parasitics -global_routing
report_setup $build_dir/reports/global_route_paths.rpt
puts "hold WNS [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/global_route_hold_paths.rpt

# Route the leaf clock nets on the clock layers
route_clock_nets_on_clock_layers

write_db $build_dir/7_1_global_route.odb
write_guides $build_dir/7_1_global_route.guide
