// Lane phase generator

module tr_phase_gen #(
  parameter int TAPS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [9:0][15:0] lane_position,
  input  logic [9:0]       lane_strobe,
  input  logic [2:0]       strobe_count,
  input  logic             profile,
  input  logic [9:0]       q_offset,
  output logic [9:0][7:0]  address_i,
  output logic [9:0][7:0]  address_q,
  output logic [9:0][4:0]  start_i,
  output logic [9:0][4:0]  start_q,
  output logic [9:0]       lane_valid,
  output logic [2:0]       set_count,
  output logic             set_profile
);

  localparam int HALF = (TAPS + 1) / 2;
  localparam int START_OFFSET = 17 - HALF;

  logic [9:0][15:0] candidate;
  logic [9:0][15:0] position_i;
  logic [9:0][15:0] position_q;
  logic signed [7:0] whole_i [10];
  logic signed [7:0] whole_q [10];

  // Smallest and largest start of lane k
  function automatic int first_start(input int lane);
    return (155 * lane) / 100;
  endfunction

  function automatic int last_start(input int lane);
    int value;
    value = START_OFFSET + (330 * (lane + 2) + 125) / 200;
    if (value > 33 - HALF) begin
      value = 33 - HALF;
    end
    if (value > 48 - TAPS) begin
      value = 48 - TAPS;
    end
    return value;
  endfunction

  function automatic logic [4:0] clamp_start(input logic signed [7:0] start, input int lane);
    logic [4:0] result;
    logic signed [7:0] lowest;
    logic signed [7:0] highest;
    lowest = 8'(first_start(lane));
    highest = 8'(last_start(lane));
    if (start < lowest) begin
      result = 5'(first_start(lane));
    end else if (start > highest) begin
      result = 5'(last_start(lane));
    end else begin
      result = start[4:0];
    end
    return result;
  endfunction

  // Register the strobe set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_strobe;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 10; k++) begin
      candidate[k] <= lane_position[k];
    end
    set_count <= strobe_count;
    set_profile <= profile;
  end

  // Move the positions to the start of W1, then offset the Q strobes
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      position_i[k] = {candidate[k][15:14] + 2'b01, candidate[k][13:0]};
      position_q[k] = position_i[k] + {{6{q_offset[9]}}, q_offset};
    end
  end

  // Derive addresses and window starts
  always_comb begin
    for (int k = 0; k < 10; k++) begin
      address_i[k] = {set_profile, position_i[k][9:3]};
      address_q[k] = {set_profile, position_q[k][9:3]};
      whole_i[k] = 8'(signed'(position_i[k][15:10]));
      whole_q[k] = 8'(signed'(position_q[k][15:10]));
      start_i[k] = clamp_start(whole_i[k] + 8'(START_OFFSET), k);
      start_q[k] = clamp_start(whole_q[k] + 8'(START_OFFSET), k);
    end
  end

endmodule
