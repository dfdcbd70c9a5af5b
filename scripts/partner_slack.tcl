# Partner port slack

set database $::env(PARTNER_DB)
set parasitics $::env(PARTNER_SPEF)
set output_file $::env(PARTNER_REPORT)
set project_root [file dirname [file dirname [file normalize [info script]]]]
foreach path [list $database $parasitics] {
  if {![file exists $path]} {
    utl::error INT 10 "missing $path"
  }
}

# Load the slow corner
source $project_root/flow/libraries.tcl
read_db $database
set cell [[ord::get_db_block] getName]
if {$cell ne $::env(LEVEL)} {
  utl::error INT 12 "$database holds $cell, not $::env(LEVEL)"
}
read_spef $parasitics

# Constrain the functional mode
# With the tree marked as built, the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $project_root/constraints/leeboard_tr_func.sdc
puts "timing the partner ports of $database at SS"

# Find the worst setup slack of each bus
proc worst_slack {ports} {
  set worst ""
  foreach port $ports {
    set slack [get_property $port slack_max]
    if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} {
      utl::error INT 11 "[get_full_name $port] has no setup slack"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set output_slack [worst_slack [get_ports {partner_out_error[*] partner_out_valid}]]
set input_slack [worst_slack [get_ports {partner_in_error[*] partner_in_valid}]]
set equalizer_slack [worst_slack [get_ports {eq_data_i[*] eq_data_q[*] eq_valid[*]}]]

# Derive the wire budget between two instances
# Two instances that use their whole inside shares leave the period, less the uncertainty and both shares, to the wire, and their slacks add to it.
set period 888.8
set uncertainty 27.0
set outside 485.0
set share [expr {$period - $uncertainty - $outside}]
set guaranteed [expr {$period - $uncertainty - 2 * $share}]
set wire [expr {$guaranteed + $output_slack + $input_slack}]

set report [open $output_file w]
puts $report "partner ports of $database, func mode, SS, extracted parasitics"
puts $report [format "inside share per side    %6.1f ps" $share]
puts $report [format "output setup slack       %6.1f ps  partner_out_error, partner_out_valid" $output_slack]
puts $report [format "input setup slack        %6.1f ps  partner_in_error, partner_in_valid" $input_slack]
puts $report [format "wire budget by the SDC   %6.1f ps" $guaranteed]
puts $report [format "wire budget with slack   %6.1f ps" $wire]
puts $report [format "equalizer output slack   %6.1f ps  eq_data_i, eq_data_q, eq_valid" $equalizer_slack]
close $report
puts [exec cat $output_file]

# Show the worst path of each direction
report_checks -path_delay max -to [get_ports {partner_out_error[*] partner_out_valid}] -fields {slew capacitance} -digits 1
report_checks -path_delay max -from [get_ports {partner_in_error[*] partner_in_valid}] -fields {slew capacitance} -digits 1
puts "wrote $output_file"
