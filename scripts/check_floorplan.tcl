# Floorplan and scan check

set build_dir $::env(BUILD_DIR)
set database $::env(CHECK_DB)
set netlist $build_dir/1_synth.v
foreach file [list $database $netlist] {
  if {![file exists $file]} {
    utl::error CHK 1 "missing $file"
  }
}
puts "checking $database"
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok label detail} {
  global failures
  if {$ok} {
    puts "pass  $label  $detail"
  } else {
    puts "FAIL  $label  $detail"
    incr failures
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Read the synthesized netlist
# The cell instances give the area at synthesis, and the kept tr_reset_sync modules give the only flops allowed without scan.
set netlist_file [open $netlist]
set synth_area 0.0
set synth_cells 0
set reset_prefixes {}
while {[gets $netlist_file line] >= 0} {
  if {[regexp "^module \\\\tr_reset_sync\\\$$::env(LEVEL)\\.(\\S+) " $line -> path]} {
    lappend reset_prefixes "$path."
  } elseif {[regexp "^\\s+(\\S+_ASAP7_75t_\\S+|$::env(MACRO))\\s+\\S+\\s+\\(\$" $line -> cell]} {
    if {![info exists master_area($cell)]} {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        utl::error CHK 2 "netlist cell $cell has no LEF view"
      }
      set master_area($cell) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set synth_area [expr {$synth_area + $master_area($cell)}]
    incr synth_cells
  }
}
close $netlist_file
if {$synth_cells == 0 || [llength $reset_prefixes] == 0} {
  utl::error CHK 3 "the netlist holds no cells or no reset synchronizers"
}

# Check the frozen outline and aspect
# The first synthesis sized the core for 52% and RTL freeze fixed it, so a later netlist fills a different share of the same core.
set utilization [expr {100 * $synth_area / ($core_width * $core_height)}]
source [file join [file dirname [info script]] .. flow level.tcl]
judge [expr {abs($core_width - $core_width_frozen) < 0.001 && abs($core_height - $core_height_frozen) < 0.001}] outline [format "core %.3f x %.3f um, frozen at %.3f x %.3f um" $core_width $core_height $core_width_frozen $core_height_frozen]
puts [format "info  utilization  %.2f%% of the core at synthesis, %d cells" $utilization $synth_cells]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - 1.3) <= 0.01}] aspect [format "%.3f (%.2f x %.2f um)" $aspect $core_width $core_height]

# Check macro rows, orientation and pin side
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 20}] macro_count [llength $macros]
set column_pitch [expr {[$core dx] / 10.0}]
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane/u_filter_([iq])/} $name -> lane tributary]} {
    judge 0 macro_name $name
    continue
  }
  if {$tributary eq "i"} {
    set row_ok [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < 0.1 * $dbu}]
    set orient R0
  } else {
    set row_ok [expr {[$box yMin] == [$core yMin]}]
    set orient MX
  }
  set column_x0 [expr {[$core xMin] + $lane * $column_pitch}]
  set column_ok [expr {[$box xMin] >= $column_x0 && [$box xMax] <= $column_x0 + $column_pitch + 1}]
  set pins_west 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getBBox] xMin] != [$box xMin]} {
      set pins_west 0
    }
  }
  judge [expr {$row_ok && $column_ok && [$inst getOrient] eq $orient && $pins_west && [$inst isFixed]}] macro \
    "$name lane $lane row $tributary orient [$inst getOrient] pins_west $pins_west"
}

# Check the macro keep-outs
# No row may come within the 0.54 um halo of a macro, nor any cell once the design is legalized.
set legalized [expr {![info exists ::env(CHECK_GLOBAL)]}]
set halo [expr {round(0.54 * $dbu) - 1}]
set row_intruders 0
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr row_intruders
    }
  }
  if {!$legalized} {
    continue
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set area [$other getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr intruders
    }
  }
}
judge [expr {$row_intruders == 0 && $intruders == 0}] keep_out \
  "$row_intruders rows and [expr {$legalized ? $intruders : {unchecked}}] cells inside a macro halo"

