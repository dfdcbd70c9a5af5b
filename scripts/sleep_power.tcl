# Sleep gap power at TT

set database $::env(SLEEP_DB)
set parasitics $::env(SLEEP_SPEF)
set activity_file $::env(SLEEP_ACTIVITY)
set output_file $::env(SLEEP_REPORT)
set window $::env(SLEEP_WINDOW)
set project_root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach path [list $database $parasitics $activity_file] {
  if {![file exists $path]} {
    utl::error INT 20 "missing $path"
  }
}

# Read the typical corner
# The sign-off power check runs at TT, so this figure uses the same corner.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
read_liberty $platform_dir/lib/NLDM/$::env(MACRO).lib
read_db $database
read_spef $parasitics

# Constrain the functional mode
set ::clock_tree_built 1
read_sdc $project_root/constraints/leeboard_tr_func.sdc
set_cmd_units -time ns

# Annotate every pin from the gap's net activity
# Clock pins are set too, so the branches behind closed gates carry the simulated activity instead of the clock's.
set net_by_name {}
foreach net [get_nets *] {
  dict set net_by_name [string map {\\ ""} [get_full_name $net]] $net
}
set activity [open $activity_file]
if {![regexp {^# window_ns ([0-9.]+)$} [gets $activity] -> window_ns]} {
  utl::error INT 21 "$activity_file does not start with its window"
}
set annotated 0
set missing {}
while {[gets $activity line] >= 0} {
  lassign [split $line \t] name density duty
  if {![dict exists $net_by_name $name]} {
    lappend missing $name
    continue
  }
  set net [dict get $net_by_name $name]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set inputs [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $inputs]} {
    set_power_activity -input_ports $inputs -density $density -duty $duty
  }
  incr annotated
}
close $activity
puts "annotated $annotated nets over a window of $window_ns ns"
if {[llength $missing]} {
  utl::error INT 22 "[llength $missing] nets of the activity file are not in the design, for example [lrange $missing 0 4]"
}

# Check the annotation
utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
puts $annotation
set pin_count 0
set unannotated 0
foreach {line origin count} [regexp -all -inline -line {^(\S+)\s+(\d+)$} $annotation] {
  set pin_count [expr {$pin_count + $count}]
}
regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated
if {$pin_count == 0 || $unannotated > 0.01 * $pin_count} {
  utl::error INT 23 "$unannotated of $pin_count pins have no activity"
}

# Name the regional gates that run in the window
# The loader gate opens only for coefficient accesses, which are served in ASLEEP, so it stays closed in a burst.
switch -- $window {
  gap - reset {
    set title "sleep gap power"
    set running {^$}
  }
  half {
    set title "4.5 GBd power (profile 1, odd lanes gated)"
    set running {^(g_lane\[[02468]\]\.u_gate_lane|u_gate_(window_i|window_q|ted|output))/u_icg$}
  }
  full {
    set title "9 GBd power (profile 0, all lanes)"
    set running {^(g_lane\[[0-9]\]\.u_gate_lane|u_gate_(window_i|window_q|ted|output))/u_icg$}
  }
  default {
    utl::error INT 29 "SLEEP_WINDOW must be gap, reset, half or full, not $window"
  }
}

# Check every regional gate against the window
set period [get_property [get_clocks clk_dsp] period]
set clock_density [expr {2.0 / ($period * 1e-9)}]
set gates 0
set open_gates 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  lassign [get_property $output activity] density duty origin
  if {[regexp $running [string map {\\ ""} [get_full_name $gate]]]} {
    if {$origin ne "user" || abs($density / $clock_density - 1.0) > 0.01} {
      utl::error INT 30 "[get_full_name $output] toggles at $density per second ($origin), so the gate is not open"
    }
    incr open_gates
  } elseif {$origin ne "user" || $density != 0} {
    utl::error INT 24 "[get_full_name $output] toggles at $density per second ($origin), so the gate is not closed"
  }
  incr gates
}
if {$gates != 15} {
  utl::error INT 25 "found $gates regional gates, expected 15"
}
set closed_gates [expr {$gates - $open_gates}]
if {$open_gates == 0} {
  set gate_summary "$gates regional gates closed"
} else {
  set gate_summary "$open_gates regional gates open, $closed_gates closed"
}
puts "$gate_summary through the window"

# Check that the always-on branch runs at the clock rate
set branch [get_pins -of_objects [get_cells clock_always_on*] -filter "direction == output"]
if {[llength $branch] != 1} {
  utl::error INT 26 "expected one always-on branch buffer, found [llength $branch]"
}
set branch_density [lindex [get_property $branch activity] 0]
if {abs($branch_density / $clock_density - 1.0) > 0.01} {
  utl::error INT 27 "the always-on branch toggles at $branch_density per second, the clock at $clock_density"
}
puts [format "always-on branch at %.4g toggles per second, clock period %.4f ns" $branch_density $period]

# Report the power by group
utl::redirectStringBegin
report_power -digits 4
set groups [utl::redirectStringEnd]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $groups -> internal switching leakage total]} {
  utl::error INT 28 "report_power gave no total"
}

# Sum the power by unit
proc unit_of {name} {
  set top [lindex [split $name /] 0]
  switch -glob -- $top {
    u_window_i { return "window I" }
    u_window_q { return "window Q" }
    g_lane*.u_lane { return "lanes" }
    u_nco { return "NCO" }
    u_phase { return "phase generator" }
    u_loop { return "loop filter" }
    u_ted { return "detector" }
    u_output { return "output" }
    u_sleep { return "sleep control" }
    u_apb { return "APB" }
    g_lane*.u_gate_lane - u_gate_* - u_clock_mux_* - clock_* - clk* { return "clock tree" }
    default { return "buffers and resets" }
  }
}
set units {}
foreach inst [get_cells *] {
  set name [string map {\\ ""} [get_full_name $inst]]
  set unit [unit_of $name]
  if {[string match *u_macro $name]} {
    set unit "SRAMs"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit 0.0
  }
  set inst_total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set units $unit [expr {[dict get $units $unit] + $inst_total}]
}

# Write the report
set report [open $output_file w]
puts $report "$title of $database, func mode, TT, extracted parasitics"
puts $report "activity $activity_file, window $window_ns ns, $gate_summary"
puts $report ""
puts $report [string trim $groups]
puts $report ""
puts $report [format "%-22s %9s" unit power_mw]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-22s %9.3f" $unit [expr {1e3 * [dict get $units $unit]}]]
}
puts $report [format "%-22s %9.3f" total [expr {1e3 * $total}]]
puts $report [format "%-22s %9.3f" leakage [expr {1e3 * $leakage}]]
if {$window in {half full}} {
  set macro_total [dict get $units SRAMs]
  puts $report ""
  puts $report [format "%-22s %9.3f" "standard cells" [expr {1e3 * ($total - $macro_total)}]]
  puts $report [format "%-22s %9.3f" "SRAM macros" [expr {1e3 * $macro_total}]]
}
close $report
puts [exec cat $output_file]
puts [format "SLEEP POWER PASS %.3f mW at TT, %.3f mW of it leakage" [expr {1e3 * $total}] [expr {1e3 * $leakage}]]
