// Scan shift bench

`ifndef TR_TOP
`define TR_TOP leeboard_tr
`endif

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 64;

  logic         clk_dsp = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_dsp_n = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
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
    .scan_clk          (scan_clk),
    .rst_dsp_n         (rst_dsp_n),
    .presetn           (presetn),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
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

  logic [19:0] chain_table [CHAINS];
  int          length [CHAINS];
  logic        invert [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          longest;
  int          pattern;
  int          cycles;
  int          failed;
  string       table_file;
  logic        expected;

  initial begin
    // Read the chain lengths and inversions
    if (!$value$plusargs("table=%s", table_file)) begin
      $display("SCAN SHIFT FAIL: no +table given");
      $fatal(1);
    end
    for (int i = 0; i < CHAINS; i++)
      chain_table[i] = 'x;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_table[i]) || chain_table[i][15:0] == 0) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d in %s", i, table_file);
        $fatal(1);
      end
      length[i] = chain_table[i][15:0];
      invert[i] = chain_table[i][16];
      if (length[i] > longest)
        longest = length[i];
      lfsr[i] = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
      checked[i] = 0;
      errors[i] = 0;
    end
    pattern = longest + MARGIN;
    cycles = pattern + longest;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $display("shifting a %0d-bit pattern into %0d chains, longest %0d, %0d scan_clk cycles",
             pattern, CHAINS, longest, cycles);

    // Shift and compare
    // Each chain gets its own pattern, so a crossed or shortened chain shows as a mismatch.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        sent[i][cycle] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
        lfsr[i] = {1'b0, lfsr[i][31:1]} ^ (lfsr[i][0] ? 32'h8020_0003 : 32'h0);
      end
      #4;
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && cycle < length[i] + pattern) begin
          expected = sent[i][cycle - length[i]] ^ invert[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            errors[i]++;
            if (errors[i] <= 3)
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
          end
        end
        if (cycle == length[i] + pattern - 1) begin
          $display("chain %2d: length %0d, %0s, %0d bits checked, %0d mismatches, %0s", i, length[i],
                   invert[i] ? "inverting" : "non-inverting", checked[i], errors[i],
                   errors[i] == 0 ? "PASS" : "FAIL");
        end
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // Verdict
    failed = 0;
    for (int i = 0; i < CHAINS; i++)
      if (errors[i] != 0 || checked[i] != pattern)
        failed++;
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
