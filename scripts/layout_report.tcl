# Layout report

set database $::env(REPORT_DB)
set netlist $::env(REPORT_NETLIST)
set report_file $::env(REPORT_FILE)
set placed_only [expr {[info exists ::env(PLACED_ONLY)] && $::env(PLACED_ONLY) eq "1"}]
foreach file [list $database $netlist] {
  if {![file exists $file]} {
    utl::error CHK 40 "missing $file"
  }
}
puts "layout report on $database"
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Print and keep the report lines
set lines {}
set failures 0
proc emit {line} {
  global lines
  lappend lines $line
  puts $line
}

# Record a target as passed or failed
proc judge {ok label detail} {
  global failures
  if {$ok} {
    emit [format "PASS  %-16s %s" $label $detail]
  } else {
    emit [format "FAIL  %-16s %s" $label $detail]
    incr failures
  }
}

emit "layout of $database"
emit ""

# Count the cells by threshold voltage
# Only cells of LEF class CORE count, so taps, ties, fillers and decaps, which switch nothing, cannot dilute the share.
set counts [dict create L 0 R 0 SL 0]
set other 0
set other_slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    utl::error CHK 41 "cell [$master getName] has no threshold voltage suffix"
  }
  if {$type eq "CORE"} {
    dict incr counts $vt
  } else {
    incr other
    if {$vt eq "SL"} {
      incr other_slvt
    }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  utl::error CHK 42 "$database holds no standard cells"
}
emit [format "%-8s %8s %8s" vt cells share]
foreach vt {L R SL} {
  emit [format "%-8s %8d %7.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
emit [format "%-8s %8d" total $cells]
emit "$other taps, ties, fillers and decaps left out, $other_slvt of them SLVT"
emit ""
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]

# Measure the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

# Sum the synthesized cells
# The first synthesis sized the core for 52% and RTL freeze fixed that outline, so the share is reported for each netlist and the outline is what is judged.
set channel [open $netlist]
set synth_area 0.0
set synth_cells 0
while {[gets $channel line] >= 0} {
  if {![regexp "^\\s+(\\S+_ASAP7_75t_\\S+|$::env(MACRO))\\s+\\S+\\s+\\(\$" $line -> cell]} {
    continue
  }
  if {![info exists master_area($cell)]} {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error CHK 43 "netlist cell $cell has no LEF view"
    }
    set master_area($cell) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set synth_area [expr {$synth_area + $master_area($cell)}]
  incr synth_cells
}
close $channel
if {$synth_cells == 0} {
  utl::error CHK 44 "no cells found in $netlist"
}
set synth_utilization [expr {100 * $synth_area / $core_area}]

emit [format "%-36s %10s %10s" outline width_um height_um]
emit [format "%-36s %10.3f %10.3f" die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
emit [format "%-36s %10.3f %10.3f" core $core_width $core_height]
emit [format "core aspect %.3f" $aspect]
emit [format "utilization at synthesis %.2f%% (%d cells and macros, %.1f um2)" $synth_utilization $synth_cells $synth_area]
emit [format "utilization now %.2f%% (cells and taps %.1f um2, macros %.1f um2, no fillers or decaps)" $utilization $cell_area $macro_area]
emit ""

# Count the reserved M7 tracks
set m7 [$tech findLayer M7]
if {[$m7 getDirection] ne "VERTICAL"} {
  utl::error CHK 45 "M7 is not a vertical layer"
}
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  utl::error CHK 46 "no M7 track grid"
}
set tracks [$grid getGridX]
set track_count [llength $tracks]
set reserves {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserves [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Mark the tracks strictly inside a span
proc mark_tracks {x0 x1 array_name} {
  upvar $array_name marked
  global tracks
  set first [expr {[lsearch -bisect -integer -sorted $tracks $x0] + 1}]
  set last [lsearch -bisect -integer -sorted $tracks [expr {$x1 - 1}]]
  for {set i $first} {$i <= $last} {incr i} {
    set marked($i) 1
  }
}

array set reserved {}
foreach box $reserves {
  lassign $box x0 y0 x1 y1
  mark_tracks $x0 $x1 reserved
}
set reserved_count [array size reserved]
emit [format "M7 tracks %d, reserved %d (%.1f%%) under %d obstructions" $track_count $reserved_count [expr {100.0 * $reserved_count / $track_count}] [llength $reserves]]

# Check each signal shape for its layer and the M7 reserve
array set used {}
set top_level [$m7 getRoutingLevel]
set above 0
set intrusions 0
proc take_shape {layer x0 y0 x1 y1} {
  global above intrusions top_level m7 reserves used dbu
  if {[$layer getRoutingLevel] > $top_level} {
    incr above
    if {$above <= 10} {
      emit [format "signal wire on %s at (%.3f %.3f)" [$layer getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
    return
  }
  if {$layer ne $m7} {
    return
  }
  mark_tracks $x0 $x1 used
  foreach box $reserves {
    lassign $box rx0 ry0 rx1 ry1
    if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
      incr intrusions
      if {$intrusions <= 10} {
        emit [format "signal wire in the M7 reserve at (%.3f %.3f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
      }
    }
  }
}

# Take a via as its metal boxes
# The M7 landing of a V6 or V7 via counts as M7 wire, and a V7 via also puts metal on M8.
proc take_via {via x y} {
  set origin_box [$via getBBox]
  set dx [expr {$x - [$origin_box xMin]}]
  set dy [expr {$y - [$origin_box yMin]}]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      take_shape $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    }
  }
}

# Walk the signal wires
set routed_nets 0
set signal_nets 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          take_via $via [$shape xMin] [$shape yMin]
        } else {
          take_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        take_via $via [$box xMin] [$box yMin]
      } else {
        take_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
emit "$routed_nets of $signal_nets signal nets routed"
set used_count [array size used]
set allowed [expr {2 * $track_count / 3}]
emit [format "M7 tracks with signal wires %d of %d allowed" $used_count $allowed]
emit ""

# Judge the targets
emit "targets"
judge [expr {$slvt_share <= 28}] slvt_share [format "%.1f%% (%d of %d cells), limit 28%%" $slvt_share [dict get $counts SL] $cells]
judge [expr {abs($aspect - 1.3) <= 0.01}] aspect [format "%.3f (%.2f x %.2f um), target 1.3" $aspect $core_width $core_height]
source [file join [file dirname [info script]] .. flow level.tcl]
judge [expr {abs($core_width - $core_width_frozen) < 0.001 && abs($core_height - $core_height_frozen) < 0.001}] outline [format "core %.3f x %.3f um, frozen at %.3f x %.3f um; %.2f%% at synthesis, %.2f%% now" $core_width $core_height $core_width_frozen $core_height_frozen $synth_utilization $utilization]
judge [expr {3 * $reserved_count >= $track_count}] m7_reserved [format "%d of %d tracks under %d obstructions, at least a third" $reserved_count $track_count [llength $reserves]]
if {$routed_nets == 0} {
  emit "wire checks need a routed database"
  if {!$placed_only} {
    judge 0 wires "no signal net of $database is routed"
  }
} else {
  judge [expr {$intrusions == 0}] m7_reserve_free "$intrusions signal shapes inside the reserved M7 obstructions"
  judge [expr {$used_count <= $allowed}] m7_tracks_used [format "%d tracks carry signal wires, two thirds of %d allowed (%d)" $used_count $track_count $allowed]
  judge [expr {$above == 0}] signal_layers "$above signal shapes above M7"
}

# Write the report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "report written to $report_file"
if {$failures} {
  utl::error CHK 47 "$failures layout targets failed"
}
puts "all layout targets met"
