# Repair and detailed placement

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/common.tcl

read_db $build_dir/5_1_global_place.odb
read_flow_constraints
set_layers_and_parasitics
set_dont_use $dont_use_cells

# Give every output port a full-drive buffer at its pin
# buffer_ports takes the smallest buffer that is not kept out, and with the hold buffers allowed that is HB1xp67, which the placer then pulls towards the port's driver: in the first full pass of leeboard_tr6, 143 of 199 output ports were driven by HB cells (some through a buffer that timing-driven global placement had added), and those of apb_prdata[19] and [26], 90 um from their pins, reached 0.344 and 0.333 ns of slew against the 0.32 ns limit. Each output buffer becomes a BUFx4 beside its pin, where it drives only the 4 fF port load and the pin wire, and the long wire before it is left to repair. The port net is kept from repair, so that no later stage puts a buffer between the buffer and the pin and any hold delay goes ahead of it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set output_buffers 0
set tied_outputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {^TIE(LO|HI)} [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
    # A constant output (leeboard_tr's read data bits above its coefficient width) keeps its tie cell, placed at the pin like a buffer
    set master [$driver getMaster]
    incr tied_outputs
  } elseif {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [llength [$net getITerms]] != 1} {
    utl::error FLW 141 "output port [$bterm getName] is not driven by a buffer or tie cell alone"
  } else {
    $driver swapMaster $output_master
    set master $output_master
    incr output_buffers
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $driver setLocation [expr {$x / $site_width * $site_width}] $y
  $net setDoNotTouch 1
}
puts "$output_buffers output ports buffered by BUFx4_ASAP7_75t_R at their pins, $tied_outputs tied to a constant by a tie cell at their pins"
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -cap_margin $repair_cap_margin
global_connect

# Repair setup with margin
# Placement times ideal clocks on estimated wires. The integrator bits that fan out to the NCO candidate adders lost 35 ps from here to sign-off (tree skew and routed wire), and a path left with a few ps here ended at +0.6 ps through an undersized BUFx2 of fanout 20, so paths are repaired to 30 ps while cells can still move.
repair_timing -setup -setup_margin 30 -skip_last_gasp
global_connect

# Dissolve the slot fences
# The legalizer fails on fenced groups (DPL-0036) although global placement has already put each filter in its slot, so the members go back to plain inclusive region membership first.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    set members [$group getInsts]
    foreach inst $members {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    foreach inst $members {
      $region addInst $inst
    }
  }
}

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring

# Repair setup again on the legal placement
# Legalization moved cells by up to 13 um in the leeboard_tr6 filter strips and took the Booth products from +31 to -166 ps, so the paths are repaired once more where the cells now stand and legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_last_gasp
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {ERROR|violat} $placement_messages]} {
  utl::error FLW 140 "detailed placement left illegal cells"
}
check_macros

# Connect the supply pins of the buffers that repair added
# Rebuffering in repair_timing leaves its new cells off the grid nets (894 pins at six taps after the partner exchange was added).
global_connect
check_supply_pins

# Report timing at SS
estimate_parasitics -placement
report_setup $build_dir/reports/place_paths.rpt
check_constraints

# Report band and slot utilization
# Cells count where their centre lies. The band runs between the macro rows, and each slot is its lane region.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
      set band_y0 [expr {max($band_y0, [$box yMax])}]
    } else {
      set band_y1 [expr {min($band_y1, [$box yMin])}]
    }
  }
}
set boxes [list band [list [$core xMin] $band_y0 [$core xMax] $band_y1]]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name box} $boxes {
  set used($name) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name area} $boxes {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used($name) [expr {$used($name) + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
set report [open $build_dir/reports/utilization.rpt w]
foreach {name area} $boxes {
  lassign $area x0 y0 x1 y1
  set capacity [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts $report [format "%-10s %8.1f um2 of %8.1f um2  %5.1f%%" $name [expr {$used($name) / $dbu / $dbu}] [expr {$capacity / $dbu / $dbu}] [expr {100 * $used($name) / $capacity}]]
}
close $report
puts [exec cat $build_dir/reports/utilization.rpt]

write_db $build_dir/5_place.odb

# Write the DEF for the layout picture and the netlist for the shift simulation
write_def $build_dir/5_place.def
write_verilog $build_dir/5_place.v
