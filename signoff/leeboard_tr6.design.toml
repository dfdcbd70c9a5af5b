# Modes, macro, scan insertion, allowances and clock-domain crossings of leeboard_tr6

[[mode]]
name = "func"
sdc = ["constraints/leeboard_tr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leeboard_tr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flop swap, the chains and the scan port buffers are added by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "APB addresses are word aligned, and the register file grants every protection level"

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
from = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_staged", "u_apb.request_write"]
reason = "held in pclk from before the request rises until the acknowledge returns, and taken in clk_dsp only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr", "u_apb.apb_staged"]
reason = "held in clk_dsp from before the acknowledge rises until the request falls, without reset so that rst_dsp_n cannot change them while the acknowledge crosses, and taken in pclk only on the synchronized acknowledge"

