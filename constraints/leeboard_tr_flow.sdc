# leeboard_tr implementation constraints

set constraints_dir [file dirname [info script]]

# Clocks
source $constraints_dir/clk_dsp.sdc
source $constraints_dir/pclk.sdc
source $constraints_dir/scan_clk.sdc

# scan_clk replaces clk_dsp and pclk at the root muxes, so it never runs together with them.
set_clock_groups -logically_exclusive -group {clk_dsp pclk} -group {scan_clk}

# Environment
source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl

# Interfaces
source $constraints_dir/adc.sdc
source $constraints_dir/equalizer.sdc
source $constraints_dir/partner.sdc
source $constraints_dir/scheduler.sdc
source $constraints_dir/apb.sdc
source $constraints_dir/scan.sdc

# Scan controls
# scan_en and scan_mode stay free here, unlike in the sign-off modes, so that repair also sees the shift paths through the clock gates.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]

# Resets and crossings
source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
