module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_stage1_reg;
  logic reset_stage2_reg;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage1_reg <= 1'b0;
      reset_stage2_reg <= 1'b0;
    end else begin
      reset_stage1_reg <= 1'b1;
      reset_stage2_reg <= reset_stage1_reg;
    end
  end

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : reset_stage2_reg;

endmodule
