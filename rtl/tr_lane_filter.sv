// Interpolator lane filter

module tr_lane_filter #(
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          address_in,
  input  logic                valid_in,
  input  logic [6*TAPS-1:0]   taps_in,
  input  logic                load_enable,
  input  logic                load_write,
  input  logic [7:0]          load_address,
  input  logic [8*TAPS-1:0]   load_data,
  output logic [8*TAPS-1:0]   read_data,
  output logic [5:0]          sample_out,
  output logic                valid_out
);

  localparam int PRODUCT_WIDTH = 14;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(TAPS);

  logic [7:0]                          address_p2;
  logic                                valid_p2;
  logic                                valid_ws;
  logic                                valid_r;
  logic                                valid_m1;
  logic                                valid_m2;
  logic                                macro_enable;
  logic                                macro_write;
  logic [7:0]                          macro_address;
  logic [8*TAPS-1:0]                   coef_r;
  logic [6*TAPS-1:0]                   taps_s;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]  product;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0]  product_m1;
  logic signed [SUM_WIDTH-1:0]         sum;
  logic signed [SUM_WIDTH-7:0]         rounded;
  logic [5:0]                          sample_m2;

  // Address register beside the macro
  always_ff @(posedge clk) begin
    address_p2 <= address_in;
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p2 <= 1'b0;
      valid_ws <= 1'b0;
      valid_r <= 1'b0;
      valid_m1 <= 1'b0;
      valid_m2 <= 1'b0;
    end else begin
      valid_p2 <= valid_in;
      valid_ws <= valid_p2;
      valid_r <= valid_ws;
      valid_m1 <= valid_r;
      valid_m2 <= valid_m1;
    end
  end

  // Hand the macro to the loader while it holds it
  assign macro_enable = rst_n & (load_enable | valid_p2);
  assign macro_write = rst_n & load_enable & load_write;
  assign macro_address = load_enable ? load_address : address_p2;

  tr_sram_coef #(
    .TAPS (TAPS)
  ) u_sram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (load_data),
    .read_data  (read_data)
  );

  // Coefficient and tap registers
  always_ff @(posedge clk) begin
    coef_r <= read_data;
    taps_s <= taps_in;
  end

  // Multiply each tap by its coefficient in radix-4 Booth digits, the first one with the rounding constant
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      logic signed [9:0] coef;
      logic [6:0] tap;
      coef = 10'($signed(coef_r[8*i +: 8]));
      tap = {taps_s[6*i +: 6], 1'b0};
      product[i] = '0;
      if (i == 0) begin
        product[i] = PRODUCT_WIDTH'(32);
      end
      for (int j = 0; j < 3; j++) begin
        logic negative;
        logic single;
        logic double;
        logic signed [9:0] partial;
        negative = tap[2*j + 2];
        single = tap[2*j + 1] ^ tap[2*j];
        double = ~single & (tap[2*j + 2] ^ tap[2*j + 1]);
        partial = ({10{single}} & coef) | ({10{double}} & (coef <<< 1));
        partial = partial ^ {10{negative}};
        product[i] = product[i] + (PRODUCT_WIDTH'(partial) << (2*j)) + (PRODUCT_WIDTH'(negative) << (2*j));
      end
    end
  end

  always_ff @(posedge clk) begin
    product_m1 <= product;
  end

  // Sum the products
  always_comb begin
    sum = '0;
    for (int i = 0; i < TAPS; i++) begin
      sum = sum + SUM_WIDTH'($signed(product_m1[i]));
    end
  end

  // Scale by 1/64
  assign rounded = (SUM_WIDTH - 6)'(sum >>> 6);

  // Saturate to six bits
  always_comb begin
    if (rounded > 31) begin
      sample_m2 = 6'sd31;
    end else if (rounded < -32) begin
      sample_m2 = -6'sd32;
    end else begin
      sample_m2 = rounded[5:0];
    end
  end

  always_ff @(posedge clk) begin
    sample_out <= sample_m2;
  end

  assign valid_out = valid_m2;

endmodule
