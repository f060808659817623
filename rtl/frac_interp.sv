module frac_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  //
  // Row i holds booth digit i of mu times the multiplicand, shifted by 2i. A
  // negative row is inverted and its +1 goes into bit 2i of the addend, which
  // is free because every addend is a multiple of 2^8.
  function automatic logic [49:0] product_tree(input logic [16:0] multiplicand, input logic [4:0] digit_one,
                                               input logic [3:0] digit_two, input logic [3:0] digit_negative,
                                               input logic [24:0] addend);
    logic [24:0] extended;
    logic [24:0] selected;
    logic [24:0] row    [6];
    logic [24:0] level1 [4];
    logic [24:0] level2 [2];
    extended = 25'(signed'(multiplicand));
    for (int i = 0; i < 4; i++) begin
      selected = digit_one[i] ? extended : digit_two[i] ? extended << 1 : 25'd0;
      row[i]   = (digit_negative[i] ? ~selected : selected) << (2 * i);
    end
    row[4] = digit_one[4] ? extended << 8 : 25'd0;
    row[5] = addend | {18'd0, digit_negative[3], 1'b0, digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]};
    {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
    {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    return compress(level2[0], level2[1], level1[3]);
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

  // one gate per entry, opened by its write, and in reset so that the entry takes its reset value at the clock edges
  for (genvar i = 0; i < 8; i++) begin : gen_fifo_entry
    logic entry_clk;

    clock_gate u_fifo_entry_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (input_stored && write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_data[i] <= 24'd0;
      end else begin
        fifo_data[i] <= input_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer        <= 3'd0;
      write_pointer       <= 3'd0;
      stored              <= 4'd0;
      ref_ready           <= 1'b0;
      ref_underflow_event <= 1'b0;
    end else begin
      if (input_stored) begin
        write_pointer <= write_pointer + 3'd1;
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

  // farrow pipeline
  //
  // One product tree and one carry stage serve the three steps of both
  // parts. The in-phase part uses them in odd slots and the quadrature part
  // in even slots, from slot 1 to slot 8. The step decodes are registered a
  // slot ahead, which is safe because a cut frame never loads its result.
  // Each history word has its own copy of the part select, which keeps the
  // select off a buffer tree in the coefficient stage. The selects are a
  // packed vector, so that every reader numbers its bits alike.
  logic [3:0] inphase;
  logic load_coefficients;
  logic add_difference;
  logic hold_inphase;
  logic hold_quadrature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        inphase[i] <= 1'b0;
      end
      load_coefficients <= 1'b0;
      add_difference    <= 1'b0;
      hold_inphase      <= 1'b0;
      hold_quadrature   <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        inphase[i] <= !frame_slot[0];
      end
      load_coefficients <= frame_slot <= 4'd1;
      add_difference    <= frame_slot == 4'd2 || frame_slot == 4'd3;
      hold_inphase      <= frame_slot == 4'd6;
      hold_quadrature   <= frame_slot == 4'd7;
    end
  end

  // coefficients of the part in turn
  logic signed [15:0] h0;
  logic signed [15:0] h1;
  logic signed [15:0] h2;
  logic signed [15:0] h3;
  logic signed [15:0] h1_minus_h2;
  logic signed [15:0] a3;
  logic signed [15:0] a2;
  logic signed [12:0] a1;

  assign h0          = 16'(signed'(inphase[0] ? history[0][23:12] : history[0][11:0]));
  assign h1          = 16'(signed'(inphase[1] ? history[1][23:12] : history[1][11:0]));
  assign h2          = 16'(signed'(inphase[2] ? history[2][23:12] : history[2][11:0]));
  assign h3          = 16'(signed'(inphase[3] ? history[3][23:12] : history[3][11:0]));
  assign h1_minus_h2 = h1 - h2;
  assign a3          = h3 - h0 + (h1_minus_h2 <<< 1) + h1_minus_h2;
  assign a2          = (h0 <<< 1) - (h1 <<< 2) - h1 + (h2 <<< 2) - h3;
  assign a1          = 13'(h2 - h0);

  // booth digits of mu
  //
  // Digit i is -2 mu[2i+1] + mu[2i] + mu[2i-1], and the top digit is mu[7]
  // alone. The digits are loaded with the coefficients from the phase of the
  // running frame, which also keeps their registers beside the tree, far
  // from the phase register. The tree first uses them in slot 2.
  logic [10:0] mu_window;
  logic [4:0]  digit_one_next;
  logic [3:0]  digit_two_next;
  logic [3:0]  digit_negative_next;
  logic [4:0]  digit_one;
  logic [3:0]  digit_two;
  logic [3:0]  digit_negative;

  assign mu_window = {2'b00, mu, 1'b0};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      digit_one_next[i] = mu_window[2*i+1] ^ mu_window[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      digit_two_next[i]      = mu_window[2*i+2] ? !mu_window[2*i+1] && !mu_window[2*i] : mu_window[2*i+1] && mu_window[2*i];
      digit_negative_next[i] = mu_window[2*i+2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digit_one      <= 5'd0;
      digit_two      <= 4'd0;
      digit_negative <= 4'd0;
    end else if (load_coefficients) begin
      digit_one      <= digit_one_next;
      digit_two      <= digit_two_next;
      digit_negative <= digit_negative_next;
    end
  end

  // product tree
  //
  // t3 + a2 = asr(a3 mu + a2 2^8, 8), so each addend joins the tree of its
  // product. The rounding half of asr(t1 + a0 + 1, 1) enters as bit 8.
  logic [16:0] multiplicand;
  logic [24:0] addend;
  logic [24:0] tree_sum;
  logic [24:0] tree_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_sum   <= 25'd0;
      tree_carry <= 25'd0;
    end else begin
      {tree_sum, tree_carry} <= product_tree(multiplicand, digit_one, digit_two, digit_negative, addend);
    end
  end

  // carry stage
  logic [16:0]        product_high;
  logic signed [15:0] scaled;
  logic [11:0]        saturated;

  assign product_high = 17'((tree_sum + tree_carry) >> 8);
  assign scaled       = product_high[16:1];

  always_comb begin
    if (scaled > 16'sd2047) begin
      saturated = 12'h7ff;
    end else if (scaled < -16'sd2048) begin
      saturated = 12'h800;
    end else begin
      saturated = scaled[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= 17'd0;
      addend       <= 25'd0;
    end else if (load_coefficients) begin
      multiplicand <= 17'(a3);
      addend       <= {a2[15], a2, 8'd0};
    end else if (add_difference) begin
      multiplicand <= product_high;
      addend       <= {{4{a1[12]}}, a1, 8'd0};
    end else begin
      multiplicand <= product_high;
      addend       <= {{4{h1[11]}}, h1[11:0], 1'b1, 8'd0};
    end
  end

  // output, loaded in slot 10
  logic [11:0] inphase_result;
  logic [11:0] quadrature_result;
  logic        interp_sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inphase_result    <= 12'd0;
      quadrature_result <= 12'd0;
    end else begin
      if (hold_inphase) begin
        inphase_result <= saturated;
      end
      if (hold_quadrature) begin
        quadrature_result <= saturated;
      end
    end
  end

  clock_gate u_interp_sample_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_slot == 4'd10),
    .test_enable (scan_en),
    .gated_clk   (interp_sample_clk)
  );

  always_ff @(posedge interp_sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_sample <= 24'd0;
    end else begin
      interp_sample <= {inphase_result, quadrature_result};
    end
  end

endmodule
