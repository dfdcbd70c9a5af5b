# pclk and clk_dsp crossings

# The APB block passes requests to clk_dsp through two-flop synchronizers. Bound the path into the first stage to one clk_dsp period.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dsp]
# The synchronizer resolves the capture, so the path has no hold requirement across the unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]

# Acknowledges and the reset flag return to pclk through two-flop synchronizers. Bound the path into the first stage to one clk_dsp period.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks pclk]
# The synchronizer resolves the capture, so the path has no hold requirement across the unrelated clocks.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
