# Floorplan

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/common.tcl
source $flow_dir/level.tcl

# Read the synthesized netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$::env(MACRO).lef
read_verilog $build_dir/1_synth.v
link_design $::env(LEVEL)
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Keep the level's outline
# The core was sized at the first synthesis for 52% utilization at an aspect of 1.3 and is fixed from RTL freeze, so every release of a level keeps its die, pins and grid whatever its synthesized area.
set site_width 0.054
set row_height 0.270
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% filled at synthesis" $core_width $core_height $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Place the coefficient macros by lane
# Each lane owns one column, macro at its east end and the lane's slot to its west. The I macro faces west in the north row (R0), the Q macro in the south row (MX).
# Both rows sit where the macro's M4 pins fall on M4 tracks (offset 0.012, pitch 0.048), which the south row's 1.08 um start already meets.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set column_pitch [expr {$core_width / 10.0}]
set halo 0.54
set m4_pitch 0.048
set north_y [expr {$m4_pitch * floor(($core_y1 - $macro_height) / $m4_pitch)}]
set south_y $core_y0
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane/u_filter_([iq])/} $name -> lane tributary]} {
    utl::error FLW 110 "macro $name is outside any lane filter"
  }
  set column_end [expr {$core_x0 + ($lane + 1) * $column_pitch}]
  set x [expr {$core_x0 + $site_width * floor(($column_end - $macro_width - $core_x0) / $site_width)}]
  if {$tributary eq "i"} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  set macro_x($lane) $x
}

# Cut rows around the macros and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo
check_macros

# Fence each lane filter into its slot
# The global placer fences each group into its region. The regions are inclusive, so the legalizer may still put hold and repair buffers for the macro pins beside the filter cells.
# At six taps the slot holds only the macro's address, read and hold cells, and the filter's region adds a strip of the band under the I macro and over the Q macro.
set band_y0 [expr {$core_y0 + $macro_height}]
set band_y1 [expr {$core_y1 - $macro_height}]
set slot_width_sum 0.0
for {set lane 0} {$lane < 10} {incr lane} {
  if {$lane == 0} {
    set slot_x0 $core_x0
  } else {
    set slot_x0 [expr {$macro_x([expr {$lane - 1}]) + $macro_width + $halo}]
  }
  set slot_x1 [expr {$macro_x($lane) - $halo}]
  set slot_width_sum [expr {$slot_width_sum + $slot_x1 - $slot_x0}]
  foreach tributary {i q} y0 [list $band_y1 $core_y0] y1 [list $core_y1 $band_y0] {
    set region [odb::dbRegion_create $block slot_${lane}_$tributary]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
      [expr {round($slot_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($slot_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    if {$strip_depth > 0} {
      set strip_y0 [expr {$tributary eq "i" ? $band_y1 - $strip_depth : $band_y0}]
      odb::dbBox_create $region \
        [expr {round($slot_x0 * $dbu)}] [expr {round($strip_y0 * $dbu)}] \
        [expr {round(($macro_x($lane) + $macro_width) * $dbu)}] [expr {round(($strip_y0 + $strip_depth) * $dbu)}]
    }
    set group [odb::dbGroup_create $region slot_${lane}_$tributary]
    set prefix "g_lane\[$lane\].u_lane/u_filter_$tributary/"
    set members 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      utl::error FLW 111 "no cells found for $prefix"
    }
    puts "slot_${lane}_$tributary holds $members cells"
  }
}

# Keep the slot mouths open
# A soft blockage in the band in front of each slot stops the placer from walling off the slot, and leaves the mouth to its wires. The filter strips at six taps take the band's edge, so they have no such blockage.
set mouth_depth [expr {6 * $row_height}]
for {set lane 0} {$strip_depth == 0 && $lane < 10} {incr lane} {
  set mouth_x0 [expr {$lane == 0 ? $core_x0 : $macro_x([expr {$lane - 1}]) + $macro_width}]
  set mouth_x1 $macro_x($lane)
  foreach y0 [list [expr {$band_y1 - $mouth_depth}] $band_y0] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($mouth_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($mouth_x1 * $dbu)}] [expr {round(($y0 + $mouth_depth) * $dbu)}]]
    $blockage setSoft
  }
}

