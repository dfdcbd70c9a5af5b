# Burst scheduler handshakes

set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 355 [get_ports {sched_sleep_req sched_wake_req}]
set_input_delay {*}$outside -min 0 [get_ports {sched_sleep_req sched_wake_req}]
set_output_delay {*}$outside -max 355 [get_ports {sched_sleep_ack sched_wake_ack}]
set_output_delay {*}$outside -min 0 [get_ports {sched_sleep_ack sched_wake_ack}]