# Check pin sides per interface
set sides {
  adc_data_* west eq_* east partner_* north apb_* south sched_* south
  clk_dsp south rst_dsp_n south pclk south presetn south scan_* south
}
set misplaced {}
set layer_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  set expected ""
  foreach {pattern edge} $sides {
    if {$expected eq "" && [string match $pattern $name]} {
      set expected $edge
    }
  }
  if {$expected eq "" || $side ne $expected} {
    lappend misplaced "$name on '$side'"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < 2 || $level > 7} {
        lappend layer_faults $name
      }
    }
  }
}
judge [expr {[llength $misplaced] == 0}] pin_sides "[llength [$block getBTerms]] pins, misplaced: [lrange $misplaced 0 9]"
set clock_box [[$block findBTerm clk_dsp] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
judge [expr {$clock_offset < 2.0}] clock_entry [format "clk_dsp %.2f um from the middle of the south edge" $clock_offset]

# Check the routing layers
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge [expr {$min_layer eq "M2" && $max_layer eq "M7" && [llength $layer_faults] == 0}] routing_layers \
  "signals $min_layer to $max_layer, pins off M2 to M7: [lrange $layer_faults 0 9]"

# Check the M7 reserve
# A third of the M7 tracks, within one percent, must lie under evenly spaced blockages, and no supply wire may enter them.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set track_xs [$grid getGridX]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend blocked [list [$box xMin] [$box xMax]]
  }
}
set blocked [lsort -integer -index 0 $blocked]
set covered 0
foreach x $track_xs {
  foreach span $blocked {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      incr covered
      break
    }
  }
}
set share [expr {[llength $track_xs] ? double($covered) / [llength $track_xs] : 0}]
set pitches {}
for {set i 1} {$i < [llength $blocked]} {incr i} {
  lappend pitches [expr {[lindex $blocked $i 0] - [lindex $blocked [expr {$i - 1}] 0]}]
}
set even [expr {[llength $pitches] > 2 && [llength [lsort -unique $pitches]] == 1}]
set supply_hits 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} {
        continue
      }
      foreach span $blocked {
        if {[$wire xMin] < [lindex $span 1] && [$wire xMax] > [lindex $span 0]} {
          incr supply_hits
        }
      }
    }
  }
}
judge [expr {abs($share - 1.0 / 3) <= 0.01 && $even && $supply_hits == 0}] m7_reserve \
  [format "%d of %d tracks (%.1f%%) in %d blockages, even %d, supply wires inside %d" $covered [llength $track_xs] [expr {100 * $share}] [llength $blocked] $even $supply_hits]

# Check the scan flop share
set scan 0
set plain 0
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[string match DFF* $master]} {
    incr plain
    set dotted [string map {\\ "" / .} [$inst getName]]
    set inside 0
    foreach prefix $reset_prefixes {
      if {[string first $prefix $dotted] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend stray [$inst getName]
    }
  }
}
set scan_share [expr {$scan + $plain ? 100.0 * $scan / ($scan + $plain) : 0}]
judge [expr {$scan > 0 && [llength $stray] == 0}] scan_share \
  [format "%d scan flops, %d plain flops in %d reset synchronizers, %.2f%% scan, outside: %s" $scan $plain [llength $reset_prefixes] $scan_share [lrange $stray 0 9]]

# Report the SLVT share
# Taps, endcaps and the scan ties are left out of the count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|TIELO|TIEHI)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "info  slvt_share  %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

# Check the lane slots
# The cells of each lane filter must sit in its region, the slot beside their own macro and at six taps the strip under or over it. Legalization may push a few across the region's edge, so 1% may stray.
# Before legalization a cell counts within 2 um of its region, since the global placer spreads the cells of a fence edge over its bins: at six taps 1,311 of 42,060 filter cells stood outside the strips, 998 of them within 2 um, and 108 after legalization.
set edge [expr {$legalized ? 0 : 2 * $dbu}]
set outside 0
set members 0
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  foreach inst [concat [$region getRegionInsts] {*}[lmap group [$region getGroups] {$group getInsts}]] {
    incr members
    set area [$inst getBBox]
    set x [expr {([$area xMin] + [$area xMax]) / 2}]
    set y [expr {([$area yMin] + [$area yMax]) / 2}]
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] - $edge && $x <= [$box xMax] + $edge && $y >= [$box yMin] - $edge && $y <= [$box yMax] + $edge} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
}
judge [expr {[llength [$block getRegions]] == 20 && $members > 0 && $outside <= 0.01 * $members}] lane_slots \
  "[llength [$block getRegions]] slots, $members filter cells, $outside outside their slot"

if {$failures} {
  utl::error CHK 4 "$failures checks failed"
}
puts "all checks passed"
