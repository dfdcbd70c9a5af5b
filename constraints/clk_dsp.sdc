# clk_dsp

create_clock -name clk_dsp -period 888.8 [get_ports clk_dsp]
set_clock_uncertainty -setup 27 [get_clocks clk_dsp]
set_clock_uncertainty -hold 10 [get_clocks clk_dsp]
