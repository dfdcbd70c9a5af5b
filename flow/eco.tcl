# Timing ECO on the routed database, one round
# The Makefile names the round's input database and parasitics (ECO_IN_DB, ECO_IN_SPEF), the placed database that it writes for the route (ECO_PLACED) and its setup and hold margins in ps (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN).

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
source $flow_dir/common.tcl
source $flow_dir/slew_fix.tcl
source $flow_dir/eco_reroute.tcl

foreach name {ECO_IN_DB ECO_IN_SPEF ECO_PLACED ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)]} {
    utl::error FLW 235 "$name is not set"
  }
}
read_db $::env(ECO_IN_DB)
set ::clock_tree_built 1
read_flow_constraints
set_layers_and_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time on the routed wires
# The parasitics come from an extraction of the same wires in a session of its own (the Vt recovery's for the first round, eco_extract.tcl's for the second), since extracting here would drop the router's patches from this database.
read_spef $::env(ECO_IN_SPEF)
puts "before the ECO: setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Open the database for edits
eco_begin before

# Repair on the routed wires
repair_design -cap_margin $repair_cap_margin
upsize_slew_drivers 3

# Repair setup with margin
# The detailed route moves setup slack by some ps either way against global route (u_nco/drop_candidate[23] went from +3.2 to +0.7 ps), so the routed paths are repaired with margin here, where their wires are known. The wires of the round's own new cells are only estimated until they are routed, which is why a second round repairs again on the first round's extracted route.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
puts "after the repair: setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
eco_legalize before

# Reroute the nets whose pins changed or moved
eco_reroute before {}
# The incremental global route counts every routed wire around the rerouted nets against its cells' capacity, so a round among dense wires can end with an overflow that the detailed router, which works on the tracks themselves, clears: the second round of leeboard_tr6 on main's RTL ended with one track over on M3 in one cell. The overflow is reported here, and the ECO route must still end with no violation (flow/eco_route.tcl).
global_route -end_incremental -allow_congestion
route_clock_nets_on_clock_layers
write_db $::env(ECO_PLACED)