# Reserve a third of the M7 tracks
# The first 32 tracks of every 96-track period are blocked over the whole die, on the track edges, so the partial period at the east edge also gives up its share. The grid's M7 straps go in the free two thirds.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
set m7_period [expr {96 * $m7_pitch}]
set die [$block getDieArea]
for {set start 0.0} {$start < $die_width} {set start [expr {$start + $m7_period}]} {
  set x0 [expr {max($start + $m7_offset - 0.016, 0.0)}]
  set x1 [expr {min($start + $m7_offset + 31 * $m7_pitch + 0.016, $die_width)}]
  if {$x0 >= $die_width} {
    break
  }
  odb::dbObstruction_create $block $m7 \
    [expr {round($x0 * $dbu)}] [$die yMin] [expr {round($x1 * $dbu)}] [$die yMax]
}

# Place the pins by interface and edge
# ADC and equalizer pins stay within the band, I above Q, so each tributary enters next to its own half of the window.
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set die_x_middle [expr {$die_width / 2}]
set west_i [format "left:%.2f-%.2f" [expr {$band_middle + 1}] [expr {$band_y1 - 1}]]
set west_q [format "left:%.2f-%.2f" [expr {$band_y0 + 1}] [expr {$band_middle - 1}]]
set_io_pin_constraint -region $west_i -pin_names [get_ports {adc_data_i[*]}] -group -order
set_io_pin_constraint -region $west_q -pin_names [get_ports {adc_data_q[*]}] -group -order

set east_i [format "right:%.2f-%.2f" [expr {$band_middle + 3}] [expr {$band_y1 - 1}]]
set east_q [format "right:%.2f-%.2f" [expr {$band_y0 + 1}] [expr {$band_middle - 3}]]
set east_valid [format "right:%.2f-%.2f" [expr {$band_middle - 3}] [expr {$band_middle + 3}]]
set_io_pin_constraint -region $east_i -pin_names [get_ports {eq_data_i[*]}] -group -order
set_io_pin_constraint -region $east_q -pin_names [get_ports {eq_data_q[*]}] -group -order
set_io_pin_constraint -region $east_valid -pin_names [get_ports {eq_valid[*]}] -group -order

# Partner pins enter between the two north macros nearest the centre.
set partner_x0 [expr {$macro_x(4) + $macro_width + 2 * $halo}]
set partner_x1 [expr {$macro_x(5) - 2 * $halo}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $partner_x0 $partner_x1] \
  -pin_names [get_ports {partner_out_error[*] partner_out_valid partner_in_error[*] partner_in_valid}]

