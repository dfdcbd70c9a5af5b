# Modes, macro, scan insertion, allowances and clock-domain crossings of leeboard_tr, shared by every layout of the block

[[mode]]
name = "func"
sdc = ["constraints/leeboard_tr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leeboard_tr_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flop swap, the chains and the scan port buffers are added by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "APB addresses are word aligned, and the register file grants every protection level"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field lies above bit 23: the widest are PITCH and a 3-tap coefficient word"

[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "above bit 23 only the ID register reads back, and these bits of 0x54520001 are zero"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_apb.u_reset_flag.rst_out", "u_apb.u_reset_flag.sync_stage1", "u_reset_dsp.rst_out", "u_reset_dsp.sync_stage1"]
modes = ["func"]
reason = "rst_dsp_n asserts asynchronously and is released through a two-flop reset synchronizer in clk_dsp, and through another in pclk for the register file's reset flag"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_apb.rst_out", "u_apb.u_reset_apb.sync_stage1"]
modes = ["func"]
reason = "presetn asserts asynchronously and is released through a two-flop reset synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge", "u_apb.request"]
reason = "the request and acknowledge levels of the register file's handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_write"]
reason = "held in pclk from before the request rises until the acknowledge returns, and taken in clk_dsp only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "held in clk_dsp from before the acknowledge rises until the request falls, without reset so that rst_dsp_n cannot change them while the acknowledge crosses, and taken in pclk only on the synchronized acknowledge"

