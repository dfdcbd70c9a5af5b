// leeboard-TR bench signals

interface tr_bench_if;
  logic clk_dsp = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic rst_dsp_n = 0;
  logic presetn = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [95:0] adc_data_i = '0;
  logic [95:0] adc_data_q = '0;
  logic [59:0] eq_data_i;
  logic [59:0] eq_data_q;
  logic [9:0] eq_valid;
  logic [15:0] partner_out_error;
  logic partner_out_valid;
  logic [15:0] partner_in_error = '0;
  logic partner_in_valid = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic sched_sleep_req = 0;
  logic sched_wake_req = 0;
  logic sched_sleep_ack;
  logic sched_wake_ack;
endinterface
