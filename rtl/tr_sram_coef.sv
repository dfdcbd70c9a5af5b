// Coefficient SRAM

module tr_sram_coef #(
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                enable,
  input  logic                write,
  input  logic [7:0]          address,
  input  logic [8*TAPS-1:0]   write_data,
  output logic [8*TAPS-1:0]   read_data
);

  // Pick the macro that holds one word of coefficients
  if (TAPS <= 4) begin : g_macro
    logic [31:0] macro_write_data;
    logic [31:0] macro_read_data;

    assign macro_write_data = 32'(write_data);
    assign read_data = macro_read_data[8*TAPS-1:0];

    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (macro_write_data),
      .rd_out  (macro_read_data)
    );
  end else begin : g_macro
    logic [63:0] macro_write_data;
    logic [63:0] macro_read_data;

    assign macro_write_data = 64'(write_data);
    assign read_data = macro_read_data[8*TAPS-1:0];

    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (macro_write_data),
      .rd_out  (macro_read_data)
    );
  end

endmodule
