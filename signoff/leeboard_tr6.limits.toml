kind = "block"
kit = "asap7"
cells = 164000                 # ceiling: twice the planned 82,000 at six taps

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                        # one read per cycle
macro_mw = { fakeram_256x64 = 1.2 }

[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "sched_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "partner_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]                # every port, clocks too
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]                       # valid lanes per cycle in the 9 GBd workload
figure = "bench_samples_per_cycle"
min = 9.99

[[goal]]                       # cycles from wake to the first valid output
figure = "bench_wake_cycles"
max = 32

[[goal]]                       # cycles to relock, worst rate
figure = "bench_relock_cycles"
max = 4000

[[goal]]                       # the outline fixed at RTL freeze: die 240.084 x 185.220 um
figure = "die_area_um2"
max = 44469
