module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_hold_reg;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_hold_reg <= 1'b0;
    end else begin
      reset_hold_reg <= 1'b1;
    end
  end

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : reset_hold_reg;

endmodule
