// Reset synchronizer

module tr_reset_sync #(
  parameter bit SET_FORM = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic sync_stage1;
  logic sync_stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage1 <= SET_FORM;
      sync_stage2 <= SET_FORM;
    end else begin
      sync_stage1 <= ~SET_FORM;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_out = sync_stage2;

endmodule
