// Timing error detector

module tr_ted (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [9:0][5:0] sample_i,
  input  logic [9:0][5:0] sample_q,
  input  logic [9:0]      sample_valid,
  input  logic [2:0]      set_count,
  input  logic            set_profile,
  output logic [15:0]     error,
  output logic            error_valid
);

  localparam int SET_DELAY = 5;
  localparam int PAIRS = 5;

  logic [SET_DELAY-1:0][2:0] count_delay;
  logic [SET_DELAY-1:0]      profile_delay;
  logic [PAIRS-1:0][2:0]     pair_count;
  logic [9:0][5:0]           masked_i;
  logic [9:0][5:0]           masked_q;
  logic [PAIRS-1:0][12:0]    pair_power;
  logic [9:0][11:0]          lane_power;
  logic [9:0][11:0]          power;
  logic [PAIRS-1:0]          negative;
  logic [PAIRS-1:0]          pair_outer;
  logic [PAIRS-1:0]          pair_inner;
  logic [PAIRS-1:0]          pair_negative;
  logic [PAIRS-1:0][13:0]    term;
  logic [PAIRS-1:0]          outer;
  logic [PAIRS-1:0]          inner;
  logic                      power_valid;
  logic [15:0]               operand_outer [6];
  logic [15:0]               operand_inner [6];
  logic [15:0]               sum_outer;
  logic [15:0]               sum_inner;
  logic [15:0]               total_outer;
  logic [15:0]               total_inner;
  logic                      total_valid;
  logic [23:0]               weighted;
  logic [18:0]               shifted;

  function automatic logic [2:0] modulo5(input logic [3:0] value);
    logic [3:0] rest;
    rest = value;
    if (rest >= 4'd10) begin
      rest = rest - 4'd10;
    end
    if (rest >= 4'd5) begin
      rest = rest - 4'd5;
    end
    return rest[2:0];
  endfunction

  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [47:0] compress_wide(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // Sum six operands through three carry-save levels and one adder
  function automatic logic [15:0] reduce(input logic [15:0] operand [6]);
    logic [15:0] level1 [4];
    logic [15:0] level2 [3];
    logic [15:0] level3 [2];
    {level1[0], level1[1]} = compress(operand[0], operand[1], operand[2]);
    {level1[2], level1[3]} = compress(operand[3], operand[4], operand[5]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    return level3[0] + level3[1];
  endfunction

  // Delay count and profile to the M2 outputs
  always_ff @(posedge clk) begin
    count_delay[0] <= set_count;
    profile_delay[0] <= set_profile;
    for (int i = 1; i < SET_DELAY; i++) begin
      count_delay[i] <= count_delay[i-1];
      profile_delay[i] <= profile_delay[i-1];
    end
  end

  // Count the strobes of lane pairs k and k + 5
  // Both lanes of a pair have the same count at 9 GBd, and only the even one can be valid at 4.5 GBd.
  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      if (!profile_delay[SET_DELAY-1]) begin
        pair_count[j] = modulo5(4'(count_delay[SET_DELAY-1]) + 4'(j));
      end else if (j % 2 == 0) begin
        pair_count[j] = modulo5(4'(count_delay[SET_DELAY-1]) + 4'(j / 2));
      end else begin
        pair_count[j] = modulo5(4'(count_delay[SET_DELAY-1]) + 4'((j + 5) / 2));
      end
      pair_outer[j] = pair_count[j] == 3'd1 || pair_count[j] == 3'd4;
      pair_inner[j] = pair_count[j] == 3'd2 || pair_count[j] == 3'd3;
      pair_negative[j] = pair_count[j] == 3'd1 || pair_count[j] == 3'd2;
    end
  end

  // Square each lane's samples, idle lanes zeroed
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      masked_i[k] = sample_valid[k] ? sample_i[k] : 6'd0;
      masked_q[k] = sample_valid[k] ? sample_q[k] : 6'd0;
      lane_power[k] = 12'(signed'(masked_i[k]) * signed'(masked_i[k])) + 12'(signed'(masked_q[k]) * signed'(masked_q[k]));
    end
  end

  // T1 lane power and pair weights
  // The pair sums wait for the second stage, since the lane outputs arrive from across the band.
  always_ff @(posedge clk) begin
    power <= lane_power;
    outer <= pair_outer;
    inner <= pair_inner;
    negative <= pair_negative;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= |sample_valid;
    end
  end

  // Add each pair, negated as inverse plus one
  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      pair_power[j] = 13'(power[j]) + 13'(power[j+5]);
      term[j] = negative[j] ? ~{1'b0, pair_power[j]} : {1'b0, pair_power[j]};
    end
  end

  // Sum each weight group in carry-save form
  // The five pair counts are 0 to 4 in some order, so each group negates exactly one pair and takes one carry-in to complete its two's complement.
  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      operand_outer[j] = outer[j] ? 16'(signed'(term[j])) : 16'h0000;
      operand_inner[j] = inner[j] ? 16'(signed'(term[j])) : 16'h0000;
    end
    operand_outer[PAIRS] = 16'd1;
    operand_inner[PAIRS] = 16'd1;
    sum_outer = reduce(operand_outer);
    sum_inner = reduce(operand_inner);
  end

  // T2 group sums
  always_ff @(posedge clk) begin
    total_outer <= sum_outer;
    total_inner <= sum_inner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= power_valid;
    end
  end

  // Weight, scale and saturate
  // Form 61 O + 38 I as 64 O - 4 O + O + 32 I + 4 I + 2 I, with -4 O as its inverse plus one.
  // The one goes into the free low bit of a carry word.
  always_comb begin
    logic [23:0] outer_wide;
    logic [23:0] inner_wide;
    logic [23:0] level1 [4];
    logic [23:0] level2 [3];
    logic [23:0] level3 [2];
    outer_wide = 24'(signed'(total_outer));
    inner_wide = 24'(signed'(total_inner));
    {level1[0], level1[1]} = compress_wide(outer_wide << 6, ~(outer_wide << 2), outer_wide);
    {level1[2], level1[3]} = compress_wide(inner_wide << 5, inner_wide << 2, inner_wide << 1);
    level1[1][0] = 1'b1;
    {level2[0], level2[1]} = compress_wide(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    {level3[0], level3[1]} = compress_wide(level2[0], level2[1], level2[2]);
    weighted = level3[0] + level3[1];
  end

  assign shifted = 19'(signed'(weighted) >>> 5);

  // T3 cycle error
  always_ff @(posedge clk) begin
    if (shifted[18:15] == 4'b0000 || shifted[18:15] == 4'b1111) begin
      error <= shifted[15:0];
    end else if (shifted[18]) begin
      error <= 16'h8000;
    end else begin
      error <= 16'h7FFF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= total_valid;
    end
  end

endmodule
