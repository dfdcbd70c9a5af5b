# Scan hops of the output-port registers

set project_root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(HOPS_DB)
set parasitics $::env(HOPS_SPEF)
set report_file $::env(HOPS_REPORT)
set limit [expr {[info exists ::env(HOPS_LIMIT_UM)] ? $::env(HOPS_LIMIT_UM) : 10.0}]
set inputs [list $database]
if {$parasitics ne "placement"} {
  lappend inputs $parasitics
}
foreach path $inputs {
  if {![file exists $path]} {
    utl::error INT 61 "missing $path"
  }
}
source $project_root/flow/libraries.tcl
source $project_root/flow/clock_walk.tcl
read_db $database

# Read the extracted wires, or estimate them before routing
# HOPS_SPEF set to "placement" stands for a database that has no SPEF yet. Its wires are then estimated from the cell places.
if {$parasitics eq "placement"} {
  source $project_root/flow/common.tcl
  set_layers_and_parasitics
  estimate_parasitics -placement
  set wire_source "estimated from placement"
} else {
  read_spef $parasitics
  set wire_source "on its extracted wires"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} $master]
}
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Pin centre in um
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc pin_cap {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set lib_pins [get_lib_pins -quiet */$master/$pin]
  if {[llength $lib_pins] == 0} {
    utl::error INT 62 "no Liberty pin $master/$pin"
  }
  return [get_property [lindex $lib_pins 0] capacitance]
}
# Total capacitance of a net at SS (the larger figure of report_net)
proc net_capacitance {net} {
  sta::with_output_to_variable text [list report_net -digits 2 [$net getName]]
  if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $text -> total]} {
    utl::error INT 65 "report_net gave no total capacitance for [$net getName]:\n$text"
  }
  return $total
}
# Follow a scan load to the scan input that it reaches: through hold buffers to an SI pin, or to a scan_out port.
proc scan_target {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_register $master]} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    return ""
  }
  if {![is_repeater $master]} {
    return ""
  }
  set out ""
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} {
      set out [$other getNet]
    }
  }
  if {$out eq "" || $out eq "NULL"} {
    return ""
  }
  foreach bterm [$out getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach sink [$out getITerms] {
    if {[$sink isInputSignal]} {
      set target [scan_target $sink]
      if {$target ne ""} {
        return $target
      }
    }
  }
  return ""
}

# Find the registers behind the output ports
array set ports_of {}
set failures 0
set untraced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set register ""
  set kind ""
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $master]} {
      set register $inst
      break
    }
    if {[string match TIE* $master]} {
      set kind tie
      break
    }
    if {![is_repeater $master]} {
      break
    }
    set net [[input_of $inst] getNet]
  }
  if {$register ne ""} {
    lappend ports_of([$register getName]) [$bterm getName]
  } elseif {$kind eq "tie"} {
    lappend untraced "[$bterm getName] tied"
  } else {
    lappend untraced "[$bterm getName] UNTRACED"
    incr failures
  }
}
if {[array size ports_of] == 0} {
  utl::error INT 63 "no output port traces back to a register"
}

# Group the scan flops by clock region for the nearest-flop test
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend region_flops([clock_region $inst]) $inst
  }
}

set rows {}
foreach name [lsort -dictionary [array names ports_of]] {
  set register [$block findInst $name]
  set ports [lsort -dictionary $ports_of($name)]
  set region [clock_region $register]
  set origin [inst_xy $register]
  set scan_loads {}
  foreach term {QN Q} {
    set mterm [[$register getMaster] findMTerm $term]
    if {$mterm eq "NULL"} {
      continue
    }
    set net [[$register findITerm $term] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend scan_loads [list $net "" [list port [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set target [scan_target $iterm]
      if {$target ne ""} {
        lappend scan_loads [list $net $iterm $target]
      }
    }
  }
  if {[llength $scan_loads] != 1} {
    lappend rows [list [join $ports ,] $name $region - - - - - "FAIL [llength $scan_loads] scan loads"]
    incr failures
    continue
  }
  lassign [lindex $scan_loads 0] net load target
  set length [net_capacitance $net]
  if {[lindex $target 0] eq "port"} {
    set load_name [expr {$load eq "" ? [lindex $target 1] : "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
    set cap [expr {$load eq "" ? 0.0 : [pin_cap $load]}]
    lappend rows [list [join $ports ,] $name $region [lindex $target 1] - $load_name $cap $length "ends chain"]
    continue
  }
  # Measure to the scan flop, or to a hold buffer on the way if that lies farther
  set next [lindex $target 1]
  set hop [expr {max([distance $origin [inst_xy $next]], [distance $origin [inst_xy [$load getInst]]])}]
  set cap [pin_cap $load]
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  set nearest ""
  set nearest_distance 1e9
  foreach other $region_flops($region) {
    if {$other eq $register} {
      continue
    }
    set d [distance $origin [inst_xy $other]]
    if {$d < $nearest_distance} {
      set nearest_distance $d
      set nearest $other
    }
  }
  if {$hop <= $limit} {
    set status ok
  } elseif {$nearest_distance > $limit && $hop <= $nearest_distance + 0.001} {
    set status nearest
  } else {
    set status FAIL
    incr failures
  }
  lappend rows [list [join $ports ,] $name $region [$next getName] [format %.1f $hop] $load_name $cap $length $status]
}

set report [open $report_file w]
puts $report "scan hops of the output-port registers in $database, limit $limit um"
puts $report "hop: register to the next scan flop, or to a hold buffer on the way if farther (cell centres, Manhattan)"
puts $report "load_fF: pin capacitance at SS of the first cell on the scan path; net_fF: the register's net $wire_source at SS"
puts $report "a register passes when it ends its chain, hops at most the limit, or feeds the nearest flop of its clock region where none lies within the limit"
puts $report ""
puts $report [format "%-34s %-45s %6s %6s %7s  %s" port register hop_um load_fF net_fF status]
foreach row $rows {
  lassign $row ports name region next hop load_name cap length status
  puts $report [format "%-34s %-45s %6s %6s %7.1f  %s  (next %s, load %s, region %s)" $ports $name $hop [format %.2f $cap] $length $status $next $load_name $region]
}
foreach line $untraced {
  puts $report "port $line"
}
puts $report ""
puts $report "[llength $rows] registers, $failures failing"
close $report
puts [exec cat $report_file]
if {$failures} {
  utl::error INT 64 "$failures output-port registers break the scan hop rule"
}
puts "every output-port register ends its chain or drives a scan input within $limit um or its nearest region flop"
