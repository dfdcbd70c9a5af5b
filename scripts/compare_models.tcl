# Block timing at the model ports

set project_root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(COMPARE_CORNER)
set output_path $::env(COMPARE_OUTPUT)
set conditions $::env(COMPARE_CONDITIONS)
puts "block timing at the $corner corner from $::env(COMPARE_DB), $conditions conditions"

# Read the corner libraries
# The fast list is the slow one with the process letters swapped, as the views use it.
set file [open $project_root/flow/libraries.tcl]
set libraries [read $file]
close $file
switch $corner {
  slow {}
  fast {
    set libraries [string map {_SS_ _FF_} $libraries]
  }
  default {
    error "COMPARE_CORNER must be slow or fast, not '$corner'"
  }
}
eval $libraries

# Load the block
read_db $::env(COMPARE_DB)
read_spef $::env(COMPARE_SPEF)
set ::clock_tree_built 1

# Read the constraints
# Under the model's conditions the block is timed as write_timing_model times it: without the derates, which it sets aside, and without the driving cells, which the top provides; each input gets instead the slew that its driving cell gave, from the file that the model was written with. The 4 fF output load stays in place in the constraints. Under sign-off conditions the functional constraints are read as they stand.
# Every change goes into one copy that is read once: a set_load given after the constraints had been read and timed was not added to a net's extracted capacitance (the total read the larger of the two), so nothing is set afterwards.
set sdc_path $::env(COMPARE_SDC)
switch $conditions {
  signoff {}
  model {
    set file [open $sdc_path]
    set lines [split [read -nonewline $file] \n]
    close $file
    set file [open $::env(COMPARE_SLEWS)]
    set slews [split [read -nonewline $file] \n]
    close $file
    if {[llength [lsearch -all -regexp $slews {^set_input_transition\s}]] != [llength $slews] || ![llength $slews]} {
      error "$::env(COMPARE_SLEWS) holds lines other than set_input_transition"
    }
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_timing_derate\s}]
    if {[llength $kept] == [llength $lines]} {
      error "$sdc_path has no set_timing_derate line"
    }
    set drivers [lsearch -all -regexp $kept {^\s*set_driving_cell\s}]
    if {[llength $drivers] != 1} {
      error "$sdc_path has [llength $drivers] set_driving_cell lines, not one"
    }
    if {[llength [lsearch -all -regexp $kept {^\s*set_load\s}]] != 1} {
      error "$sdc_path has no single set_load line"
    }
    set kept [lreplace $kept $drivers $drivers {*}$slews]
    set sdc_path [file rootname $output_path]_model.sdc
    set file [open $sdc_path w]
    puts $file [join $kept \n]
    close $file
    puts "constraints without derates and driving cells, with [llength $slews] input slews: $sdc_path"
  }
  default {
    error "COMPARE_CONDITIONS must be model or signoff, not '$conditions'"
  }
}
read_sdc $sdc_path

# Find the clock port arrival
proc clock_port_arrival {side} {
  set vertex [lindex [[sta::get_port_pin [get_ports clk_dsp]] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    error "clk_dsp has no $side arrival"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Measure one port arc
# Setup and hold are the largest margins over every register that the port reaches, as in write_timing_model.
proc measure {port arc edge} {
  switch $arc {
    setup {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    }
    hold {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min -group_path_count 10000 -endpoint_path_count 1]
    }
    clock_to_output {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    }
  }
  set values {}
  foreach end $ends {
    set path [$end path]
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$arc eq "clock_to_output"} {
      if {![$end is_output_delay]} {
        continue
      }
      lappend values [expr {$arrival - [clock_port_arrival max]}]
      continue
    }
    if {![$end is_check]} {
      continue
    }
    set data [expr {$arrival - [sta::time_sta_ui [[$path start_path] arrival]]}]
    set side [expr {$arc eq "setup" ? "min" : "max"}]
    set clock [expr {[sta::time_sta_ui [$end target_clk_delay]] - [clock_port_arrival $side]}]
    set margin [sta::time_sta_ui [$end margin]]
    if {$arc eq "setup"} {
      lappend values [expr {$data - $clock + $margin}]
    } else {
      lappend values [expr {$clock - $data + $margin}]
    }
  }
  if {![llength $values]} {
    error "no $arc path for a $edge edge at $port"
  }
  return [tcl::mathfunc::max {*}$values]
}

# Measure every port arc
set output [open $output_path w]
puts $output "corner\tconditions\tport\tarc\tedge\tvalue"
foreach port $::env(COMPARE_INPUTS) {
  foreach arc {setup hold} {
    foreach edge {rise fall} {
      set value [measure $port $arc $edge]
      puts $output [join [list $corner $conditions $port $arc $edge [format %.3f $value]] \t]
      puts [format "%-22s %-16s %-5s %9.3f ps" $port $arc $edge $value]
    }
  }
}
foreach port $::env(COMPARE_OUTPUTS) {
  foreach edge {rise fall} {
    set value [measure $port clock_to_output $edge]
    puts $output [join [list $corner $conditions $port clock_to_output $edge [format %.3f $value]] \t]
    puts [format "%-22s %-16s %-5s %9.3f ps" $port clock_to_output $edge $value]
  }
}
close $output
puts "wrote $output_path"
