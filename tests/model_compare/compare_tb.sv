// Model cross-check harness

`timescale 1ps / 1ps

module compare_tb;

  localparam int DSP_HALF = 444;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_START = 1713;
  localparam int RESET_CYCLES = 20;
  localparam int SEGMENT_WORDS = 8192;
  localparam int APB_TIMEOUT = 64;
  localparam int HANDSHAKE_TIMEOUT = 64;
  localparam int SETTLE_CYCLES = 40;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h010;
  localparam logic [11:0] ADDRESS_QOFFSET = 12'h014;
  localparam logic [11:0] ADDRESS_GAIN0 = 12'h018;
  localparam logic [11:0] ADDRESS_GAIN1 = 12'h01C;
  localparam logic [11:0] ADDRESS_PITCH = 12'h020;
  localparam logic [11:0] ADDRESS_COEF_SEL = 12'h028;
  localparam logic [11:0] ADDRESS_COEF = 12'h400;

  // Ports
  logic clk_dsp = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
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
  logic partner_in_valid = 1'b0;
  logic sched_wake_req = 1'b0;
  logic sched_sleep_req = 1'b0;
  logic sched_wake_ack;
  logic sched_sleep_ack;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = 4'hF;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  leeboard_tr dut (.*);

  // Scenario settings
  string stimulus_first;
  string stimulus_second;
  string coefficient_file;
  string trace_file;
  int burst_first = 3000;
  int burst_second = 5000;
  int burst_third = 1000;
  int qoffset_start = 700;
  int gain0 = 32'h0705;
  int gain1 = 32'h0703;
  int qoffset_first = 32'h3C0;
  int qoffset_second = 32'h3A0;
  int pitch_first = 32'h0666A5;
  int pitch_second = 32'h0663F1;

  logic [191:0] segment_first [SEGMENT_WORDS];
  logic [191:0] segment_second [SEGMENT_WORDS];
  logic [31:0] coefficients [256];

  int trace;
  int edge_index = -1;
  int segment = 0;
  int segment_base = 0;
  int partner_plan = 0;
  int partner_errors = 0;
  bit init_done = 1'b0;
  bit sleep_done = 1'b0;
  bit qoffset_sweep = 1'b0;
  bit finished = 1'b0;
  int pitch_pending = -1;
  int coef_pending = -1;
  logic [31:0] coef_pending_data;

  // Clocks
  always #DSP_HALF clk_dsp = ~clk_dsp;

  initial begin
    #PCLK_START;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // Read the scenario
  initial begin
    if (!$value$plusargs("first=%s", stimulus_first) || !$value$plusargs("second=%s", stimulus_second)
        || !$value$plusargs("coefficients=%s", coefficient_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "compare_tb: +first, +second, +coefficients and +trace are required");
    end
    void'($value$plusargs("burst_first=%d", burst_first));
    void'($value$plusargs("burst_second=%d", burst_second));
    void'($value$plusargs("burst_third=%d", burst_third));
    void'($value$plusargs("gain0=%h", gain0));
    void'($value$plusargs("gain1=%h", gain1));
    // Mark the last entries so that a short file shows
    segment_first[SEGMENT_WORDS-1] = '1;
    segment_second[SEGMENT_WORDS-1] = '1;
    coefficients[255] = 32'hDEADBEEF;
    $readmemh(stimulus_first, segment_first);
    $readmemh(stimulus_second, segment_second);
    $readmemh(coefficient_file, coefficients);
    if (segment_first[SEGMENT_WORDS-1] == '1 || segment_second[SEGMENT_WORDS-1] == '1
        || coefficients[255] == 32'hDEADBEEF) begin
      $fatal(1, "compare_tb: a stimulus or coefficient file is short");
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "compare_tb: cannot open %s", trace_file);
    end
  end

  // Resets
  initial begin
    repeat (RESET_CYCLES) @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
  end

  initial begin
    repeat (5) @(posedge pclk);
    #1;
    presetn = 1'b1;
  end

  // APB transfers
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        $fatal(1, "compare_tb: APB write to 0x%03h timed out", address);
      end
    end while (!apb_pready);
    if (apb_pslverr) begin
      $fatal(1, "compare_tb: APB write to 0x%03h ended with PSLVERR", address);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Load, set up, reconfigure in the sleep gap, and sweep QOFFSET while strobes drop
  // The sweep alternates the two extreme Q offsets, so that writes land next to drop edges at the offset that sets the drop threshold.
  initial begin
    wait (rst_dsp_n && presetn);
    repeat (12) @(posedge pclk);
    apb_write(ADDRESS_COEF_SEL, 32'h100);
    for (int address = 0; address < 256; address++) begin
      apb_write(ADDRESS_COEF + 12'(4 * address), coefficients[address]);
    end
    apb_write(ADDRESS_GAIN0, gain0);
    apb_write(ADDRESS_GAIN1, gain1);
    apb_write(ADDRESS_QOFFSET, qoffset_first);
    apb_write(ADDRESS_PITCH, pitch_first);
    apb_write(ADDRESS_CONTROL, 32'h2);
    init_done = 1'b1;
    $display("compare_tb: table loaded and registers set at edge %0d", edge_index);
    wait (sleep_done);
    apb_write(ADDRESS_CONTROL, 32'h3);
    apb_write(ADDRESS_QOFFSET, qoffset_second);
    apb_write(ADDRESS_PITCH, pitch_second);
    sleep_done = 1'b0;
    wait (qoffset_sweep);
    $display("compare_tb: QOFFSET sweep from edge %0d", edge_index);
    for (int n = 0; qoffset_sweep; n++) begin
      apb_write(ADDRESS_QOFFSET, n[0] ? 32'h1FF : 32'h200);
    end
    $display("compare_tb: QOFFSET sweep ends at edge %0d", edge_index);
  end

  // Scheduler requests
  task automatic handshake(input bit wake);
    int waited;
    @(negedge clk_dsp);
    if (wake) begin
      sched_wake_req = 1'b1;
    end else begin
      sched_sleep_req = 1'b1;
    end
    waited = 0;
    do begin
      @(negedge clk_dsp);
      waited++;
      if (waited > HANDSHAKE_TIMEOUT) begin
        $fatal(1, "compare_tb: no %s acknowledge", wake ? "wake" : "sleep");
      end
    end while (!(wake ? sched_wake_ack : sched_sleep_ack));
    sched_wake_req = 1'b0;
    sched_sleep_req = 1'b0;
  endtask

  initial begin
    wait (init_done);
    repeat (SETTLE_CYCLES) @(negedge clk_dsp);
    partner_plan = 0;
    $display("compare_tb: first wake at edge %0d, partner wakes at the same edge with a higher key", edge_index);
    handshake(1'b1);
    repeat (burst_first) @(negedge clk_dsp);
    $display("compare_tb: sleep at edge %0d", edge_index);
    handshake(1'b0);
    sleep_done = 1'b1;
    wait (!sleep_done);
    repeat (SETTLE_CYCLES) @(negedge clk_dsp);
    segment = 1;
    segment_base = edge_index;
    repeat (SETTLE_CYCLES) @(negedge clk_dsp);
    partner_plan = 1;
    $display("compare_tb: second wake at edge %0d, partner wakes at the same edge with an equal key", edge_index);
    handshake(1'b1);
    repeat (qoffset_start) @(negedge clk_dsp);
    qoffset_sweep = 1'b1;
    repeat (burst_second - qoffset_start) @(negedge clk_dsp);
    qoffset_sweep = 1'b0;
    $display("compare_tb: sleep at edge %0d", edge_index);
    handshake(1'b0);
    repeat (SETTLE_CYCLES) @(negedge clk_dsp);
    partner_plan = 2;
    $display("compare_tb: third wake at edge %0d, partner wakes one edge later", edge_index);
    handshake(1'b1);
    repeat (burst_third) @(negedge clk_dsp);
    finished = 1'b1;
  end

  // Count edges from the first one after reset
  always @(posedge clk_dsp) begin
    if (dut.rst_n) begin
      edge_index <= edge_index + 1;
    end
  end

  // Catch loads that land at the next edge
  always @(negedge clk_dsp) begin
    pitch_pending <= dut.u_apb.pitch_load ? int'(dut.u_apb.pitch_value) : -1;
    coef_pending <= (dut.u_apb.start && dut.u_apb.coef_access && dut.u_apb.accept && dut.u_apb.request_write)
                    ? int'(dut.u_apb.request_address[7:0]) : -1;
    coef_pending_data <= dut.u_apb.request_data;
  end

  // Check the NCO's precomputed sums against their formulas
  // The NCO registers only the bits of each sum that the pitch, step and shift ranges let vary, so every sum must still equal its full 24-bit formula.
  logic [12:0][23:0] expected_candidate;
  logic [23:0]       expected_drop;
  logic              sums_known = 1'b0;

  always @(posedge clk_dsp) begin
    for (int k = 0; k < 13; k++) begin
      expected_candidate[k] <= 24'(k) * dut.u_nco.pitch + dut.u_nco.step_extended + dut.u_nco.shift_extended
                               - dut.u_nco.WINDOW_OFFSET;
    end
    expected_drop <= 24'(10) * dut.u_nco.pitch + dut.u_nco.step_extended - dut.u_nco.WINDOW_OFFSET
                     + dut.u_nco.DROP_MARGIN;
    sums_known <= 1'b1;
  end

  always @(negedge clk_dsp) begin
    if (sums_known) begin
      for (int k = 0; k < 13; k++) begin
        if (dut.u_nco.candidate[k] !== expected_candidate[k]) begin
          $fatal(1, "compare_tb: NCO candidate %0d is %06h, its formula gives %06h", k, dut.u_nco.candidate[k], expected_candidate[k]);
        end
      end
      if (dut.u_nco.drop_candidate !== expected_drop) begin
        $fatal(1, "compare_tb: NCO drop candidate is %06h, its formula gives %06h", dut.u_nco.drop_candidate, expected_drop);
      end
    end
  end

  // Probed clk_dsp registers
  function automatic logic [31:0] probe_control();
    return {30'h0, dut.u_apb.partner_enable, dut.u_apb.control_profile};
  endfunction

  function automatic logic [31:0] probe_gain(input int profile);
    return {19'h0, dut.u_apb.gain_integral[profile], 3'b000, dut.u_apb.gain_proportional[profile]};
  endfunction

  // Rebuild the 32-bit integrator from the pitch, since the RTL may keep fewer upper bits
  function automatic logic [31:0] probe_integrator();
    return {{dut.u_loop.PITCH_TOP, dut.u_loop.pitch_low}, dut.u_loop.integrator[7:0]};
  endfunction

  function automatic logic [31:0] probe_coef_sel();
    return {23'h0, dut.u_apb.coef_broadcast, 3'b000, dut.u_apb.coef_select};
  endfunction

  logic [31:0] last_control;
  logic [31:0] last_qoffset;
  logic [31:0] last_gain0;
  logic [31:0] last_gain1;
  logic [31:0] last_coef_sel;
  logic [95:0] driven_i = '0;
  logic [95:0] driven_q = '0;
  logic driven_wake = 1'b0;
  logic driven_sleep = 1'b0;
  logic [15:0] driven_partner_error = '0;
  logic driven_partner_valid = 1'b0;
  logic [15:0] earlier_partner_word = '0;

  // Give the partner's state word for the own word of the same wake cycle
  // Plan 0 raises the partner's key with its trained flag and moves its integrator and pointer, plan 1 copies the key and puts the
  // partner's pointer just below one spacing, and plan 2 answers one edge late, as a partner that woke at the next edge.
  function automatic logic [15:0] partner_word(input logic [15:0] own, input logic [15:0] earlier);
    logic [15:0] word;
    logic [23:0] spacing;
    word = (partner_plan == 2) ? earlier : own;
    spacing = 24'({dut.u_loop.PITCH_TOP, dut.u_loop.pitch_low}) << dut.u_sleep.profile;
    case (word[15:14])
      2'd0: if (partner_plan != 1) word[13:0] = word[13:0] + ((word[13:0] < 14'h1999) ? 14'h0040 : -14'h0040);
      2'd1: if (partner_plan != 1) word[3] = 1'b1;
      2'd2: word[13:0] = (partner_plan == 1) ? 14'(spacing[23:10] - 14'd1) : 14'd0;
      default: begin
        word[13:4] = '0;
        if (partner_plan == 0) word[3:1] = (word[3:1] + 3'd2) % 3'd5;
      end
    endcase
    return word;
  endfunction

  // Write one trace line per edge, then drive the next inputs
  always @(negedge clk_dsp) begin
    logic [191:0] word;
    if (edge_index == 0) begin
      $fwrite(trace, "I CONTROL=%0h QOFFSET=%0h GAIN0=%0h GAIN1=%0h COEF_SEL=%0h PITCH=%0h\n",
              probe_control(), dut.u_apb.q_offset, probe_gain(0), probe_gain(1), probe_coef_sel(), {dut.u_loop.PITCH_TOP, dut.u_loop.pitch_low});
      last_control = probe_control();
      last_qoffset = 32'(dut.u_apb.q_offset);
      last_gain0 = probe_gain(0);
      last_gain1 = probe_gain(1);
      last_coef_sel = probe_coef_sel();
    end
    if (edge_index >= 0) begin
      if (coef_pending >= 0) begin
        $fwrite(trace, "W COEF %0h %08h\n", coef_pending, coef_pending_data);
      end
      if (pitch_pending >= 0) begin
        $fwrite(trace, "W PITCH %0h\n", pitch_pending);
      end
      if (probe_coef_sel() != last_coef_sel) begin
        last_coef_sel = probe_coef_sel();
        $fwrite(trace, "W COEF_SEL %0h\n", last_coef_sel);
      end
      if (probe_control() != last_control) begin
        last_control = probe_control();
        $fwrite(trace, "W CONTROL %0h\n", last_control);
      end
      if (32'(dut.u_apb.q_offset) != last_qoffset) begin
        last_qoffset = 32'(dut.u_apb.q_offset);
        $fwrite(trace, "W QOFFSET %0h\n", last_qoffset);
      end
      if (probe_gain(0) != last_gain0) begin
        last_gain0 = probe_gain(0);
        $fwrite(trace, "W GAIN0 %0h\n", last_gain0);
      end
      if (probe_gain(1) != last_gain1) begin
        last_gain1 = probe_gain(1);
        $fwrite(trace, "W GAIN1 %0h\n", last_gain1);
      end
      $fwrite(trace, "E %0d %b %b %04h %b %024h %024h %03h %015h %015h %04h %b %b %b %06h %0d %04h %08h %0d %04h %b %04h %0h\n",
              edge_index, driven_wake, driven_sleep, driven_partner_error, driven_partner_valid, driven_i, driven_q,
              eq_valid, eq_data_i, eq_data_q, partner_out_error, partner_out_valid, sched_wake_ack, sched_sleep_ack,
              dut.u_nco.pointer, dut.u_nco.count, dut.u_loop.step, probe_integrator(), dut.u_sleep.state,
              dut.u_ted.error, dut.u_ted.error_valid, dut.u_apb.drops, dut.u_apb.events);
    end
    if (finished) begin
      $fclose(trace);
      $display("compare_tb: wrote %0d edges to %s", edge_index + 1, trace_file);
      $finish;
    end

    // Drive the inputs for the next edge
    if (segment == 0) begin
      word = segment_first[(edge_index + 1) % SEGMENT_WORDS];
    end else begin
      word = segment_second[(edge_index + 1 - segment_base) % SEGMENT_WORDS];
    end
    adc_data_i = word[95:0];
    adc_data_q = word[191:96];

    // Send three quarters of the own error as the partner's, and leave every 16th error without one
    if (partner_out_valid) begin
      partner_errors++;
      partner_in_valid = (partner_errors % 16) != 0;
      partner_in_error = partner_out_error - 16'($signed(partner_out_error) >>> 2);
    end else begin
      partner_in_valid = 1'b0;
      partner_in_error = partner_word(partner_out_error, earlier_partner_word);
    end
    earlier_partner_word = partner_out_error;
    driven_i = adc_data_i;
    driven_q = adc_data_q;
    driven_partner_error = partner_in_error;
    driven_partner_valid = partner_in_valid;
  end

  // Record the requests as the edge samples them
  always @(posedge clk_dsp) begin
    driven_wake <= sched_wake_req;
    driven_sleep <= sched_sleep_req;
  end

endmodule
