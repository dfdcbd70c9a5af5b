// Equalizer output registers

module tr_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [9:0][5:0]  sample_i,
  input  logic [9:0][5:0]  sample_q,
  input  logic [9:0]       sample_valid,
  output logic [59:0]      eq_data_i,
  output logic [59:0]      eq_data_q,
  output logic [9:0]       eq_valid
);

  always_ff @(posedge clk) begin
    eq_data_i <= sample_i;
    eq_data_q <= sample_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= '0;
    end else begin
      eq_valid <= sample_valid;
    end
  end

endmodule
