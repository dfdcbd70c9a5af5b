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

# Partner output margin of leeboard_tr
# leeboard_tr keeps the abstract of release 1.0.1, so a layout of it must leave its partner outputs the 170 ps of setup slack at SS, beyond the 485 ps outside delay, that a drop-in for 1.0.1 keeps (README, release 1.1 targets; make port-slack). With only the 485 ps, placement and repair stop at zero slack: main's first layout drove partner_out_error[8] from its register through an INVx1 over 13.7 fF to the port buffer and kept 96.6 ps. The flow therefore asks 185 ps more of these outputs at this level, the limit and 15 ps for the difference between the flow's parasitics and sign-off's; the sign-off modes keep 485 ps.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "leeboard_tr"} {
  set_output_delay {*}[at_mean_arrival clk_dsp] -max 670 [get_ports {partner_out_error[*] partner_out_valid}]
}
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
