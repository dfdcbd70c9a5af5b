// Timing loop filter

module tr_loop_filter #(
  parameter logic [7:0] PITCH_TOP = 8'h06
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] error,
  input  logic        error_valid,
  input  logic [15:0] pointer,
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
  output logic [15:0] partner_pointer,
  output logic        partner_valid,
  output logic [15:0] own_delayed
);

  localparam logic [31:0] INTEGRATOR_RESET = 32'h0666_6666;
  localparam logic [31:0] INTEGRATOR_LOW = 32'd104018740;
  localparam logic [31:0] INTEGRATOR_HIGH = 32'd110729625;
  localparam logic signed [21:0] STEP_LIMIT = 22'sd32767;

  logic               own_valid;
  logic signed [17:0] sum;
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

  // X partner registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_out_error <= '0;
      partner_out_valid <= 1'b0;
      partner_pointer <= '0;
      partner_valid <= 1'b0;
      own_delayed <= '0;
      own_valid <= 1'b0;
    end else begin
      partner_out_error <= error_valid ? error : pointer;
      partner_out_valid <= error_valid;
      partner_pointer <= partner_in_error;
      partner_valid <= partner_in_valid;
      own_delayed <= partner_out_error;
      own_valid <= partner_out_valid;
    end
  end

  // L1 own error twice, partner error once, shifted by the gains with 16 u on the proportional path
  assign sum = 18'(signed'(own_delayed)) * 18'sd2 + ((partner_enable && partner_valid) ? 18'(signed'(partner_pointer)) : 18'sd0);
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

  // Output the pitch below its fixed top byte
  // The clamps hold the pitch between 0x063333 and 0x069999, so its top byte is the parameter PITCH_TOP and only the low 16 bits travel.
  assign pitch_low = integrator[23:8];

endmodule
