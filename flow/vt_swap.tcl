# Threshold-voltage recovery on the routed database

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
source $flow_dir/common.tcl

read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers_and_parasitics
set db [ord::get_db]
set block [ord::get_db_block]

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/7_route.spef
read_spef $build_dir/7_route.spef
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "before the swap: setup WNS %.1f ps, hold WNS %.1f ps" $start_setup $start_hold]

# Count the SLVT share
proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}
puts [format "SLVT share before: %.2f%%" [slvt_share]]

# Rank the SLVT cells by setup slack
# An SLVT cell and its LVT twin share one footprint and pin shapes, so the swap needs no new routing. Clock cells, gates and muxes keep SLVT, since the tree was balanced with them, and a slower gate costs hold on every path into its region.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base] || [$master getType] ne "CORE"} {
    continue
  }
  if {[string match ICG* [$master getName]] || [string match u_clock_mux_* [$inst getName]]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell || [string match clk* [$inst getName]] || [string match clock_* [$inst getName]]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_L]
  if {$twin eq "NULL"} {
    continue
  }
  set worst 1e9
  set worst_hold 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst_hold} {
      set worst_hold $slack
    }
  }
  if {$worst < 1e8 && $worst_hold >= 50.0} {
    lappend candidates [list $inst $twin $worst]
  }
}
# Cells on paths with less than 150 ps of setup slack stay SLVT, so that even a path whose every cell is swapped keeps positive slack. So do cells without a timed setup path and those with less than 50 ps of hold slack, which the shift paths at FF have.
set candidates [lsort -real -decreasing -index 2 [lmap entry $candidates {expr {[lindex $entry 2] >= 150.0 ? $entry : [continue]}}]]
puts "SLVT candidates with 150 ps of slack or more: [llength $candidates]"

# Swap in batches while setup holds its margin
# Each batch takes the cells with the most slack, and a batch that costs the worst setup slack more than 1 ps, or the worst hold slack more than 1 ps below the lower of zero and its value before the swap, is undone and ends the recovery. The recovery must not spend the setup margin that repair built before routing. A swapped cell itself has at least 50 ps of hold slack, but its new input capacitance moves the delay of side paths through its drivers by fractions of a picosecond; where hold already fails before the swap, on paths that the timing ECO rounds repair, such a shift must not end the recovery.
set margin [expr {$start_setup - 1.0}]
set hold_floor [expr {min(0.0, $start_hold - 1.0)}]
set batch 500
set swapped 0
for {set first 0} {$first < [llength $candidates]} {incr first $batch} {
  set group [lrange $candidates $first [expr {$first + $batch - 1}]]
  foreach entry $group {
    lassign $entry inst twin slack
    set original($inst) [$inst getMaster]
    $inst swapMaster $twin
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup < $margin || $hold < $hold_floor} {
    foreach entry $group {
      set inst [lindex $entry 0]
      $inst swapMaster $original($inst)
    }
    puts [format "batch at %d undone: setup WNS would be %.2f ps, hold WNS %.2f ps" $first $setup $hold]
    break
  }
  incr swapped [llength $group]
  puts [format "swapped %d cells, setup WNS %.2f ps, hold WNS %.2f ps, SLVT share %.2f%%" $swapped $setup $hold [slvt_share]]
}
puts [format "after the swap: setup WNS %.1f ps, hold WNS %.1f ps, SLVT share %.2f%%" [sta::worst_slack -max] [sta::worst_slack -min] [slvt_share]]

# Write the swaps for a clean session
# Extraction drops the router's patches from this database, so the swaps are applied to a fresh copy of the routed database instead.
set swap_file [open $build_dir/vt_swaps.txt w]
foreach inst [$block getInsts] {
  if {[info exists original($inst)] && [[$inst getMaster] getName] ne [$original($inst) getName]} {
    puts $swap_file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $swap_file
