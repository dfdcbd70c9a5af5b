# Detailed route of the clock nets alone
# Reads the global-route database, takes the guides off every net that is not a clock net and routes what is left with the flow's router settings, so that the clock nets meet no signal wire. make clock-low-wire on the result shows how much clock wire the router puts below M4 when nothing else competes for the tracks. A study only: no flow stage reads its database.

set build_dir $::env(BUILD_DIR)
set out_dir $::env(CLOCK_ALONE_DIR)
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $build_dir/7_1_global_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers_and_parasitics
set clock_nets 0
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
    continue
  }
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
if {$clock_nets == 0} {
  utl::error CHK 85 "no clock net in $build_dir/7_1_global_route.odb"
}
puts "$clock_nets clock nets kept, the guides of $cleared other nets taken off"
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "detailed route violations: [detailed_route_num_drvs]"
write_db $out_dir/clock_alone.odb
