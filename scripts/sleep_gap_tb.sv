// Sleep gap activity bench

`ifndef TR_TOP
`define TR_TOP leeboard_tr
`endif
`ifndef TR_TAPS
`define TR_TAPS 3
`endif

`timescale 1ns/100fs

module sleep_gap_tb;

  localparam realtime DSP_HALF = 0.4444;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime DSP_RESET = 56.9;
  localparam realtime APB_RESET = 40.0;
  localparam int SETTLE_CYCLES = 64;
  localparam int GAP_CYCLES = 1125;
  localparam int APB_FLAG_CYCLES = 16;
  localparam int APB_TIMEOUT = 100;
  localparam int WAKE_TIMEOUT = 64;
  localparam int TABLE_WORDS = 256;
  localparam real RATE_MARGIN = 0.04;
  localparam int TAPS = `TR_TAPS;

  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h010;
  localparam logic [11:0] ADDRESS_GAIN0 = 12'h018;
  localparam logic [11:0] ADDRESS_GAIN1 = 12'h01C;
  localparam logic [11:0] ADDRESS_PITCH = 12'h020;
  localparam logic [11:0] ADDRESS_COEF_SELECT = 12'h028;
  localparam logic [11:0] ADDRESS_COEF = 12'h400;
  localparam logic [11:0] ADDRESS_COEF_HIGH = 12'h800;

  logic         clk_dsp;
  logic         pclk;
  logic         rst_dsp_n;
  logic         presetn;
  logic [95:0]  adc_data_i;
  logic [95:0]  adc_data_q;
  logic [15:0]  partner_in_error;
  logic         sched_wake_req = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'h0;
  logic [31:0]  apb_pwdata = 32'h0;
  logic [3:0]   apb_pstrb = 4'h0;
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
    .adc_data_i        (adc_data_i),
    .adc_data_q        (adc_data_q),
    .eq_data_i         (eq_data_i),
    .eq_data_q         (eq_data_q),
    .eq_valid          (eq_valid),
    .partner_out_error (partner_out_error),
    .partner_out_valid (partner_out_valid),
    .partner_in_error  (partner_in_error),
    .partner_in_valid  (1'b0),
    .sched_wake_req    (sched_wake_req),
    .sched_sleep_req   (1'b0),
    .sched_wake_ack    (sched_wake_ack),
    .sched_sleep_ack   (sched_sleep_ack),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (3'h0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  string vcd_file;
  bit    during_reset;
  int    seed;
  int    valid_cycles;

  string      rate;
  string      coef_file;
  int         profile;
  int         programmed_profile;
  logic [9:0] active_lanes;
  bit         window_open;
  int         window_cycles;
  int         lane_samples [10];
  int         lane_unknown [10];
  int         failures;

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

  // Count the valid samples of every lane in a running window
  always @(negedge clk_dsp)
    if (window_open) begin
      window_cycles++;
      for (int lane = 0; lane < 10; lane++) begin
        if (eq_valid[lane] === 1'b1)
          lane_samples[lane]++;
        else if (eq_valid[lane] !== 1'b0)
          lane_unknown[lane]++;
      end
    end

  function automatic void fail(string text);
    $display("SLEEP GAP FAIL: %0s", text);
    failures++;
  endfunction

  // Dump the window, which starts a quarter cycle after a rising edge
  task automatic dump_window(input string name);
    $display("%0s window opens at %0.1f ns for %0d cycles", name, $realtime, GAP_CYCLES);
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    window_open = 1'b1;
    for (int cycle = 1; cycle <= GAP_CYCLES; cycle++) begin
      @(posedge clk_dsp);
      if (cycle % 250 == 0)
        $display("cycle %0d of the %0s, %0.1f ns", cycle, name, $realtime);
    end
    #(DSP_HALF / 2);
    window_open = 1'b0;
    $dumpflush;
  endtask

  // Access one register, driving on the falling pclk edge
  // pready and pslverr are registered, so their values half a cycle after the falling edge are those the next rising edge sees.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    #(PCLK_HALF / 2);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge pclk);
      #(PCLK_HALF / 2);
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      $display("SLEEP GAP FAIL: no pready for %0s of %03h after %0d pclk cycles", write ? "write" : "read", address, waits);
      $fatal(1);
    end
    if (apb_pslverr !== 1'b0) begin
      $display("SLEEP GAP FAIL: %0s of %03h ended with pslverr", write ? "write" : "read", address);
      $fatal(1);
    end
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  // Read the tap count from a table's title line
  function automatic int title_taps(string line);
    int    first;
    string count;
    for (int position = 1; position + 5 < line.len(); position++)
      if (line.substr(position, position + 5) == " taps,") begin
        first = position;
        while (first > 0 && line[first - 1] >= "0" && line[first - 1] <= "9")
          first--;
        if (first < position) begin
          count = line.substr(first, position - 1);
          return count.atoi();
        end
      end
    return -1;
  endfunction

  // Broadcast both coefficient tables in {profile, phase} order
  // Words of more than four taps take two accesses. The low half is only staged, and the high half at 0x800 + 4n
  // writes the word.
  task automatic load_tables();
    int          file;
    int          words;
    int          wide_words;
    int          file_taps;
    string       line;
    logic [63:0] value;
    logic [63:0] table_words [TABLE_WORDS];

    // Read and check the table
    file = $fopen(coef_file, "r");
    if (file == 0) begin
      $display("SLEEP GAP FAIL: cannot open %0s", coef_file);
      $fatal(1);
    end
    words = 0;
    wide_words = 0;
    file_taps = -1;
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 1) == "//") begin
        if (file_taps < 0)
          file_taps = title_taps(line);
        continue;
      end
      if (line.len() < 8)
        continue;
      value = '0;
      if ($sscanf(line, "%h", value) != 1 || words >= TABLE_WORDS) begin
        $display("SLEEP GAP FAIL: unexpected line '%0s' in %0s", line, coef_file);
        $fatal(1);
      end
      if (value >> (8 * TAPS) != 0)
        wide_words++;
      table_words[words] = value;
      words++;
    end
    $fclose(file);
    if (file_taps != TAPS)
      fail($sformatf("%0s has %0d taps by its title line, the design %0d", coef_file, file_taps, TAPS));
    if (wide_words != 0)
      fail($sformatf("%0d words of %0s are wider than %0d taps", wide_words, coef_file, TAPS));
    if (words != TABLE_WORDS)
      fail($sformatf("%0d coefficient words in %0s, expected %0d", words, coef_file, TABLE_WORDS));
    if (failures != 0)
      $fatal(1);

    // Write every word to all macros
    apb_write(ADDRESS_COEF_SELECT, 32'h100);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      apb_write(ADDRESS_COEF + 4 * word, table_words[word][31:0]);
      if (TAPS > 4)
        apb_write(ADDRESS_COEF_HIGH + 4 * word, table_words[word][63:32]);
    end
    $display("%0d coefficient words of %0s, %0d taps, broadcast in %0s each by %0.1f ns", words, coef_file, TAPS,
             TAPS > 4 ? "two accesses" : "one access", $realtime);
  endtask

  // Program a rate and the tables, then wake the block
  task automatic start_burst();
    logic [31:0] status;
    int          waits;
    repeat (APB_FLAG_CYCLES) @(negedge pclk);
    load_tables();

    // Write the rate profile, its loop gains and the nominal pitch
    // CONTROL keeps PARTNER_EN at its reset value, as in a dual-polarization receiver.
    apb_write(ADDRESS_CONTROL, programmed_profile ? 32'h3 : 32'h2);
    apb_write(programmed_profile ? ADDRESS_GAIN1 : ADDRESS_GAIN0, programmed_profile ? 32'h0703 : 32'h0605);
    apb_write(ADDRESS_PITCH, 32'h066666);

    // Confirm both tables complete while asleep
    apb_access(1'b0, ADDRESS_STATUS, 32'h0, status);
    if (status[4:3] !== 2'b11 || status[1:0] !== 2'd0) begin
      $display("SLEEP GAP FAIL: STATUS reads %08h, expected both tables complete in ASLEEP", status);
      $fatal(1);
    end
    $display("profile %0d programmed, STATUS %08h, at %0.1f ns", programmed_profile, status, $realtime);

    // Wake with the four-phase handshake
    @(negedge clk_dsp);
    sched_wake_req = 1'b1;
    waits = 0;
    while (sched_wake_ack !== 1'b1 && waits < WAKE_TIMEOUT) begin
      @(negedge clk_dsp);
      waits++;
    end
    if (sched_wake_ack !== 1'b1) begin
      $display("SLEEP GAP FAIL: no sched_wake_ack within %0d cycles", WAKE_TIMEOUT);
      $fatal(1);
    end
    @(negedge clk_dsp);
    sched_wake_req = 1'b0;

    // Wait for the first valid output
    waits = 0;
    while (eq_valid === 10'h0 && waits < WAKE_TIMEOUT) begin
      @(negedge clk_dsp);
      waits++;
    end
    if (eq_valid === 10'h0) begin
      $display("SLEEP GAP FAIL: no eq_valid within %0d cycles of the acknowledge", WAKE_TIMEOUT);
      $fatal(1);
    end
    $display("first valid output %03h at %0.1f ns", eq_valid, $realtime);
  endtask

  // Judge the lanes of a running window
  // 1.25 samples per symbol is 10 samples per 1.125 GHz cycle at 9 GBd and 5 at 4.5 GBd, one for each active lane.
  // At the 1.65 pitch limit the sum falls 3% short and only the highest lane loses samples. The sum must therefore
  // reach 96% of one per active lane and cycle, and a single lane may fall below one by no more than that shortfall
  // (0.2 at 4.5 GBd, 0.4 at 9 GBd).
  task automatic check_lanes();
    int  total;
    int  lanes;
    real lane_rate;
    real total_rate;
    if (window_cycles != GAP_CYCLES)
      fail($sformatf("the window counted %0d cycles, expected %0d", window_cycles, GAP_CYCLES));
    total = 0;
    lanes = 0;
    for (int lane = 0; lane < 10; lane++) begin
      lane_rate = real'(lane_samples[lane]) / GAP_CYCLES;
      $display("lane %0d: %0d valid samples in %0d cycles, %0.4f per cycle%0s", lane, lane_samples[lane], GAP_CYCLES,
               lane_rate, active_lanes[lane] ? "" : ", gated at this profile");
      if (lane_unknown[lane] != 0)
        fail($sformatf("eq_valid[%0d] is unknown in %0d cycles", lane, lane_unknown[lane]));
      if (active_lanes[lane]) begin
        total += lane_samples[lane];
        lanes++;
        if (lane_rate < 1.0 - RATE_MARGIN * $countones(active_lanes))
          fail($sformatf("lane %0d carries %0.4f samples per cycle", lane, lane_rate));
      end else if (lane_samples[lane] != 0) begin
        fail($sformatf("eq_valid[%0d] is high in %0d cycles, but the lane is gated at profile %0d", lane,
                       lane_samples[lane], profile));
      end
    end
    total_rate = real'(total) / GAP_CYCLES;
    $display("%0d lanes carry %0.4f samples per cycle, %0.3f GS/s, limits %0.2f to %0d", lanes, total_rate,
             total_rate / (2.0 * DSP_HALF), (1.0 - RATE_MARGIN) * lanes, lanes);
    if (total_rate < (1.0 - RATE_MARGIN) * lanes || total_rate > lanes)
      fail($sformatf("%0d lanes carry %0.4f samples per cycle", lanes, total_rate));
  endtask

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $display("SLEEP GAP FAIL: no +vcd=FILE");
      $fatal(1);
    end
    during_reset = $test$plusargs("during_reset");
    if (!$value$plusargs("rate=%s", rate))
      rate = "";
    if (!$value$plusargs("coefficients=%s", coef_file))
      coef_file = "tests/cases/coefficients.hex";
    if (rate == "") begin
      profile = -1;
    end else if (rate == "half") begin
      profile = 1;
    end else if (rate == "full") begin
      profile = 0;
    end else begin
      $display("SLEEP GAP FAIL: +rate must be half or full, not %0s", rate);
      $fatal(1);
    end
    active_lanes = profile == 1 ? 10'h155 : 10'h3FF;
    if (!$value$plusargs("program_profile=%d", programmed_profile))
      programmed_profile = profile;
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

    // Run a burst at the chosen rate
    if (profile >= 0) begin
      $display("burst at %0s rate, profile %0d expected, profile %0d programmed", rate, profile, programmed_profile);
      start_burst();
      @(posedge clk_dsp);
      #(DSP_HALF / 2);
      dump_window(profile ? "4.5 GBd burst" : "9 GBd burst");
      check_lanes();
      $display("SLEEP GAP DONE: window of %0d cycles in %0s", GAP_CYCLES, vcd_file);
      if (failures != 0) begin
        $display("SLEEP GAP FAIL: %0d checks of the %0s-rate window failed", failures, rate);
        $fatal(1);
      end
      $finish;
    end

    // Let the gates close, then dump the gap
    repeat (SETTLE_CYCLES) @(posedge clk_dsp);
    #(DSP_HALF / 2);
    dump_window("gap");

    // Verdict
    if (valid_cycles != 0) begin
      $display("SLEEP GAP FAIL: %0d cycles with a valid output while asleep", valid_cycles);
      $fatal(1);
    end
    $display("SLEEP GAP DONE: window of %0d cycles in %0s", GAP_CYCLES, vcd_file);
    $finish;
  end

endmodule
