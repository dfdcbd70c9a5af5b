# Shared stage steps

# Cells kept out of synthesis and repair
# Scan flops and clock gates come only from their own stages, and DFFHQx4 has no scan twin. The platform also keeps out every gate below x1 to ease congestion, but this block routes with room to spare, so the half-drive gates (xp5, xp67) and hold buffers (HB*xp67) are used. The quarter- and third-drive gates stay out, since they left the NCO and phase adders with 60 to 80 ps slews at SS.
set dont_use_cells {SDF* ICG* DFFHQx4_ASAP7* *xp25_ASAP7* *xp33_ASAP7*}

# Capacitance margin of every repair_design, in percent
# The fast corner's input pins are about 11% heavier than the slow corner's, and repair_design left u_window_q/_11180_/Y at 21.9 fF at SS and 24.3 fF at FF against its 23.04 fF limit in the first full pass of leeboard_tr6, with both corners loaded in the timing ECO. A 12% margin keeps such a net under the limit at the fast corner too.
set repair_cap_margin 12


# Read the flow constraints and stop on any name that matches nothing
proc read_flow_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(PROJECT_ROOT)/constraints/leeboard_tr_flow.sdc
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(?:STA-0366|STA-0367|STA-0368|STA-0369|not found).*$} $messages]
  if {[llength $misses]} {
    utl::error FLW 101 "flow constraints name objects that do not exist:\n[join $misses \n]"
  }
}

# Routing layers
# Signals may use M1 only for pin access. Clock nets are routed on M4 to M7, where the wires are wider and the tree's estimate was made.
set signal_layers M2-M7
set clock_layers M4-M7

# Set the routing layers and wire parasitics
proc set_layers_and_parasitics {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Route the clock nets that have no wires again, on the clock layers
# The global router holds only the clock nets that drive no register clock pin to the -clock range and routes the leaf nets with the signals, so each clock net still to be detail-routed is routed once more on its own with the signal range narrowed to the clock layers. This restarts the router for those nets alone, which do not see the other nets' use of M4 to M7, so it must follow the stage's last use of its global routes.
proc route_clock_nets_on_clock_layers {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      grt::add_net_to_route $net
      incr count
    }
  }
  if {$count == 0} {
    puts "no clock net to route on $::clock_layers"
    return
  }
  set_routing_layers -signal $::clock_layers -clock $::clock_layers
  global_route -verbose
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  puts "clock nets routed on $::clock_layers: $count"
}

# Stop on endpoints that no constraint reaches
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[regexp {Warning} $messages]} {
    utl::error FLW 102 "check_setup found unconstrained or unclocked logic"
  }
  puts "check_setup clean"
}

# Stop on supply pins left off the grid nets
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 103 "$open supply pins are unconnected"
  }
  puts "supply pins connected"
}

# Stop on macros that overlap, leave the core or sit off the placement grid
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 20} {
    utl::error FLW 104 "expected 20 coefficient macros, found [llength $macros]"
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend faults "[$inst getName] is off the site grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 105 "illegal macro placement:\n[join $faults \n]"
  }
  puts "macro placement legal"
}

# Report setup slack at SS
proc report_setup {report_file} {
  puts "WNS [format %.1f [sta::worst_slack -max]] ps"
  puts "TNS [format %.1f [sta::total_negative_slack -max]] ps"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report_file
  report_worst_slack -max -digits 1 >> $report_file
  report_tns -digits 1 >> $report_file
}
