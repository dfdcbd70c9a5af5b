# Scan flop swap

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
source $flow_dir/common.tcl

read_db $build_dir/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the reset synchronizers
# Synthesis keeps each module instance as its own module named after its path, which gives the flat name prefix of every tr_reset_sync.
set netlist [open $build_dir/1_synth.v]
set kept_prefixes {}
while {[gets $netlist line] >= 0} {
  if {[regexp "^module \\\\tr_reset_sync\\\$$::env(LEVEL)\\.(\\S+) " $line -> path]} {
    lappend kept_prefixes "$path."
  }
}
close $netlist
if {[llength $kept_prefixes] == 0} {
  utl::error FLW 130 "no tr_reset_sync instance found in the netlist"
}
puts "reset synchronizers kept: [join $kept_prefixes { }]"

# Find the scan controls
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 131 "scan_en drives nothing"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Swap each functional flop for its scan twin
# odb refuses swapMaster between cells with different pins, so each flop is rebuilt under its own name with its connections and slot group kept.
proc is_reset_sync {inst prefixes} {
  set dotted [string map {\\ "" / .} [$inst getName]]
  foreach prefix $prefixes {
    if {[string first $prefix $dotted] == 0} {
      return 1
    }
  }
  return 0
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[is_reset_sync $inst $kept_prefixes]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en

  # Tie SI low until the chains are stitched
  set tie [odb::dbInst_create $block $tie_master "${name}_si_tie"]
  set tie_net [odb::dbNet_create $block "${name}_si"]
  [$tie findITerm L] connect $tie_net
  [$scan_inst findITerm SI] connect $tie_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
    $group addInst $tie
  }
  incr swapped
}
global_connect

# Check that only the reset synchronizers keep plain flops
set plain 0
set stray 0
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  incr plain
  if {![is_reset_sync $inst $kept_prefixes]} {
    incr stray
    puts "plain flop outside the reset synchronizers: [$inst getName] [[$inst getMaster] getName]"
  }
}
if {$stray} {
  utl::error FLW 132 "$stray flops have no scan twin"
}
set share [expr {100.0 * $swapped / ($swapped + $plain)}]
puts [format "scan flops %d, plain flops %d, scan share %.2f%%" $swapped $plain $share]
set report [open $build_dir/reports/scan.rpt w]
puts $report "scan_flops $swapped"
puts $report "plain_flops $plain"
puts $report [format "scan_share_pct %.2f" $share]
close $report

check_supply_pins
write_db $build_dir/4_scan.odb
