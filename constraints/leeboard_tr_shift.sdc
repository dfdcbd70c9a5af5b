# leeboard_tr scan shift mode

set constraints_dir [file dirname [info script]]

# Clocks
source $constraints_dir/scan_clk.sdc

# The clock muxes at the clk_dsp and pclk roots pass scan_clk to every register in test.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop shifts and every clock gate is open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# Environment
source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl

# Interfaces
source $constraints_dir/scan.sdc
source $constraints_dir/shift_ports.sdc
source $constraints_dir/resets.sdc
