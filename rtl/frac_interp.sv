module frac_interp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] ref_data,
  input  logic        ref_valid,
  output logic        ref_ready,

  input  logic        frame_first,
  input  logic [3:0]  frame_slot,
  input  logic [1:0]  take_count,
  input  logic [7:0]  mu,

  output logic [23:0] interp_sample,
  output logic        ref_underflow_event
);

  // 3:2 compressor on 25-bit rows, sum in the upper half
  function automatic logic [49:0] compress(input logic [24:0] x, input logic [24:0] y, input logic [24:0] z);
    logic [24:0] sum;
    logic [24:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  // multiplicand times mu plus addend, left in carry-save form
  function automatic logic [49:0] product_tree(input logic [16:0] multiplicand, input logic [7:0] multiplier,
                                               input logic [24:0] addend);
    logic [24:0] row    [9];
    logic [24:0] level1 [6];
    logic [24:0] level2 [4];
    logic [24:0] level3 [3];
    for (int i = 0; i < 8; i++) begin
      row[i] = multiplier[i] ? 25'(signed'(multiplicand)) << i : 25'd0;
    end
    row[8] = addend;
    {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
    {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
    {level1[4], level1[5]} = compress(row[6], row[7], row[8]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return compress(level3[0], level3[1], level3[2]);
  endfunction

  // reference port
  logic        transfer;
  logic        input_valid;
  logic [23:0] input_data;

  assign transfer = ref_valid && ref_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data  <= 24'd0;
    end else begin
      input_valid <= transfer;
      if (transfer) begin
        input_data <= ref_data;
      end
    end
  end

  // fifo
  //
  // The sample in the port register already counts as a FIFO entry, so a
  // take can pass it straight to the history.
  logic [23:0] fifo_data [8];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  stored;
  logic [1:0]  take;
  logic [3:0]  available;
  logic        underflow;
  logic [1:0]  popped;
  logic        input_taken;
  logic [1:0]  stored_popped;
  logic        input_stored;
  logic [3:0]  stored_next;
  logic [23:0] head_first;
  logic [23:0] head_second;

  assign take          = frame_first ? take_count : 2'd0;
  assign available     = stored + {3'd0, input_valid};
  assign underflow     = {2'd0, take} > available;
  assign popped        = underflow ? available[1:0] : take;
  assign input_taken   = {2'd0, popped} > stored;
  assign stored_popped = popped - {1'b0, input_taken};
  assign input_stored  = input_valid && !input_taken;
  assign stored_next   = stored + {3'd0, input_stored} - {2'd0, stored_popped};
  assign head_first    = stored != 4'd0 ? fifo_data[read_pointer] : input_data;
  assign head_second   = stored >= 4'd2 ? fifo_data[read_pointer + 3'd1] : input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        fifo_data[i] <= 24'd0;
      end
      read_pointer        <= 3'd0;
      write_pointer       <= 3'd0;
      stored              <= 4'd0;
      ref_ready           <= 1'b0;
      ref_underflow_event <= 1'b0;
    end else begin
      if (input_stored) begin
        fifo_data[write_pointer] <= input_data;
        write_pointer            <= write_pointer + 3'd1;
      end
      read_pointer        <= read_pointer + {1'b0, stored_popped};
      stored              <= stored_next;
      ref_ready           <= stored_next + {3'd0, transfer} < 4'd8;
      ref_underflow_event <= underflow;
    end
  end

  // history, h3 newest
  logic [23:0] history [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        history[i] <= 24'd0;
      end
    end else if (popped == 2'd2) begin
      history[0] <= history[2];
      history[1] <= history[3];
      history[2] <= head_first;
      history[3] <= head_second;
    end else if (popped == 2'd1) begin
      history[0] <= history[1];
      history[1] <= history[2];
      history[2] <= history[3];
      history[3] <= head_first;
    end
  end

  // farrow coefficients
  //
  // One pipeline serves both parts: the in-phase part enters in odd slots and
  // the quadrature part in even slots.
  logic signed [15:0] h0;
  logic signed [15:0] h1;
  logic signed [15:0] h2;
  logic signed [15:0] h3;
  logic signed [15:0] h1_minus_h2;

  assign h0 = 16'(signed'(frame_slot[0] ? history[0][23:12] : history[0][11:0]));
  assign h1 = 16'(signed'(frame_slot[0] ? history[1][23:12] : history[1][11:0]));
  assign h2 = 16'(signed'(frame_slot[0] ? history[2][23:12] : history[2][11:0]));
  assign h3 = 16'(signed'(frame_slot[0] ? history[3][23:12] : history[3][11:0]));
  assign h1_minus_h2 = h1 - h2;

  logic signed [15:0] a3;
  logic signed [15:0] a2;
  logic signed [12:0] a1;
  logic signed [11:0] a0_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a3      <= 16'sd0;
      a2      <= 16'sd0;
      a1      <= 13'sd0;
      a0_half <= 12'sd0;
    end else begin
      a3      <= h3 - h0 + (h1_minus_h2 <<< 1) + h1_minus_h2;
      a2      <= (h0 <<< 1) - (h1 <<< 2) - h1 + (h2 <<< 2) - h3;
      a1      <= 13'(h2 - h0);
      a0_half <= 12'(h1);
    end
  end

  // t3 + a2 = asr(a3 mu + a2 2^8, 8), so each addend joins its product tree
  logic [24:0]        tree1_sum;
  logic [24:0]        tree1_carry;
  logic signed [12:0] tree1_a1;
  logic signed [11:0] tree1_a0_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree1_sum     <= 25'd0;
      tree1_carry   <= 25'd0;
      tree1_a1      <= 13'sd0;
      tree1_a0_half <= 12'sd0;
    end else begin
      {tree1_sum, tree1_carry} <= product_tree(17'(a3), mu, {a2[15], a2, 8'd0});
      tree1_a1                 <= a1;
      tree1_a0_half            <= a0_half;
    end
  end

  logic [16:0]        sum1;
  logic signed [16:0] u2;
  logic signed [12:0] u2_a1;
  logic signed [11:0] u2_a0_half;

  assign sum1 = 17'((tree1_sum + tree1_carry) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u2         <= 17'sd0;
      u2_a1      <= 13'sd0;
      u2_a0_half <= 12'sd0;
    end else begin
      u2         <= sum1;
      u2_a1      <= tree1_a1;
      u2_a0_half <= tree1_a0_half;
    end
  end

  logic [24:0]        tree2_sum;
  logic [24:0]        tree2_carry;
  logic signed [11:0] tree2_a0_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree2_sum     <= 25'd0;
      tree2_carry   <= 25'd0;
      tree2_a0_half <= 12'sd0;
    end else begin
      {tree2_sum, tree2_carry} <= product_tree(u2, mu, {{4{u2_a1[12]}}, u2_a1, 8'd0});
      tree2_a0_half            <= u2_a0_half;
    end
  end

  logic [16:0]        sum2;
  logic signed [16:0] u1;
  logic signed [11:0] u1_a0_half;

  assign sum2 = 17'((tree2_sum + tree2_carry) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1         <= 17'sd0;
      u1_a0_half <= 12'sd0;
    end else begin
      u1         <= sum2;
      u1_a0_half <= tree2_a0_half;
    end
  end

  // the rounding half of asr(t1 + a0 + 1, 1) enters as bit 8 of the addend
  logic [24:0] tree3_sum;
  logic [24:0] tree3_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree3_sum   <= 25'd0;
      tree3_carry <= 25'd0;
    end else begin
      {tree3_sum, tree3_carry} <= product_tree(u1, mu, {{4{u1_a0_half[11]}}, u1_a0_half, 1'b1, 8'd0});
    end
  end

  logic signed [15:0] scaled;
  logic [11:0]        saturated;

  assign scaled = 16'((tree3_sum + tree3_carry) >> 9);

  always_comb begin
    if (scaled > 16'sd2047) begin
      saturated = 12'h7ff;
    end else if (scaled < -16'sd2048) begin
      saturated = 12'h800;
    end else begin
      saturated = scaled[11:0];
    end
  end

  // output, loaded in slot 10
  //
  // The result register holds the in-phase part that entered in slot 3, and
  // the quadrature part from slot 2 waits one cycle in its own register.
  logic [11:0] result;
  logic [11:0] quadrature_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result            <= 12'd0;
      quadrature_result <= 12'd0;
      interp_sample     <= 24'd0;
    end else begin
      result <= saturated;
      if (frame_slot == 4'd9) begin
        quadrature_result <= result;
      end
      if (frame_slot == 4'd10) begin
        interp_sample <= {result, quadrature_result};
      end
    end
  end

endmodule
