module tap_read_mux #(
  parameter int NUM_CLUSTERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tap_read_request,
  input  logic [2:0]  tap_read_cluster,

  input  logic        cluster_read_valid [NUM_CLUSTERS],
  input  logic [23:0] cluster_read_data  [NUM_CLUSTERS],

  output logic        tap_read_valid,
  output logic [23:0] tap_read_data
);

  localparam logic [3:0] CLUSTER_COUNT = 4'(NUM_CLUSTERS);

  // answers, registered where they arrive
  logic        outside;
  logic        answer_valid [NUM_CLUSTERS];
  logic [23:0] answer_data  [NUM_CLUSTERS];
  logic        any_valid;
  logic [23:0] any_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outside <= 1'b0;
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        answer_valid[c] <= 1'b0;
        answer_data[c] <= '0;
      end
    end else begin
      outside <= tap_read_request && {1'b0, tap_read_cluster} >= CLUSTER_COUNT;
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        answer_valid[c] <= cluster_read_valid[c];
        answer_data[c] <= cluster_read_data[c];
      end
    end
  end

  always_comb begin
    any_valid = outside;
    any_data = '0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      any_valid = any_valid || answer_valid[c];
      any_data = any_data | (answer_valid[c] ? answer_data[c] : 24'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_read_valid <= 1'b0;
      tap_read_data <= '0;
    end else begin
      tap_read_valid <= any_valid;
      tap_read_data <= any_data;
    end
  end

endmodule
