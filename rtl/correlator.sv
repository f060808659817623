module correlator #(
  parameter int BANK           = 0,
  parameter int DRAIN_POSITION = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        schedule_start,
  input  logic [12:0] schedule_base,
  input  logic        schedule_early,
  input  logic        schedule_add,
  input  logic        schedule_first,
  input  logic        schedule_last,
  input  logic [23:0] schedule_residual,
  input  logic [2:0]  energy_shift,
  input  logic        drain_start,

  output logic        window_csb,
  output logic [8:0]  window_addr,
  input  logic [23:0] window_dout,

  input  logic [51:0] ring_in,
  output logic [51:0] ring_out,
  output logic [51:0] ring_head,

  input  logic        drain_in_valid,
  input  logic [31:0] drain_in_data,
  output logic        drain_out_valid,
  output logic [31:0] drain_out_data
);

  localparam int FRAME_CYCLES = 16;
  localparam int LAGS         = 16;

  // An accumulator must meet the next correlator's adder exactly one frame
  // after this one, so the adder register and the storage behind it make one
  // frame of registers and the link to the next correlator adds none.
  localparam int STORE_STAGES = 15;
  localparam int RING_HOP     = 1 + STORE_STAGES;

  if (RING_HOP != FRAME_CYCLES) begin : gen_ring_check
    $error("correlator ring hop must be one frame of registers");
  end

  // control pipeline depths, counted from the address register
  localparam int ADD_DELAY     = 4;
  localparam int CAPTURE_DELAY = 7;

  // Booth row constant from inverting the sign bit of six rows in each of two products
  function automatic logic [24:0] booth_constant();
    logic [24:0] total;
    total = '0;
    for (int k = 0; k < 6; k++) begin
      total = total + (25'd1 << (12 + 2 * k));
    end
    return -(total << 1);
  endfunction

  localparam logic [24:0] BOOTH_CONSTANT = booth_constant();

  // radix-4 digit as {negative, two, one}
  function automatic logic [2:0] booth_digit(logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // digit times x as a 13-bit row, ones' complement when negative
  function automatic logic [12:0] booth_select(logic [11:0] x, logic [2:0] digit);
    logic [12:0] magnitude;
    if (digit[0]) begin
      magnitude = {x[11], x};
    end else if (digit[1]) begin
      magnitude = {x, 1'b0};
    end else begin
      magnitude = 13'd0;
    end
    return magnitude ^ {13{digit[2]}};
  endfunction

  // read schedule: slot 2 + t reads lag 128 B + 8 (15 - t) + ((n - BANK) mod 8)
  logic               schedule_active;
  logic [3:0]         schedule_step;
  logic signed [10:0] sample_index;
  logic               frame_add;
  logic               frame_first;
  logic               frame_last;
  logic               frame_early;
  logic [2:0]         capture_residue;

  logic signed [13:0] base_offset;
  logic signed [10:0] base_index;
  logic               next_active;
  logic               next_add;

  assign base_offset = $signed({schedule_base[12], schedule_base}) - 14'(BANK);
  assign base_index  = 11'(base_offset >>> 3);
  assign next_active = schedule_start || (schedule_active && schedule_step != 4'(LAGS - 1));
  assign next_add    = schedule_start ? schedule_add : frame_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_active <= 1'b0;
      schedule_step   <= 4'd0;
      sample_index    <= '0;
      frame_add       <= 1'b0;
      frame_first     <= 1'b0;
      frame_last      <= 1'b0;
      frame_early     <= 1'b0;
      capture_residue <= 3'd0;
      window_csb      <= 1'b1;
    end else begin
      schedule_active <= next_active;
      window_csb      <= !(next_active && next_add);
      if (schedule_start) begin
        schedule_step <= 4'd0;
        sample_index  <= base_index;
        frame_add     <= schedule_add;
        frame_first   <= schedule_first;
        frame_last    <= schedule_last;
        frame_early   <= schedule_early;
        if (schedule_last) begin
          capture_residue <= base_offset[2:0];
        end
      end else if (schedule_active) begin
        schedule_step <= schedule_step + 4'd1;
        sample_index  <= sample_index + 11'sd1;
      end
    end
  end

  assign window_addr = sample_index[8:0];

  // samples before x[0] read as zero
  logic product_used;

  assign product_used = schedule_active && frame_add && !(frame_early && sample_index[10]);

  // control pipeline
  //
  // The one-bit stages are packed vectors: readers differ in how they number
  // the bits of an unpacked array of single bits, and a packed vector gives
  // every register the same name in the RTL and the netlist.
  logic [ADD_DELAY-1:0]     use_stage;
  logic [ADD_DELAY-1:0]     first_stage;
  logic [CAPTURE_DELAY-1:0] capture_stage;
  logic [3:0]               step_stage [CAPTURE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < ADD_DELAY; s++) begin
        use_stage[s]   <= 1'b0;
        first_stage[s] <= 1'b0;
      end
      for (int s = 0; s < CAPTURE_DELAY; s++) begin
        capture_stage[s] <= 1'b0;
        step_stage[s]    <= 4'd0;
      end
    end else begin
      use_stage[0]     <= product_used;
      first_stage[0]   <= schedule_active && frame_first;
      capture_stage[0] <= schedule_active && frame_last;
      step_stage[0]    <= schedule_step;
      for (int s = 1; s < ADD_DELAY; s++) begin
        use_stage[s]   <= use_stage[s-1];
        first_stage[s] <= first_stage[s-1];
      end
      for (int s = 1; s < CAPTURE_DELAY; s++) begin
        capture_stage[s] <= capture_stage[s-1];
        step_stage[s]    <= step_stage[s-1];
      end
    end
  end

  // window sample, captured at the rising edge after the macro's read
  logic [23:0] window_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sample <= 24'd0;
    end else begin
      window_sample <= window_dout;
    end
  end

  // residual digits, valid for the whole pass over the 16 lags
  logic [2:0] digits_i [6];
  logic [2:0] digits_q [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        digits_i[k] <= 3'd0;
        digits_q[k] <= 3'd0;
      end
    end else begin
      digits_i[0] <= booth_digit({schedule_residual[13:12], 1'b0});
      digits_q[0] <= booth_digit({schedule_residual[1:0], 1'b0});
      for (int k = 1; k < 6; k++) begin
        digits_i[k] <= booth_digit(schedule_residual[12 + 2 * k - 1 +: 3]);
        digits_q[k] <= booth_digit(schedule_residual[2 * k - 1 +: 3]);
      end
    end
  end

  // product stage 1: partial products of both halves of each complex part
  //   pI = rI xI + rQ xQ, pQ = rQ xI + (-rI) xQ
  logic [11:0] window_i;
  logic [11:0] window_q;
  logic [24:0] rows_i [13];
  logic [24:0] rows_q [13];

  assign window_i = window_sample[23:12];
  assign window_q = window_sample[11:0];

  always_comb begin
    logic [2:0]  digit_negated;
    logic        last_negative_i;
    logic        last_negative_q;
    logic        last_negative_negated;
    logic [12:0] select_a;
    logic [12:0] select_b;
    logic [12:0] select_c;
    logic [12:0] select_d;

    for (int k = 0; k < 6; k++) begin
      digit_negated = {~digits_i[k][2], digits_i[k][1:0]};
      select_a      = booth_select(window_i, digits_i[k]);
      select_b      = booth_select(window_q, digits_q[k]);
      select_c      = booth_select(window_i, digits_q[k]);
      select_d      = booth_select(window_q, digit_negated);

      rows_i[2*k]   = '0;
      rows_i[2*k+1] = '0;
      rows_q[2*k]   = '0;
      rows_q[2*k+1] = '0;
      rows_i[2*k][2*k +: 13]   = {~select_a[12], select_a[11:0]};
      rows_i[2*k+1][2*k +: 13] = {~select_b[12], select_b[11:0]};
      rows_q[2*k][2*k +: 13]   = {~select_c[12], select_c[11:0]};
      rows_q[2*k+1][2*k +: 13] = {~select_d[12], select_d[11:0]};

      // the +1 of the previous row's negation sits below this row
      if (k > 0) begin
        rows_i[2*k][2*k-2]   = digits_i[k-1][2];
        rows_i[2*k+1][2*k-2] = digits_q[k-1][2];
        rows_q[2*k][2*k-2]   = digits_q[k-1][2];
        rows_q[2*k+1][2*k-2] = ~digits_i[k-1][2];
      end
    end

    // the last rows' increments and the sign constant
    last_negative_i       = digits_i[5][2];
    last_negative_q       = digits_q[5][2];
    last_negative_negated = ~digits_i[5][2];
    rows_i[12]     = BOOTH_CONSTANT;
    rows_i[12][10] = last_negative_i ^ last_negative_q;
    rows_i[12][11] = last_negative_i & last_negative_q;
    rows_q[12]     = BOOTH_CONSTANT;
    rows_q[12][10] = last_negative_q ^ last_negative_negated;
    rows_q[12][11] = last_negative_q & last_negative_negated;
  end

  logic [24:0] tree_sum_i;
  logic [24:0] tree_carry_i;
  logic [24:0] tree_sum_q;
  logic [24:0] tree_carry_q;

  search_csa_tree #(
    .WIDTH (25),
    .ROWS  (13)
  ) u_tree_i (
    .rows  (rows_i),
    .sum   (tree_sum_i),
    .carry (tree_carry_i)
  );

  search_csa_tree #(
    .WIDTH (25),
    .ROWS  (13)
  ) u_tree_q (
    .rows  (rows_q),
    .sum   (tree_sum_q),
    .carry (tree_carry_q)
  );

  logic [24:0] partial_sum_i;
  logic [24:0] partial_carry_i;
  logic [24:0] partial_sum_q;
  logic [24:0] partial_carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum_i   <= '0;
      partial_carry_i <= '0;
      partial_sum_q   <= '0;
      partial_carry_q <= '0;
    end else begin
      partial_sum_i   <= tree_sum_i;
      partial_carry_i <= tree_carry_i;
      partial_sum_q   <= tree_sum_q;
      partial_carry_q <= tree_carry_q;
    end
  end

  // product stage 2: carry-propagate add and the shift by 9
  logic [15:0] product_i;
  logic [15:0] product_q;
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  assign product_i = 16'((partial_sum_i + partial_carry_i) >> 9);
  assign product_q = 16'((partial_sum_q + partial_carry_q) >> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= product_i;
      scaled_q <= product_q;
    end
  end

  // accumulate into the lag ring; the first sample of a block replaces the old value
  logic [25:0] ring_in_i;
  logic [25:0] ring_in_q;
  logic [25:0] addend_i;
  logic [25:0] addend_q;
  logic [25:0] total_i;
  logic [25:0] total_q;

  assign ring_in_i = first_stage[ADD_DELAY-1] ? 26'd0 : ring_in[51:26];
  assign ring_in_q = first_stage[ADD_DELAY-1] ? 26'd0 : ring_in[25:0];
  assign addend_i  = use_stage[ADD_DELAY-1] ? {{10{scaled_i[15]}}, scaled_i} : 26'd0;
  assign addend_q  = use_stage[ADD_DELAY-1] ? {{10{scaled_q[15]}}, scaled_q} : 26'd0;
  assign total_i   = ring_in_i + addend_i;
  assign total_q   = ring_in_q + addend_q;

  logic [51:0] ring_stage [RING_HOP];

  always_ff @(posedge clk) begin
    ring_stage[0] <= {total_i, total_q};
    for (int s = 1; s < RING_HOP; s++) begin
      ring_stage[s] <= ring_stage[s-1];
    end
  end

  assign ring_head = ring_stage[0];
  assign ring_out  = ring_stage[RING_HOP-1];

  // energy stage 1: a = asr(acc, L) and its magnitude. A complex product is at
  // most 2^14 in magnitude and a is a mean over the block, so |a| stays within
  // 2^14 + 3, aI^2 + aQ^2 fits 29 bits and E never reaches the 65535 clamp.
  logic signed [25:0] final_i;
  logic signed [25:0] final_q;
  logic signed [15:0] average_i;
  logic signed [15:0] average_q;
  logic        [14:0] magnitude_i;
  logic        [14:0] magnitude_q;

  function automatic logic [14:0] absolute(logic signed [15:0] value);
    return value[15] ? (~value[14:0] + 15'd1) : value[14:0];
  endfunction

  assign final_i   = $signed(ring_stage[0][51:26]);
  assign final_q   = $signed(ring_stage[0][25:0]);
  assign average_i = 16'((final_i >>> 3) >>> energy_shift);
  assign average_q = 16'((final_q >>> 3) >>> energy_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
    end else if (capture_stage[4]) begin
      magnitude_i <= absolute(average_i);
      magnitude_q <= absolute(average_q);
    end
  end

  // energy stage 2: partial products of aI^2 + aQ^2
  logic [28:0] square_rows [30];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      square_rows[2*i]   = '0;
      square_rows[2*i+1] = '0;
      square_rows[2*i][2*i]   = magnitude_i[i];
      square_rows[2*i+1][2*i] = magnitude_q[i];
      for (int k = i + 1; k < 15; k++) begin
        square_rows[2*i][i+k+1]   = magnitude_i[i] & magnitude_i[k];
        square_rows[2*i+1][i+k+1] = magnitude_q[i] & magnitude_q[k];
      end
    end
  end

  logic [28:0] square_sum;
  logic [28:0] square_carry;

  search_csa_tree #(
    .WIDTH (29),
    .ROWS  (30)
  ) u_square_tree (
    .rows  (square_rows),
    .sum   (square_sum),
    .carry (square_carry)
  );

  logic [28:0] square_sum_held;
  logic [28:0] square_carry_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum_held   <= '0;
      square_carry_held <= '0;
    end else if (capture_stage[5]) begin
      square_sum_held   <= square_sum;
      square_carry_held <= square_carry;
    end
  end

  // energy stage 3: E = (aI^2 + aQ^2) div 8192 into the buffer
  logic [15:0] energy;

  assign energy = 16'((square_sum_held + square_carry_held) >> 13);

  // entry t holds lag 128 B + 8 (15 - t) + residue
  logic [15:0] energy_buffer [LAGS];

  always_ff @(posedge clk) begin
    if (capture_stage[CAPTURE_DELAY-1]) begin
      energy_buffer[step_stage[CAPTURE_DELAY-1]] <= energy;
    end
  end

  // Drain: 64 words of two energies, one word every two cycles. The chain
  // register of position d carries step s in cycle 2 s + d after the start, so
  // each correlator starts its own count d cycles late. Entries drain in the
  // order they were captured: entry t is read for the last time 27 + 8 t
  // cycles after slot 0 of the block's last frame, and the next block (at
  // least 128 cycles later) rewrites it no earlier than 138 + t, so one copy
  // of the buffer is enough.
  logic drain_local_start;

  if (DRAIN_POSITION == 0) begin : gen_drain_now
    assign drain_local_start = drain_start;
  end else begin : gen_drain_delay
    logic [DRAIN_POSITION-1:0] drain_delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < DRAIN_POSITION; s++) begin
          drain_delay[s] <= 1'b0;
        end
      end else begin
        drain_delay[0] <= drain_start;
        for (int s = 1; s < DRAIN_POSITION; s++) begin
          drain_delay[s] <= drain_delay[s-1];
        end
      end
    end

    assign drain_local_start = drain_delay[DRAIN_POSITION-1];
  end

  logic       draining;
  logic [6:0] drain_count;
  logic [2:0] drain_residue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining      <= 1'b0;
      drain_count   <= 7'd0;
      drain_residue <= 3'd0;
    end else if (drain_local_start) begin
      draining      <= 1'b1;
      drain_count   <= 7'd0;
      drain_residue <= capture_residue;
    end else if (draining) begin
      draining    <= drain_count != 7'd127;
      drain_count <= drain_count + 7'd1;
    end
  end

  // step s drains the word of residues 2 (s mod 4) and 2 (s mod 4) + 1 from entry s div 4
  logic        drain_step;
  logic        drain_match;
  logic [15:0] drain_energy;
  logic [31:0] drain_word;

  assign drain_step   = draining && !drain_count[0];
  assign drain_match  = drain_step && drain_residue[2:1] == drain_count[2:1];
  assign drain_energy = energy_buffer[drain_count[6:3]];
  assign drain_word   = !drain_match     ? 32'd0
                      : drain_residue[0] ? {drain_energy, 16'd0}
                      : {16'd0, drain_energy};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_out_valid <= 1'b0;
      drain_out_data  <= 32'd0;
    end else begin
      drain_out_valid <= drain_in_valid || drain_step;
      drain_out_data  <= drain_in_data | drain_word;
    end
  end

endmodule
