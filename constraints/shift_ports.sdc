# Functional ports during shift

set shift_inputs [get_ports {adc_data_i[*] adc_data_q[*] partner_in_error[*] partner_in_valid sched_sleep_req sched_wake_req apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set shift_outputs [get_ports {eq_data_i[*] eq_data_q[*] eq_valid[*] partner_out_error[*] partner_out_valid sched_sleep_ack sched_wake_ack apb_prdata[*] apb_pready apb_pslverr}]

# The functional ports carry no test data while the chains shift, so they have no port budget in this mode. Bound their wires to one scan_clk period instead of leaving them untimed.
set_max_delay 10000 -ignore_clock_latency -from $shift_inputs
# The tester holds these inputs static during shift, so there is no hold requirement on them.
set_false_path -hold -from $shift_inputs
# Bound the functional outputs to one scan_clk period, since no tester strobes them during shift.
set_max_delay 10000 -ignore_clock_latency -to $shift_outputs
# No receiver samples the functional outputs during shift, so they have no hold requirement.
set_false_path -hold -to $shift_outputs
