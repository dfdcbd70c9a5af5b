// leeboard-TR top-level testbench

// Select the level from the build's tap count
`ifdef TR_TAPS
`define TR_BENCH_TOP leeboard_tr6
`else
`define TR_BENCH_TOP leeboard_tr
`endif

module leeboard_tr_tb;
  import tr_bench_pkg::*;
  import tr_bench_env_pkg::*;

  localparam real RESET_COPY_NS = 0.001;
  localparam real DSP_COPY_NS = 0.05;
  localparam real APB_COPY_NS = 1.0;

  tr_bench_if bus ();
  Bench env;

  // Design inputs
  // Module processes copy the inputs from the bench signals, because a write from a class task can leave part of the design's
  // logic unevaluated in this simulator. Each group is copied just after the falling edge of its clock, where the bench drives it.
  logic rst_dsp_n = 1'b0;
  logic presetn = 1'b0;
  logic [95:0] adc_data_i = '0;
  logic [95:0] adc_data_q = '0;
  logic [15:0] partner_in_error = '0;
  logic partner_in_valid = '0;
  logic sched_sleep_req = '0;
  logic sched_wake_req = '0;
  logic apb_psel = '0;
  logic apb_penable = '0;
  logic apb_pwrite = '0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;

  // Copy the resets at once, the rest after their clock's falling edge
  always @(posedge bus.rst_dsp_n or negedge bus.rst_dsp_n or posedge bus.presetn or negedge bus.presetn) begin
    #(RESET_COPY_NS);
    rst_dsp_n = bus.rst_dsp_n;
    presetn = bus.presetn;
  end

  always @(negedge bus.clk_dsp) begin
    #(DSP_COPY_NS);
    adc_data_i = bus.adc_data_i;
    adc_data_q = bus.adc_data_q;
    partner_in_error = bus.partner_in_error;
    partner_in_valid = bus.partner_in_valid;
    sched_sleep_req = bus.sched_sleep_req;
    sched_wake_req = bus.sched_wake_req;
  end

  always @(negedge bus.pclk) begin
    #(APB_COPY_NS);
    apb_psel = bus.apb_psel;
    apb_penable = bus.apb_penable;
    apb_pwrite = bus.apb_pwrite;
    apb_paddr = bus.apb_paddr;
    apb_pwdata = bus.apb_pwdata;
    apb_pstrb = bus.apb_pstrb;
    apb_pprot = bus.apb_pprot;
  end

  // In scan mode both groups follow scan_clk, which then clocks both domains
  always @(negedge bus.scan_clk) begin
    if (bus.scan_mode) begin
      #(DSP_COPY_NS);
      adc_data_i = bus.adc_data_i;
      adc_data_q = bus.adc_data_q;
      partner_in_error = bus.partner_in_error;
      partner_in_valid = bus.partner_in_valid;
      sched_sleep_req = bus.sched_sleep_req;
      sched_wake_req = bus.sched_wake_req;
    end
  end

  always @(negedge bus.scan_clk) begin
    if (bus.scan_mode) begin
      #(APB_COPY_NS);
      apb_psel = bus.apb_psel;
      apb_penable = bus.apb_penable;
      apb_pwrite = bus.apb_pwrite;
      apb_paddr = bus.apb_paddr;
      apb_pwdata = bus.apb_pwdata;
      apb_pstrb = bus.apb_pstrb;
      apb_pprot = bus.apb_pprot;
    end
  end

  `TR_BENCH_TOP dut (
    .clk_dsp(bus.clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .pclk(bus.pclk),
    .presetn(presetn),
    .scan_clk(bus.scan_clk),
    .scan_mode(bus.scan_mode),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out),
    .adc_data_i(adc_data_i),
    .adc_data_q(adc_data_q),
    .eq_data_i(bus.eq_data_i),
    .eq_data_q(bus.eq_data_q),
    .eq_valid(bus.eq_valid),
    .partner_out_error(bus.partner_out_error),
    .partner_out_valid(bus.partner_out_valid),
    .partner_in_error(partner_in_error),
    .partner_in_valid(partner_in_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(bus.apb_prdata),
    .apb_pready(bus.apb_pready),
    .apb_pslverr(bus.apb_pslverr),
    .sched_sleep_req(sched_sleep_req),
    .sched_wake_req(sched_wake_req),
    .sched_sleep_ack(bus.sched_sleep_ack),
    .sched_wake_ack(bus.sched_wake_ack)
  );

  // Clocks
  initial begin
    env = new();
    env.vif = bus;
    env.configure();

    // Only the six-tap level sets the tap count
`ifdef TR_TAPS
    if (TAPS != 6) begin
      $display("BENCH FAIL: TR_TAPS %0d, but leeboard_tr6 has six taps", TAPS);
      $finish;
    end
`endif
    if (env.period_dsp < 0.1 || env.period_dsp > 100.0) begin
      $display("BENCH FAIL: clk_dsp period %f out of range", env.period_dsp);
      $finish;
    end
    // A held clock finishes its high phase and stays low
    fork
      forever begin
        #(env.period_dsp / 2.0);
        if (!env.func_clocks_held || bus.clk_dsp)
          bus.clk_dsp = ~bus.clk_dsp;
      end
      begin
        #(real'((env.seed * 7919) % 1000) / 100.0);
        forever begin
          #(env.period_apb / 2.0);
          if (!env.func_clocks_held || bus.pclk)
            bus.pclk = ~bus.pclk;
        end
      end
      forever begin
        #(env.period_scan / 2.0);
        if (env.scan_clock_on || bus.scan_clk)
          bus.scan_clk = ~bus.scan_clk;
      end
    join_none
  end

  // Watchdog
  initial begin
    #1;
    #(env.watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog expired after %0.1f us in test %s", env.watchdog_us, env.test_name);
    $finish;
  end

  // Edges
  always @(negedge bus.rst_dsp_n)
    env.rst_fell = 1;

  always @(posedge bus.clk_dsp)
    env.on_clk_rise();

  always @(negedge bus.clk_dsp)
    env.on_clk_fall();

  always @(posedge bus.pclk)
    env.on_pclk_rise();

  always @(negedge bus.pclk)
    env.on_pclk_fall();

  always @(posedge bus.scan_clk)
    if (bus.scan_mode)
      env.on_clk_rise();

  always @(negedge bus.scan_clk)
    if (bus.scan_mode)
      env.on_clk_fall();

  // Test
  initial begin
    #0;
    env.run();
    $finish;
  end

endmodule
