// Reset X propagation bench

`ifndef TR_TOP
`define TR_TOP leeboard_tr
`endif

`timescale 1ns/100fs

module reset_xprop_tb;

  localparam realtime DSP_HALF = 0.4444;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime DSP_RESET = 56.9;
  localparam realtime APB_RESET = 40.0;
  localparam int SETTLE_EDGES = 2;
  localparam int RUN_CYCLES = 600;
  localparam int REPORT_LIMIT = 20;

  logic         clk_dsp;
  logic         pclk;
  logic         rst_dsp_n;
  logic         presetn;
  wire  [15:0]  scan_out;
  wire  [59:0]  eq_data_i;
  wire  [59:0]  eq_data_q;
  wire  [9:0]   eq_valid;
  wire  [15:0]  partner_out_error;
  wire          partner_out_valid;
  wire          sched_wake_ack;
  wire          sched_sleep_ack;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  `TR_TOP dut (
    .clk_dsp           (clk_dsp),
    .pclk              (pclk),
    .scan_clk          (1'b0),
    .rst_dsp_n         (rst_dsp_n),
    .presetn           (presetn),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out),
    .adc_data_i        (96'h0),
    .adc_data_q        (96'h0),
    .eq_data_i         (eq_data_i),
    .eq_data_q         (eq_data_q),
    .eq_valid          (eq_valid),
    .partner_out_error (partner_out_error),
    .partner_out_valid (partner_out_valid),
    .partner_in_error  (16'h0),
    .partner_in_valid  (1'b0),
    .sched_wake_req    (1'b0),
    .sched_sleep_req   (1'b0),
    .sched_wake_ack    (sched_wake_ack),
    .sched_sleep_ack   (sched_sleep_ack),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'h0),
    .apb_pwdata        (32'h0),
    .apb_pstrb         (4'h0),
    .apb_pprot         (3'h0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  // Outputs that must be known
  // partner_out_error carries the pointer while partner_out_valid is low, so it is always defined. eq_data_i and
  // eq_data_q are left out, since their lanes are don't-care while eq_valid is low, and scan_out, which a stitched
  // netlist drives from the last flop of each chain and which means something only in shift mode.
  localparam int OUTPUTS = 8;
  string   names [OUTPUTS] = '{"eq_valid", "partner_out_valid", "partner_out_error", "sched_wake_ack",
                               "sched_sleep_ack", "apb_pready", "apb_pslverr", "apb_prdata"};
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      unknowns;
  int      dsp_checks;
  int      apb_checks;
  int      dsp_edges;
  bit      running;

  task automatic check(int index, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if ($isunknown(value & mask)) begin
      if (unknown_count[index] == 0)
        first_unknown[index] = $realtime;
      unknown_count[index]++;
      if (unknowns < REPORT_LIMIT)
        $display("  %0.3f ns: %0s is %0h", $realtime, names[index], value & mask);
      unknowns++;
    end
  endtask

  // Clocks
  initial begin
    clk_dsp = 1'b0;
    forever #(DSP_HALF) clk_dsp = ~clk_dsp;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Check the clk_dsp outputs before each edge from the third
  // The regional gates pass their reset-forced enables at the second edge, so the gated registers hold reset values after it.
  always @(posedge clk_dsp) begin
    dsp_edges++;
    if (running && dsp_edges >= SETTLE_EDGES) begin
      #(DSP_HALF * 1.9);
      check(0, 64'(eq_valid), 10);
      check(1, 64'(partner_out_valid), 1);
      check(2, 64'(partner_out_error), 16);
      check(3, 64'(sched_wake_ack), 1);
      check(4, 64'(sched_sleep_ack), 1);
      dsp_checks++;
    end
  end

  // Check the APB outputs before each edge from the second
  always @(posedge pclk) begin
    if (running) begin
      #(PCLK_HALF * 1.9);
      check(5, 64'(apb_pready), 1);
      check(6, 64'(apb_pslverr), 1);
      check(7, 64'(apb_prdata), 32);
      apb_checks++;
    end
  end

  // Resets at their minimum lengths
  initial begin
    running = 1'b1;
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    $display("rst_dsp_n and presetn asserted at 0 ns with both clocks running");
    fork
      begin
        #(APB_RESET) presetn = 1'b1;
        $display("presetn released at %0.1f ns", $realtime);
      end
      begin
        #(DSP_RESET) rst_dsp_n = 1'b1;
        $display("rst_dsp_n released at %0.1f ns", $realtime);
      end
    join
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk_dsp);
      if (cycle % 100 == 0)
        $display("cycle %0d after release, %0.1f ns, %0d unknown samples so far", cycle, $realtime, unknowns);
    end
    running = 1'b0;
    #(PCLK_HALF * 4);

    // Verdict
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown_count[i] != 0)
        $display("%0s: unknown in %0d checks, first at %0.3f ns", names[i], unknown_count[i], first_unknown[i]);
    $display("%0d clk_dsp checks, %0d pclk checks", dsp_checks, apb_checks);
    if (unknowns == 0 && dsp_checks > RUN_CYCLES && apb_checks > 0)
      $display("RESET XPROP PASS: no unknown control output after reset");
    else begin
      $display("RESET XPROP FAIL: unknown control outputs");
      $fatal(1);
    end
    $finish;
  end

endmodule
