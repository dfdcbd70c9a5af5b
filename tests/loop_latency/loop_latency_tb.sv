// Loop latency from the ADC port to the NCO pointer

`ifndef TR_TOP
`define TR_TOP leeboard_tr
`endif

module loop_latency_tb;

  localparam int PAIRS = 2;
  localparam int UNITS = 2 * PAIRS;

  int sample = 16;
  int bound = 20;
  string coef_file = "tests/cases/coefficients.hex";
  bit low_only = 0;

  logic clk_dsp = 0;
  logic pclk = 0;
  logic rst_dsp_n = 0;
  logic presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic sched_wake_req = 0;
  logic [95:0] adc_i [UNITS];
  logic [95:0] adc_q [UNITS];
  logic [15:0] partner_error [UNITS];
  logic partner_valid [UNITS];
  logic [31:0] prdata [UNITS];
  logic pready [UNITS];
  logic pslverr [UNITS];
  logic [9:0] eq_valid [UNITS];
  logic wake_ack [UNITS];
  logic [23:0] pointer [UNITS];
  longint edge_no = 0;

  // Unit 2p is X and 2p+1 is Y of pair p; pair 0 is the reference, pair 1 takes the changed word
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [59:0] eq_i;
    logic [59:0] eq_q;
    logic [15:0] scan_out;
    logic sleep_ack;

    `TR_TOP dut (
      .clk_dsp(clk_dsp),
      .pclk(pclk),
      .scan_clk(1'b0),
      .rst_dsp_n(rst_dsp_n),
      .presetn(presetn),
      .scan_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(16'h0),
      .scan_out(scan_out),
      .adc_data_i(adc_i[u]),
      .adc_data_q(adc_q[u]),
      .eq_data_i(eq_i),
      .eq_data_q(eq_q),
      .eq_valid(eq_valid[u]),
      .partner_out_error(partner_error[u]),
      .partner_out_valid(partner_valid[u]),
      .partner_in_error(partner_error[u ^ 1]),
      .partner_in_valid(partner_valid[u ^ 1]),
      .sched_wake_req(sched_wake_req),
      .sched_sleep_req(1'b0),
      .sched_wake_ack(wake_ack[u]),
      .sched_sleep_ack(sleep_ack),
      .apb_psel(apb_psel),
      .apb_penable(apb_penable),
      .apb_pwrite(apb_pwrite),
      .apb_paddr(apb_paddr),
      .apb_pwdata(apb_pwdata),
      .apb_pstrb(4'hF),
      .apb_pprot(3'b000),
      .apb_prdata(prdata[u]),
      .apb_pready(pready[u]),
      .apb_pslverr(pslverr[u])
    );

    assign pointer[u] = dut.u_nco.pointer;
  end

  // clocks
  initial begin
    fork
      forever #0.4444 clk_dsp = ~clk_dsp;
      forever #5 pclk = ~pclk;
    join_none
  end

  always @(posedge clk_dsp)
    edge_no++;

  initial begin
    #2000000;
    $display("LOOP LATENCY FAIL: time-out");
    $finish;
  end

  // Pseudo-random ADC samples, the same for every unit until the change
  function automatic logic [95:0] word(longint n, int stream);
    logic [95:0] w;
    longint unsigned z;
    int value;
    for (int k = 0; k < 16; k++) begin
      z = longint'(16 * n + k) * 64'h9E3779B97F4A7C15 + longint'(stream) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 29)) * 64'h94D049BB133111EB;
      value = int'(z[40:35]) - 32;
      if (value > 24)
        value = 24;
      if (value < -24)
        value = -24;
      w[6 * k +: 6] = value[5:0];
    end
    return w;
  endfunction

  longint change_edge = -1;

  always @(negedge clk_dsp) begin
    for (int u = 0; u < UNITS; u++) begin
      adc_i[u] <= word(edge_no + 1, u % 2);
      adc_q[u] <= word(edge_no + 1, 2 + u % 2);
    end
    if (edge_no + 1 == change_edge) begin
      logic [95:0] changed;
      changed = word(edge_no + 1, 0);
      for (int k = 0; k < 16; k++)
        if (sample == 16 || sample == k)
          changed[6 * k +: 6] = (changed[6 * k +: 6] == 6'd0) ? 6'd24 : -changed[6 * k +: 6];
      adc_i[2] <= changed;
      adc_q[2] <= changed;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_psel = 1;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (!pready[0] && waits < 100);
    if (!pready[0] || pslverr[0]) begin
      $display("LOOP LATENCY FAIL: write of %03h not accepted", address);
      $finish;
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  initial begin
    int fd;
    int words;
    int taps;
    string line;
    logic [63:0] value;
    logic [63:0] table_words [128];
    int mismatches;
    int own;
    int partner;
    void'($value$plusargs("sample=%d", sample));
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("coef=%s", coef_file));
    low_only = $test$plusargs("low_only");
    taps = g_unit[0].dut.TAPS;
    $display("%0d taps, table %s", taps, coef_file);
    if (low_only && taps <= 4) begin
      $display("LOOP LATENCY FAIL: +low_only needs words of two halves");
      $finish;
    end

    // Reset for the specified minimum, 64 clk_dsp cycles
    repeat (64) @(negedge clk_dsp);
    presetn = 1;
    rst_dsp_n = 1;
    repeat (8) @(negedge pclk);

    // load profile 0
    fd = $fopen(coef_file, "r");
    if (fd == 0) begin
      $display("LOOP LATENCY FAIL: %s not found", coef_file);
      $finish;
    end
    words = 0;
    while (!$feof(fd) && words < 128) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 8 || line.substr(0, 1) == "//")
        continue;
      value = '0;
      if ($sscanf(line, "%h", value) != 1) begin
        $display("LOOP LATENCY FAIL: cannot read '%s'", line);
        $finish;
      end
      if (value >> (8 * taps) != 0) begin
        $display("LOOP LATENCY FAIL: word %0d of %s is wider than %0d taps", words, coef_file, taps);
        $finish;
      end

      // Stage the low half of a word wider than 32 bits, then write the high half
      // +low_only leaves out the high halves, so that no word is completed and the macro check below must fail.
      if (taps > 4) begin
        apb_write(12'h400 + 4 * words, value[31:0]);
        if (!low_only)
          apb_write(12'h800 + 4 * words, value[63:32]);
      end
      else
        apb_write(12'h400 + 4 * words, value[31:0]);
      table_words[words] = value;
      words++;
    end
    $fclose(fd);
    if (words != 128) begin
      $display("LOOP LATENCY FAIL: %0d words in %s", words, coef_file);
      $finish;
    end

    // Check that whole words reached the macros of the first and last lane
    repeat (8) @(negedge clk_dsp);
    mismatches = 0;
    for (int n = 0; n < 128; n++) begin
      if (64'(g_unit[0].dut.g_lane[0].u_lane.u_filter_i.u_sram.g_macro.u_macro.memory[n]) !== table_words[n])
        mismatches++;
      if (64'(g_unit[0].dut.g_lane[9].u_lane.u_filter_q.u_sram.g_macro.u_macro.memory[n]) !== table_words[n])
        mismatches++;
    end
    if (mismatches != 0) begin
      $display("LOOP LATENCY FAIL: %0d macro words differ from %s", mismatches, coef_file);
      $finish;
    end
    $display("table loaded, lanes 0 and 9 hold every word");

    // wake every unit and let the loops run
    @(negedge clk_dsp);
    sched_wake_req = 1;
    wait (wake_ack[0]);
    @(negedge clk_dsp);
    sched_wake_req = 0;
    repeat (300) @(negedge clk_dsp);
    for (int u = 0; u < UNITS; u++)
      if (eq_valid[u] == 0 || !partner_valid[u]) begin
        $display("LOOP LATENCY FAIL: unit %0d is not running", u);
        $finish;
      end
    for (int u = 2; u < UNITS; u++)
      if (pointer[u] != pointer[u - 2]) begin
        $display("LOOP LATENCY FAIL: unit %0d differs before the change", u);
        $finish;
      end

    // change one ADC word of X in pair 1 and find the first pointer that moves
    change_edge = edge_no + 2;
    own = -1;
    partner = -1;
    while (edge_no < change_edge + 40) begin
      @(posedge clk_dsp);
      #0.1;
      if (own < 0 && pointer[2] != pointer[0])
        own = int'(edge_no - change_edge);
      if (partner < 0 && pointer[3] != pointer[1])
        partner = int'(edge_no - change_edge);
    end
    $display("sample %0d: own pointer moves %0d cycles after the port, partner pointer %0d cycles", sample, own, partner);
    if ((own < 0 || partner < 0) && sample == 16)
      $display("LOOP LATENCY FAIL: the changed word never reached a pointer");
    else if (own < 0 || partner < 0)
      $display("LOOP LATENCY UNUSED");
    else if (own > bound || partner > bound)
      $display("LOOP LATENCY FAIL: %0d cycles against a bound of %0d", own > partner ? own : partner, bound);
    else
      $display("LOOP LATENCY PASS %0d %0d", own, partner);
    $finish;
  end

endmodule
