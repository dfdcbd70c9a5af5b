# ADC sample bus

set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 400 [get_ports {adc_data_i[*] adc_data_q[*]}]
set_input_delay {*}$outside -min 0 [get_ports {adc_data_i[*] adc_data_q[*]}]
