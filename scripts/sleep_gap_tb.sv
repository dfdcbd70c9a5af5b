// Sleep gap activity bench

`timescale 1ns/100fs

module sleep_gap_tb;

  localparam realtime DSP_HALF = 0.4444;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime DSP_RESET = 56.9;
  localparam realtime APB_RESET = 40.0;
  localparam int SETTLE_CYCLES = 64;
  localparam int GAP_CYCLES = 1125;

  logic         clk_dsp;
  logic         pclk;
  logic         rst_dsp_n;
  logic         presetn;
  logic [95:0]  adc_data_i;
  logic [95:0]  adc_data_q;
  logic [15:0]  partner_in_error;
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

  leeboard_tr dut (
    .clk_dsp           (clk_dsp),
    .pclk              (pclk),
    .scan_clk          (1'b0),
    .rst_dsp_n         (rst_dsp_n),
    .presetn           (presetn),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out),
    .adc_data_i        (adc_data_i),
    .adc_data_q        (adc_data_q),
    .eq_data_i         (eq_data_i),
    .eq_data_q         (eq_data_q),
    .eq_valid          (eq_valid),
    .partner_out_error (partner_out_error),
    .partner_out_valid (partner_out_valid),
    .partner_in_error  (partner_in_error),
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

  string vcd_file;
  bit    during_reset;
  int    seed;
  int    valid_cycles;

  // Clocks
  initial begin
    clk_dsp = 1'b0;
    forever #(DSP_HALF) clk_dsp = ~clk_dsp;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Drive fresh ADC words and partner pointers on the falling edge
  // The ADC keeps sampling and the partner keeps sending its pointer while this instance sleeps, so both buses toggle through the gap.
  always @(negedge clk_dsp) begin
    for (int word = 0; word < 3; word++) begin
      adc_data_i[32 * word +: 32] = $random(seed);
      adc_data_q[32 * word +: 32] = $random(seed);
    end
    partner_in_error = $random(seed);
  end

  // Count outputs that claim valid data
  always @(posedge clk_dsp)
    if (rst_dsp_n && (eq_valid !== 10'h0 || partner_out_valid !== 1'b0))
      valid_cycles++;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("SLEEP GAP FAIL: no +vcd=FILE");
      $fatal(1);
    end
    during_reset = $test$plusargs("during_reset");
    seed = 1;
    adc_data_i = '0;
    adc_data_q = '0;
    partner_in_error = '0;
    rst_dsp_n = 1'b0;
    presetn = 1'b0;

    // Dump a window inside rst_dsp_n instead, where every gate is forced open
    if (during_reset) begin
      $display("window during rst_dsp_n, %0d cycles", GAP_CYCLES);
      #(2 * DSP_HALF);
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
      repeat (GAP_CYCLES) @(posedge clk_dsp);
      $dumpflush;
      $display("SLEEP GAP DONE: window of %0d cycles in %0s", GAP_CYCLES, vcd_file);
      $finish;
    end

    // Reset at the minimum lengths
    fork
      #(APB_RESET) presetn = 1'b1;
      #(DSP_RESET) rst_dsp_n = 1'b1;
    join
    $display("resets released at %0.1f ns, block left in ASLEEP", $realtime);

    // Let the gates close, then dump the gap
    repeat (SETTLE_CYCLES) @(posedge clk_dsp);
    #(DSP_HALF / 2);
    $display("gap window opens at %0.1f ns for %0d cycles", $realtime, GAP_CYCLES);
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    for (int cycle = 1; cycle <= GAP_CYCLES; cycle++) begin
      @(posedge clk_dsp);
      if (cycle % 250 == 0)
        $display("cycle %0d of the gap, %0.1f ns", cycle, $realtime);
    end
    #(DSP_HALF / 2);
    $dumpflush;

    // Verdict
    if (valid_cycles != 0) begin
      $display("SLEEP GAP FAIL: %0d cycles with a valid output while asleep", valid_cycles);
      $fatal(1);
    end
    $display("SLEEP GAP DONE: window of %0d cycles in %0s", GAP_CYCLES, vcd_file);
    $finish;
  end

endmodule
