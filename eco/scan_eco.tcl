# Scan ECO of release 1.0.1

set project_root $::env(PROJECT_ROOT)
set eco_dir $::env(ECO_DIR)
set build_dir $::env(BUILD_DIR)
source $project_root/flow/corners.tcl
source $project_root/flow/common.tcl

# Work on a copy of the released database
file copy -force $build_dir/final.odb $eco_dir/start.odb
read_db $eco_dir/start.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers_and_parasitics

# Time the released wires
# A flop that takes over a long hop drives more wire, so the planner needs each flop's setup slack at its output.
read_spef $build_dir/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    utl::error FLW 201 "[$inst getName] has [llength $inputs] signal inputs where a buffer has one"
  }
  return [lindex $inputs 0]
}
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The clock tree that a flop hangs from, by the root mux that its clock path reaches
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^u_clock_mux_(dsp|pclk)/} [$inst getName] -> root]} {
      return [expr {$root eq "dsp" ? "clk_dsp" : "pclk"}]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[input_of $inst] getNet]
    } else {
      break
    }
  }
  utl::error FLW 202 "no clock root found for [$flop getName]"
}

# The first clock gate up a flop's clock path names its clock region; flops without one share "free".
proc clock_region {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![is_repeater $master]} {
      return free
    }
    set net [[input_of $inst] getNet]
  }
  return free
}

# Walk back from a flop's scan input through its hold buffers to what drives the hop.
# Returns {source head}: the driving flop's name (or "port:NAME" at a scan_in port) and the pin where the hop's own part starts: the input
# of the first hold buffer that serves this scan input alone, or the scan input itself. A buffer whose output also feeds other pins stays
# with its source.
proc scan_source {flop} {
  set head [$flop findITerm SI]
  set net [$head getNet]
  set own 1
  for {set depth 0} {$depth < 12} {incr depth} {
    if {$net eq "NULL"} {
      utl::error FLW 203 "[$flop getName] has an open scan path"
    }
    foreach bterm [$net getBTerms] {
      return [list "port:[$bterm getName]" $head]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      utl::error FLW 204 "the scan path of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        utl::error FLW 205 "[$flop getName] takes its scan input from [$inst getName]/[[$driver getMTerm] getName]"
      }
      return [list [$inst getName] $head]
    }
    if {![is_repeater [[$inst getMaster] getName]]} {
      utl::error FLW 206 "the scan path of [$flop getName] passes [$inst getName], which is no buffer"
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks != 1 || [llength [$net getBTerms]]} {
      set own 0
    }
    set input [input_of $inst]
    if {$own} {
      set head $input
    }
    set net [$input getNet]
  }
  utl::error FLW 208 "the scan path of [$flop getName] is longer than 12 cells"
}

# Follow the chains from the scan_in ports through the netlist
proc read_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lassign [scan_source $inst] source head
      if {[dict exists $next $source]} {
        utl::error FLW 209 "$source drives two scan inputs"
      }
      dict set next $source [$inst getName]
    }
  }
  set chains {}
  for {set index 0} {[dict exists $next "port:scan_in\[$index\]"]} {incr index} {
    set chain {}
    set name [dict get $next "port:scan_in\[$index\]"]
    while {1} {
      lappend chain $name
      if {![dict exists $next $name]} {
        break
      }
      set name [dict get $next $name]
    }
    lappend chains $chain
  }
  return $chains
}

# Registers behind the output ports
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        dict set found [$inst getName] 1
        break
      }
      if {![is_repeater $master]} {
        break
      }
      set net [[input_of $inst] getNet]
    }
  }
  return $found
}

