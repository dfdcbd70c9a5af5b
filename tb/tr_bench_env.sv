// leeboard-TR bench environment

package tr_bench_env_pkg;
  import tr_bench_pkg::*;

  typedef class Bench;

  // Checks of a wrapping bench
  // Close them before the verdict. A check that reads inside the design wraps this bench, because signoff fails a bench that
  // reaches inside dut.
  virtual class BenchWatch;
    pure virtual function void close(Bench env);
  endclass

  class Bench;
    localparam int LAG = 24;
    localparam int HISTORY = 64;
    localparam int WINDOW = 100;
    localparam int APB_TIMEOUT = 200;
    localparam real APB_SAMPLE_LEAD = 0.1;
    localparam real LOCK_PHASE = 0.1;
    localparam int SPAN_BLOCKS = 5;
    localparam int HOLD_SPANS = 16;
    localparam real HOLD_PHASE = 0.25;
    localparam int DSP_RESET_CYCLES = 64;
    localparam int APB_RESET_CYCLES = 4;

    localparam logic [11:0] A_ID = 12'h000;
    localparam logic [11:0] A_STATUS = 12'h004;
    localparam logic [11:0] A_EVENTS = 12'h008;
    localparam logic [11:0] A_DROPS = 12'h00C;
    localparam logic [11:0] A_CONTROL = 12'h010;
    localparam logic [11:0] A_QOFFSET = 12'h014;
    localparam logic [11:0] A_GAIN0 = 12'h018;
    localparam logic [11:0] A_GAIN1 = 12'h01C;
    localparam logic [11:0] A_PITCH = 12'h020;
    localparam logic [11:0] A_POINTER = 12'h024;
    localparam logic [11:0] A_COEF_SEL = 12'h028;
    localparam logic [11:0] A_COEF = 12'h400;
    localparam logic [11:0] A_COEF_HIGH = 12'h800;

    typedef enum int {PIN_MIRROR, PIN_DRIVEN, PIN_SCRIPTED, PIN_EMULATED, PIN_PAIR} partner_mode_t;

    virtual tr_bench_if vif;
    virtual tr_bench_if pair_vif;
    bit has_pair = 0;

    // Run settings
    string test_name = "workload";
    real rate_ppm = -1.0;
    real relock_phase = -0.45;
    int preset = 0;
    int seed = 1;
    // Pair burst lengths: short in the sign-off bench, the full lengths of the pair cases with +pair_full
    int pair_first = 3000;
    int pair_second = 4000;
    int relock_bursts = 4;
    int relock_length = 3000;
    real period_dsp = 0.8888;
    real period_apb = 10.0;
    real period_scan = 10.0;
    real watchdog_us = 200.0;
    string coef_file = TAPS == 6 ? "tests/cases/coefficients6.hex" : "tests/cases/coefficients.hex";
    logic [63:0] coef_table [256];

    TrModel model;
    TrModel partner;
    Stimulus stim;
    partner_mode_t partner_mode = PIN_MIRROR;
    logic [15:0] drive_pin_error = '0;
    bit drive_pin_valid = 0;
    bit partner_wake = 0;
    bit partner_sleep = 0;
    bit partner_rst_n = 1;
    bit pair_apb = 0;

    int errors = 0;
    BenchWatch watches [$];
    longint edge_no = 0;
    longint model_edge = 0;

    // Checking ledger
    longint first_low_edge = -1;
    longint reset_fall_edge = -1;

    // Print the first few failures, keep counting the rest
    // The checks of the tests and the comparison with the model print up to 30 each, so that a flood of differences at the
    // ports leaves a test's own verdicts in view.
    int check_errors = 0;
    int compare_errors = 0;

    function void fail(string text);
      errors++;
      check_errors++;
      if (check_errors <= 30)
        $display("BENCH FAIL: %s", text);
    endfunction

    function void compare_fail(string text);
      errors++;
      compare_errors++;
      if (compare_errors <= 30)
        $display("BENCH FAIL: %s", text);
    endfunction

    function void note(string text);
      $display("[%0t] %s", $time, text);
    endfunction

    // Reset synchronizer seen from the bench
    bit sync1 = 0;
    bit sync2 = 0;
    bit rst_fell = 0;
    bit partner_sync1 = 0;
    bit partner_sync2 = 0;
    bit partner_fell = 0;


    edge_in_t hin [HISTORY];
    edge_out_t hout [HISTORY];
    edge_out_t partner_out;

    // Phase and error vector of count-0 strobes, per block
    bit meter_on = 0;
    int meter_cycles;
    int meter_lanes;
    real meter_sin;
    real meter_cos;
    real meter_evm;
    int meter_evm_count;
    real meter_error;
    int meter_error_count;
    real meter_square;
    int meter_short;
    real window_phase [$];
    real window_evm [$];
    int window_lanes [$];
    int window_cycles [$];
    int window_short [$];
    real window_error [$];
    real window_square [$];
    longint meter_first_edge;
    real meter_first_pos;
    real meter_last_pos;
    longint meter_outputs;

    bit partner_meter_on = 0;
    real partner_sin;
    real partner_cos;
    int partner_cycles;
    real partner_window_phase [$];

    function real magnitude(real x);
      return x < 0.0 ? -x : x;
    endfunction


    function void meter_close();
      real phase;
      phase = $atan2(meter_sin, meter_cos) / (2.0 * 3.141592653589793);
      window_phase.push_back(phase);
      window_evm.push_back(meter_evm_count > 0 ? meter_evm / meter_evm_count : 9.9);
      window_lanes.push_back(meter_lanes);
      window_cycles.push_back(meter_cycles);
      window_short.push_back(meter_short);
      window_error.push_back(meter_error_count > 0 ? meter_error / meter_error_count : 0.0);
      window_square.push_back(meter_square);
      meter_square = 0.0;
      meter_cycles = 0;
      meter_lanes = 0;
      meter_sin = 0.0;
      meter_cos = 0.0;
      meter_evm = 0.0;
      meter_evm_count = 0;
      meter_error = 0.0;
      meter_error_count = 0;
      meter_short = 0;
    endfunction

    function void meter_reset();
      window_phase.delete();
      window_evm.delete();
      window_lanes.delete();
      window_cycles.delete();
      window_short.delete();
      window_error.delete();
      window_square.delete();
      meter_square = 0.0;
      meter_cycles = 0;
      meter_lanes = 0;
      meter_sin = 0.0;
      meter_cos = 0.0;
      meter_evm = 0.0;
      meter_evm_count = 0;
      meter_error = 0.0;
      meter_error_count = 0;
      meter_short = 0;
      meter_first_edge = -1;
      meter_outputs = 0;
    endfunction

    // Feed one edge of outputs seen at the ports, with the model's positions and counts
    function void meter_feed(longint m, edge_out_t seen);
      int set_index;
      int lanes;
      real phase;
      real a;
      real yi;
      real yq;
      real cycle_sin;
      real cycle_cos;
      set_index = int'((m - EQ_DEPTH) % RING);
      lanes = $countones(seen.eq_valid);
      if (meter_first_edge < 0) begin
        if (lanes == 0)
          return;
        meter_first_edge = m;
      end
      a = stim.amplitude;
      cycle_sin = 0.0;
      cycle_cos = 0.0;
      for (int k = 0; k < LANES; k++)
        if (seen.eq_valid[k]) begin
          if (meter_outputs == 0)
            meter_first_pos = model.set_pos[set_index][k];
          meter_last_pos = model.set_pos[set_index][k];
          meter_outputs++;
          phase = stim.phase_of(model.set_pos[set_index][k]) - 0.8 * model.set_count[set_index][k];
          cycle_sin += $sin(2.0 * 3.141592653589793 * phase);
          cycle_cos += $cos(2.0 * 3.141592653589793 * phase);
          if (model.set_count[set_index][k] == 0) begin
            yi = real'($signed(seen.eq_i[6 * k +: 6]));
            yq = real'($signed(seen.eq_q[6 * k +: 6]));
            meter_evm += ((magnitude(yi) - a) * (magnitude(yi) - a) + (magnitude(yq) - a) * (magnitude(yq) - a)) / (2.0 * a * a);
            meter_evm_count++;
          end
        end
      meter_sin += cycle_sin;
      meter_cos += cycle_cos;
      if (lanes > 0) begin
        phase = $atan2(cycle_sin, cycle_cos) / (2.0 * 3.141592653589793);
        meter_square += phase * phase;
      end
      if (seen.pout_valid) begin
        meter_error += real'($signed(seen.pout_error));
        meter_error_count++;
      end
      meter_cycles++;
      meter_lanes += lanes;
      if (lanes < 10 / (model.prof ? 2 : 1))
        meter_short++;
      if (meter_cycles == WINDOW)
        meter_close();
    endfunction

    // Phase RMS over the span of SPAN_BLOCKS blocks from block i
    function real span_rms(int i);
      real sum;
      int count;
      sum = 0.0;
      count = 0;
      for (int j = i; j < i + SPAN_BLOCKS && j < window_square.size(); j++) begin
        sum += window_square[j];
        count += window_cycles[j];
      end
      return count > 0 ? $sqrt(sum / count) : 9.9;
    endfunction

    // First block from which HOLD_SPANS spans in a row, or all up to the end of the burst, are locked; -1 if none.
    // A 500-cycle span below 0.1 symbol RMS, held over 2,000 cycles, is the reference model's lock.
    function int lock_window(int from);
      bit held;
      for (int i = from; i + SPAN_BLOCKS <= window_square.size(); i++) begin
        held = 1;
        for (int j = i; j < i + HOLD_SPANS && j + SPAN_BLOCKS <= window_square.size(); j++)
          if (span_rms(j) >= LOCK_PHASE)
            held = 0;
        if (held)
          return i;
      end
      return -1;
    endfunction

    // Largest block mean phase from a block on
    function real worst_span(int from);
      real worst;
      worst = 0.0;
      for (int i = from; i < window_phase.size(); i++)
        if (magnitude(window_phase[i]) > worst)
          worst = magnitude(window_phase[i]);
      return worst;
    endfunction

    function void meter_print(string label);
      string line;
      line = "";
      for (int i = 0; i < window_phase.size(); i++)
        if (i < 8 || i % 5 == 0 || i >= window_phase.size() - 2)
          $display("  %s block %0d: mean phase %0.3f, span RMS %0.3f, evm %0.3f, lanes %0d, short %0d, mean error %0.1f",
                   label, i, window_phase[i], span_rms(i), window_evm[i], window_lanes[i], window_short[i], window_error[i]);
    endfunction

    // Compare one edge of the model with the ports
    function void compare(longint m, edge_out_t want, edge_out_t seen);
      string where;
      where = $sformatf("edge %0d", m);
      if (!want.known)
        return;
      if (want.wake_ack !== seen.wake_ack)
        compare_fail($sformatf("%s: sched_wake_ack expected %0d, seen %0d", where, want.wake_ack, seen.wake_ack));
      if (want.sleep_ack !== seen.sleep_ack)
        compare_fail($sformatf("%s: sched_sleep_ack expected %0d, seen %0d", where, want.sleep_ack, seen.sleep_ack));
      if (!want.eq_known)
        return;
      if (want.eq_valid !== seen.eq_valid)
        compare_fail($sformatf("%s: eq_valid expected %03h, seen %03h", where, want.eq_valid, seen.eq_valid));
      for (int k = 0; k < LANES; k++)
        if (want.eq_valid[k] && seen.eq_valid[k]) begin
          if (want.eq_i[6 * k +: 6] !== seen.eq_i[6 * k +: 6])
            compare_fail($sformatf("%s: eq_data_i lane %0d expected %0d, seen %0d", where, k,
                                   $signed(want.eq_i[6 * k +: 6]), $signed(seen.eq_i[6 * k +: 6])));
          if (want.eq_q[6 * k +: 6] !== seen.eq_q[6 * k +: 6])
            compare_fail($sformatf("%s: eq_data_q lane %0d expected %0d, seen %0d", where, k,
                                   $signed(want.eq_q[6 * k +: 6]), $signed(seen.eq_q[6 * k +: 6])));
        end
      if (want.pout_valid !== seen.pout_valid)
        compare_fail($sformatf("%s: partner_out_valid expected %0d, seen %0d", where, want.pout_valid, seen.pout_valid));
      else if (want.pout_valid && want.pout_error !== seen.pout_error)
        compare_fail($sformatf("%s: partner_out_error (detector error) expected %0d, seen %0d", where,
                               $signed(want.pout_error), $signed(seen.pout_error)));
      else if (!want.pout_valid && want.pointer_known && want.pout_error !== seen.pout_error)
        compare_fail($sformatf("%s: partner_out_error (state word) expected %04h, seen %04h", where,
                               want.pout_error, seen.pout_error));
    endfunction

    // Record, step the partner, and step the model LAG edges behind.
    // The lag lets the model look ahead at the ports where an edge depends on the APB crossing: a PITCH write, a wake that waits for a load.
    function void on_clk_rise();
      edge_in_t in;
      edge_in_t pin;
      edge_out_t want;
      edge_out_t none;
      longint m;

      edge_no++;

      if (rst_fell) begin
        sync1 = 0;
        sync2 = 0;
      end
      if (!vif.rst_dsp_n || (vif.sched_wake_req && !vif.sched_sleep_req))
        staged_valid = 0;
      in.adc_i = vif.adc_data_i;
      in.adc_q = vif.adc_data_q;
      in.wake_req = vif.sched_wake_req;
      in.sleep_req = vif.sched_sleep_req;
      in.pin_error = vif.partner_in_error;
      in.pin_valid = vif.partner_in_valid;
      in.reset_edge = !sync2;
      in.reset_fell = rst_fell;
      if (rst_fell)
        reset_fall_edge = edge_no;
      rst_fell = 0;
      if (vif.rst_dsp_n) begin
        sync2 = sync1;
        sync1 = 1;
      end
      else begin
        sync1 = 0;
        sync2 = 0;
      end
      hin[int'(edge_no % HISTORY)] = in;

      // Emulated partner, in real time
      if (partner_mode == PIN_EMULATED) begin
        pin.adc_i = stim.word(edge_no, 2);
        pin.adc_q = stim.word(edge_no, 3);
        pin.wake_req = partner_wake;
        pin.sleep_req = partner_sleep;
        pin.pin_error = hout[int'((edge_no - 1) % HISTORY)].pout_error;
        pin.pin_valid = hout[int'((edge_no - 1) % HISTORY)].pout_valid;
        pin.reset_edge = !partner_sync2 || !partner_rst_n;
        pin.reset_fell = partner_fell;
        partner_fell = 0;
        if (partner_rst_n) begin
          partner_sync2 = partner_sync1;
          partner_sync1 = 1;
        end
        else begin
          partner_sync1 = 0;
          partner_sync2 = 0;
        end
        partner_out = partner.step(edge_no, pin, 0, none, 0, 0, none);
        if (partner_meter_on)
          partner_feed(edge_no, partner_out);
      end

      // Checking model
      m = edge_no - LAG;
      if (m >= 1) begin
        want = model.step(m, hin[int'(m % HISTORY)], 1, hout[int'((m + 1) % HISTORY)],
                          hout[int'((m + WAKING_LAST + 1) % HISTORY)].wake_ack,
                          hout[int'((m + WAKE_CYCLES - 1) % HISTORY)].eq_valid, hout[int'((m + EQ_DEPTH) % HISTORY)]);
        if (model.problems > 0) begin
          compare_fail($sformatf("model: %s", model.problem));
          model.problems = 0;
        end
        compare(m, want, hout[int'(m % HISTORY)]);
        if (partner_mode == PIN_EMULATED && in_pair(m))
          pair_sets_compare(m);
        if (reset_fall_edge >= 0 && m > reset_fall_edge && first_low_edge < 0) begin
          if (!hout[int'(m % HISTORY)].pout_valid && hout[int'(m % HISTORY)].eq_valid == 0 &&
              !hout[int'(m % HISTORY)].wake_ack && !hout[int'(m % HISTORY)].sleep_ack)
            first_low_edge = m;
        end
        if (meter_on)
          meter_feed(m, hout[int'(m % HISTORY)]);
        model_edge = m;
      end
    endfunction

    // Pair checks between the design and its partner, from a common wake to the end of that burst
    // The ports are compared in real time. With the emulated partner the two models' strobe sets are compared as well,
    // where the design's model has been checked against the ports.
    longint pair_from = -1;
    longint pair_to = -1;
    int pair_sets = 0;
    int pair_lanes = 0;
    int pair_mismatches = 0;

    function bit in_pair(longint e);
      return pair_from >= 0 && e >= pair_from && (pair_to < 0 || e <= pair_to);
    endfunction

    function void pair_fail(string text);
      pair_mismatches++;
      if (pair_mismatches <= 10)
        fail(text);
    endfunction

    function void pair_ports_compare();
      bit [9:0] other;
      other = partner_mode == PIN_PAIR ? pair_vif.eq_valid : partner_out.eq_valid;
      if (vif.eq_valid !== other)
        pair_fail($sformatf("pair edge %0d: eq_valid of the design %03h, of its partner %03h", edge_no, vif.eq_valid, other));
    endfunction

    function void pair_sets_compare(longint m);
      int i;
      i = int'(m % RING);
      if (model.set_mask[i] == 0 && partner.set_mask[i] == 0)
        return;
      pair_sets++;
      if (model.set_mask[i] != partner.set_mask[i]) begin
        pair_fail($sformatf("pair set %0d: lanes %03h in the design, %03h in the partner", m, model.set_mask[i],
                            partner.set_mask[i]));
        return;
      end
      for (int k = 0; k < LANES; k++)
        if (model.set_mask[i][k]) begin
          pair_lanes++;
          if (model.set_pos[i][k] != partner.set_pos[i][k] || model.set_count[i][k] != partner.set_count[i][k])
            pair_fail($sformatf("pair set %0d lane %0d: the design samples at %0.4f with count %0d, the partner at %0.4f with count %0d",
                                m, k, model.set_pos[i][k], model.set_count[i][k], partner.set_pos[i][k],
                                partner.set_count[i][k]));
        end
    endfunction

    function void pair_open(longint from);
      pair_from = from;
      pair_to = -1;
      pair_sets = 0;
      pair_lanes = 0;
      pair_mismatches = 0;
    endfunction

    // Close the window after the drain, once the lagging model has passed it
    task pair_close();
      pair_to = edge_no + DRAIN_LAST + 2;
      wait_model(pair_to);
      note($sformatf("pair from edge %0d to %0d: %0d strobe sets and %0d lanes compared, %0d differences", pair_from,
                     pair_to, pair_sets, pair_lanes, pair_mismatches));
      if (partner_mode == PIN_EMULATED && pair_sets == 0)
        fail("pair: no strobe set compared");
      pair_from = -1;
      pair_to = -1;
    endtask

    function void partner_feed(longint n, edge_out_t o);
      int set_index;
      real phase;
      set_index = int'((n - EQ_DEPTH) % RING);
      for (int k = 0; k < LANES; k++)
        if (o.eq_valid[k]) begin
          phase = stim.phase_of(partner.set_pos[set_index][k]) - 0.8 * partner.set_count[set_index][k];
          partner_sin += $sin(2.0 * 3.141592653589793 * phase);
          partner_cos += $cos(2.0 * 3.141592653589793 * phase);
        end
      partner_cycles++;
      if (partner_cycles == WINDOW) begin
        partner_window_phase.push_back($atan2(partner_sin, partner_cos) / (2.0 * 3.141592653589793));
        partner_cycles = 0;
        partner_sin = 0.0;
        partner_cos = 0.0;
      end
    endfunction

    // Sample the outputs after edge edge_no, then drive the inputs for the next edge.
    // The outputs are taken at the falling edge because a sample at the rising edge races the design's own flops.
    function void on_clk_fall();
      hout[int'(edge_no % HISTORY)].eq_valid = vif.eq_valid;
      hout[int'(edge_no % HISTORY)].eq_i = vif.eq_data_i;
      hout[int'(edge_no % HISTORY)].eq_q = vif.eq_data_q;
      hout[int'(edge_no % HISTORY)].pout_valid = vif.partner_out_valid;
      hout[int'(edge_no % HISTORY)].pout_error = vif.partner_out_error;
      hout[int'(edge_no % HISTORY)].wake_ack = vif.sched_wake_ack;
      hout[int'(edge_no % HISTORY)].sleep_ack = vif.sched_sleep_ack;
      count_outputs();
      check_quiet();
      catch_pointer_words();
      if (in_pair(edge_no))
        pair_ports_compare();

      if (adc_held) begin
        vif.adc_data_i = adc_held_i;
        vif.adc_data_q = adc_held_q;
      end
      else begin
        vif.adc_data_i = stim.word(edge_no + 1, 0);
        vif.adc_data_q = stim.word(edge_no + 1, 1);
      end
      case (partner_mode)
        PIN_MIRROR: begin
          vif.partner_in_error = vif.partner_out_error;
          vif.partner_in_valid = vif.partner_out_valid;
        end
        PIN_DRIVEN: begin
          vif.partner_in_error = drive_pin_error;
          vif.partner_in_valid = drive_pin_valid;
        end
        PIN_SCRIPTED: begin
          vif.partner_in_error = scripted_word(edge_no);
          vif.partner_in_valid = drive_pin_valid;
        end
        PIN_EMULATED: begin
          vif.partner_in_error = partner_out.pout_error;
          vif.partner_in_valid = partner_out.pout_valid;
        end
        PIN_PAIR: begin
          vif.partner_in_error = pair_vif.partner_out_error;
          vif.partner_in_valid = pair_vif.partner_out_valid;
        end
      endcase

      // Second instance, where a wrapping bench provides one
      // Its resets and requests are taken from partner_rst_n, partner_wake and partner_sleep by the wrapping bench, like
      // the design's own after this edge, because a test may change them after this function has run.
      if (has_pair) begin
        pair_vif.adc_data_i = adc_held ? adc_held_i : stim.word(edge_no + 1, 2);
        pair_vif.adc_data_q = adc_held ? adc_held_q : stim.word(edge_no + 1, 3);
        pair_vif.partner_in_error = vif.partner_out_error;
        pair_vif.partner_in_valid = vif.partner_out_valid;
      end
    endfunction

    // Scripted partner words of a wake that starts WAKING after edge script_start
    // The partner registers the word of wake cycle j at edge script_start + 1 + j, and the design samples it one edge later.
    longint script_start = -100;
    logic [23:0] script_integ = 24'h666600;
    bit script_trained = 0;
    logic [23:0] script_pointer = '0;
    logic [2:0] script_count = '0;

    function logic [15:0] scripted_word(longint e);
      case (e - script_start - 1)
        SEND_INTEGRATOR_LOW: return {2'd1, script_integ[9:0], script_trained, 3'b000};
        SEND_POINTER_HIGH: return {2'd2, script_pointer[23:10]};
        SEND_POINTER_LOW: return {2'd3, script_pointer[9:0], script_count, 1'b0};
        default: return {2'd0, script_integ[23:10]};
      endcase
    endfunction

    // Pointer words at the port, a word of type 2 followed by one of type 3
    longint words_edge = -1;
    int words_pointer = 0;
    int words_count = 0;
    logic [15:0] word_before = '0;
    bit word_before_state = 0;

    function void catch_pointer_words();
      if (!vif.partner_out_valid && word_before_state && word_before[15:14] == 2'd2 && vif.partner_out_error[15:14] == 2'd3)
      begin
        words_pointer = int'($signed({word_before[13:0], vif.partner_out_error[13:4]}));
        words_count = vif.partner_out_error[3:1];
        words_edge = edge_no;
      end
      word_before = vif.partner_out_error;
      word_before_state = !vif.partner_out_valid;
    endfunction

    // Count the pclk edges since presetn rose
    int apb_release_edges = 0;

    function void on_pclk_rise();
      if (!vif.presetn) begin
        apb_release_edges = 0;
        staged_valid = 0;
      end
      else if (apb_release_edges < 3)
        apb_release_edges++;
    endfunction

    // Check pready low through presetn and the two edges that the APB side takes to leave reset
    function void on_pclk_fall();
      if (apb_release_edges < 3 && vif.apb_pready === 1'b1)
        fail($sformatf("apb_pready high after pclk edge %0d since presetn rose, the APB side leaves reset after edge 2",
                       apb_release_edges));
    endfunction

    // APB
    bit apb_abort = 0;
    int last_waits = 0;
    bit apb_now = 0;
    int last_wait = 0;
    logic [31:0] coef_sel = 32'h100;
    int next_phase [2] = '{-1, -1};

    function string kind_name(bit write);
      return write ? "write" : "read";
    endfunction

    function string ack_name(bit wake);
      return wake ? "wake" : "sleep";
    endfunction

    function string outcome_name(bit done, bit err);
      if (!done)
        return "no pready";
      return err ? "PSLVERR" : "OKAY";
    endfunction

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
                              output bit done);
      int waits;
      logic ready;
      last_waits = 0;
      done = 0;
      rdata = '0;
      slverr = 0;
      if (!apb_now)
        @(negedge vif.pclk);
      vif.apb_psel = 1;
      vif.apb_penable = 0;
      vif.apb_pwrite = write;
      vif.apb_paddr = addr;
      vif.apb_pwdata = wdata;
      vif.apb_pstrb = write ? strb : 4'h0;
      vif.apb_pprot = 3'b000;
      @(negedge vif.pclk);
      vif.apb_penable = 1;
      waits = 0;

      // Sample the completer just ahead of each rising edge, clear of the design's own flops
      while (1) begin
        #(period_apb / 2.0 - APB_SAMPLE_LEAD);
        ready = vif.apb_pready;
        rdata = vif.apb_prdata;
        slverr = vif.apb_pslverr;
        @(posedge vif.pclk);
        if (apb_abort)
          break;
        if (ready === 1'b1) begin
          done = 1;
          break;
        end
        waits++;
        last_waits = waits;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %03h hangs for %0d pclk cycles", kind_name(write), addr, waits));
          break;
        end
        @(negedge vif.pclk);
      end
      if (!done) begin
        rdata = '0;
        slverr = 0;
      end
      @(negedge vif.pclk);
      vif.apb_psel = 0;
      vif.apb_penable = 0;
      vif.apb_pwrite = 0;

      // Every high-half write that reaches the clk_dsp side ends the staged half, whatever its outcome
      if (write && is_high(addr) && strb == 4'hF)
        staged_valid = 0;
    endtask

    // Coefficient addresses
    // With two halves the bench keeps its own copy of the staged low half. A wake, either reset and every high-half write
    // end it.
    bit staged_valid = 0;
    int staged_address = 0;
    logic [31:0] staged_low = '0;

    function logic [11:0] coef_address(int address, bit high);
      return (high ? A_COEF_HIGH : A_COEF) + 12'(4 * address);
    endfunction

    function bit is_low(logic [11:0] addr);
      return addr >= A_COEF && addr < A_COEF_HIGH;
    endfunction

    function bit is_high(logic [11:0] addr);
      return TWO_HALVES && addr >= A_COEF_HIGH && addr < 12'hC00;
    endfunction

    function int word_of(logic [11:0] addr);
      return int'(addr[9:2]);
    endfunction

    // Bus value of one half of a word
    function logic [31:0] half_of(logic [63:0] word, bit high);
      return high ? {16'h0, word[47:32]} : word[31:0];
    endfunction

    // Mirror a complete coefficient word into the model, with the table-complete flags
    function void shadow_word(int address, logic [63:0] data);
      int profile;
      int phase;
      profile = address / 128;
      phase = address % 128;
      data = data & WORD_MASK;
      if (coef_sel[8]) begin
        for (int k = 0; k < MACROS; k++) begin
          model.sram[k][address] = data;
          model.sram_known[k][address] = 1;
        end
        if (phase == 0) begin
          model.table_ok[profile] = 0;
          next_phase[profile] = 1;
        end
        else if (phase == next_phase[profile]) begin
          next_phase[profile]++;
          if (phase == 127)
            model.table_ok[profile] = 1;
        end
        else begin
          model.table_ok[profile] = 0;
          next_phase[profile] = -1;
        end
      end
      else begin
        model.sram[coef_sel[4:0]][address] = data;
        model.sram_known[coef_sel[4:0]][address] = 1;
        model.table_ok[profile] = 0;
        next_phase[profile] = -1;
      end
    endfunction

    // Mirror an accepted write into the model's shadows
    function void shadow_write(logic [11:0] addr, logic [31:0] data);
      case (addr)
        A_EVENTS: begin
          if (data[0])
            model.event_miss = 0;
          if (data[1])
            model.event_drop = 0;
        end
        A_DROPS: model.drops = 0;
        A_CONTROL: begin
          model.profile_reg = data[0];
          model.partner_en = data[1];
        end
        A_QOFFSET: model.q = int'($signed(data[9:0]));
        A_GAIN0: begin
          model.gain_kp[0] = data[4:0];
          model.gain_ki[0] = data[12:8];
        end
        A_GAIN1: begin
          model.gain_kp[1] = data[4:0];
          model.gain_ki[1] = data[12:8];
        end
        A_COEF_SEL: coef_sel = data & 32'h11F;
        default: ;
      endcase
      if (is_low(addr) && TWO_HALVES) begin
        staged_valid = 1;
        staged_address = word_of(addr);
        staged_low = data;
      end
      else if (is_low(addr))
        shadow_word(word_of(addr), {32'h0, data});
      else if (is_high(addr))
        shadow_word(word_of(addr), {16'h0, data[15:0], staged_low});
    endfunction

    // Write a register, where a high half must find the low half of its own word staged
    task reg_write(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] r;
      bit err;
      bit done;
      bit completes;
      completes = !is_high(addr) || (staged_valid && staged_address == word_of(addr));
      apb_access(1, addr, data, 4'hF, r, err, done);
      if (!done || err)
        fail($sformatf("write of %08h to %03h ended with %s", data, addr, outcome_name(done, err)));
      else if (!completes)
        fail($sformatf("high half %08h to %03h ended OKAY with no low half of word %0d staged", data, addr, word_of(addr)));
      else
        shadow_write(addr, data);
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] data);
      bit err;
      bit done;
      apb_access(0, addr, 32'h0, 4'h0, data, err, done);
      if (!done || err)
        fail($sformatf("read of %03h ended with %s", addr, outcome_name(done, err)));
    endtask

    task expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
      logic [31:0] r;
      reg_read(addr, r);
      if ((r & mask) !== (value & mask))
        fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, addr, r, value, mask));
    endtask

    // Expect a pclk register or an unused address to answer OKAY without wait states
    task expect_at_once(input logic [11:0] addr, input logic [31:0] value, input string what);
      expect_read(addr, value, 32'hFFFFFFFF, what);
      if (last_waits != 0)
        fail($sformatf("%s: read %03h took %0d wait states, none expected", what, addr, last_waits));
    endtask

    // Read POINTER and find the value among the pointers of the last edges
    task expect_pointer(input string what);
      logic [31:0] r;
      bit found;
      reg_read(A_POINTER, r);
      wait_model(edge_no);
      found = 0;
      for (int i = 0; i < RING; i++)
        if (r[23:0] == model.p_ring[i][23:0])
          found = 1;
      if (!found || r[31:24] != 8'h0)
        fail($sformatf("%s: read %08h, no pointer of the last %0d edges", what, r, RING));
    endtask

    // Expect an access to end with PSLVERR
    task expect_refused(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  input string what);
      logic [31:0] r;
      bit err;
      bit done;
      apb_access(write, addr, data, strb, r, err, done);
      if (!done)
        fail($sformatf("%s: no pready", what));
      else if (!err)
        fail($sformatf("%s: ended OKAY, PSLVERR expected", what));
    endtask

    // Expect both halves of a word write to be refused
    task refused_word(input int address, input logic [63:0] data, input string what);
      expect_refused(1, coef_address(address, 0), half_of(data, 0), 4'hF, what);
      if (TWO_HALVES)
        expect_refused(1, coef_address(address, 1), half_of(data, 1), 4'hF, {what, ", high half"});
    endtask

    // Write PITCH; the integrator takes {h, 8'h00} clamped to its limits
    // The model finds the edge from the integrator word on partner_out_error. A write that leaves the word and h as they
    // were changes only integrator bits that no step uses before the next loop update, so it is applied once done.
    task pitch_write(input int value);
      longint start;
      longint integ;
      bit visible;
      integ = longint'(value) << 8;
      if (integ < INTEG_LOW)
        integ = INTEG_LOW;
      if (integ > INTEG_HIGH)
        integ = INTEG_HIGH;
      wait_model(edge_no);
      visible = integ[23:10] != model.integ[23:10];
      if (!visible && (integ >> 8) != (model.integ >> 8))
        fail($sformatf("PITCH write of %06h: h changes, but not the integrator word that shows the edge", value));
      model.pitch_integ = integ;
      model.pitch_value = int'(integ >> 8);
      model.pitch_pending = visible;
      start = edge_no;
      reg_write(A_PITCH, value);
      wait_model(edge_no + 4);
      if (!visible) begin
        model.integ = integ;
        note($sformatf("PITCH %06h leaves h and the integrator word, applied after the write", value));
      end
      else if (model.pitch_pending) begin
        fail($sformatf("PITCH write of %06h: the integrator word never changed (edges %0d..%0d)", value, start, edge_no));
        model.pitch_pending = 0;
        model.integ = integ;
      end
      else
        note($sformatf("PITCH %06h took effect at edge %0d", value, model.pitch_applied_edge));
    endtask

    task select_macro(input int macro);
      reg_write(A_COEF_SEL, macro < 0 ? 32'h100 : macro);
    endtask

    // Write one coefficient word, the low half first where it takes two accesses
    task write_word(input int address, input logic [63:0] data);
      reg_write(coef_address(address, 0), half_of(data, 0));
      if (TWO_HALVES)
        reg_write(coef_address(address, 1), half_of(data, 1));
    endtask

    task load_table(input int profile, input int first, input int last);
      select_macro(-1);
      for (int phase = first; phase <= last; phase++)
        write_word(128 * profile + phase, coef_table[128 * profile + phase]);
    endtask

    // Cycles and handshakes
    task cycles(input int count);
      repeat (count) @(negedge vif.clk_dsp);
    endtask

    task wait_model(input longint target);
      int guard;
      guard = 0;
      while (model_edge < target) begin
        @(negedge vif.clk_dsp);
        guard++;
        if (guard > 4 * LAG + 10) begin
          fail("model does not advance");
          break;
        end
      end
    endtask

    // Wait for an acknowledge at the ports
    task wait_ack(input bit wake, input bit level, input int limit, input string what);
      int count;
      count = 0;
      while ((wake ? vif.sched_wake_ack : vif.sched_sleep_ack) !== level) begin
        @(negedge vif.clk_dsp);
        count++;
        if (count > limit) begin
          fail($sformatf("%s: %s acknowledge not %0d after %0d cycles", what, ack_name(wake), level, limit));
          break;
        end
      end
    endtask

    longint wake_edge;
    longint sleep_edge;

    task wake_up(input string what);
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 1;
      wake_edge = edge_no + 1;
      wait_ack(1, 1, 40, what);
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 0;
      wait_ack(1, 0, 8, what);
    endtask

    task sleep_now(input string what);
      @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 1;
      sleep_edge = edge_no + 1;
      wait_ack(0, 1, 40, what);
      @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 0;
      wait_ack(0, 0, 8, what);
    endtask

    // Place the stimulus so that count-0 strobes of the next burst sit at the given symbol phase
    function void place_stimulus(longint wake_at, real phase, int stride_next);
      int p_next;
      int count_next;
      int asleep_steps;
      real position;
      asleep_steps = int'(wake_at + 1 - model_edge);
      model.predict(asleep_steps, model.stride(), WAKING_LAST + 1, stride_next, p_next, count_next);
      position = 16.0 * real'(wake_at + WAKING_LAST + 2) + real'(p_next) / ONE;
      stim.tau = position - stim.symbol_samples * (0.8 * count_next + phase);
      stim.tau = stim.tau - stim.symbol_samples * $floor(stim.tau / stim.symbol_samples);
    endfunction

    // Resets
    task start(input bit loop_on);
      logic [31:0] r;
      vif.rst_dsp_n = 0;
      vif.presetn = 0;
      partner_rst_n = 0;

      // Count both minimum lengths from the first pclk edge, since pclk starts late
      @(posedge vif.pclk);
      cycles(DSP_RESET_CYCLES + seed % 8);
      repeat (APB_RESET_CYCLES) @(negedge vif.pclk);
      vif.presetn = 1;
      @(negedge vif.clk_dsp);
      vif.rst_dsp_n = 1;
      partner_rst_n = 1;
      repeat (8) @(negedge vif.pclk);
      note("out of reset");
      expect_read(A_ID, 32'h54520001, 32'hFFFFFFFF, "ID");
      for (int profile = 0; profile < 2; profile++) begin
        reg_read(profile ? A_GAIN1 : A_GAIN0, r);
        if (r[4:0] != 5'(model.reset_kp[profile]) || r[12:8] != 5'(model.reset_ki[profile])) begin
          note($sformatf("GAIN%0d resets to %04h, the model follows it", profile, r[15:0]));
          model.reset_kp[profile] = r[4:0];
          model.reset_ki[profile] = r[12:8];
          model.gain_kp[profile] = r[4:0];
          model.gain_ki[profile] = r[12:8];
          partner.reset_kp[profile] = r[4:0];
          partner.reset_ki[profile] = r[12:8];
          partner.gain_kp[profile] = r[4:0];
          partner.gain_ki[profile] = r[12:8];
        end
      end
      if (!loop_on) begin
        reg_write(A_GAIN0, 0);
        reg_write(A_GAIN1, 0);
      end
    endtask

    // Tests
    task test_workload();
      real symbols;
      real expected;
      int lock;
      longint lanes;
      longint spent;
      stim.symbol_samples = 2.0 / (1.0 + 20e-6);
      start(1);
      note("loading profile 0");
      load_table(0, 0, 127);
      expect_read(A_STATUS, 32'h08, 32'h1F, "STATUS after load");
      place_stimulus(edge_no + 1, 0.0, 1);
      meter_reset();
      meter_on = 1;
      wake_up("workload wake");
      note("burst at 9 GBd, symbols 20 ppm fast");
      for (int i = 0; i < 12; i++) begin
        cycles(1000);
        note($sformatf("burst cycle %0d", (i + 1) * 1000));
      end
      sleep_now("workload sleep");
      wait_model(edge_no);
      meter_on = 0;
      meter_print("workload");
      lock = lock_window(0);
      if (lock < 0 || lock > 40)
        fail($sformatf("workload does not lock (first locked block %0d)", lock));
      else if (worst_span(lock) > HOLD_PHASE)
        fail($sformatf("workload loses lock: block phase reaches %0.3f symbol", worst_span(lock)));
      else
        note($sformatf("locked from block %0d, largest block phase after %0.3f symbol", lock, worst_span(lock)));
      lanes = 0;
      spent = 0;
      for (int i = (lock < 0 ? 0 : lock); i < window_lanes.size(); i++) begin
        lanes += window_lanes[i];
        spent += window_cycles[i];
        if (window_short[i] != 0)
          fail($sformatf("workload window %0d has %0d cycles with fewer than ten valid lanes", i, window_short[i]));
      end
      if (spent == 0)
        fail("workload measured no cycles");
      else
        $display("FIGURE samples_per_cycle %0.4f", real'(lanes) / real'(spent));
      symbols = (meter_last_pos - meter_first_pos) / stim.symbol_samples;
      expected = 1.25 * symbols + 1.0;
      note($sformatf("outputs %0d over %0.1f symbols, %0.1f expected", meter_outputs, symbols, expected));
      if (magnitude(real'(meter_outputs) - expected) > 2.0)
        fail($sformatf("output count %0d against %0.1f for the symbols sent", meter_outputs, expected));
      expect_read(A_DROPS, 0, 32'hFFFF, "DROPS after workload");
      expect_read(A_EVENTS, 0, 32'h3, "EVENTS after workload");
    endtask

    task relock(input int profile, input real rate_ppm, input real phase, input int burst, input bit preset);
      int lock;
      int short_cycles;
      int h;
      stim.symbol_samples = (profile ? 4.0 : 2.0) * (1.0 + rate_ppm * 1e-6);
      h = int'(1.6 * (1.0 + rate_ppm * 1e-6) * ONE + 0.5);
      start(1);
      note($sformatf("loading profile %0d", profile));
      load_table(profile, 0, 127);
      if (profile)
        reg_write(A_CONTROL, 32'h3);
      if (preset)
        pitch_write(h);
      place_stimulus(edge_no + 1, phase, profile ? 2 : 1);
      meter_reset();
      meter_on = 1;
      wake_up("relock wake");
      note($sformatf("burst with strobes %0.2f symbol from lock, symbols %0.0f ppm slow", phase, rate_ppm));
      for (int i = 0; i < burst / 1000; i++) begin
        cycles(1000);
        note($sformatf("burst cycle %0d", (i + 1) * 1000));
      end
      sleep_now("relock sleep");
      wait_model(edge_no);
      meter_on = 0;
      meter_print("relock");
      if (magnitude(window_phase[0]) < 0.2)
        fail($sformatf("relock starts only %0.3f symbol from lock", window_phase[0]));
      lock = lock_window(0);
      short_cycles = 0;
      foreach (window_short[i])
        short_cycles += window_short[i];
      note($sformatf("cycles with short strobe sets: %0d", short_cycles));
      if (profile == 0 && short_cycles == 0)
        fail("the frequency offset gave no short cycles");
      if (lock < 0)
        fail("no relock");
      else begin
        note($sformatf("relock after %0d cycles, largest block phase after %0.3f symbol", lock * WINDOW, worst_span(lock)));
        $display("FIGURE relock_cycles %0d", lock * WINDOW);
        if (lock * WINDOW > 4000)
          fail($sformatf("relock after %0d cycles, limit 4000", lock * WINDOW));
        if (worst_span(lock) > HOLD_PHASE)
          fail($sformatf("lock lost after relock: block phase reaches %0.3f symbol", worst_span(lock)));
      end
      expect_read(A_DROPS, 0, 32'hFFFF, "DROPS after relock");
    endtask

    // Burst whose sleep request is registered `offset` edges after ACTIVE begins
    task burst_with_sleep(input int offset, input string what);
      longint w;
      longint r;
      int guard;
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 1;
      w = edge_no + 1;
      r = w + WAKING_LAST + 2 + offset;
      guard = 0;
      while (1) begin
        @(negedge vif.clk_dsp);
        if (vif.sched_wake_ack === 1'b1)
          vif.sched_wake_req = 0;
        if (edge_no == r - 1)
          vif.sched_sleep_req = 1;
        if (vif.sched_sleep_req && vif.sched_sleep_ack === 1'b1) begin
          vif.sched_sleep_req = 0;
          break;
        end
        guard++;
        if (guard > 80 + offset) begin
          fail($sformatf("%s: burst with sleep at %0d never ends", what, offset));
          vif.sched_wake_req = 0;
          vif.sched_sleep_req = 0;
          break;
        end
      end
      wait_ack(0, 0, 8, what);
      wait_ack(1, 0, 8, what);
    endtask

    // First valid output after a wake, in edges from the registered request
    task measure_wake(input string what);
      longint w;
      int seen;
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 1;
      w = edge_no + 1;
      seen = -1;
      for (int i = 0; i < 40; i++) begin
        @(negedge vif.clk_dsp);
        if (vif.sched_wake_ack === 1'b1)
          vif.sched_wake_req = 0;
        if (seen < 0 && vif.eq_valid != 0)
          seen = int'(edge_no - w);
      end
      vif.sched_wake_req = 0;
      note($sformatf("%s: first eq_valid %0d edges after the registered wake request", what, seen));
      $display("FIGURE wake_cycles %0d", seen);
      if (seen != WAKE_CYCLES)
        fail($sformatf("%s: first valid output %0d edges after the registered wake request, %0d expected", what, seen,
                       WAKE_CYCLES));
    endtask

    task test_wake();
      logic [31:0] r;
      string sweep;
      int late;
      start(1);
      note("loading both profiles");
      load_table(0, 0, 127);
      load_table(1, 0, 127);
      expect_read(A_STATUS, 32'h18, 32'h1F, "STATUS with both tables");
      place_stimulus(edge_no + 1, 0.0, 1);
      measure_wake("first wake");
      cycles(200);
      sleep_now("first sleep");
      cycles(30);
      note("sleep requests in each cycle around the end of a burst");
      for (int i = -3; i <= 15; i++) begin
        if (i == 5) begin
          note("profile 1 for the next bursts");
          reg_write(A_CONTROL, 32'h3);
        end
        if (i == 11) begin
          note("profile 0 again");
          reg_write(A_CONTROL, 32'h2);
        end
        burst_with_sleep(i, $sformatf("burst %0d", i));
        cycles(5 + (seed * 13 + i * 7) % 40);
      end
      note("long burst at 4.5 GBd with a pitch of 1.62, so that the count takes every value at lane 0");
      reg_write(A_CONTROL, 32'h3);
      stim.symbol_samples = 4.0;
      pitch_write(int'(1.62 * ONE));
      measure_wake("4.5 GBd wake");
      cycles(300);
      expect_read(A_STATUS, 32'h1E, 32'h1F, "STATUS while active at profile 1");
      note("profile and pitch writes while active");
      expect_refused(1, A_CONTROL, 32'h2, 4'hF, "CONTROL.PROFILE write while active");
      expect_refused(1, A_CONTROL, 32'h1, 4'hF, "CONTROL.PARTNER_EN write while active");
      expect_refused(1, A_PITCH, 32'h066000, 4'hF, "PITCH write while active");
      expect_read(A_CONTROL, 32'h3, 32'h3, "CONTROL after refused write");
      note("wake request while active");
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 1;
      wait_ack(1, 1, 3, "wake while active");
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 0;
      wait_ack(1, 0, 3, "wake while active");
      note("both requests high while active");
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 1;
      vif.sched_sleep_req = 1;
      cycles(10);
      if (vif.sched_sleep_ack !== 1'b0 || vif.sched_wake_ack !== 1'b1)
        fail("both requests high while active: wake acknowledge expected alone");
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 0;
      wait_ack(0, 1, 24, "sleep after both high");
      @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 0;
      wait_ack(0, 0, 4, "sleep after both high");
      note("sleep request while asleep");
      @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 1;
      wait_ack(0, 1, 3, "sleep while asleep");
      @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 0;
      wait_ack(0, 0, 3, "sleep while asleep");
      note("wake request during drain");
      stim.symbol_samples = 2.0;
      reg_write(A_CONTROL, 32'h2);
      wake_up("burst ahead of the drain");
      cycles(40);
      @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 1;
      cycles(6);
      vif.sched_wake_req = 1;
      wait_ack(0, 1, 24, "sleep with wake pending");
      @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 0;
      wait_ack(1, 1, WAKING_LAST + 8, "wake after drain");
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 0;
      cycles(100);
      sleep_now("last sleep");
      cycles(40);

      note("CONTROL writes against a wake raised in each cycle of the write");
      sweep = "";
      for (int delay = 0; delay <= 40; delay++) begin
        control_against_wake(delay, $sformatf("CONTROL write with a wake %0d cycles in", delay));
        sweep = {sweep, last_outcome};
      end
      note($sformatf("outcomes by delay, E for PSLVERR and O for OKAY: %s", sweep));
      if (sweep.len() == 0 || sweep[0] != "E" || sweep[sweep.len() - 1] != "O")
        fail("the CONTROL sweep does not cover both outcomes");

      // The sweep ends once three wakes in a row came after the completing access was taken
      note(TWO_HALVES ? "coefficient words against a wake raised in each cycle from the low half to the high half" :
                        "coefficient writes against a wake raised in each cycle of the write");
      reg_write(A_CONTROL, 32'h2);
      stim.symbol_samples = 2.0;
      sweep = "";
      late = 0;
      for (int delay = 0; delay < 250 && late < 3; delay++) begin
        word_against_wake(delay, $sformatf("coefficient word with a wake %0d cycles in", delay));
        sweep = {sweep, last_outcome};
        late = last_outcome == "O" ? late + 1 : 0;
      end
      note($sformatf("completing access by delay, E for PSLVERR and O for OKAY: %s", sweep));
      if (late < 3 || sweep[0] != "E")
        fail("the coefficient word sweep does not cover both outcomes");
    endtask

    // A single-macro coefficient word of profile 1 written while a wake is raised `delay` cycles after the first access
    // begins. The burst runs at profile 0, whose table stays complete. A word whose completing access is refused must
    // be unchanged, and the wake must not have waited for it.
    task word_against_wake(input int delay, input string what);
      localparam int ADDRESS = 128 + 96;
      logic [31:0] r;
      logic [63:0] previous;
      logic [63:0] value;
      logic [63:0] word;
      bit err_low;
      bit done_low;
      bit err;
      bit done;
      int macro;
      int seen;
      longint w;
      macro = delay % MACROS;
      select_macro(macro);
      previous = model.sram[macro][ADDRESS];
      value = (previous ^ 64'h0000_8181_8181_8181) & WORD_MASK;
      err_low = 0;
      done_low = 1;
      seen = -1;
      model.wake_may_wait = 1;
      fork
        begin
          if (TWO_HALVES)
            apb_access(1, coef_address(ADDRESS, 0), half_of(value, 0), 4'hF, r, err_low, done_low);
          apb_access(1, coef_address(ADDRESS, TWO_HALVES), half_of(value, TWO_HALVES), 4'hF, r, err, done);
        end
        begin
          // Raise the request at a falling edge of clk_dsp, where the bench samples it as the design does
          @(posedge vif.apb_psel);
          @(negedge vif.clk_dsp);
          cycles(delay);
          vif.sched_wake_req = 1;
          w = edge_no + 1;
          for (int i = 0; i < 45; i++) begin
            @(negedge vif.clk_dsp);
            if (vif.sched_wake_ack === 1'b1)
              vif.sched_wake_req = 0;
            if (seen < 0 && vif.eq_valid != 0)
              seen = int'(edge_no - w);
          end
          vif.sched_wake_req = 0;
        end
      join
      wait_ack(1, 0, 8, what);
      sleep_now(what);
      wait_model(edge_no);
      model.wake_may_wait = 0;
      last_outcome = err ? "E" : "O";
      if (!done || !done_low)
        fail($sformatf("%s: no pready", what));
      if (seen < 0 || seen > 32)
        fail($sformatf("%s: first valid output %0d cycles after the registered wake request, limit 32", what, seen));
      note($sformatf("%s: low half %s, completing access %s, first valid output after %0d cycles, the wake waited %0d",
                     what, outcome_name(done_low, err_low), outcome_name(done, err), seen, model.wake_waited));
      read_selected(ADDRESS, word);
      if (done && !err) begin
        if (err_low)
          fail($sformatf("%s: the high half ended OKAY after a refused low half", what));
        if (word !== value)
          fail($sformatf("%s: the write ended OKAY, but the word reads %012h, %012h written", what, word, value));
        shadow_word(ADDRESS, value);
      end
      else begin
        if (word !== previous)
          fail($sformatf("%s: the completing access was refused, but the word reads %012h, %012h before", what, word,
                         previous));
        if (model.wake_waited != 0)
          fail($sformatf("%s: the completing access was refused, but the wake waited %0d cycles", what, model.wake_waited));
      end
    endtask

    // A CONTROL write that toggles PROFILE, with a wake raised `delay` cycles after its setup phase.
    // An OKAY write must be the profile that the wake latches, and a refused one must leave the old profile.
    string last_outcome;

    task control_against_wake(input int delay, input string what);
      logic [31:0] r;
      logic [31:0] previous;
      logic [31:0] target;
      bit err;
      bit done;
      bit latched;
      previous = {30'b0, model.partner_en, model.profile_reg};
      target = previous ^ 32'h1;
      model.profile_follows = 1;
      model.wake_may_wait = 1;
      lanes_seen = '0;
      count_valid = 1;
      fork
        apb_access(1, A_CONTROL, target, 4'hF, r, err, done);
        begin
          @(posedge vif.apb_psel);
          cycles(delay);
          vif.sched_wake_req = 1;
          wait_ack(1, 1, 60, what);
          @(negedge vif.clk_dsp);
          vif.sched_wake_req = 0;
        end
      join
      cycles(20);
      sleep_now(what);
      count_valid = 0;
      wait_model(edge_no);
      model.profile_follows = 0;
      model.wake_may_wait = 0;
      latched = lanes_seen != 0 && (lanes_seen & 10'h2AA) == 0;
      last_outcome = err ? "E" : "O";
      if (!done)
        fail($sformatf("%s: no pready", what));
      else if (lanes_seen == 0)
        fail($sformatf("%s: no valid output in the burst", what));
      else if (!err && latched != target[0])
        fail($sformatf("%s: the write ended OKAY, but the wake latched profile %0d", what, latched));
      else if (err && latched != previous[0])
        fail($sformatf("%s: the write was refused, but the wake latched profile %0d", what, latched));
      if (done && !err)
        shadow_write(A_CONTROL, target);
      expect_read(A_CONTROL, done && !err ? target : previous, 32'h3, what);
    endtask

    // Read a word of the selected macro, both halves where it takes two
    task read_selected(input int address, output logic [63:0] data);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(coef_address(address, 0), low);
      high = '0;
      if (TWO_HALVES) begin
        reg_read(coef_address(address, 1), high);
        if (high[31:16] !== 16'h0)
          fail($sformatf("high half of word %0d reads %08h, bits 31:16 must read 0", address, high));
      end
      data = {high, low};
    endtask

    task read_word(input int macro, input int address, output logic [63:0] data);
      select_macro(macro);
      read_selected(address, data);
    endtask

    task expect_word(input int macro, input int address, input logic [63:0] value, input string what);
      logic [63:0] r;
      read_word(macro, address, r);
      if (r !== (value & WORD_MASK))
        fail($sformatf("%s: macro %0d word %0d reads %012h, expected %012h", what, macro, address, r, value & WORD_MASK));
    endtask

    // Wake raised while a coefficient access is in flight; the access may end either way
    // With two halves the wake meets the completing high-half write, or a read of either half.
    task wake_during_access(input bit write, input int address, input int delay, input string what);
      logic [31:0] r;
      logic [31:0] expected;
      bit high;
      logic [63:0] saved [MACROS];
      bit saved_known [MACROS];
      bit saved_ok;
      int saved_next;
      int profile;
      bit err;
      bit done;
      profile = address / 128;
      for (int k = 0; k < MACROS; k++) begin
        saved[k] = model.sram[k][address];
        saved_known[k] = model.sram_known[k][address];
      end
      saved_ok = model.table_ok[profile];
      saved_next = next_phase[profile];
      high = TWO_HALVES && (write || (delay / 3) % 2 == 1);
      if (write && TWO_HALVES)
        reg_write(coef_address(address, 0), half_of(coef_table[address], 0));
      model.wake_may_wait = 1;
      model.table_follows = write;
      if (write)
        shadow_word(address, coef_table[address]);
      fork
        apb_access(write, coef_address(address, high), half_of(coef_table[address], high), 4'hF, r, err, done);
        begin
          @(posedge vif.apb_psel);
          cycles(delay);
          vif.sched_wake_req = 1;
          wait_ack(1, 1, 60, what);
          @(negedge vif.clk_dsp);
          vif.sched_wake_req = 0;
        end
      join
      wait_model(edge_no);
      last_wait = model.wake_waited;
      if (!done)
        fail($sformatf("%s: no pready", what));
      else if (err) begin
        if (r !== 32'h0)
          fail($sformatf("%s: refused read returned %08h", what, r));
        if (write) begin
          for (int k = 0; k < MACROS; k++) begin
            model.sram[k][address] = saved[k];
            model.sram_known[k][address] = saved_known[k];
          end
          model.table_ok[profile] = saved_ok;
          next_phase[profile] = saved_next;
          if (model.table_latched)
            fail($sformatf("%s: a refused write completed the table", what));
        end
      end
      else begin
        expected = half_of(model.sram[coef_sel[4:0]][address], high);
        if (!write && r !== expected)
          fail($sformatf("%s: read %08h, expected %08h", what, r, expected));
        if (write && !model.table_latched)
          fail($sformatf("%s: the write was served but the wake found the table incomplete", what));
      end
      note($sformatf("%s: access ended %s, the wake waited %0d cycles", what, outcome_name(done, err), last_wait));
      model.wake_may_wait = 0;
      model.table_follows = 0;
      cycles(20);
      sleep_now(what);
    endtask

    task test_loads();
      logic [31:0] r;
      int waited;
      int best;
      start(1);
      note("register reset values");
      expect_read(A_STATUS, 32'h0, 32'h1F, "STATUS after reset");
      expect_read(A_EVENTS, 32'h0, 32'h3, "EVENTS after reset");
      expect_read(A_DROPS, 32'h0, 32'hFFFF, "DROPS after reset");
      expect_read(A_CONTROL, 32'h2, 32'h3, "CONTROL after reset");
      expect_read(A_QOFFSET, 32'h0, 32'h3FF, "QOFFSET after reset");
      expect_read(A_GAIN0, 32'h0605, 32'h1F1F, "GAIN0 after reset");
      expect_read(A_GAIN1, 32'h0703, 32'h1F1F, "GAIN1 after reset");
      expect_read(A_PITCH, 32'h066666, 32'hFFFFFF, "PITCH after reset");
      expect_read(A_COEF_SEL, 32'h100, 32'h11F, "COEF_SEL after reset");
      note("access outcomes");
      expect_refused(1, A_QOFFSET, 32'h155, 4'h3, "write with PSTRB 3");
      expect_read(A_QOFFSET, 32'h0, 32'h3FF, "QOFFSET after a refused write");
      reg_write(12'h030, 32'hFFFFFFFF);
      expect_at_once(12'h030, 32'h0, "unused address");
      expect_at_once(A_ID, 32'h54520001, "ID");
      reg_write(A_QOFFSET | 12'h3, 32'h155);
      expect_read(A_QOFFSET | 12'h1, 32'h155, 32'hFFFFFFFF, "QOFFSET through address bits 1:0");
      reg_write(A_QOFFSET, 32'h0);
      note("PITCH writes outside the integrator's limits");
      pitch_write(24'h070000);
      expect_read(A_PITCH, 32'h069999, 32'hFFFFFFFF, "PITCH above the limit");
      pitch_write(24'h060000);
      expect_read(A_PITCH, 32'h063333, 32'hFFFFFFFF, "PITCH below the limit");
      pitch_write(24'h066666);
      expect_pointer("POINTER while asleep");
      reg_write(A_STATUS, 32'hFFFFFFFF);
      expect_read(A_STATUS, 32'h0, 32'h1B, "STATUS after a write");
      reg_write(A_ID, 32'h0);
      expect_read(A_ID, 32'h54520001, 32'hFFFFFFFF, "ID after a write");
      expect_refused(1, A_COEF_SEL, 32'd20, 4'hF, "COEF_SEL index 20");
      expect_read(A_COEF_SEL, 32'h100, 32'h11F, "COEF_SEL after a refused write");
      reg_write(A_QOFFSET, 32'h3FF);
      expect_read(A_QOFFSET, 32'h3FF, 32'hFFFFFFFF, "QOFFSET");
      reg_write(A_QOFFSET, 32'h0);

      note("broadcast load of profile 0 inside a load of profile 1");
      load_table(1, 0, 4);
      load_table(0, 0, 127);
      expect_read(A_STATUS, 32'h08, 32'h1B, "STATUS after the profile 0 load");
      note("readback of single macros");
      for (int macro = 0; macro < MACROS; macro += 3)
        for (int i = 0; i < 3; i++)
          expect_word(macro, (macro * 37 + i * 41) % 128, coef_table[(macro * 37 + i * 41) % 128], "readback");
      expect_word(19, 127, coef_table[127], "readback");

      note("wakes at each point of single-macro reads");
      reg_write(A_CONTROL, 32'h3);
      stim.symbol_samples = 4.0;
      waited = 0;
      best = -1;
      for (int delay = 0; delay < 90; delay += 3) begin
        select_macro(delay % 20);
        wake_during_access(0, delay, delay, $sformatf("wake %0d cycles into a read", delay));
        if (last_wait > 0) begin
          waited++;
          best = delay;
        end
      end
      note($sformatf("%0d of 30 wakes met a read in progress", waited));
      if (waited == 0)
        fail("no wake met a coefficient access in progress");

      note("rest of the profile 1 load up to phase 126, then a wake during the last write");
      load_table(1, 5, 126);
      expect_read(A_STATUS, 32'h08, 32'h1B, "STATUS ahead of the last phase");
      select_macro(-1);
      wake_during_access(1, 255, best < 0 ? 30 : best, "wake during the last write");
      if (!model.table_ok[1])
        write_word(255, coef_table[255]);
      expect_read(A_STATUS, 32'h1C, 32'h1B, "STATUS after the raced load");

      note("coefficient access while active");
      reg_write(A_CONTROL, 32'h2);
      stim.symbol_samples = 2.0;
      select_macro(-1);
      wake_up("active for refused loads");
      refused_word(5, 64'h0000_1234_5678, "COEF broadcast write while active");
      expect_refused(0, coef_address(5, 0), 32'h0, 4'h0, "COEF read while active");
      if (TWO_HALVES)
        expect_refused(0, coef_address(5, 1), 32'h0, 4'h0, "COEF high-half read while active");
      cycles(50);
      sleep_now("after refused loads");
      expect_word(8, 5, coef_table[5], "word after a refused write");
      expect_read(A_STATUS, 32'h18, 32'h1B, "STATUS after refused loads");

      note("profile 1 load with a gap");
      select_macro(-1);
      load_table(1, 0, 63);
      wake_up("active during the gap");
      for (int phase = 64; phase < 80; phase++)
        refused_word(128 + phase, coef_table[128 + phase], "COEF write in the gap");
      sleep_now("end of the gap");
      load_table(1, 80, 127);
      expect_read(A_STATUS, 32'h08, 32'h1B, "STATUS after a load with a gap");
      reg_write(A_CONTROL, 32'h3);
      stim.symbol_samples = 4.0;
      valid_count = 0;
      count_valid = 1;
      wake_up("wake with an incomplete table");
      cycles(100);
      sleep_now("sleep after the table miss");
      cycles(20);
      count_valid = 0;
      if (valid_count != 0)
        fail($sformatf("%0d valid outputs in a burst with an incomplete table", valid_count));
      expect_read(A_EVENTS, 32'h1, 32'h3, "EVENTS after the table miss");
      reg_write(A_EVENTS, 32'h1);
      expect_read(A_EVENTS, 32'h0, 32'h3, "EVENTS after clearing");

      note("profile 1 reload, then a single-macro write");
      load_table(1, 0, 127);
      expect_read(A_STATUS, 32'h18, 32'h1B, "STATUS after the reload");
      select_macro(12);
      write_word(128 + 40, coef_table[128 + 40]);
      expect_read(A_STATUS, 32'h08, 32'h1B, "STATUS after a single-macro write");
      expect_word(12, 128 + 40, coef_table[128 + 40], "single-macro write");

      note("profile 1 load spoiled by a single-macro write of the next phase, then a profile 0 load started, then the rest");
      load_table(1, 0, 39);
      select_macro(12);
      write_word(128 + 40, coef_table[128 + 40]);
      load_table(0, 0, 0);
      load_table(1, 40, 127);
      expect_read(A_STATUS, 32'h00, 32'h1B, "STATUS after a load spoiled by a single-macro write");

      note("profile 1 load spoiled by a repeated phase, then continued in order");
      load_table(1, 0, 40);
      write_word(128 + 40, coef_table[128 + 40]);
      load_table(1, 41, 127);
      expect_read(A_STATUS, 32'h00, 32'h1B, "STATUS after a load spoiled by a repeated phase");

      note("out-of-order broadcast write");
      load_table(1, 0, 127);
      expect_read(A_STATUS, 32'h10, 32'h1B, "STATUS after the reload");
      select_macro(-1);
      write_word(7, coef_table[7]);
      expect_read(A_STATUS, 32'h10, 32'h1B, "STATUS after an out-of-order write");

      if (TWO_HALVES)
        staged_halves();
      else
        window_above();
      note("addresses above 0xC00");
      expect_at_once(12'hC00, 32'h0, "unused address 0xC00");
      expect_at_once(12'hFFC, 32'h0, "unused address 0xFFC");
      reg_write(12'hC00 + 12'(4 * 20), 32'hFFFF_FFFF);
      expect_word(3, 20, coef_table[20], "word after a write to 0xC50");
    endtask

    // At three taps the addresses of a second half are unused
    task window_above();
      note("addresses 0x800 to 0xBFC, unused at this level");
      expect_at_once(A_COEF_HIGH, 32'h0, "unused address 0x800");
      expect_at_once(12'hBFC, 32'h0, "unused address 0xBFC");
      reg_write(coef_address(128 + 33, 1), 32'h00FF_FFFF);
      expect_word(4, 128 + 33, coef_table[128 + 33], "word after a write to its address plus 0x400");
      expect_read(A_STATUS, 32'h10, 32'h1B, "STATUS after a write to an unused address");
    endtask

    // Staged low halves, on single macros of profile 1 and then on a broadcast load
    task staged_halves();
      localparam int MACRO = 9;
      localparam int FIRST = 128 + 50;
      localparam int SECOND = 128 + 51;
      logic [63:0] word_x;
      logic [63:0] word_y;
      logic [63:0] word_z;
      logic [31:0] r;
      word_x = 64'h0000_1122_3344_5566;
      word_y = 64'h0000_7788_99AA_BBCC;
      word_z = 64'h0000_DDEE_0F1E_2D3C;

      note("high half with no low half staged");
      select_macro(MACRO);
      expect_refused(1, coef_address(FIRST, 1), half_of(word_x, 1), 4'hF, "high half with no low half staged");
      expect_word(MACRO, FIRST, coef_table[FIRST], "word after a high half alone");

      note("high half of another word");
      reg_write(coef_address(FIRST, 0), half_of(word_x, 0));
      expect_refused(1, coef_address(SECOND, 1), half_of(word_y, 1), 4'hF, "high half of another word");
      expect_refused(1, coef_address(FIRST, 1), half_of(word_x, 1), 4'hF, "high half after a high half of another word");
      expect_word(MACRO, FIRST, coef_table[FIRST], "staged word after a high half of another word");
      expect_word(MACRO, SECOND, coef_table[SECOND], "other word after its high half alone");

      note("second low half in place of the first");
      select_macro(MACRO);
      reg_write(coef_address(FIRST, 0), half_of(word_x, 0));
      reg_write(coef_address(SECOND, 0), half_of(word_y, 0));
      reg_write(coef_address(SECOND, 1), half_of(word_y, 1));
      expect_refused(1, coef_address(FIRST, 1), half_of(word_x, 1), 4'hF, "high half of a replaced low half");
      expect_word(MACRO, SECOND, word_y, "word of the second low half");
      expect_word(MACRO, FIRST, coef_table[FIRST], "word of the replaced low half");
      reg_write(coef_address(FIRST, 0), half_of(word_x, 0));
      reg_write(coef_address(FIRST, 0), half_of(word_z, 0));
      reg_write(coef_address(FIRST, 1), half_of(word_z, 1));
      expect_word(MACRO, FIRST, word_z, "word after a low half written twice");

      note("other accesses between the two halves");
      reg_write(coef_address(FIRST, 0), half_of(word_x, 0));
      reg_read(A_STATUS, r);
      reg_write(A_QOFFSET, 32'h12);
      expect_read(A_QOFFSET, 32'h12, 32'h3FF, "QOFFSET between the halves");
      read_selected(SECOND, word_y);
      expect_refused(1, A_QOFFSET, 32'h155, 4'h3, "write with PSTRB 3 between the halves");
      expect_refused(1, A_COEF_SEL, 32'd20, 4'hF, "COEF_SEL index 20 between the halves");
      expect_refused(1, coef_address(FIRST, 0), half_of(word_y, 0), 4'h7, "low half with PSTRB 7 between the halves");
      expect_refused(1, coef_address(FIRST, 1), half_of(word_y, 1), 4'h3, "high half with PSTRB 3 between the halves");
      expect_word(MACRO, FIRST, word_z, "word between its halves");
      reg_write(coef_address(FIRST, 1), half_of(word_x, 1));
      expect_word(MACRO, FIRST, word_x, "word after accesses between its halves");
      expect_word(MACRO - 1, FIRST, coef_table[FIRST], "neighbour macro after single-macro words");
      reg_write(A_QOFFSET, 32'h0);

      note("high half again after a complete word");
      select_macro(MACRO);
      expect_refused(1, coef_address(FIRST, 1), half_of(word_y, 1), 4'hF, "second high half of a complete word");
      expect_word(MACRO, FIRST, word_x, "word after a second high half");

      note("profile 1 load with a stray low half of phase 0 ahead of phase 127");
      load_table(1, 0, 126);
      reg_write(coef_address(128, 0), half_of(word_y, 0));
      write_word(255, coef_table[255]);
      expect_read(A_STATUS, 32'h10, 32'h1B, "STATUS after a load with a stray low half");
      for (int macro = 0; macro < MACROS; macro += 7)
        expect_word(macro, 128 + 50 + macro, coef_table[128 + 50 + macro], "broadcast word");
      expect_word(MACRO, 128, coef_table[128], "phase 0 after a stray low half");
    endtask

    // Count valid outputs at the ports, and collect the lanes seen
    bit count_valid = 0;
    int valid_count = 0;
    bit [9:0] lanes_seen;

    function void count_outputs();
      if (count_valid && (vif.eq_valid != 0 || vif.partner_out_valid))
        valid_count++;
      if (count_valid)
        lanes_seen |= vif.eq_valid;
    endfunction

    task test_backlog();
      logic [31:0] r;
      start(0);
      load_table(0, 0, 127);
      for (int pass = 0; pass < 2; pass++) begin
        reg_write(A_QOFFSET, pass == 0 ? 32'h200 : 32'h1FF);
        pitch_write(pass == 0 ? 24'h063400 : 24'h063A00);
        note($sformatf("burst with the pitch below 1.6 and QOFFSET %0d", model.q));
        model.min_start = '{99, 99};
        wake_up("backlog wake");
        cycles(300);
        sleep_now("backlog sleep");
        wait_model(edge_no);
        note($sformatf("strobes dropped %0d, lowest lane 0 start I %0d Q %0d", model.drops, model.min_start[0], model.min_start[1]));
        if (model.drops < 40)
          fail($sformatf("only %0d strobes dropped, the backlog did not reach the limit", model.drops));
        if (model.min_start[0] < 0 || model.min_start[1] < 0)
          fail("lane 0 took a tap below the window");
        if (pass == 0 && model.min_start[1] > 1)
          fail($sformatf("lane 0 Q never came near index 0 (lowest start %0d)", model.min_start[1]));
        expect_read(A_DROPS, model.drops, 32'hFFFF, "DROPS");
        expect_read(A_EVENTS, 32'h2, 32'h3, "EVENTS after drops");
        reg_write(A_DROPS, 0);
        expect_read(A_DROPS, 0, 32'hFFFF, "DROPS after clearing");
        reg_write(A_EVENTS, 32'h2);
        expect_read(A_EVENTS, 0, 32'h3, "EVENTS after clearing");
      end
      drop_at_edge(24'h066601, 1);
      drop_at_edge(24'h06659E, 2);

      note("bursts at the largest gains, with the integrator at each limit");
      reg_write(A_QOFFSET, 32'h0);
      reg_write(A_GAIN0, 32'h0101);
      for (int pass = 0; pass < 2; pass++) begin
        pitch_write(pass == 0 ? 24'h070000 : 24'h060000);
        wake_up("burst at the largest gains");
        cycles(200);
        sleep_now("burst at the largest gains");
      end
    endtask

    // Burst whose first dropped strobe lies `below` LSB under the drop threshold
    // With the loop off the pointer falls by exactly 16 - 10 h per cycle. The pointer words of a scripted partner with
    // the higher key place the burst's first pointer on the residue that puts a tested value `below` LSB under the
    // threshold. The partner's integrator differs from the own one below h, so that the pitch stays as written.
    task drop_at_edge(input int pitch, input int below);
      longint fall;
      int target;
      int partner_p;
      int p_out;
      int follows;
      int burst;
      step_t s;
      fall = 16 * ONE - 10 * longint'(pitch);
      note($sformatf("burst whose first dropped strobe lies %0d LSB under the threshold, pitch %06h", below, pitch));
      reg_write(A_CONTROL, 32'h2);
      pitch_write(pitch);

      // Find the partner pointer of wake cycle 6 that the renormalizing steps up to the first valid set bring there
      target = DROP_LIMIT - below;
      while (target < 0)
        target += int'(fall);
      partner_p = int'((longint'(target) + SNAPSHOT_STEPS * fall) % pitch);
      p_out = partner_p;
      for (int i = 0; i < SNAPSHOT_STEPS; i++) begin
        s = nco_step(p_out, 0, pitch, 1, 0, 0);
        p_out = s.p_next;
      end
      if (p_out != target) begin
        fail($sformatf("partner pointer %0d gives %0d at the first valid set, %0d planned", partner_p, p_out, target));
        return;
      end
      note($sformatf("partner pointer %0d LSB in wake cycle 6, first valid pointer %0d LSB", partner_p, target));
      wait_model(edge_no);
      script_integ = {pitch[15:0], 8'h01};
      script_trained = 1;
      script_pointer = 24'(partner_p);
      script_count = 3'd0;
      drive_pin_valid = 0;
      partner_mode = PIN_SCRIPTED;
      follows = model.pointer_follows;
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 1;
      script_start = edge_no + 2;
      wait_ack(1, 1, 40, "wake for the edge drop");
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 0;

      // Run until the model has seen the first drop
      model.drops = 0;
      burst = 0;
      while (model.drops == 0 && burst < 6000) begin
        cycles(250);
        burst += 250;
      end
      cycles(100);
      sleep_now("sleep after the edge drop");
      wait_model(edge_no);
      partner_mode = PIN_MIRROR;
      note($sformatf("first drop within %0d cycles, %0d LSB under the threshold, %0d drops, first valid pointer %0d",
                     burst, model.first_below, model.drops, model.first_valid_pointer));
      if (model.pointer_follows != follows + 1)
        fail("the wake did not take the scripted partner's pointer");
      else if (model.first_valid_pointer != target)
        fail($sformatf("the burst started at pointer %0d, %0d planned", model.first_valid_pointer, target));
      if (model.drops == 0 || model.first_below != below)
        fail($sformatf("the first drop lay %0d LSB under the threshold, %0d planned", model.first_below, below));
      expect_read(A_DROPS, model.drops, 32'hFFFF, "DROPS after the edge drop");
      reg_write(A_DROPS, 0);
      reg_write(A_EVENTS, 32'h2);
    endtask

    // Wake against scripted partner words, then check the decisions and the pointer of the first valid set
    // The partner's key is the own key plus key_step, with the trained flag set where trained_partner is 1. Its pointer
    // in wake cycle 6 is the own one plus pointer_step, folded into [0, s), and its count the own one plus count_step.
    // offset moves the partner's wake, and a partner_in_valid held high makes every word an error.
    task exchange_case(input bit enable, input bit profile, input int offset, input bit valid_high, input bit trained_partner,
                       input int key_step, input int pointer_step, input int count_step, input string what);
      longint w;
      int spacing;
      int own_p;
      int own_count;
      int partner_p;
      int partner_count;
      int p_out;
      int count_out;
      int takes;
      int follows;
      logic [24:0] own_key;
      logic [24:0] partner_key;
      bit paired;
      bit take;
      bit follow;
      step_t s;
      reg_write(A_CONTROL, {30'b0, enable, profile});
      drive_pin_valid = valid_high;
      partner_mode = PIN_SCRIPTED;
      wait_model(edge_no);
      takes = model.integrator_takes;
      follows = model.pointer_follows;

      // Predict the own pointer and count of wake cycle 6 for a request registered at the next edge
      @(negedge vif.clk_dsp);
      w = edge_no + 1;
      model.predict(int'(w + 1 - model_edge), model.stride(), SEND_POINTER_HIGH, profile ? 2 : 1, own_p, own_count);
      own_key = {model.trained, model.integ[23:0]};
      partner_key = own_key + 25'(key_step);
      if (trained_partner)
        partner_key[24] = 1'b1;
      spacing = (profile ? 2 : 1) * int'({8'h06, partner_key[23:8]});
      partner_p = ((own_p + pointer_step) % spacing + spacing) % spacing;
      partner_count = ((own_count + count_step) % 5 + 5) % 5;
      script_integ = partner_key[23:0];
      script_trained = partner_key[24];
      script_pointer = 24'(partner_p);
      script_count = 3'(partner_count);
      script_start = w + 1 + offset;
      vif.sched_wake_req = 1;
      wait_ack(1, 1, 40, what);
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 0;
      cycles(40);
      sleep_now(what);
      wait_model(edge_no);
      partner_mode = PIN_MIRROR;

      // Expected decisions and the pointer that the first valid set uses
      paired = enable && !valid_high && offset == 0;
      take = paired && partner_key > own_key;
      follow = take || (paired && partner_key == own_key &&
                        {24'(partner_p), 3'(partner_count)} > {24'(own_p), 3'(own_count)});
      p_out = follow ? partner_p : own_p;
      for (int i = 0; i < SNAPSHOT_STEPS; i++) begin
        s = nco_step(p_out, 0, int'({8'h06, take ? partner_key[23:8] : own_key[23:8]}), profile ? 2 : 1, 0, 0);
        p_out = s.p_next;
      end
      note($sformatf("%s: own pointer %0d count %0d, partner %0d count %0d, integrator taken %0d, pointer followed %0d, shift %0d, first valid pointer %0d",
                     what, own_p, own_count, partner_p, partner_count, model.integrator_takes - takes,
                     model.pointer_follows - follows, follow ? model.last_shift : 0, model.first_valid_pointer));
      if (model.integrator_takes - takes != int'(take))
        fail($sformatf("%s: integrator taken %0d times, %0d expected", what, model.integrator_takes - takes, take));
      if (model.pointer_follows - follows != int'(follow))
        fail($sformatf("%s: pointer followed %0d times, %0d expected", what, model.pointer_follows - follows, follow));
      if (model.first_valid_pointer != p_out)
        fail($sformatf("%s: first valid set at pointer %0d, %0d expected", what, model.first_valid_pointer, p_out));
      if (follow && (model.last_shift > 0 || model.last_shift <= -spacing))
        fail($sformatf("%s: partner shift %0d outside (-s, 0]", what, model.last_shift));
    endtask

    task test_partner();
      int takes;
      start(1);
      load_table(0, 0, 127);
      load_table(1, 0, 127);

      note("partner_in_valid low through a burst");
      partner_mode = PIN_DRIVEN;
      drive_pin_valid = 0;
      drive_pin_error = 16'h0;
      place_stimulus(edge_no + 1, 0.0, 1);
      meter_reset();
      meter_on = 1;
      wake_up("burst without partner");
      cycles(1500);
      sleep_now("burst without partner");
      wait_model(edge_no);
      meter_on = 0;
      if (lock_window(0) != 0 || worst_span(0) > HOLD_PHASE)
        fail("burst without partner loses lock");

      note("partner exchange against scripted words");
      exchange_case(1, 0, 0, 0, 1, 1, 700, 2, "trained partner with the higher integrator");
      exchange_case(1, 0, 0, 0, 0, 0, 5000, 1, "equal keys, partner pointer higher");
      exchange_case(1, 0, 0, 0, 0, 0, -5000, 4, "equal keys, partner pointer lower");
      exchange_case(1, 0, 0, 0, 0, 0, 0, 1, "equal keys and pointers, partner count higher");
      exchange_case(1, 0, 0, 0, 0, -1, 9000, 3, "partner key lower");
      exchange_case(0, 0, 0, 0, 1, 4096, 9000, 3, "PARTNER_EN clear");
      exchange_case(1, 0, 1, 0, 1, 4096, 9000, 3, "partner woke one cycle later");
      exchange_case(1, 0, -1, 0, 1, 4096, 9000, 3, "partner woke one cycle earlier");
      exchange_case(1, 0, 0, 1, 1, 4096, 9000, 3, "partner_in_valid high");
      exchange_case(1, 0, 0, 0, 0, 1 << 10, -20000, 0, "partner integrator higher in bits 23:10 alone");
      note("partner exchange at 4.5 GBd, where the spacing is two pitches");
      stim.symbol_samples = 4.0;
      exchange_case(1, 1, 0, 0, 1, 3, 300000, 4, "4.5 GBd, trained partner ahead");
      exchange_case(1, 1, 0, 0, 1, 3, -300000, 1, "4.5 GBd, trained partner behind");
      exchange_case(1, 1, 0, 0, 0, 0, 1, 0, "4.5 GBd, equal keys, partner pointer one LSB higher");
      stim.symbol_samples = 2.0;
      reg_write(A_CONTROL, 32'h2);

      note("emulated partner, both waking together");
      partner_mode = PIN_EMULATED;
      partner_rst_n = 0;
      cycles(20);
      @(negedge vif.clk_dsp);
      partner_rst_n = 1;
      partner.take_tables(model);
      cycles(40);
      place_stimulus(edge_no + 1, 0.1, 1);
      meter_reset();
      meter_on = 1;
      partner_window_phase.delete();
      partner_meter_on = 1;
      wake_pair("pair wake");
      cycles(1500);

      note("one-sided partner sleep and a wake of the partner alone");
      partner_sleep = 1;
      cycles(24);
      partner_sleep = 0;
      cycles(300);
      partner_wake = 1;
      cycles(16);
      partner_wake = 0;
      cycles(1000);
      sleep_pair("pair sleep");

      note("one-sided partner reset while both sleep, then a common wake");
      @(negedge vif.clk_dsp);
      partner_rst_n = 0;
      partner_fell = 1;
      cycles(DSP_RESET_CYCLES);
      partner_rst_n = 1;
      cycles(4);
      partner.take_tables(model);
      cycles(100);
      wait_model(edge_no);
      takes = partner.integrator_takes;
      wake_pair("pair wake after the partner's reset");
      pair_open(wake_edge);
      for (int i = 0; i < 2; i++) begin
        cycles(1000);
        note($sformatf("cycle %0d after the common wake", (i + 1) * 1000));
      end
      sleep_pair("last pair sleep");
      pair_close();
      meter_on = 0;
      partner_meter_on = 0;
      meter_print("dut");
      for (int i = 0; i < partner_window_phase.size(); i += 5)
        $display("  partner block %0d: mean phase %0.3f", i, partner_window_phase[i]);
      if (worst_span(0) > HOLD_PHASE)
        fail($sformatf("dut loses lock beside its partner, block phase %0.3f", worst_span(0)));
      if (partner.integrator_takes != takes + 1)
        fail("the reset partner did not take the design's integrator at the common wake");
      partner_mode = PIN_MIRROR;
    endtask

    // Wake or sleep the design and its partner at the same edge
    task wake_pair(input string what);
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 1;
      partner_wake = 1;
      wake_edge = edge_no + 1;
      wait_ack(1, 1, 40, what);
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 0;
      partner_wake = 0;
      wait_ack(1, 0, 8, what);
    endtask

    task sleep_pair(input string what);
      @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 1;
      partner_sleep = 1;
      sleep_edge = edge_no + 1;
      wait_ack(0, 1, 40, what);
      @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 0;
      partner_sleep = 0;
      wait_ack(0, 0, 8, what);
    endtask

    task test_sleepskip();
      real phase_before;
      real rate;
      int pointer;
      int skips;
      rate = 1000e-6;
      stim.symbol_samples = 2.0 / (1.0 + rate);
      start(1);
      load_table(0, 0, 127);
      pitch_write(int'(1.6 / (1.0 + rate) * ONE + 0.5));
      place_stimulus(edge_no + 1, 0.0, 1);
      note("burst with symbols 1000 ppm fast");
      meter_reset();
      meter_on = 1;
      wake_up("backlog burst");
      cycles(700);
      sleep_now("backlog sleep");
      wait_model(sleep_edge);
      meter_on = 0;
      phase_before = window_phase[window_phase.size() - 1];
      pointer = model.p;
      skips = model.skips;
      note($sformatf("pointer at the sleep request %0.3f samples, phase %0.3f symbol", real'(pointer) / ONE, phase_before));
      if (pointer > -4 * ONE)
        fail("the burst ended without backlog");
      cycles(400);
      wait_model(edge_no);
      note($sformatf("pointer after the gap %0.3f samples, %0d strobes skipped", real'(model.p) / ONE, model.skips - skips));
      if (model.skips - skips < 3)
        fail("no strobes skipped in the gap");
      if (model.p < 0 || model.p >= model.h_now())
        fail("pointer not renormalized in the gap");
      meter_reset();
      meter_on = 1;
      wake_up("wake after the gap");
      cycles(1000);
      sleep_now("end");
      wait_model(edge_no);
      meter_on = 0;
      meter_print("after gap");
      note($sformatf("phase step over the gap %0.3f symbol", window_phase[0] - phase_before));
      if (magnitude(window_phase[0] - phase_before) > 0.1)
        fail($sformatf("the phase moved %0.3f symbol over the gap", window_phase[0] - phase_before));
      if (worst_span(0) > 0.15)
        fail($sformatf("phase after the gap reaches %0.3f symbol", worst_span(0)));
    endtask

    // Read until the access is served, retrying back to back; returns the attempts
    task read_until_served(input logic [11:0] addr, output logic [31:0] data, output int attempts, input string what);
      bit err;
      bit done;
      attempts = 0;
      while (1) begin
        apb_now = attempts > 0;
        apb_access(0, addr, 32'h0, 4'h0, data, err, done);
        apb_now = 0;
        attempts++;
        if (!done)
          break;
        if (!err)
          break;
        if (data !== 32'h0)
          fail($sformatf("%s: refused read returned %08h, 0 expected", what, data));
        if (attempts > 30) begin
          fail($sformatf("%s: still refused after %0d attempts", what, attempts));
          break;
        end
      end
    endtask

    task write_until_served(input logic [11:0] addr, input logic [31:0] data, output int attempts, input string what);
      logic [31:0] r;
      bit err;
      bit done;
      attempts = 0;
      while (1) begin
        apb_now = attempts > 0;
        apb_access(1, addr, data, 4'hF, r, err, done);
        apb_now = 0;
        attempts++;
        if (!done || !err)
          break;
        if (attempts > 30) begin
          fail($sformatf("%s: still refused after %0d attempts", what, attempts));
          break;
        end
      end
      if (done && !err)
        shadow_write(addr, data);
    endtask

    // Check the clk_dsp registers that a reset must have cleared
    task expect_reset_values(input string what);
      logic [31:0] r;
      int attempts;
      read_until_served(A_STATUS, r, attempts, what);
      note($sformatf("%s: first clk_dsp register access served after %0d attempts", what, attempts));
      if ((r & 32'h1F) !== 32'h0)
        fail($sformatf("%s: STATUS %08h after reset, 0 expected", what, r));
      expect_read(A_CONTROL, 32'h2, 32'h3, what);
      expect_read(A_QOFFSET, 32'h0, 32'h3FF, what);
      expect_read(A_DROPS, 32'h0, 32'hFFFF, what);
      expect_read(A_EVENTS, 32'h0, 32'h3, what);
      expect_read(A_COEF_SEL, 32'h100, 32'h11F, what);
      expect_read(A_PITCH, 32'h066666, 32'hFFFFFF, what);
    endtask

    // Assert rst_dsp_n at a point inside a clk_dsp cycle
    task dsp_reset_at(input real fraction, input int length);
      @(negedge vif.clk_dsp);
      if (fraction > 0.4 && fraction < 0.6)
        fraction = 0.4;
      #(fraction * period_dsp);
      vif.rst_dsp_n = 0;
      partner_rst_n = 0;
      cycles(length);
      #(fraction * period_dsp);
      vif.rst_dsp_n = 1;
      partner_rst_n = 1;
      coef_sel = 32'h100;
      next_phase = '{-1, -1};
    endtask

    task traffic_burst(input string what);
      place_stimulus(edge_no + 1, 0.0, 1);
      wake_up(what);
    endtask


    task test_resets();
      logic [31:0] r;
      bit err;
      bit done;
      int attempts;
      int length;
      start(1);
      load_table(0, 0, 127);
      note("traffic, then presetn alone during a GAIN1 write");
      traffic_burst("traffic");
      cycles(200 + seed % 50);
      fork
        apb_access(1, A_GAIN1, 32'h0503, 4'hF, r, err, done);
        begin
          @(posedge vif.apb_psel);
          repeat (1 + seed % 5) @(negedge vif.pclk);
          vif.presetn = 0;
          apb_abort = 1;
          repeat (APB_RESET_CYCLES) @(negedge vif.pclk);
          apb_abort = 0;
          vif.presetn = 1;

          // Start the setup phase in the first or second cycle after the release
          apb_now = seed % 2 == 0;
          apb_access(0, A_GAIN1, 32'h0, 4'h0, r, err, done);
          apb_now = 0;
          note($sformatf("GAIN1 read with its setup phase in cycle %0d after presetn: %s, %08h", seed % 2,
                         outcome_name(done, err), r));
          if (!done || err)
            fail($sformatf("GAIN1 read in cycle %0d after presetn ended with %s", seed % 2, outcome_name(done, err)));
        end
      join
      note($sformatf("GAIN1 after the interrupted write %08h", r));
      if ((r & 32'h1F1F) !== 32'h0503 && (r & 32'h1F1F) !== {3'b0, 5'(model.gain_ki[1]), 3'b0, 5'(model.gain_kp[1])})
        fail($sformatf("GAIN1 reads %08h after the interrupted write", r));
      reg_write(A_GAIN1, {19'b0, 5'(model.reset_ki[1]), 3'b0, 5'(model.reset_kp[1])});
      expect_read(A_GAIN1, {19'b0, 5'(model.reset_ki[1]), 3'b0, 5'(model.reset_kp[1])}, 32'h1F1F, "GAIN1 rewritten");
      cycles(200);

      note("rst_dsp_n alone in mid-traffic, with an access started inside it");
      length = DSP_RESET_CYCLES;
      first_low_edge = -1;
      fork
        dsp_reset_at(real'(seed % 10) / 10.0, length);
        begin
          @(negedge vif.rst_dsp_n);
          expect_refused(0, A_STATUS, 32'h0, 4'h0, "STATUS read started during rst_dsp_n");
          expect_at_once(A_ID, 32'h54520001, "ID during the dsp-reset flag");
          expect_at_once(12'h030, 32'h0, "unused address during the dsp-reset flag");
        end
      join
      wait_model(edge_no);
      note($sformatf("outputs low from edge %0d after the reset fell", first_low_edge - reset_fall_edge));
      note("rst_dsp_n alone, then an access in the first pclk cycle after it");
      dsp_reset_at(real'((seed + 3) % 10) / 10.0, length);
      expect_reset_values("after rst_dsp_n");
      note("wake with the tables cleared by the reset");
      valid_count = 0;
      count_valid = 1;
      wake_up("wake after reset");
      cycles(60);
      sleep_now("sleep after reset");
      cycles(20);
      count_valid = 0;
      if (valid_count != 0)
        fail($sformatf("%0d valid outputs after rst_dsp_n cleared the tables", valid_count));
      expect_read(A_EVENTS, 32'h1, 32'h3, "EVENTS after the table miss");

      note("both resets together in mid-traffic");
      load_table(0, 0, 127);
      traffic_burst("traffic before both resets");
      cycles(150 + seed % 70);
      fork
        dsp_reset_at(0.3, DSP_RESET_CYCLES);
        begin
          vif.presetn = 0;
          repeat (APB_RESET_CYCLES) @(negedge vif.pclk);
          vif.presetn = 1;
          apb_now = 1;
          apb_access(0, A_ID, 32'h0, 4'h0, r, err, done);
          apb_now = 0;
          if (!done || err || r !== 32'h54520001)
            fail($sformatf("ID read in the first cycle after presetn, inside rst_dsp_n, ended with %s, %08h",
                           outcome_name(done, err), r));
        end
      join
      expect_reset_values("after both resets");
      expect_read(A_ID, 32'h54520001, 32'hFFFFFFFF, "ID after both resets");

      note("presetn inside rst_dsp_n, then rst_dsp_n inside presetn");
      fork
        dsp_reset_at(0.7, DSP_RESET_CYCLES + 8);
        begin
          repeat (1) @(negedge vif.pclk);
          vif.presetn = 0;
          repeat (APB_RESET_CYCLES) @(negedge vif.pclk);
          vif.presetn = 1;
        end
      join
      expect_reset_values("after presetn inside rst_dsp_n");
      fork
        begin
          @(negedge vif.pclk);
          vif.presetn = 0;
          repeat (APB_RESET_CYCLES + 7) @(negedge vif.pclk);
          vif.presetn = 1;
        end
        begin
          cycles(8);
          dsp_reset_at(0.5, DSP_RESET_CYCLES);
        end
      join
      expect_reset_values("after rst_dsp_n inside presetn");
      cycles(50);
      if (TWO_HALVES)
        resets_between_halves();
    endtask

    // Each reset and a wake between the two halves of a word end the staged half
    task resets_between_halves();
      localparam int MACRO = 7;
      localparam int ADDRESS = 200;
      int attempts;
      select_macro(MACRO);
      write_word(ADDRESS, coef_table[ADDRESS]);

      note("presetn between the two halves of a coefficient word");
      reg_write(coef_address(ADDRESS, 0), 32'h1357_9BDF);
      @(negedge vif.pclk);
      vif.presetn = 0;
      repeat (APB_RESET_CYCLES + seed % 3) @(negedge vif.pclk);
      vif.presetn = 1;
      expect_refused(1, coef_address(ADDRESS, 1), 32'h0000_2468, 4'hF, "high half after presetn between the halves");
      expect_word(MACRO, ADDRESS, coef_table[ADDRESS], "word after presetn between its halves");

      note("rst_dsp_n between the two halves of a coefficient word");
      select_macro(MACRO);
      reg_write(coef_address(ADDRESS, 0), 32'h1357_9BDF);
      dsp_reset_at(real'(seed % 10) / 10.0, DSP_RESET_CYCLES);
      write_until_served(A_COEF_SEL, MACRO, attempts, "COEF_SEL after rst_dsp_n between the halves");
      expect_refused(1, coef_address(ADDRESS, 1), 32'h0000_2468, 4'hF, "high half after rst_dsp_n between the halves");
      expect_word(MACRO, ADDRESS, coef_table[ADDRESS], "word after rst_dsp_n between its halves");

      note("wake between the two halves of a coefficient word");
      select_macro(MACRO);
      reg_write(coef_address(ADDRESS, 0), 32'h1357_9BDF);
      wake_up("wake between the halves");
      cycles(20);
      sleep_now("wake between the halves");
      expect_refused(1, coef_address(ADDRESS, 1), 32'h0000_2468, 4'hF, "high half after a wake between the halves");
      expect_word(MACRO, ADDRESS, coef_table[ADDRESS], "word after a wake between its halves");
    endtask

    // rst_dsp_n in each clk_dsp cycle of a coefficient transfer
    // With two halves the sweep takes turns at the completing high-half write, a low-half read, a low-half write and a
    // high-half read. After every write a high half follows the reset and must be refused, since the reset ends the
    // staged half.
    task test_resetsweep();
      logic [31:0] r;
      logic [63:0] word;
      logic [63:0] value;
      logic [63:0] stored;
      logic [63:0] other;
      bit err;
      bit done;
      bit write;
      bit high;
      bit completing;
      int kind;
      int attempts;
      longint first;
      int span;
      int served;
      int refused;
      string label;
      start(1);
      select_macro(0);
      other = 64'h0000_3C3C_5A5A_5A5A & WORD_MASK;
      write_word(16, other);
      select_macro(5);
      stored = 64'h0000_0506_0102_0304 & WORD_MASK;
      write_word(16, stored);
      first = edge_no;
      reg_write(coef_address(16, 0), half_of(stored, 0));
      span = int'(edge_no - first) + 4;
      note($sformatf("a coefficient write spans %0d clk_dsp cycles", span));
      served = 0;
      refused = 0;
      for (int k = 0; k < span; k++) begin
        kind = TWO_HALVES ? k % 4 : 2 * (k % 2);
        write = kind % 2 == 0;
        high = TWO_HALVES && (kind == 0 || kind == 3);
        completing = write && high == TWO_HALVES;
        label = write ? (high ? "high-half write" : (TWO_HALVES ? "low-half write" : "write")) :
                        (high ? "high-half read" : (TWO_HALVES ? "low-half read" : "read"));
        value = {16'h0, 8'hC0 + 8'(k), 8'(k * 7), 8'hA0 + 8'(k), 8'(k * 3), 8'(k * 5)} & WORD_MASK;
        if (TWO_HALVES && completing)
          reg_write(coef_address(16, 0), half_of(value, 0));
        fork
          apb_access(write, coef_address(16, high), half_of(value, high), 4'hF, r, err, done);
          begin
            @(posedge vif.apb_psel);
            cycles(k);
            dsp_reset_at(0.0, DSP_RESET_CYCLES);
          end
        join
        if (!done)
          fail($sformatf("reset at cycle %0d of a %s: no pready", k, label));
        else if (err) begin
          refused++;
          if (!write && r !== 32'h0)
            fail($sformatf("reset at cycle %0d: refused %s returned %08h", k, label, r));
        end
        else begin
          served++;
          if (!write && r !== half_of(stored, high))
            fail($sformatf("reset at cycle %0d: %s served with %08h, %08h stored", k, label, r, half_of(stored, high)));
        end
        write_until_served(A_COEF_SEL, 32'd5, attempts, "COEF_SEL after reset");
        if (TWO_HALVES && write)
          expect_refused(1, coef_address(16, 1), 32'h0000_E000 + 32'(k), 4'hF,
                         $sformatf("high half after a reset at cycle %0d of a %s", k, label));
        read_until_served(coef_address(16, 0), r, attempts, "COEF read after reset");
        word = {32'h0, r};
        if (TWO_HALVES) begin
          reg_read(coef_address(16, 1), r);
          word[63:32] = r;
        end
        if (completing && done && !err && word !== value)
          fail($sformatf("reset at cycle %0d: %s served OKAY, then the word reads %012h, %012h written", k, label, word, value));
        if (completing && err && word !== value && word !== stored)
          fail($sformatf("reset at cycle %0d: refused %s left %012h", k, label, word));
        if (!completing && word !== stored)
          fail($sformatf("reset at cycle %0d: %s (%s) changed the word to %012h", k, label, outcome_name(done, err), word));
        stored = word;
        model.sram[5][16] = word;
        model.sram_known[5][16] = 1;
        read_word(0, 16, word);
        if (word !== other) begin
          fail($sformatf("reset at cycle %0d of a %s: macro 0 word 16 changed to %012h (%s)", k, label, word,
                         outcome_name(done, err)));
          other = word;
        end
        select_macro(5);
      end
      note($sformatf("transfers served %0d, refused %0d", served, refused));
      select_macro(0);
      expect_word(0, 16, other, "other macro after the sweep");
    endtask

    // Refused accesses with rst_dsp_n falling while the answer crosses back
    // Each access starts in ACTIVE, where the first five kinds are refused, and rst_dsp_n falls 20 to 40 ns after its
    // setup edge. The bursts run without tables, since the state alone decides the refusal. A served read must end with
    // PSLVERR and data 0, or OKAY with the value it read.
    task test_refused_reset();
      localparam int OFFSETS = 12;
      localparam logic [31:0] Q_MARK = 32'h155;
      string kinds [7] = '{"CONTROL write", "PITCH write", "COEF read", "COEF write", "COEF_SEL index 20", "STATUS read",
                           "QOFFSET read"};
      logic [11:0] addresses [7] = '{A_CONTROL, A_PITCH, A_COEF, A_COEF, A_COEF_SEL, A_STATUS, A_QOFFSET};
      bit writes [7] = '{1, 1, 0, 1, 1, 0, 0};
      logic [31:0] data [7] = '{32'h1, 32'h063400, 32'h0, 32'h0102_0304, 32'd20, 32'h0, 32'h0};
      logic [31:0] served [7] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h2, Q_MARK};
      logic [31:0] r;
      bit err;
      bit done;
      real offset;
      int attempts;
      string outcomes;
      start(1);
      note("refused and served accesses with rst_dsp_n falling 20 to 40 ns after the setup edge");
      for (int kind = 0; kind < 7; kind++) begin
        outcomes = "";
        for (int i = 0; i < OFFSETS; i++) begin
          offset = 20.0 + 20.0 * real'(i) / real'(OFFSETS - 1);
          wake_up($sformatf("%s, offset %0.1f ns", kinds[kind], offset));
          if (kind == 6)
            reg_write(A_QOFFSET, Q_MARK);
          fork
            apb_access(writes[kind], addresses[kind], data[kind], 4'hF, r, err, done);
            begin
              @(posedge vif.apb_psel);
              @(posedge vif.pclk);
              #(offset);
              vif.rst_dsp_n = 0;
              partner_rst_n = 0;
            end
          join
          cycles(DSP_RESET_CYCLES);
          @(negedge vif.clk_dsp);
          vif.rst_dsp_n = 1;
          partner_rst_n = 1;
          coef_sel = 32'h100;
          next_phase = '{-1, -1};
          outcomes = {outcomes, !done ? "-" : err ? "E" : "O"};
          if (!done)
            fail($sformatf("%s with rst_dsp_n falling %0.1f ns after the setup edge: no pready", kinds[kind], offset));
          else if (kind < 5 && !err)
            fail($sformatf("%s in ACTIVE with rst_dsp_n falling %0.1f ns after the setup edge: ended OKAY, PSLVERR expected",
                           kinds[kind], offset));
          else if (err && r !== 32'h0)
            fail($sformatf("%s with rst_dsp_n falling %0.1f ns after the setup edge: PSLVERR with read data %08h, 0 expected",
                           kinds[kind], offset, r));
          else if (!err && !writes[kind] && r !== served[kind])
            fail($sformatf("%s with rst_dsp_n falling %0.1f ns after the setup edge: served with %08h, %08h expected",
                           kinds[kind], offset, r, served[kind]));
          read_until_served(A_STATUS, r, attempts, "STATUS after the reset");
          if ((r & 32'h1F) !== 32'h0)
            fail($sformatf("STATUS %08h after the reset, 0 expected", r));
        end
        note($sformatf("%s by offset from 20 to 40 ns, E for PSLVERR and O for OKAY: %s", kinds[kind], outcomes));
      end
    endtask

    // QOFFSET write during a burst; the model finds the edge that it lands at from the Q samples
    int q_writes = 0;

    task qoffset_live(input logic [9:0] value);
      logic [31:0] r;
      bit err;
      bit done;
      int entry;
      model.q_queue.push_back(int'($signed(value)));
      model.q_deadline.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      entry = q_writes;
      q_writes++;
      apb_access(1, A_QOFFSET, {22'h0, value}, 4'hF, r, err, done);
      if (!done || err)
        fail($sformatf("QOFFSET write of %03h during a burst ended with %s", value, outcome_name(done, err)));
      if (entry - model.q_taken >= 0 && entry - model.q_taken < model.q_deadline.size())
        model.q_deadline[entry - model.q_taken] = edge_no;
    endtask

    // QOFFSET toggled between -0.5 and 0 while the pointer sits at the drop threshold
    task test_qoffset_drop();
      int first_taken;
      start(0);
      load_table(0, 0, 127);
      reg_write(A_CONTROL, 32'h0);
      reg_write(A_QOFFSET, 32'h0);
      pitch_write(24'h063333);
      model.min_start = '{99, 99};
      model.lowest_pointer = 99 * ONE;
      wait_model(edge_no);
      first_taken = model.q_taken;
      q_writes = model.q_taken;
      model.drops = 0;
      wake_up("burst at the drop threshold");
      cycles(200);
      note("QOFFSET between -0.5 and 0, with 0 to 9 cycles after each write");
      for (int i = 0; i < 60; i++) begin
        qoffset_live(10'h200);
        cycles((seed * 7 + i * 3) % 10);
        qoffset_live(10'h000);
        cycles((seed * 5 + i * 7) % 10);
      end
      cycles(100);
      sleep_now("sleep after the QOFFSET writes");
      wait_model(edge_no);
      note($sformatf("%0d QOFFSET writes, %0d placed by the Q samples, %0d drops, lowest valid pointer %0.3f, lowest lane 0 start I %0d Q %0d",
                     model.q_taken - first_taken, model.q_landings, model.drops, real'(model.lowest_pointer) / ONE,
                     model.min_start[0], model.min_start[1]));
      if (model.q_taken - first_taken != 120)
        fail($sformatf("the model took %0d of 120 QOFFSET writes", model.q_taken - first_taken));
      if (model.q_landings < 60)
        fail($sformatf("only %0d QOFFSET writes were placed by the Q samples", model.q_landings));
      if (model.drops < 100)
        fail($sformatf("only %0d strobes dropped, the pointer did not sit at the threshold", model.drops));
      if (model.lowest_pointer < OVERFLOW_LIMIT + ONE / 2)
        fail($sformatf("a valid set used pointer %0.3f, below P + 1/2", real'(model.lowest_pointer) / ONE));
      if (model.min_start[1] != 0)
        fail($sformatf("lane 0 Q reached start %0d, the test must reach window index 0", model.min_start[1]));
      expect_read(A_DROPS, model.drops, 32'hFFFF, "DROPS after the QOFFSET writes");
      reg_write(A_QOFFSET, 32'h0);
    endtask

    // Pointer of wake cycle 6, as the last state words of types 2 and 3 after edge `from` showed it at the port
    function bit pointer_words(longint from, output int pointer, output int count_value);
      pointer = words_pointer;
      count_value = words_count;
      return words_edge > from;
    endfunction

    // Wake raised during DRAIN after a burst held at the drop threshold
    // The sleep request falls at the edge that shows the sleep acknowledge, and the wake request stays high until its own.
    task drain_wake(input bit profile, input bit enable, input int partner, input string what);
      longint from;
      int pointer;
      int count_value;
      int spacing;
      int follows;
      reg_write(A_CONTROL, {30'b0, enable, profile});
      stim.symbol_samples = profile ? 4.0 : 2.0;
      wake_up({what, ", first burst"});
      cycles(200);
      wait_model(edge_no);
      if (model.drops == 0)
        fail($sformatf("%s: no strobe dropped before the sleep", what));
      note($sformatf("%s: pointer %0.3f samples, %0d drops, sleep with a wake raised in DRAIN", what,
                     real'(model.p) / ONE, model.drops));

      // Scripted partner words for the second wake
      spacing = (profile ? 2 : 1) * model.h_now();
      follows = model.pointer_follows;
      drive_pin_valid = 0;
      script_integ = model.integ[23:0] + 24'd1;
      script_trained = 1;
      script_count = 3'd2;
      if (partner != -1) begin
        partner_mode = PIN_SCRIPTED;
        script_pointer = 24'(partner < 0 ? 0 : partner);
      end
      @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 1;
      cycles(4);
      vif.sched_wake_req = 1;
      while (vif.sched_sleep_ack !== 1'b1)
        @(negedge vif.clk_dsp);
      vif.sched_sleep_req = 0;
      from = edge_no;

      // The controller registers the wake alone at the next edge and starts WAKING one edge later
      script_start = edge_no + 2 + (partner == -2 ? 1 : 0);
      wait_ack(1, 1, 40, what);
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 0;
      cycles(100);
      sleep_now(what);
      wait_model(edge_no);
      partner_mode = PIN_MIRROR;
      note($sformatf("%s: second burst from pointer %0.3f samples, lowest valid pointer %0.3f, partner pointer taken %0d",
                     what, real'(model.first_valid_pointer) / ONE, real'(model.lowest_pointer) / ONE,
                     model.pointer_follows - follows));
      if (pointer_words(from, pointer, count_value))
        note($sformatf("%s: pointer words of wake cycle 6 show %0.3f samples, count %0d", what, real'(pointer) / ONE,
                       count_value));
      if (!pointer_words(from, pointer, count_value))
        fail($sformatf("%s: no pointer words of types 2 and 3 in the wake after DRAIN", what));
      else if (pointer < 0 || pointer >= spacing)
        fail($sformatf("%s: the pointer words show %0.3f samples in wake cycle 6, outside [0, %0.3f)", what,
                       real'(pointer) / ONE, real'(spacing) / ONE));
      if (model.first_valid_pointer < 0 || model.first_valid_pointer >= spacing)
        fail($sformatf("%s: the burst starts at pointer %0.3f samples, outside [0, %0.3f)", what,
                       real'(model.first_valid_pointer) / ONE, real'(spacing) / ONE));
      if (model.lowest_pointer < OVERFLOW_LIMIT + ONE / 2)
        fail($sformatf("%s: a valid set used pointer %0.3f, below P + 1/2", what, real'(model.lowest_pointer) / ONE));
      if ((model.pointer_follows - follows) != int'(partner >= 0 && enable))
        fail($sformatf("%s: partner pointer taken %0d times, %0d expected", what, model.pointer_follows - follows,
                       partner >= 0 && enable));
      model.lowest_pointer = 99 * ONE;
    endtask

    task test_drain_wake();
      start(0);
      load_table(0, 0, 127);
      load_table(1, 0, 127);
      pitch_write(24'h063334);
      model.lowest_pointer = 99 * ONE;
      note("wake raised in DRAIN, PARTNER_EN clear");
      drain_wake(0, 0, -1, "9 GBd");
      drain_wake(1, 0, -1, "4.5 GBd");
      note("wake raised in DRAIN with PARTNER_EN set");
      drain_wake(0, 1, -2, "9 GBd, partner words one cycle late");
      drain_wake(0, 1, 0, "9 GBd, partner pointer 0 with the higher key");
      drain_wake(1, 1, 1, "4.5 GBd, partner pointer one LSB with the higher key");
      drain_wake(1, 1, 2 * 24'h063334 - 1, "4.5 GBd, partner pointer one LSB below a spacing");
      expect_read(A_EVENTS, 32'h2, 32'h3, "EVENTS after the bursts at the threshold");
    endtask

    // Assert rst_dsp_n on the design alone, with its partner running on
    task one_sided_reset(input string what);
      note($sformatf("%s: rst_dsp_n on the design alone", what));
      @(negedge vif.clk_dsp);
      vif.rst_dsp_n = 0;
      cycles(DSP_RESET_CYCLES + 4);
      @(negedge vif.clk_dsp);
      vif.rst_dsp_n = 1;
      coef_sel = 32'h100;
      next_phase = '{-1, -1};
      repeat (8) @(negedge vif.pclk);
    endtask

    // Partner for the pair tests: a second instance where a wrapping bench provides one, else the emulated model
    // Wait one cycle first, since a wrapping bench joins at time 0.
    task pair_setup(input bit profile, input string what);
      @(negedge vif.clk_dsp);
      partner_mode = has_pair ? PIN_PAIR : PIN_EMULATED;
      pair_apb = 1;
      note($sformatf("%s: the partner is %s", what, partner_mode == PIN_PAIR ? "a second instance" : "the emulated model"));
      start(1);
      load_table(profile, 0, 127);
      reg_write(A_CONTROL, {30'b0, 1'b1, profile});
      partner.take_tables(model);
      partner.profile_reg = profile;
      partner.partner_en = 1;
    endtask

    // Burst of the pair with the pair checks open
    task pair_burst(input int length, input string what);
      wake_pair(what);
      pair_open(wake_edge);
      cycles(length);
      sleep_pair(what);
      pair_close();
    endtask

    // Two instances joined at the partner bus; the design alone is reset between two bursts, then both wake together
    task test_pair_reset();
      int takes;
      int follows;
      stim.symbol_samples = 4.0 / (1.0 + 10e-6);
      stim.beta = 0.35;
      stim.amplitude = 11.0;
      stim.noise = 1.0;
      stim.build();
      pair_setup(1, "one-sided reset");
      place_stimulus(edge_no + 1, 0.0, 2);
      pair_burst(pair_first, "first pair burst");
      one_sided_reset("between the bursts");
      pair_apb = 0;
      note("tables and CONTROL reloaded in the design alone");
      load_table(1, 0, 127);
      reg_write(A_CONTROL, 32'h3);
      pair_apb = 1;
      wait_model(edge_no);
      takes = model.integrator_takes;
      follows = model.pointer_follows;
      pair_burst(pair_second, "pair burst after the one-sided reset");
      note($sformatf("the design took its partner's integrator %0d times and its pointer %0d times, shift %0.4f samples, count shift %0d",
                     model.integrator_takes - takes, model.pointer_follows - follows, real'(model.last_shift) / ONE,
                     model.last_count_shift));
      if (model.integrator_takes - takes != 1 || model.pointer_follows - follows != 1)
        fail("the reset design did not take its partner's state at the common wake");
      partner_mode = PIN_MIRROR;
    endtask

    // Relock bursts of the pair, with the symbol timing moved to a new phase in each sleep gap
    task test_pair_relock();
      int gap;
      stim.symbol_samples = 2.0 * (1.0 + 16e-6);
      stim.beta = 0.2;
      stim.noise = 1.0;
      stim.build();
      pair_setup(0, "relock bursts");
      for (int burst = 0; burst < relock_bursts; burst++) begin
        pair_burst(relock_length, $sformatf("relock burst %0d", burst));
        gap = 200 + (seed * 131 + burst * 97) % 300;
        stim.tau += stim.symbol_samples * real'((seed * 37 + burst * 53) % 100) / 100.0;
        note($sformatf("sleep gap of %0d cycles, symbol timing moved to tau %0.3f samples", gap, stim.tau));
        cycles(gap);
      end
      partner_mode = PIN_MIRROR;
    endtask

    // Clock control, and ADC words held in place of the stimulus
    bit func_clocks_held = 0;
    bit scan_clock_on = 0;
    bit adc_held = 0;
    logic [95:0] adc_held_i = '0;
    logic [95:0] adc_held_q = '0;

    // Drive the ports at once as well, because on_clk_fall may already have run at this falling edge
    function void hold_adc(input logic [95:0] word_i, input logic [95:0] word_q);
      adc_held = 1;
      adc_held_i = word_i;
      adc_held_q = word_q;
      vif.adc_data_i = word_i;
      vif.adc_data_q = word_q;
    endfunction

    // With zero at every ADC word that a window may take, every output sample is zero, valid or not
    bit quiet_on = 0;
    int quiet_edges = 0;

    function void check_quiet();
      if (!quiet_on)
        return;
      quiet_edges++;
      if (vif.eq_data_i !== '0 || vif.eq_data_q !== '0)
        fail($sformatf("edge %0d: eq_data_i %015h, eq_data_q %015h with eq_valid %03h, but only words shown while asleep were not zero",
                       edge_no, vif.eq_data_i, vif.eq_data_q, vif.eq_valid));
    endfunction

    // APB read clocked by scan_clk
    task scan_read(input logic [11:0] addr, output logic [31:0] data, output bit ok);
      logic ready;
      logic err;
      ok = 0;
      data = '0;
      @(negedge vif.scan_clk);
      vif.apb_psel = 1;
      vif.apb_penable = 0;
      vif.apb_pwrite = 0;
      vif.apb_paddr = addr;
      vif.apb_pstrb = 4'h0;
      @(negedge vif.scan_clk);
      vif.apb_penable = 1;
      for (int waits = 0; waits <= APB_TIMEOUT; waits++) begin
        #(period_scan / 2.0 - APB_SAMPLE_LEAD);
        ready = vif.apb_pready;
        data = vif.apb_prdata;
        err = vif.apb_pslverr;
        @(posedge vif.scan_clk);
        if (ready === 1'b1) begin
          ok = err === 1'b0;
          break;
        end
        @(negedge vif.scan_clk);
      end
      if (ready !== 1'b1)
        fail($sformatf("APB read of %03h under scan_clk hangs for %0d cycles", addr, APB_TIMEOUT));
      @(negedge vif.scan_clk);
      vif.apb_psel = 0;
      vif.apb_penable = 0;
    endtask

    // Regional gates through sleep, then the clk_dsp and pclk logic run from scan_clk
    task test_clocks();
      logic [31:0] r;
      bit ok;
      bit found;
      longint first;
      hold_adc('0, '0);
      start(1);
      load_table(0, 0, 127);
      quiet_on = 1;

      note("burst with the ADC at zero");
      wake_up("first burst");
      cycles(60);
      sleep_now("first sleep");

      // The window gates stay closed from the sleep acknowledge until two edges after the wake request is registered
      note("full-scale words at the ADC while asleep, and a read that opens lane 3");
      hold_adc({16{6'h1F}}, {16{6'h20}});
      cycles(40);
      expect_word(3, 40, coef_table[40], "read while asleep");
      select_macro(-1);
      cycles(40);

      note("wake with the ADC at zero from the edge that registers the request");
      @(negedge vif.clk_dsp);
      hold_adc('0, '0);
      vif.sched_wake_req = 1;
      wait_ack(1, 1, 40, "second burst");
      @(negedge vif.clk_dsp);
      vif.sched_wake_req = 0;
      wait_ack(1, 0, 8, "second burst");
      cycles(60);
      sleep_now("second sleep");
      wait_model(edge_no);
      note($sformatf("eq_data_i and eq_data_q checked at %0d edges", quiet_edges));
      if (quiet_edges < 300)
        fail($sformatf("eq_data checked at only %0d edges", quiet_edges));

      note("PITCH 1.65, so that the pointer moves half a sample at every edge while asleep");
      pitch_write(24'h069999);
      cycles(20);

      note("clk_dsp and pclk stopped; scan_mode high, scan_en low, scan_clk running");
      @(negedge vif.clk_dsp);
      func_clocks_held = 1;
      #(2.0 * period_apb);
      if (vif.clk_dsp !== 1'b0 || vif.pclk !== 1'b0)
        fail("clk_dsp and pclk did not stop low");
      // Keep scan_en low, because in the final netlist it turns every flop into a shift stage
      vif.scan_mode = 1;
      vif.scan_en = 0;
      scan_clock_on = 1;
      first = edge_no;
      repeat (100) @(negedge vif.scan_clk);

      note("APB reads under scan_clk");
      scan_read(A_ID, r, ok);
      if (!ok || r !== 32'h54520001)
        fail($sformatf("ID under scan_clk: read %08h, ok %0d", r, ok));
      scan_read(A_POINTER, r, ok);
      repeat (LAG + 4) @(negedge vif.scan_clk);
      found = 0;
      for (int i = 0; i < RING; i++)
        if (r[23:0] == model.p_ring[i][23:0])
          found = 1;
      if (!ok || !found || r[31:24] != 8'h0)
        fail($sformatf("POINTER under scan_clk: read %08h, ok %0d, no pointer of the last %0d edges", r, ok, RING));
      note($sformatf("%0d scan_clk edges, the model compared up to edge %0d, POINTER read %06h", edge_no - first,
                     model_edge - first, r[23:0]));
      if (model_edge - first < 100)
        fail($sformatf("the model followed only %0d scan_clk edges", model_edge - first));

      note("back to clk_dsp and pclk");
      @(negedge vif.scan_clk);
      scan_clock_on = 0;
      #(2.0 * period_scan);
      vif.scan_mode = 0;
      func_clocks_held = 0;
      cycles(100);
      expect_pointer("POINTER after scan mode");
      note("burst after scan mode");
      wake_up("third burst");
      cycles(60);
      sleep_now("third sleep");
    endtask

    // Read the run's plusargs
    function void configure();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("coef=%s", coef_file));
      void'($value$plusargs("ppm=%f", rate_ppm));
      void'($value$plusargs("phase=%f", relock_phase));
      void'($value$plusargs("preset=%d", preset));
      void'($value$plusargs("period_ns=%f", period_dsp));
      if ($test$plusargs("pair_full")) begin
        pair_first = 6000;
        pair_second = 8000;
        relock_bursts = 8;
        relock_length = 6000;
      end
      model = new("dut");
      partner = new("partner");
      stim = new(seed);
    endfunction

    task run();
      if (!read_table(coef_file))
        return;
      note($sformatf("test %s, seed %0d, clk_dsp %0.4f ns, %0d taps, %0d filter stages", test_name, seed, period_dsp, TAPS,
                     FILTER_STAGES));
      run_test();
      cycles(LAG + 4);
      foreach (watches[i])
        watches[i].close(this);
      if (errors == 0 && model.problems == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failures in test %s", errors, test_name);
    endtask

    // Read 256 words of hex digits, one a line, in address order
    // A comment must give the tap count, so that a table of the other level fails here and not in the filter compare.
    function bit read_table(string path);
      int fd;
      int words;
      int got;
      int taps;
      int first;
      string line;
      logic [63:0] value;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("BENCH FAIL: coefficient table %s not found", path);
        return 0;
      end
      words = 0;
      taps = 0;
      while (!$feof(fd)) begin
        line = "";
        got = $fgets(line, fd);
        if (got == 0 || line.len() == 0 || line == "\n")
          continue;
        if (line.substr(0, 1) == "//") begin
          for (int i = 1; i + 5 < line.len(); i++)
            if (line.substr(i, i + 5) == " taps,") begin
              first = i;
              while (first > 0 && line[first - 1] >= "0" && line[first - 1] <= "9")
                first--;
              taps = line.substr(first, i - 1).atoi();
            end
          continue;
        end
        if (words >= 256 || $sscanf(line, "%h", value) != 1) begin
          $display("BENCH FAIL: coefficient table %s: cannot read line '%s'", path, line);
          $fclose(fd);
          return 0;
        end
        if ((value & ~WORD_MASK) != 0) begin
          $display("BENCH FAIL: coefficient table %s: word %0d is %0h, wider than %0d bits", path, words, value, WORD_BITS);
          $fclose(fd);
          return 0;
        end
        coef_table[words] = value;
        words++;
      end
      $fclose(fd);
      if (taps != TAPS) begin
        $display("BENCH FAIL: coefficient table %s is for %0d taps, the bench is at %0d", path, taps, TAPS);
        return 0;
      end
      if (words != 256) begin
        $display("BENCH FAIL: coefficient table %s holds %0d words, 256 expected", path, words);
        return 0;
      end
      note($sformatf("coefficient table %s read, %0d taps", path, taps));
      return 1;
    endfunction

    // Put the bench back to its defaults ahead of each test of a list
    function void prepare();
      partner_mode = PIN_MIRROR;
      drive_pin_valid = 0;
      drive_pin_error = '0;
      partner_wake = 0;
      partner_sleep = 0;
      pair_apb = 0;
      script_start = -100;
      meter_on = 0;
      partner_meter_on = 0;
      count_valid = 0;
      quiet_on = 0;
      adc_held = 0;
      staged_valid = 0;
      coef_sel = 32'h100;
      next_phase = '{-1, -1};
      stim.symbol_samples = 2.0;
      stim.tau = 0.0;
      stim.amplitude = 15.8;
      stim.beta = 0.2;
      stim.noise = 0.0;
      stim.build();
      model.wake_may_wait = 0;
      model.table_follows = 0;
      model.profile_follows = 0;
    endfunction

    // Run each test of a comma-separated list in turn
    task run_test();
      string names [$];
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      foreach (names[i]) begin
        if (i > 0) begin
          note($sformatf("next test: %s", names[i]));
          prepare();
        end
        case (names[i])
          "workload": test_workload();
          "relock9": relock(0, rate_ppm < 0.0 ? 40.0 : rate_ppm, relock_phase, 6000, preset);
          "relock45": relock(1, rate_ppm < 0.0 ? 20.0 : rate_ppm, relock_phase, 6000, preset);
          "wake": test_wake();
          "loads": test_loads();
          "backlog": test_backlog();
          "partner": test_partner();
          "sleepskip": test_sleepskip();
          "resets": test_resets();
          "resetsweep": test_resetsweep();
          "clocks": test_clocks();
          "refusedreset": test_refused_reset();
          "qoffsetdrop": test_qoffset_drop();
          "drainwake": test_drain_wake();
          "pairreset": test_pair_reset();
          "pairrelock": test_pair_relock();
          default: fail($sformatf("unknown test %s", names[i]));
        endcase
      end
    endtask

  endclass

endpackage
