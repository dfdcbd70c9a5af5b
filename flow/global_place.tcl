# Global placement

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/common.tcl

read_db $build_dir/4_scan.odb
read_flow_constraints
set_layers_and_parasitics
set_dont_use $dont_use_cells

# Check the constraints and the database
check_constraints
check_macros
check_supply_pins

# Split tie cells per load
# This waits for global placement because the new ties land on their loads, and a tie on a macro pin would sit over the macro.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Replace the synthesis buffers
# ABC buffers high fanout nets with whatever cell it finds fastest, often SLVT, so its buffers go and repair rebuilds the trees from placement.
remove_buffers
buffer_ports
global_connect

# Lift the slot mouth blockages
# With fenced groups, the global placer charges every placement blockage to each fence as fixed area and stops with GPL-0301. The blockages go back as they were once global placement is done.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mouths {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend mouths [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  odb::dbBlockage_destroy $blockage
}

# Place timing-driven
# One net reweight, at 30% overflow, since every reweight repeats a timing update for each of the 21 fences.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -density 0.62 -pad_left 1 -pad_right 1

# Restore the slot mouth blockages
foreach mouth $mouths {
  create_blockage -region $mouth -soft
}
global_connect

# Stitch the scan chains by location
source $flow_dir/scan_chains.tcl
estimate_parasitics -placement
report_setup $build_dir/reports/global_place_paths.rpt

check_supply_pins
write_db $build_dir/5_1_global_place.odb