# clk_dsp enters at the middle of the south edge, with the APB, scheduler, reset and test controls around it.
place_pin -pin_name clk_dsp -layer M5 -location [list $die_x_middle 0.0] -pin_size {0.024 0.384} -force_to_die_boundary
set south_centre [format "bottom:%.2f-%.2f" [expr {$die_x_middle - 36}] [expr {$die_x_middle + 36}]]
set_io_pin_constraint -region $south_centre -pin_names [get_ports {
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
  apb_prdata[*] apb_pready apb_pslverr sched_sleep_req sched_wake_req sched_sleep_ack sched_wake_ack
  rst_dsp_n pclk presetn scan_clk scan_mode scan_en}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 4.0 [expr {$die_x_middle - 38}]] \
  -pin_names [get_ports {scan_in[*]}] -group -order
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$die_x_middle + 38}] [expr {$die_width - 4.0}]] \
  -pin_names [get_ports {scan_out[*]}] -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Snap a cell onto the nearest row and site and fix it there
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best_row ""
  set best_distance 1e12
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$x * $dbu < [$row_box xMin] || $x * $dbu > [$row_box xMax] - 4000} {
      continue
    }
    set distance [expr {abs([lindex [$row getOrigin] 1] - $y * $dbu)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_row $row
    }
  }
  lassign [$best_row getOrigin] row_x row_y
  set site [$best_row getSpacing]
  set column [expr {round(($x * $dbu - $row_x) / $site)}]
  set width [[$inst getMaster] getWidth]

  # Step east past any fixed cell, such as a tap, already in the row, keeping both cells' one-site padding clear
  set taken {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isFixed] && ![[$other getMaster] isBlock]} {
      set box [$other getBBox]
      if {[$box yMin] == $row_y} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  set clear 0
  while {!$clear} {
    set x0 [expr {$row_x + $column * $site}]
    set clear 1
    foreach span $taken {
      if {$x0 - 2 * $site < [lindex $span 1] && [lindex $span 0] < $x0 + $width + 2 * $site} {
        set clear 0
        incr column
        break
      }
    }
  }
  $inst setOrient [$best_row getOrient]
  $inst setLocation $x0 $row_y
  $inst setPlacementStatus FIRM
}

# Place the root clock muxes beside the clk_dsp pin
# clk_dsp enters through the channel west of slot 5 Q, and both scan clock muxes sit at the foot of that slot, right behind the pin.
set mux_x [expr {$macro_x(4) + $macro_width + $halo + 0.3}]
set mux_y [expr {$core_y0 + 1.08}]
foreach mux {u_clock_mux_dsp u_clock_mux_pclk} {
  set offset 0.0
  foreach part {u_mux u_inv} {
    set inst [$block findInst "$mux/$part"]
    if {$inst eq "NULL"} {
      utl::error FLW 112 "clock mux cell $mux/$part not found"
    }
    place_fixed $inst [expr {$mux_x + $offset}] $mux_y
    set offset [expr {$offset + 1.62}]
  }
  set mux_y [expr {$mux_y + 2.16}]
}

# Place the clock gate cluster
# The regional gates stand together in the band above the clk_dsp pin, about 55 um from it, so that the trunk to every gate is the same. Lane gates run west to east in lane order, the others in a second row.
set gate_y [expr {$band_y0 + $gate_lift}]
set gate_pitch 2.7
set other_gates {u_gate_window_i u_gate_window_q u_gate_loader u_gate_ted u_gate_output}
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_gate_lane/} $name -> lane]} {
    set x [expr {$die_x_middle + ($lane - 4.5) * $gate_pitch}]
    set y $gate_y
  } else {
    set index [lsearch $other_gates [lindex [split $name /] 0]]
    if {$index < 0} {
      utl::error FLW 113 "clock gate $name belongs to no planned region"
    }
    set x [expr {$die_x_middle + ($index - 2) * $gate_pitch}]
    set y [expr {$gate_y + 1.08}]
  }
  place_fixed $inst $x $y
  incr gate_count
}
if {$gate_count != 15} {
  utl::error FLW 114 "expected 15 regional clock gates, found $gate_count"
}
puts "clock gates placed: $gate_count"

# Report the floorplan
set band_area [expr {$core_width * ($band_y1 - $band_y0)}]
set slot_area [expr {2 * $slot_width_sum * $macro_height}]
set report [open $build_dir/reports/floorplan.rpt w]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "aspect %.3f" [expr {$core_width / $core_height}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "band_height_um %.3f" [expr {$band_y1 - $band_y0}]]
puts $report [format "band_area_um2 %.1f" $band_area]
puts $report [format "slot_width_um %.3f" [expr {$slot_width_sum / 10}]]
puts $report [format "slot_area_um2 %.1f" $slot_area]
close $report
puts [exec cat $build_dir/reports/floorplan.rpt]

write_db $build_dir/2_floorplan.odb
