# Power grid

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/common.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the free M7 columns between the reserve blockages
set m7_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend m7_blocked [list [$box xMin] [$box xMax]]
  }
}
set m7_blocked [lsort -integer -index 0 $m7_blocked]
if {[llength $m7_blocked] < 3} {
  utl::error FLW 120 "the floorplan has no M7 reserve blockages"
}
set core_x0 [[$block getCoreArea] xMin]
set free_start [lindex $m7_blocked 0 1]
set free_end [lindex $m7_blocked 1 0]
set m7_period [expr {double([lindex $m7_blocked 1 0] - [lindex $m7_blocked 0 0]) / $dbu}]

# Standard cell grid
# M7 straps come in pairs centred in every other free column, so none touches the reserved tracks.
set m7_width 0.544
set m7_spacing 1.0
set m7_offset [expr {($free_start + $free_end) / 2.0 / $dbu - $m7_width - $m7_spacing / 2 - double($core_x0) / $dbu}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {2 * $m7_period}] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules, so both connects get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps cross each macro and join its M4 supply pins to the core's M6 straps.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $::env(MACRO) -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.72 -pitch 1.92 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# Check the grid and the supply pins
# The grid has no block pins, since the bumps feed it from above.
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Write the bump feed points
# The block is fed under 16 um bumps on a 50 um pitch per rail, VSS offset by half a pitch in both axes from VDD, with the array centred on the die. Each bump feeds the net's M9 straps that run under it at three points.
set die [$block getDieArea]
set die_x_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_y_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set bump_pitch 50.0
set bump_size 16.0
set sources [open $build_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} shift {0.0 25.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set points {}
  for {set i -5} {$i <= 5} {incr i} {
    for {set j -5} {$j <= 5} {incr j} {
      set bump_x [expr {$die_x_middle + $shift - $bump_pitch / 4 + $i * $bump_pitch}]
      set bump_y [expr {$die_y_middle + $shift - $bump_pitch / 4 + $j * $bump_pitch}]
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        if {abs($x - $bump_x) > $bump_size / 2} {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          set y [expr {$bump_y + $offset}]
          if {$y * $dbu > $y0 && $y * $dbu < $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 121 "no bump lies over an M9 strap of $net"
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net fed at [llength $points] points"
}
close $sources

write_db $build_dir/3_pdn.odb
