// Clock gate and macro models

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Latch the enables while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  // Pass no edge on an unknown enable
  // A rise to X counts as a posedge for the flops behind the gate, so an unreset enable would otherwise clock them.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule

module ICGx2_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Latch the enables while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  // Pass no edge on an unknown enable
  // A rise to X counts as a posedge for the flops behind the gate, so an unreset enable would otherwise clock them.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule

module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Latch the enables while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  // Pass no edge on an unknown enable
  // A rise to X counts as a posedge for the flops behind the gate, so an unreset enable would otherwise clock them.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] memory [0:255];

  // Read before write, one port
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end

endmodule

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];

  // Read before write, one port
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end

endmodule
