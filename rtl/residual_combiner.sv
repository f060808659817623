module residual_combiner #(
  parameter int NUM_CLUSTERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] rx_data,
  input  logic        rx_valid,
  output logic [23:0] res_data,
  output logic        res_valid,

  input  logic        frame_restart,
  input  logic [31:0] cluster_estimate [NUM_CLUSTERS],

  output logic        error_valid,
  output logic [23:0] error_data,
  output logic        error_update
);

  // receive port registers
  logic [23:0] rx_sample;
  logic        rx_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sample <= '0;
      rx_strobe <= 1'b0;
    end else begin
      rx_sample <= rx_data;
      rx_strobe <= rx_valid;
    end
  end

  // cluster estimates, registered where they arrive and again beside the sum
  //
  // An estimate is ready by slot 12 of the frame before its sample, which
  // leaves room for a second register across the distance from the clusters.
  logic [31:0] estimate_in    [NUM_CLUSTERS];
  logic [31:0] estimate_local [NUM_CLUSTERS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        estimate_in[c] <= '0;
        estimate_local[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        estimate_in[c] <= cluster_estimate[c];
        estimate_local[c] <= estimate_in[c];
      end
    end
  end

  // echo sum
  logic [18:0] echo_sum_real;
  logic [18:0] echo_sum_imag;
  logic [18:0] echo_real;
  logic [18:0] echo_imag;

  always_comb begin
    echo_sum_real = '0;
    echo_sum_imag = '0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      echo_sum_real = echo_sum_real + {{3{estimate_local[c][31]}}, estimate_local[c][31:16]};
      echo_sum_imag = echo_sum_imag + {{3{estimate_local[c][15]}}, estimate_local[c][15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_real <= '0;
      echo_imag <= '0;
    end else begin
      echo_real <= echo_sum_real;
      echo_imag <= echo_sum_imag;
    end
  end

  // residual, formed in the slot-0 cycle
  logic [19:0] difference_real;
  logic [19:0] difference_imag;
  logic [11:0] residual_real;
  logic [11:0] residual_imag;

  assign difference_real = {{8{rx_sample[23]}}, rx_sample[23:12]} - (frame_restart ? 20'd0 : {echo_real[18], echo_real});
  assign difference_imag = {{8{rx_sample[11]}}, rx_sample[11:0]} - (frame_restart ? 20'd0 : {echo_imag[18], echo_imag});

  always_comb begin
    if (difference_real[19:11] != {9{difference_real[11]}}) begin
      residual_real = difference_real[19] ? 12'h800 : 12'h7ff;
    end else begin
      residual_real = difference_real[11:0];
    end
    if (difference_imag[19:11] != {9{difference_imag[11]}}) begin
      residual_imag = difference_imag[19] ? 12'h800 : 12'h7ff;
    end else begin
      residual_imag = difference_imag[11:0];
    end
  end

  // residual output and error broadcast
  logic updating;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
      res_valid <= 1'b0;
      updating <= 1'b0;
      error_valid <= 1'b0;
      error_data <= '0;
      error_update <= 1'b0;
    end else begin
      if (rx_strobe) begin
        res_data <= {residual_real, residual_imag};
      end
      res_valid <= rx_strobe;
      updating <= rx_strobe && !frame_restart;
      error_valid <= res_valid;
      if (res_valid) begin
        error_data <= res_data;
      end
      error_update <= res_valid && updating;
    end
  end

endmodule
