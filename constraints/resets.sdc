# Reset inputs

# rst_dsp_n is asserted asynchronously and released through the clk_dsp reset synchronizer. Bound its wire to one clk_dsp period.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_dsp_n]
# The synchronizer takes the release, so the asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports rst_dsp_n]

# presetn is asserted asynchronously and released through the pclk reset synchronizer. Bound its wire to one clk_dsp period.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports presetn]
# The synchronizer takes the release, so the asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports presetn]
