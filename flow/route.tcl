# Detailed route

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
source $flow_dir/common.tcl

read_db $build_dir/7_1_global_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers_and_parasitics

# Route
# The router keeps no layer range of its own for clock nets and can run a clock wire on M2 or M3 outside the net's guides. The clock report measures the clock wire on each layer of the final database.
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -output_maze $build_dir/logs/route_maze.log \
  -droute_end_iter 64 \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"
write_db $build_dir/7_0_detailed_route.odb

# Check antennas
# The kit's technology file carries no antenna rules, so this is expected to find nothing.
check_antennas -report_file $build_dir/reports/antenna.rpt

# Fill the rows
# Only plain fillers go in after routing, since decap cells can break the spacing to wires already drawn. Each threshold voltage needs its own fillers, because a filler must carry its neighbours' implant.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supply_pins
utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {ERROR|violat} $placement_messages]} {
  utl::error FLW 180 "filled placement is illegal"
}

write_db $build_dir/7_route.odb
if {$violations > 0} {
  utl::error FLW 181 "detailed route left $violations violations"
}
