# Partner timing error exchange

set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 485 [get_ports {partner_in_error[*] partner_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {partner_in_error[*] partner_in_valid}]
set_output_delay {*}$outside -max 485 [get_ports {partner_out_error[*] partner_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {partner_out_error[*] partner_out_valid}]