# Write the flop table for the planner
set chains_before [read_chains]
set flop_count 0
foreach chain $chains_before {
  incr flop_count [llength $chain]
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr all_flops
  }
}
if {$flop_count != $all_flops} {
  utl::error FLW 210 "the chains hold $flop_count of $all_flops scan flops"
}
puts "released database: [llength $chains_before] chains, $flop_count scan flops"
set registers [port_registers]
set table [open $eco_dir/flops_before.tsv w]
puts $table "# name\tx um\ty um\tscan path head x um\ty um\tsetup slack at QN ps\tclock\tclock region\tdrives an output port\tchain\tposition"
set index 0
foreach chain $chains_before {
  set position 0
  foreach name $chain {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set head_box [[[lindex [scan_source $inst] 1] getInst] getBBox]
    set head_x [expr {([$head_box xMin] + [$head_box xMax]) / 2.0 / $dbu}]
    set head_y [expr {([$head_box yMin] + [$head_box yMax]) / 2.0 / $dbu}]
    set slack [get_property [get_pins "$name/QN"] slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
      set slack 1e6
    }
    puts $table [join [list $name $x $y $head_x $head_y $slack [clock_root $inst] [clock_region $inst] [dict exists $registers $name] $index $position] "\t"]
    incr position
  }
  incr index
}
close $table

# Plan
exec python3 $project_root/eco/scan_plan.py $eco_dir/flops_before.tsv $eco_dir/scan_chains.txt $eco_dir/scan_moves.tsv >@ stdout 2>@ stderr
set chains_after {}
set chain {}
set file [open $eco_dir/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain } $line]} {
    if {[llength $chain]} {
      lappend chains_after $chain
    }
    set chain {}
  } else {
    lappend chain $line
  }
}
close $file
lappend chains_after $chain
if {[llength $chains_after] != [llength $chains_before]} {
  utl::error FLW 211 "the plan has [llength $chains_after] chains for [llength $chains_before]"
}

# Find every hop whose source changes, before anything is reconnected
set changes {}
foreach old $chains_before new $chains_after {
  if {[lindex $old 0] ne [lindex $new 0] || [lindex $old end] ne [lindex $new end]} {
    utl::error FLW 212 "the plan moved a chain's first or last flop"
  }
}
foreach chain $chains_after {
  set previous ""
  foreach name $chain {
    if {$previous ne ""} {
      set inst [$block findInst $name]
      lassign [scan_source $inst] source head
      if {$source ne $previous} {
        set qn [[[$block findInst $previous] findITerm QN] getNet]
        if {$qn eq "NULL"} {
          utl::error FLW 213 "$previous has no QN net"
        }
        lappend changes [list $head [$head getNet] $qn $name $source $previous]
      }
    }
    set previous $name
  }
}

# Take the fill out for the route
# The fill went in after the released route, and the router flags its rails against the routed wires. It comes back in the same places
# afterwards, which is checked below.
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Reconnect
# The global router is told before the change, so that it reroutes just the nets whose pins change.
global_route -start_incremental
set touched [dict create]
set report [open $eco_dir/scan_reconnections.txt w]
puts $report "# scan input (or the hold buffer that leads to it)\tflop\told source\tnew source\tnew net"
foreach change $changes {
  lassign $change head old_net new_net name old_source new_source
  $head disconnect
  $head connect $new_net
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
  puts $report [join [list "[[$head getInst] getName]/[[$head getMTerm] getName]" $name $old_source $new_source [$new_net getName]] "\t"]
}
close $report
puts "scan ECO: [llength $changes] scan inputs reconnected, [dict size $touched] nets touched"

# The netlist must now hold the planned chains.
if {[read_chains] ne $chains_after} {
  utl::error FLW 214 "the reconnected netlist does not hold the planned chains"
}

# Reroute the touched nets
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set names [open $eco_dir/nets_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $names $name
}
close $names
global_route -end_incremental
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db $eco_dir/failed.odb
  utl::error FLW 215 "the ECO route left $violations violations"
}
if {![design_is_routed]} {
  utl::error FLW 216 "the ECO left unrouted nets"
}

# Fill the rows again, exactly as released
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supply_pins
set differ 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)] || $placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr differ
  }
  unset -nocomplain placed($name)
}
incr differ [array size placed]
if {$differ} {
  utl::error FLW 217 "$differ cells differ from the released database after the fill"
}
puts "every cell, fill included, is where the released database has it"

# Write the ECO's views; the database goes first, since extraction drops the router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_setup $eco_dir/final_paths.rpt
puts "hold WNS [format %.1f [sta::worst_slack -min]] ps"
