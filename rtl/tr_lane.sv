// Interpolator lane

module tr_lane #(
  parameter int LANE = 0,
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          address_i,
  input  logic [7:0]          address_q,
  input  logic                valid_in,
  input  logic [6*TAPS-1:0]   taps_i,
  input  logic [6*TAPS-1:0]   taps_q,
  input  logic [19:0]         coef_load_enable,
  input  logic                coef_load_write,
  input  logic [7:0]          coef_load_address,
  input  logic [8*TAPS-1:0]   coef_load_data,
  output logic [8*TAPS-1:0]   read_data_i,
  output logic [8*TAPS-1:0]   read_data_q,
  output logic [5:0]          sample_i,
  output logic [5:0]          sample_q,
  output logic                valid_out
);

  logic valid_i;
  logic valid_q;

  tr_lane_filter #(
    .TAPS (TAPS)
  ) u_filter_i (
    .clk          (clk),
    .rst_n        (rst_n),
    .address_in   (address_i),
    .valid_in     (valid_in),
    .taps_in      (taps_i),
    .load_enable  (coef_load_enable[LANE]),
    .load_write   (coef_load_write),
    .load_address (coef_load_address),
    .load_data    (coef_load_data),
    .read_data    (read_data_i),
    .sample_out   (sample_i),
    .valid_out    (valid_i)
  );

  tr_lane_filter #(
    .TAPS (TAPS)
  ) u_filter_q (
    .clk          (clk),
    .rst_n        (rst_n),
    .address_in   (address_q),
    .valid_in     (valid_in),
    .taps_in      (taps_q),
    .load_enable  (coef_load_enable[LANE + 10]),
    .load_write   (coef_load_write),
    .load_address (coef_load_address),
    .load_data    (coef_load_data),
    .read_data    (read_data_q),
    .sample_out   (sample_q),
    .valid_out    (valid_q)
  );

  // Both filters carry the same valid flag
  assign valid_out = valid_i & valid_q;

endmodule
