# Extraction of an ECO route for the round after it
# The Makefile names the routed database (ECO_EXTRACT_DB) and the parasitics to write (ECO_EXTRACT_SPEF). The database is only read: writing it after extraction would drop the router's patches.

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
source $flow_dir/common.tcl

foreach name {ECO_EXTRACT_DB ECO_EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    utl::error FLW 237 "$name is not set"
  }
}
read_db $::env(ECO_EXTRACT_DB)
set ::clock_tree_built 1
read_flow_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
read_spef $::env(ECO_EXTRACT_SPEF)
puts "after the route of [file tail $::env(ECO_EXTRACT_DB)]: setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
