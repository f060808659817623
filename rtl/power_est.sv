module power_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_first,
  input  logic        window_write_valid,
  input  logic [23:0] window_write_data,

  input  logic [15:0] step,
  input  logic [15:0] epsilon,

  output logic [15:0] gain
);

  localparam int BLOCKS = 32;

  // sample and configuration entry
  //
  // Step and epsilon are taken with the window write in slot 0, from the
  // entry registers, which then hold the values in force at the frame start.
  // The gain of the frame uses them in slots 8 and 10.
  logic        sample_valid;
  logic [23:0] sample;
  logic [15:0] step_entry;
  logic [15:0] epsilon_entry;
  logic [15:0] step_in;
  logic [15:0] epsilon_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample <= '0;
      step_entry <= '0;
      epsilon_entry <= '0;
      step_in <= '0;
      epsilon_in <= '0;
    end else begin
      sample_valid <= window_write_valid;
      if (window_write_valid) begin
        sample <= window_write_data;
      end
      step_entry <= step;
      epsilon_entry <= epsilon;
      if (frame_first) begin
        step_in <= step_entry;
        epsilon_in <= epsilon_entry;
      end
    end
  end

  // squares
  logic [24:0] square_real_sum;
  logic [24:0] square_real_carry;
  logic [24:0] square_imag_sum;
  logic [24:0] square_imag_carry;

  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (25)
  ) u_square_real (
    .a     (sample[23:12]),
    .b     (sample[23:12]),
    .sum   (square_real_sum),
    .carry (square_real_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (25)
  ) u_square_imag (
    .a     (sample[11:0]),
    .b     (sample[11:0]),
    .sum   (square_imag_sum),
    .carry (square_imag_carry)
  );

  logic        square_valid;
  logic [24:0] square_sum   [2];
  logic [24:0] square_carry [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_sum[0] <= square_real_sum;
    square_carry[0] <= square_real_carry;
    square_sum[1] <= square_imag_sum;
    square_carry[1] <= square_imag_carry;
  end

  // xI^2 + xQ^2, reduced to two rows a stage ahead of the carry-propagate add
  logic [24:0] partial_sum;
  logic [24:0] partial_carry;
  logic [24:0] reduced_carry;
  logic        energy_valid;
  logic [24:0] energy_sum;
  logic [24:0] energy_carry;

  assign partial_sum = square_sum[0] ^ square_carry[0] ^ square_sum[1];
  assign partial_carry = {(square_sum[0][23:0] & square_carry[0][23:0]) | (square_sum[0][23:0] & square_sum[1][23:0])
                          | (square_carry[0][23:0] & square_sum[1][23:0]), 1'b0};
  assign reduced_carry = {(partial_sum[23:0] & partial_carry[23:0]) | (partial_sum[23:0] & square_carry[1][23:0])
                          | (partial_carry[23:0] & square_carry[1][23:0]), 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    energy_sum <= partial_sum ^ partial_carry ^ square_carry[1];
    energy_carry <= reduced_carry;
  end

  // p = min(65535, (xI^2 + xQ^2) div 128)
  logic [24:0] energy;
  logic        power_valid;
  logic [15:0] power;

  assign energy = energy_sum + energy_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power <= '0;
    end else begin
      power_valid <= energy_valid;
      if (energy_valid) begin
        power <= energy[23] ? 16'hffff : energy[22:7];
      end
    end
  end

  // S, the sum of the last 16 p
  //
  // The history has no reset: its first 16 entries are taken as zero by
  // counting samples.
  logic [15:0] history [16];
  logic [4:0]  history_count;
  logic [15:0] leaving;
  logic [19:0] short_sum;
  logic [6:0]  block_position;
  logic        started;
  logic        short_valid;
  logic        short_block_start;
  logic        short_boundary;

  logic        history_clk;

  assign leaving = history_count[4] ? history[15] : 16'd0;

  clock_gate u_history_clock_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= power;
    for (int j = 1; j < 16; j++) begin
      history[j] <= history[j-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_count <= '0;
      short_sum <= '0;
      block_position <= '0;
      started <= 1'b0;
      short_valid <= 1'b0;
      short_block_start <= 1'b0;
      short_boundary <= 1'b0;
    end else begin
      short_valid <= power_valid;
      if (power_valid) begin
        if (!history_count[4]) begin
          history_count <= history_count + 5'd1;
        end
        short_sum <= short_sum + {4'd0, power} - {4'd0, leaving};
        block_position <= block_position + 7'd1;
        started <= 1'b1;
        short_block_start <= block_position == 7'd0;
        short_boundary <= block_position == 7'd0 && started;
      end
    end
  end

  // running block maximum R and the maximum over the completed blocks
  //
  // The 32 block maxima rotate once through the comparator after each block
  // boundary, which takes 32 cycles against at least 128 per block. The
  // result is the maximum of the 31 newest, so that the bound is exact in the
  // first frame of the next block, when the oldest one leaves.
  logic [19:0] block_maximum [BLOCKS];
  logic [5:0]  block_count;
  logic [19:0] running_maximum;
  logic [19:0] completed_maximum;
  logic [19:0] partial_maximum;
  logic        scanning;
  logic [4:0]  scan_step;
  logic        scan_counts;
  logic        bound_valid;

  logic        block_end;
  logic        block_maximum_clk;

  assign scan_counts = scan_step != 5'd0 && {1'b0, scan_step} + block_count > 6'd31;
  assign block_end   = short_valid && short_boundary;

  clock_gate u_block_maximum_clock_gate (
    .clk         (clk),
    .enable      (block_end || scanning),
    .test_enable (scan_en),
    .gated_clk   (block_maximum_clk)
  );

  always_ff @(posedge block_maximum_clk) begin
    block_maximum[0] <= block_end ? running_maximum : block_maximum[BLOCKS-1];
    for (int j = 1; j < BLOCKS; j++) begin
      block_maximum[j] <= block_maximum[j-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      running_maximum <= '0;
      completed_maximum <= '0;
      partial_maximum <= '0;
      scanning <= 1'b0;
      scan_step <= '0;
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= short_valid;
      if (short_valid) begin
        if (short_block_start || short_sum > running_maximum) begin
          running_maximum <= short_sum;
        end
      end

      if (short_valid && short_boundary) begin
        if (block_count != 6'(BLOCKS)) begin
          block_count <= block_count + 6'd1;
        end
        completed_maximum <= (running_maximum > partial_maximum) ? running_maximum : partial_maximum;
        partial_maximum <= '0;
        scanning <= 1'b1;
        scan_step <= '0;
      end else if (scanning) begin
        if (scan_counts && block_maximum[BLOCKS-1] > partial_maximum) begin
          partial_maximum <= block_maximum[BLOCKS-1];
        end
        scan_step <= scan_step + 5'd1;
        scanning <= scan_step != 5'd31;
      end
    end
  end

  // Pmax and Dn = max(1, Pmax + EPSILON)
  logic [19:0] power_bound;
  logic [20:0] offset_bound_sum;
  logic [20:0] offset_bound;
  logic        offset_valid;
  logic        bound_ready;

  assign offset_bound_sum = {1'b0, power_bound} + {5'd0, epsilon_in};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_ready <= 1'b0;
      power_bound <= '0;
      offset_valid <= 1'b0;
      offset_bound <= 21'd1;
    end else begin
      bound_ready <= bound_valid;
      if (bound_valid) begin
        power_bound <= (running_maximum > completed_maximum) ? running_maximum : completed_maximum;
      end
      offset_valid <= bound_ready;
      if (bound_ready) begin
        offset_bound <= (offset_bound_sum == 21'd0) ? 21'd1 : offset_bound_sum;
      end
    end
  end

  // ex = floor(log2 Dn) and the four bits below the leading one
  logic [4:0]  exponent_found;
  logic [20:0] normalized;
  logic        normal_valid;
  logic [4:0]  exponent;
  logic [3:0]  fraction;

  always_comb begin
    exponent_found = '0;
    for (int i = 0; i < 21; i++) begin
      if (offset_bound[i]) begin
        exponent_found = 5'(i);
      end
    end
  end

  assign normalized = offset_bound << (5'd20 - exponent_found);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
      exponent <= '0;
      fraction <= '0;
    end else begin
      normal_valid <= offset_valid;
      if (offset_valid) begin
        exponent <= exponent_found;
        fraction <= normalized[19:16];
      end
    end
  end

  // STEP times 65536 div (16 + frac)
  logic [12:0] reciprocal_table [16];
  logic [12:0] reciprocal;
  logic [29:0] scale_sum;
  logic [29:0] scale_carry;

  for (genvar i = 0; i < 16; i++) begin : gen_reciprocal
    assign reciprocal_table[i] = 13'(65536 / (16 + i));
  end

  assign reciprocal = reciprocal_table[fraction];

  carry_save_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (14),
    .WIDTH   (30)
  ) u_scale (
    .a     ({1'b0, step_in}),
    .b     ({1'b0, reciprocal}),
    .sum   (scale_sum),
    .carry (scale_carry)
  );

  logic        scale_valid;
  logic [4:0]  scale_exponent;
  logic [29:0] scale_partial_sum;
  logic [29:0] scale_partial_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_exponent <= '0;
    end else begin
      scale_valid <= normal_valid;
      if (normal_valid) begin
        scale_exponent <= exponent;
      end
    end
  end

  always_ff @(posedge clk) begin
    scale_partial_sum <= scale_sum;
    scale_partial_carry <= scale_carry;
  end

  // G = min(65535, (STEP recip 2) div 2^ex)
  logic [28:0] scale_product;
  logic [29:0] scale_sum_total;
  logic        product_valid;
  logic [4:0]  product_exponent;
  logic [29:0] gain_full;

  assign scale_sum_total = scale_partial_sum + scale_partial_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_exponent <= '0;
      scale_product <= '0;
    end else begin
      product_valid <= scale_valid;
      if (scale_valid) begin
        product_exponent <= scale_exponent;
        scale_product <= scale_sum_total[28:0];
      end
    end
  end

  assign gain_full = {scale_product, 1'b0} >> product_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (product_valid) begin
      gain <= (gain_full[29:16] != 14'd0) ? 16'hffff : gain_full[15:0];
    end
  end

endmodule
