# Equalizer sample bus

set outside [at_mean_arrival clk_dsp]
set_output_delay {*}$outside -max 445 [get_ports {eq_data_i[*] eq_data_q[*] eq_valid[*]}]
set_output_delay {*}$outside -min 0 [get_ports {eq_data_i[*] eq_data_q[*] eq_valid[*]}]
