# Detailed route of one timing ECO round
# The Makefile names the placed database (ECO_PLACED), the routed and filled one to write (ECO_OUT), the list of pins whose nets are rerouted whole (ECO_PINS) and the router's violation report (ECO_DRC).

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
source $flow_dir/common.tcl

foreach name {ECO_PLACED ECO_OUT ECO_PINS ECO_DRC} {
  if {![info exists ::env($name)]} {
    utl::error FLW 236 "$name is not set"
  }
}
read_db $::env(ECO_PLACED)
set ::clock_tree_built 1
read_flow_constraints
set_layers_and_parasitics
set block [ord::get_db_block]

# Reroute the nets of pins that lost their access points
# The router can rip up a net that the ECO did not touch, where it crosses a rerouted region, and then stop with DRT-1231 on one of that net's pins. Each such pin, from an earlier attempt at this route, has its whole net rerouted: the net keeps its global-route guides, and its wires are taken away so that the router routes it afresh, with pin access for all its pins.
set pins_file $::env(ECO_PINS)
if {[file exists $pins_file]} {
  set input [open $pins_file]
  foreach pin [split [string trim [read $input]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 233 "no instance for the pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 234 "the pin $pin has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "rerouting [$net getName] ([llength [$net getITerms]] pins, [llength [$net getGuides]] guides) for the pin $pin"
  }
  close $input
}

detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
write_db [file rootname $::env(ECO_OUT)]_unfilled.odb

# Fill the rows again
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supply_pins
write_db $::env(ECO_OUT)
if {$violations > 0} {
  utl::error FLW 185 "the ECO route left $violations violations"
}
