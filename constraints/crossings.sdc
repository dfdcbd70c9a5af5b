# pclk and clk_dsp crossings

# pclk to clk_dsp
# The bound covers the request flop into the first stage of u_apb/u_sync_request, and the held request bus (request_address, request_data, request_write) into every clk_dsp register that decodes an access, u_nco/drop_candidate and u_loop/integrator among them. The bus is loaded at least one pclk cycle before the request rises and is first used at the third clk_dsp edge after the request reaches the synchronizer, so it is stable for more than 13 clk_dsp periods before that capture and a path of one period settles well before it. On the synchronizer path the bound keeps the request within one cycle of its launch, as the handshake and the rst_dsp_n minimum length assume.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dsp]
# The bus changes only after the access has ended on pclk, when the clk_dsp side is done with it, and the synchronizer resolves its own capture, so neither path has a hold requirement across the unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]

# clk_dsp to pclk
# The bound covers the acknowledge flop into the first stage of u_apb/u_sync_acknowledge, and the held response (response_data, response_error) into apb_prdata and apb_pslverr. The response is written at the clk_dsp edge that raises the acknowledge and is captured at the third pclk edge after it, so it is stable for at least two pclk periods first. The reset flag is set from rst_dsp_n and bounded in resets.sdc.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks pclk]
# The response changes only in the next access, after request and acknowledge have both fallen, and the synchronizer resolves its own capture, so neither path has a hold requirement across the unrelated clocks.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
