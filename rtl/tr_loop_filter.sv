// Timing loop filter

module tr_loop_filter #(
  parameter logic [7:0] PITCH_TOP = 8'h06
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] error,
  input  logic        error_valid,
  input  logic [23:0] pointer,
  input  logic [2:0]  count,
  input  logic        waking,
  input  logic [3:0]  wake_cycle,
  input  logic [15:0] partner_in_error,
  input  logic        partner_in_valid,
  input  logic        partner_enable,
  input  logic        profile,
  input  logic [1:0][4:0] gain_proportional,
  input  logic [1:0][4:0] gain_integral,
  input  logic        pitch_load,
  input  logic [23:0] pitch_value,
  output logic [15:0] partner_out_error,
  output logic        partner_out_valid,
  output logic [15:0] step,
  output logic [15:0] pitch_low,
  output logic [20:0] shift,
  output logic [2:0]  count_shift
);

  localparam logic [31:0] INTEGRATOR_RESET = 32'h0666_6666;
  localparam logic [31:0] INTEGRATOR_LOW = 32'd104018740;
  localparam logic [31:0] INTEGRATOR_HIGH = 32'd110729625;
  localparam logic signed [21:0] STEP_LIMIT = 22'sd32767;

  // State words and the wake cycles that send and take them
  localparam logic [1:0] WORD_PITCH_HIGH = 2'd0;
  localparam logic [1:0] WORD_PITCH_LOW = 2'd1;
  localparam logic [1:0] WORD_POINTER_HIGH = 2'd2;
  localparam logic [1:0] WORD_POINTER_LOW = 2'd3;
  localparam logic [3:0] SEND_PITCH_LOW = 4'd1;
  localparam logic [3:0] TAKE_PITCH = 4'd3;
  localparam logic [3:0] SEND_POINTER_HIGH = 4'd6;
  localparam logic [3:0] SEND_POINTER_LOW = 4'd7;
  localparam logic [3:0] TAKE_POINTER = 4'd9;

  logic [15:0]        own_delayed;
  logic               own_valid;
  logic [15:0]        partner_word;
  logic               partner_valid;
  logic [15:0]        partner_earlier;
  logic               partner_earlier_valid;
  logic [15:0]        state_word;
  logic               trained;
  logic [23:0]        snapshot_pointer;
  logic [2:0]         snapshot_count;
  logic               pitch_pair;
  logic               pointer_pair;
  logic [23:0]        partner_integrator;
  logic               partner_trained;
  logic               take_pitch;
  logic               follow;
  logic               follow_tie;
  logic [23:0]        partner_snapshot;
  logic [2:0]         partner_count;
  logic               take_pointer;
  logic               paired;
  logic [24:0]        spacing;
  logic signed [24:0] pointer_difference;
  logic signed [24:0] pointer_back;
  logic [2:0]         count_difference;
  logic signed [24:0] shift_next;
  logic [2:0]         count_shift_next;
  logic signed [17:0] sum;
  logic signed [17:0] pair_sum;
  logic [4:0]         shift_proportional;
  logic [4:0]         shift_integral;
  logic signed [21:0] proportional;
  logic signed [17:0] integral;
  logic               proportional_valid;
  logic               integral_valid;
  logic [24:0]        integral_extended;
  logic [23:0]        integrator_sum;
  logic               above_high;
  logic               below_low;
  logic [31:0]        pitch_requested;
  logic [23:0]        pitch_loaded;
  logic [23:0]        integrator;

  // Pick the state word
  always_comb begin
    state_word = {WORD_PITCH_HIGH, integrator[23:10]};
    if (waking && wake_cycle == SEND_PITCH_LOW) begin
      state_word = {WORD_PITCH_LOW, integrator[9:0], trained, 3'b000};
    end else if (waking && wake_cycle == SEND_POINTER_HIGH) begin
      state_word = {WORD_POINTER_HIGH, pointer[23:10]};
    end else if (waking && wake_cycle == SEND_POINTER_LOW) begin
      state_word = {WORD_POINTER_LOW, snapshot_pointer[9:0], snapshot_count, 1'b0};
    end
  end

  // X partner registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_out_error <= '0;
      partner_out_valid <= 1'b0;
      partner_word <= '0;
      partner_valid <= 1'b0;
      partner_earlier <= '0;
      partner_earlier_valid <= 1'b0;
      own_delayed <= '0;
      own_valid <= 1'b0;
    end else begin
      partner_out_error <= error_valid ? error : state_word;
      partner_out_valid <= error_valid;
      partner_word <= partner_in_error;
      partner_valid <= partner_in_valid;
      partner_earlier <= partner_word;
      partner_earlier_valid <= partner_valid;
      own_delayed <= partner_out_error;
      own_valid <= partner_out_valid;
    end
  end

  // Hold the own pointer and count sent in the pointer words
  always_ff @(posedge clk) begin
    if (waking && wake_cycle == SEND_POINTER_HIGH) begin
      snapshot_pointer <= pointer;
      snapshot_count <= count;
    end
  end

  // Check that the partner sent its words in the same wake cycles
  assign pitch_pair = partner_enable && waking && wake_cycle == TAKE_PITCH && !partner_valid && !partner_earlier_valid
    && partner_earlier[15:14] == WORD_PITCH_HIGH && partner_word[15:14] == WORD_PITCH_LOW;
  assign pointer_pair = partner_enable && waking && wake_cycle == TAKE_POINTER && !partner_valid && !partner_earlier_valid
    && partner_earlier[15:14] == WORD_POINTER_HIGH && partner_word[15:14] == WORD_POINTER_LOW;

  // Take the partner's pitch if its key is higher
  // The key is the trained flag, then the integrator, so a freshly reset instance follows a partner that has run a burst.
  assign partner_integrator = {partner_earlier[13:0], partner_word[13:4]};
  assign partner_trained = partner_word[3];
  assign take_pitch = pitch_pair && {partner_trained, partner_integrator} > {trained, integrator};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow <= 1'b0;
      follow_tie <= 1'b0;
    end else if (waking && wake_cycle == TAKE_PITCH) begin
      follow <= take_pitch;
      follow_tie <= pitch_pair && {partner_trained, partner_integrator} == {trained, integrator};
    end
  end

  // Measure the partner's strobe train against the own one
  // Both pointers lie in [0, s), so taking one spacing off a positive difference leaves the shift in (-s, 0], where c_7 stays negative.
  assign partner_snapshot = {partner_earlier[13:0], partner_word[13:4]};
  assign partner_count = partner_word[3:1];
  assign take_pointer = pointer_pair && (follow || (follow_tie && {partner_snapshot, partner_count} > {snapshot_pointer, snapshot_count}));
  assign spacing = profile ? {PITCH_TOP, integrator[23:8], 1'b0} : {1'b0, PITCH_TOP, integrator[23:8]};
  assign pointer_difference = 25'(signed'(partner_snapshot)) - 25'(signed'(snapshot_pointer));
  assign pointer_back = 25'(signed'(partner_snapshot)) - 25'(signed'(snapshot_pointer)) - signed'(spacing);
  assign count_difference = (partner_count >= snapshot_count) ? partner_count - snapshot_count : partner_count + 3'd5 - snapshot_count;

  always_comb begin
    shift_next = pointer_difference;
    count_shift_next = count_difference;
    if (pointer_difference > 0) begin
      shift_next = pointer_back;
      count_shift_next = (count_difference == 3'd0) ? 3'd4 : count_difference - 3'd1;
    end
  end

  // Hand the shift to the NCO for one step
  always_ff @(posedge clk) begin
    if (!rst_n || !take_pointer) begin
      shift <= '0;
      count_shift <= '0;
    end else begin
      shift <= 21'(shift_next);
      count_shift <= count_shift_next;
    end
  end

  // Note a burst whose wake completed the exchange
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paired <= 1'b0;
    end else if (waking && wake_cycle == TAKE_POINTER) begin
      paired <= pointer_pair;
    end
  end

  // L1 sum, shifted by the gains with 16 u on the proportional path
  // Each branch gives about 3 e where both errors are alike, the loop gain that the reset gains are set for. A paired
  // burst weighs both errors equally, so both instances make the same update and keep one state. Otherwise the own
  // error counts twice the partner's, so that the phase difference of two instances that woke apart decays.
  assign pair_sum = 18'(signed'(own_delayed)) + 18'(signed'(partner_word));
  always_comb begin
    if (!partner_enable || !partner_valid) begin
      sum = 18'(signed'(own_delayed)) * 18'sd3;
    end else if (paired) begin
      sum = pair_sum + (pair_sum >>> 1);
    end else begin
      sum = 18'(signed'(own_delayed)) * 18'sd2 + 18'(signed'(partner_word));
    end
  end
  assign shift_proportional = gain_proportional[profile];
  assign shift_integral = gain_integral[profile];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proportional <= '0;
      integral <= '0;
      proportional_valid <= 1'b0;
      integral_valid <= 1'b0;
    end else begin
      proportional <= (22'(sum) <<< 4) >>> shift_proportional;
      integral <= sum >>> shift_integral;
      proportional_valid <= own_valid && shift_proportional != 5'd0;
      integral_valid <= own_valid && shift_integral != 5'd0;
    end
  end

  // L2 proportional step, saturated to 1/8 sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (!proportional_valid) begin
      step <= '0;
    end else if (proportional > STEP_LIMIT) begin
      step <= 16'(STEP_LIMIT);
    end else if (proportional < -STEP_LIMIT) begin
      step <= 16'(-STEP_LIMIT);
    end else begin
      step <= proportional[15:0];
    end
  end

  // Keep only the low 24 integrator bits
  // Every integrator value from 1.55 to 1.65, and every sum with one update, has 8'h06 in bits 31:24, so the adder and the limit tests work on 24 bits.
  assign integral_extended = 25'(integral);
  assign integrator_sum = integrator + integral_extended[23:0];
  assign above_high = signed'({1'b0, integrator} + integral_extended - {1'b0, INTEGRATOR_HIGH[23:0]} - 25'd1) >= 0;
  assign below_low = signed'({1'b0, integrator} + integral_extended - {1'b0, INTEGRATOR_LOW[23:0]}) < 0;

  // Clamp a PITCH write to the same range
  // The NCO picks its strobes from lane 8 up and the adder above keeps 24 bits, and both hold only while h stays in range.
  assign pitch_requested = {pitch_value, 8'h00};

  always_comb begin
    if (pitch_requested > INTEGRATOR_HIGH) begin
      pitch_loaded = INTEGRATOR_HIGH[23:0];
    end else if (pitch_requested < INTEGRATOR_LOW) begin
      pitch_loaded = INTEGRATOR_LOW[23:0];
    end else begin
      pitch_loaded = pitch_requested[23:0];
    end
  end

  // L2 integrator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integrator <= INTEGRATOR_RESET[23:0];
    end else if (pitch_load) begin
      integrator <= pitch_loaded;
    end else if (take_pitch) begin
      integrator <= partner_integrator;
    end else if (integral_valid) begin
      if (above_high) begin
        integrator <= INTEGRATOR_HIGH[23:0];
      end else if (below_low) begin
        integrator <= INTEGRATOR_LOW[23:0];
      end else begin
        integrator <= integrator_sum;
      end
    end
  end

  // Mark an instance whose loop has taken an own error since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trained <= 1'b0;
    end else if (take_pitch) begin
      trained <= partner_trained;
    end else if (own_valid) begin
      trained <= 1'b1;
    end
  end

  // Output the pitch below its fixed top byte
  // The clamps hold the pitch between 0x063333 and 0x069999, so its top byte is the parameter PITCH_TOP and only the low 16 bits travel.
  assign pitch_low = integrator[23:8];

endmodule
