module tap_cluster #(
  parameter int CLUSTER_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_run,
  input  logic        frame_first,
  input  logic [3:0]  frame_slot,
  input  logic        frame_realign,

  input  logic        cluster_active,
  input  logic        cluster_clear,
  input  logic [15:0] pnlms_threshold,
  input  logic [15:0] gain,

  input  logic        feed_valid,
  input  logic [2:0]  feed_cluster,
  input  logic [23:0] feed_data,
  input  logic        feed_load_start,

  input  logic        error_valid,
  input  logic [23:0] error_data,
  input  logic        error_update,

  output logic [31:0] estimate,

  output logic        tap_stream_valid,
  output logic        tap_stream_last,
  output logic        tap_stream_updating,
  output logic [31:0] tap_stream_data,

  input  logic        tap_read_request,
  input  logic [2:0]  tap_read_cluster,
  input  logic [4:0]  tap_read_index,
  output logic        tap_read_valid,
  output logic [23:0] tap_read_data
);

  localparam logic [2:0] OWN_INDEX = 3'(CLUSTER_INDEX);
  localparam logic [3:0] READ_SLOT = 4'(CLUSTER_INDEX + 1);
  localparam logic [3:0] SECOND_SLOT = 4'(CLUSTER_INDEX + 7);
  localparam logic [4:0] LOAD_PASSES = 5'd18;
  localparam int QUEUE_DEPTH = 8;

  // frame and configuration entry
  logic        pass_slot;
  logic        arm_slot;
  logic        read_slot;
  logic        second_slot;
  logic        frame_start;
  logic        realign_now;
  logic        realign_before;
  logic        active;
  logic        clear;
  logic [15:0] threshold;
  logic [15:0] frame_threshold;
  logic [15:0] gain_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_slot <= 1'b0;
      arm_slot <= 1'b0;
      read_slot <= 1'b0;
      second_slot <= 1'b0;
      frame_start <= 1'b0;
      realign_now <= 1'b0;
      realign_before <= 1'b0;
      active <= 1'b0;
      clear <= 1'b0;
      threshold <= '0;
      frame_threshold <= '0;
      gain_in <= '0;
    end else begin
      pass_slot <= frame_run && frame_slot == 4'd4;
      arm_slot <= frame_run && frame_slot == 4'd3;
      read_slot <= frame_run && frame_slot == READ_SLOT;
      second_slot <= frame_run && frame_slot == SECOND_SLOT;
      frame_start <= frame_first;
      if (frame_first) begin
        realign_now <= frame_realign;
        realign_before <= realign_now;
      end
      active <= cluster_active;
      clear <= cluster_clear && cluster_active;
      threshold <= pnlms_threshold;

      // the entry register's value in slot 0 is the one in force at the frame start
      if (frame_first) begin
        frame_threshold <= threshold;
      end
      gain_in <= gain;
    end
  end

  // error entry
  logic [23:0] error_value;
  logic        error_updating;
  logic        error_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_value <= '0;
      error_updating <= 1'b0;
      error_fresh <= 1'b0;
    end else begin
      if (error_valid) begin
        error_value <= error_data;
        error_updating <= error_update;
      end
      error_fresh <= error_valid || (error_fresh && !frame_start);
    end
  end

  // pass schedule
  //
  // The cluster works one cycle behind the frame counter, so its slot 4 is
  // the cycle after the counter's. Every frame has one decision point: slot 4,
  // where its pass starts or is skipped, or the end of a frame cut before it.
  logic       issuing;
  logic [3:0] issue_count;
  logic       reached_slot;
  logic       frame_seen;
  logic       pass_start;
  logic       decision;
  logic       last_issue;
  logic       advance;
  logic [3:0] issue_index;
  logic       armable;
  logic       reached_next;

  assign pass_start = pass_slot && !issuing;
  assign decision = pass_slot || (frame_start && frame_seen && !reached_slot);
  assign last_issue = issuing && issue_count == 4'd15;
  assign advance = pass_start || issuing;
  assign issue_index = issuing ? issue_count : 4'd0;
  assign armable = arm_slot && (!issuing || last_issue);
  assign reached_next = pass_slot || (reached_slot && !frame_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
      reached_slot <= 1'b0;
      frame_seen <= 1'b0;
    end else begin
      issuing <= pass_start || (issuing && !last_issue);
      issue_count <= advance ? issue_index + 4'd1 : 4'd0;
      reached_slot <= reached_next;
      frame_seen <= frame_seen || frame_start;
    end
  end

  // delay line state
  //
  // Each frame owes the delay line one sample from its decision point on.
  // The sample goes in at the last issue cycle of a pass, or in a cycle with
  // no pass, once it has arrived. A load start is counted as the sample of
  // the frame in which it arrives, or of the frame before when it is the
  // first sample of a repair. Until the load ends the count is set again in
  // the same way at every arrival in a frame that follows two uncut frames,
  // which mends a load start that came late.
  //
  // A pass that starts in a realignment frame serves only restart samples,
  // so it shifts a waiting sample in at every issue in place of rotating the
  // line. This keeps a run of cut frames from outgrowing the queue, which
  // then holds at most the reads that arrive while a cut pass completes. The
  // count saturates only while reads are missing, and the load that follows
  // sets it again.
  logic       feed_in;
  logic       feed_restart;
  logic [3:0] feed_count;
  logic [3:0] owed;
  logic [4:0] owed_now;
  logic [1:0] inserts;
  logic [4:0] owed_left;
  logic [3:0] count_left;
  logic [3:0] count_next;
  logic [3:0] owed_next;
  logic       overflow;
  logic       pass_catching;
  logic       steady;
  logic       reached_read;
  logic       reached_second;
  logic       behind;
  logic       arrived;
  logic       repaired_load;
  logic       loaded;

  assign feed_in = feed_valid && feed_cluster == OWN_INDEX;
  assign feed_restart = feed_in && feed_load_start;
  assign owed_now = {1'b0, owed} + {4'd0, decision};
  assign owed_left = owed_now - {3'd0, inserts};
  assign count_left = feed_count - {2'd0, inserts};
  assign overflow = feed_in && count_left == 4'(QUEUE_DEPTH);

  // The queue holds every read that a run of cut frames can bring, so an
  // arrival must never find it full. The load that overflow starts is only a
  // fallback.
  queue_room_check : assert property (@(posedge clk) disable iff (!rst_n) !overflow);

  assign steady = !realign_now && !realign_before;
  assign repaired_load = feed_restart && behind && !arrived;

  always_comb begin
    inserts = 2'd0;
    if (last_issue) begin
      if (owed_now >= 5'd2 && feed_count >= 4'd2) begin
        inserts = 2'd2;
      end else if (owed_now != 5'd0 && feed_count != 4'd0) begin
        inserts = 2'd1;
      end
    end else if ((!advance || pass_catching) && owed_now != 5'd0 && feed_count != 4'd0) begin
      inserts = 2'd1;
    end
  end

  // a reconfiguration empties the queue, and its load start sets the count
  always_comb begin
    if (clear) begin
      count_next = 4'd0;
    end else if (feed_in && !overflow) begin
      count_next = count_left + 4'd1;
    end else begin
      count_next = count_left;
    end

    if (clear) begin
      owed_next = 4'd0;
    end else if (feed_in && !overflow && (feed_restart || (!loaded && steady))) begin
      owed_next = count_left + {3'd0, reached_next} + {3'd0, repaired_load};
    end else if (owed_left[4]) begin
      owed_next = 4'd15;
    end else begin
      owed_next = owed_left[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_count <= '0;
      owed <= '0;
      reached_read <= 1'b0;
      reached_second <= 1'b0;
      behind <= 1'b0;
      arrived <= 1'b0;
    end else begin
      feed_count <= count_next;
      owed <= owed_next;
      reached_read <= read_slot || (reached_read && !frame_start);
      reached_second <= second_slot || (reached_second && !frame_start);
      if (frame_start) begin
        behind <= frame_seen && !clear && !behind && !reached_read;
        arrived <= 1'b0;
      end else if (feed_in) begin
        arrived <= 1'b1;
      end
    end
  end

  // loading
  //
  // A load begins with a reconfiguration, or at the frame after one that
  // repaired a missed read and was cut before slot c+7, as the feed reads
  // follow the same rule. It lasts 18 passes that start.
  logic [4:0] load_passes;
  logic [4:0] load_passes_next;
  logic       loaded_next;
  logic       load_begin;

  assign load_begin = clear || overflow || (frame_start && frame_seen && behind && !reached_second);

  always_comb begin
    if (load_begin) begin
      load_passes_next = '0;
    end else if (!loaded && pass_start) begin
      load_passes_next = load_passes + 5'd1;
    end else begin
      load_passes_next = load_passes;
    end
  end

  assign loaded_next = !load_begin && (loaded || load_passes_next == LOAD_PASSES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_passes <= '0;
      loaded <= 1'b0;
    end else begin
      load_passes <= load_passes_next;
      loaded <= loaded_next;
    end
  end

  // pass arming, one cycle ahead of the start
  //
  // The error and the gain are constant over a pass, so their multiples for
  // the radix-4 partial products are formed once per pass. A pass that does
  // not update takes a zero gain, which leaves every tap as it is.
  logic [11:0] error_i;
  logic [11:0] error_q;
  logic [15:0] gain_single;
  logic [17:0] gain_triple;
  logic [16:0] gain_negated;
  logic [11:0] pass_error_i;
  logic [11:0] pass_error_q;
  logic [12:0] pass_error_i_negated;
  logic [12:0] pass_error_q_negated;
  logic [13:0] pass_error_i_triple;
  logic [13:0] pass_error_q_triple;
  logic [13:0] pass_error_i_negated_triple;
  logic        pass_error_corner;
  logic [15:0] pass_gain;
  logic [17:0] pass_gain_triple;
  logic [16:0] pass_gain_negated;
  logic        pass_updating;
  logic        pass_contributing;
  logic        pass_clearing;
  logic        pass_behind;
  logic        zero_pending;

  assign error_i = error_value[23:12];
  assign error_q = error_value[11:0];

  // The multiples trail the gain by a cycle. The gain changes in slot 13 and
  // is taken at the pass start in slot 5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_single <= '0;
      gain_triple <= '0;
      gain_negated <= '0;
    end else begin
      gain_single <= gain_in;
      gain_triple <= {2'b00, gain_in} + {1'b0, gain_in, 1'b0};
      gain_negated <= -{1'b0, gain_in};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_error_i <= '0;
      pass_error_q <= '0;
      pass_error_i_negated <= '0;
      pass_error_q_negated <= '0;
      pass_error_i_triple <= '0;
      pass_error_q_triple <= '0;
      pass_error_i_negated_triple <= '0;
      pass_error_corner <= 1'b0;
      pass_updating <= 1'b0;
      pass_contributing <= 1'b0;
      pass_clearing <= 1'b0;
      pass_behind <= 1'b0;
      pass_catching <= 1'b0;
      zero_pending <= 1'b1;
    end else begin
      if (armable) begin
        pass_error_i <= error_i;
        pass_error_q <= error_q;
        pass_error_i_negated <= -{error_i[11], error_i};
        pass_error_q_negated <= -{error_q[11], error_q};
        pass_error_i_triple <= {{2{error_i[11]}}, error_i} + {error_i[11], error_i, 1'b0};
        pass_error_q_triple <= {{2{error_q[11]}}, error_q} + {error_q[11], error_q, 1'b0};
        pass_error_i_negated_triple <= -({{2{error_i[11]}}, error_i} + {error_i[11], error_i, 1'b0});
        pass_error_corner <= error_value == 24'h800800;
        pass_updating <= error_fresh && error_updating && active && loaded_next;
        pass_contributing <= active && loaded_next;
        pass_clearing <= zero_pending;
        pass_behind <= owed_next != 4'd0;
        pass_catching <= realign_now;
      end

      if (clear) begin
        zero_pending <= 1'b1;
      end else if (pass_start && pass_clearing) begin
        zero_pending <= 1'b0;
      end
    end
  end

  logic pass_gain_clk;

  // open in reset, so that the registers behind it also take their reset value at the clock edges
  clock_gate u_pass_gain_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || pass_start),
    .test_enable (scan_en),
    .gated_clk   (pass_gain_clk)
  );

  always_ff @(posedge pass_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_gain <= '0;
      pass_gain_triple <= '0;
      pass_gain_negated <= '0;
    end else begin
      pass_gain <= pass_updating ? gain_single : '0;
      pass_gain_triple <= pass_updating ? gain_triple : '0;
      pass_gain_negated <= pass_updating ? gain_negated : '0;
    end
  end

  // threshold of the pass
  //
  // Taken with the gain, so that the taps that issue in the next frame still
  // compare with their own frame's threshold.
  logic [15:0] pass_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_threshold <= '0;
    end else if (pass_start) begin
      pass_threshold <= frame_threshold;
    end
  end

  // radix-4 digits
  //
  // A digit pair of the varying operand selects m, 2m or 3m of a pass
  // constant m, or nothing, by a one-hot code registered a stage ahead. The
  // top pair is signed and selects m, -2m or -m instead.
  function automatic logic [2:0] digit_code(input logic [1:0] digit);
    return {digit == 2'd3, digit == 2'd2, digit == 2'd1};
  endfunction

  function automatic logic [34:0] digit_row(
    input logic [2:0]  code,
    input logic [34:0] single,
    input logic [34:0] double,
    input logic [34:0] triple
  );
    return ({35{code[0]}} & single) | ({35{code[1]}} & double) | ({35{code[2]}} & triple);
  endfunction

  // delay line
  //
  // Fifteen samples rotate past the lanes and the two oldest wait beside
  // them. A pass rotates fifteen times and then shifts once, which slides the
  // window by one sample, or holds if its newest sample is late. A pass that
  // starts one sample behind reads one place further on and takes the two
  // newest samples from the queue. The update lane's sample is chosen from
  // the next state a cycle ahead, so that its digits start at a register.
  logic [23:0] sample_ring  [15];
  logic [23:0] sample_tail  [2];
  logic [23:0] feed_queue   [QUEUE_DEPTH];
  logic [23:0] queue_next   [QUEUE_DEPTH];
  logic [23:0] ring_next    [15];
  logic [23:0] tail_next    [2];
  logic        rotating;
  logic [3:0]  index_next;
  logic        behind_next;
  logic [23:0] update_next;
  logic [2:0]  sample_code [4][6];
  logic        sample_corner;
  logic [23:0] mac_sample;

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (inserts == 2'd2) begin
        queue_next[j] = feed_queue[(j + 2 < QUEUE_DEPTH) ? j + 2 : j];
      end else if (inserts == 2'd1) begin
        queue_next[j] = feed_queue[(j + 1 < QUEUE_DEPTH) ? j + 1 : j];
      end else begin
        queue_next[j] = feed_queue[j];
      end
    end
    if (feed_in && !overflow) begin
      queue_next[count_left[2:0]] = feed_data;
    end
  end

  assign rotating = advance && !last_issue && !pass_catching;

  always_comb begin
    ring_next = sample_ring;
    tail_next = sample_tail;
    if (inserts == 2'd2) begin
      tail_next[0] = sample_ring[0];
      tail_next[1] = sample_ring[1];
      for (int j = 0; j < 13; j++) begin
        ring_next[j] = sample_ring[j+2];
      end
      ring_next[13] = feed_queue[0];
      ring_next[14] = feed_queue[1];
    end else if (inserts == 2'd1) begin
      tail_next[0] = sample_tail[1];
      tail_next[1] = sample_ring[0];
      for (int j = 0; j < 14; j++) begin
        ring_next[j] = sample_ring[j+1];
      end
      ring_next[14] = feed_queue[0];
    end else if (rotating) begin
      for (int j = 0; j < 14; j++) begin
        ring_next[j] = sample_ring[j+1];
      end
      ring_next[14] = sample_ring[0];
    end
  end

  assign index_next = rotating ? issue_index + 4'd1 : 4'd0;
  assign behind_next = armable ? owed_next != 4'd0 : pass_behind;

  always_comb begin
    if (behind_next) begin
      update_next = (index_next == 4'd0) ? tail_next[1] : ring_next[14];
    end else if (index_next == 4'd0) begin
      update_next = tail_next[0];
    end else if (index_next == 4'd1) begin
      update_next = tail_next[1];
    end else begin
      update_next = ring_next[13];
    end
  end

  // codes 0 and 2 are xI for Re u and Im u, 1 and 3 are xQ
  always_ff @(posedge clk) begin
    feed_queue <= queue_next;
    sample_ring <= ring_next;
    sample_tail <= tail_next;
    for (int j = 0; j < 6; j++) begin
      sample_code[0][j] <= digit_code(update_next[12+2*j+:2]);
      sample_code[1][j] <= digit_code(update_next[2*j+:2]);
      sample_code[2][j] <= digit_code(update_next[12+2*j+:2]);
      sample_code[3][j] <= digit_code(update_next[2*j+:2]);
    end
    sample_corner <= update_next == 24'h800800;
  end

  always_comb begin
    if (pass_behind) begin
      if (issue_index == 4'd15) begin
        mac_sample = feed_queue[1];
      end else if (issue_index == 4'd14) begin
        mac_sample = feed_queue[0];
      end else begin
        mac_sample = sample_ring[1];
      end
    end else begin
      mac_sample = (issue_index == 4'd15) ? feed_queue[0] : sample_ring[0];
    end
  end

  // tap ring
  //
  // Sixteen places: the head, the four update stages and eleven plain
  // registers. Taps are {I, Q}, 24 bits each, and move only while a pass
  // issues, so after a pass taps 0 to 3 wait in the update stages.
  logic [47:0] tap_ring [12];
  logic [47:0] head_tap;

  assign head_tap = pass_clearing ? '0 : tap_ring[0];

  // carry-save trees
  //
  // Rows 0 to 11 form Re u and 12 to 23 Im u (stage 1), 24 to 32 the new real
  // part and 33 to 41 the new imaginary part (stage 3), 42 to 47 and 48 to 53
  // the real and imaginary MAC sums (MAC stage 2). Every sum is taken modulo
  // the width that its stage keeps.
  localparam int TREES = 6;

  logic [34:0] tree_rows   [54];
  logic [34:0] tree_output [TREES][3];

  function automatic int tree_size(int tree);
    return (tree < 2) ? 12 : (tree < 4) ? 9 : 6;
  endfunction

  function automatic int tree_first(int tree);
    int first;
    first = 0;
    for (int t = 0; t < tree; t++) begin
      first = first + tree_size(t);
    end
    return first;
  endfunction

  // stage 1 stops at three rows and leaves the last 3:2 level to stage 2
  function automatic int tree_target(int tree);
    return (tree < 2) ? 3 : 2;
  endfunction

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count(int rows, int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  for (genvar t = 0; t < TREES; t++) begin : gen_tree
    localparam int FIRST = tree_first(t);
    localparam int ROWS = tree_size(t);
    localparam int TARGET = tree_target(t);
    localparam int LEVELS = level_count(ROWS, TARGET);

    for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
      localparam int COUNT = rows_after(ROWS, level);

      logic [34:0] level_rows [COUNT];

      if (level == 0) begin : gen_inputs
        for (genvar r = 0; r < COUNT; r++) begin : gen_row
          assign level_rows[r] = tree_rows[FIRST+r];
        end
      end else begin : gen_compress
        localparam int PREVIOUS = rows_after(ROWS, level - 1);
        localparam int GROUPS = PREVIOUS / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : gen_group
          logic [34:0] x;
          logic [34:0] y;
          logic [34:0] z;
          logic [33:0] majority;

          assign x = gen_level[level-1].level_rows[3*g];
          assign y = gen_level[level-1].level_rows[3*g+1];
          assign z = gen_level[level-1].level_rows[3*g+2];
          assign majority = (x[33:0] & y[33:0]) | (x[33:0] & z[33:0]) | (y[33:0] & z[33:0]);
          assign level_rows[2*g] = x ^ y ^ z;
          assign level_rows[2*g+1] = {majority, 1'b0};
        end

        for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : gen_pass
          assign level_rows[r-GROUPS] = gen_level[level-1].level_rows[r];
        end
      end
    end

    for (genvar r = 0; r < 3; r++) begin : gen_output
      if (r < TARGET) begin : gen_row
        assign tree_output[t][r] = gen_level[LEVELS].level_rows[r];
      end else begin : gen_unused
        assign tree_output[t][r] = '0;
      end
    end
  end

  // update stage 1: e conj(x) and the magnitude of the old tap
  //
  // Re u = eI xI + eQ xQ and Im u = eQ xI - eI xQ. Im u never leaves 16 bits
  // after the shift by 8, and Re u does so only when all four parts are
  // -2048, which the corner flag marks.
  logic [34:0] error_i_single;
  logic [34:0] error_i_double;
  logic [34:0] error_i_triple;
  logic [34:0] error_i_negated;
  logic [34:0] error_i_negated_triple;
  logic [34:0] error_q_single;
  logic [34:0] error_q_double;
  logic [34:0] error_q_triple;
  logic [34:0] error_q_negated;

  assign error_i_single = 35'(signed'(pass_error_i));
  assign error_i_double = error_i_single << 1;
  assign error_i_triple = 35'(signed'(pass_error_i_triple));
  assign error_i_negated = 35'(signed'(pass_error_i_negated));
  assign error_i_negated_triple = 35'(signed'(pass_error_i_negated_triple));
  assign error_q_single = 35'(signed'(pass_error_q));
  assign error_q_double = error_q_single << 1;
  assign error_q_triple = 35'(signed'(pass_error_q_triple));
  assign error_q_negated = 35'(signed'(pass_error_q_negated));

  for (genvar j = 0; j < 5; j++) begin : gen_error_digit
    assign tree_rows[j] = digit_row(sample_code[0][j], error_i_single, error_i_double, error_i_triple) << (2 * j);
    assign tree_rows[6+j] = digit_row(sample_code[1][j], error_q_single, error_q_double, error_q_triple) << (2 * j);
    assign tree_rows[12+j] = digit_row(sample_code[2][j], error_q_single, error_q_double, error_q_triple) << (2 * j);
    assign tree_rows[18+j] = digit_row(sample_code[3][j], error_i_negated, error_i_negated << 1,
                                       error_i_negated_triple) << (2 * j);
  end

  assign tree_rows[5] = digit_row(sample_code[0][5], error_i_single, error_i_negated << 1, error_i_negated) << 10;
  assign tree_rows[11] = digit_row(sample_code[1][5], error_q_single, error_q_negated << 1, error_q_negated) << 10;
  assign tree_rows[17] = digit_row(sample_code[2][5], error_q_single, error_q_negated << 1, error_q_negated) << 10;
  assign tree_rows[23] = digit_row(sample_code[3][5], error_i_negated, error_i_double, error_i_single) << 10;

  logic [15:0] head_scaled_i;
  logic [15:0] head_scaled_q;
  logic [15:0] head_magnitude_i;
  logic [15:0] head_magnitude_q;

  assign head_scaled_i = head_tap[47:32];
  assign head_scaled_q = head_tap[23:8];
  assign head_magnitude_i = head_scaled_i[15] ? -head_scaled_i : head_scaled_i;
  assign head_magnitude_q = head_scaled_q[15] ? -head_scaled_q : head_scaled_q;

  logic [23:0] stage1_real [3];
  logic [23:0] stage1_imag [3];
  logic        stage1_corner;
  logic [15:0] stage1_magnitude_i;
  logic [15:0] stage1_magnitude_q;
  logic [47:0] stage1_tap;
  logic [23:0] stage1_sample;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int r = 0; r < 3; r++) begin
        stage1_real[r] <= tree_output[0][r][23:0];
        stage1_imag[r] <= tree_output[1][r][23:0];
      end
      stage1_corner <= pass_error_corner && sample_corner;
      stage1_magnitude_i <= head_magnitude_i;
      stage1_magnitude_q <= head_magnitude_q;
      stage1_tap <= head_tap;
      stage1_sample <= mac_sample;
    end
  end

  // update stage 2: u16 and the PNLMS step factor
  //
  // mag >= T is tested for both orderings of the magnitudes at once, and the
  // larger magnitude picks the result.
  logic [23:0] product_real;
  logic [23:0] product_imag;
  logic [15:0] step_real;
  logic [15:0] step_imag;
  logic        i_larger;
  logic [17:0] excess_i_once;
  logic [17:0] excess_i_twice;
  logic [17:0] excess_q_once;
  logic [17:0] excess_q_twice;
  logic        reach_once;
  logic        reach_twice;
  logic [1:0]  step_shift;
  logic [17:0] gain_shifted;
  logic [19:0] gain_triple_shifted;
  logic [18:0] gain_negated_shifted;

  assign product_real = stage1_real[0] + stage1_real[1] + stage1_real[2];
  assign product_imag = stage1_imag[0] + stage1_imag[1] + stage1_imag[2];
  assign step_real = product_real[23:8] ^ {16{stage1_corner}};
  assign step_imag = product_imag[23:8];

  assign i_larger = stage1_magnitude_i >= stage1_magnitude_q;
  assign excess_i_once = {2'b00, stage1_magnitude_i} + {3'b000, stage1_magnitude_q[15:1]} - {2'b00, pass_threshold};
  assign excess_i_twice = {2'b00, stage1_magnitude_i} + {3'b000, stage1_magnitude_q[15:1]} - {1'b0, pass_threshold, 1'b0};
  assign excess_q_once = {2'b00, stage1_magnitude_q} + {3'b000, stage1_magnitude_i[15:1]} - {2'b00, pass_threshold};
  assign excess_q_twice = {2'b00, stage1_magnitude_q} + {3'b000, stage1_magnitude_i[15:1]} - {1'b0, pass_threshold, 1'b0};
  assign reach_once = i_larger ? !excess_i_once[17] : !excess_q_once[17];
  assign reach_twice = i_larger ? !excess_i_twice[17] : !excess_q_twice[17];

  always_comb begin
    if (reach_twice) begin
      step_shift = 2'd2;
    end else if (reach_once) begin
      step_shift = 2'd1;
    end else begin
      step_shift = 2'd0;
    end
  end

  assign gain_shifted = {2'b00, pass_gain} << step_shift;
  assign gain_triple_shifted = {2'b00, pass_gain_triple} << step_shift;
  assign gain_negated_shifted = {{2{pass_gain_negated[16]}}, pass_gain_negated} << step_shift;

  logic [2:0]  stage2_code_real [8];
  logic [2:0]  stage2_code_imag [8];
  logic [17:0] stage2_gain;
  logic [19:0] stage2_gain_triple;
  logic [18:0] stage2_gain_negated;
  logic [47:0] stage2_tap;
  logic [23:0] stage2_sample;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 8; j++) begin
        stage2_code_real[j] <= digit_code(step_real[2*j+:2]);
        stage2_code_imag[j] <= digit_code(step_imag[2*j+:2]);
      end
      stage2_gain <= gain_shifted;
      stage2_gain_triple <= gain_triple_shifted;
      stage2_gain_negated <= gain_negated_shifted;
      stage2_tap <= stage1_tap;
      stage2_sample <= stage1_sample;
    end
  end

  // update stage 3: W 2^8 + u16 G 2^s, one tree per part
  logic [34:0] gain_row_single;
  logic [34:0] gain_row_double;
  logic [34:0] gain_row_triple;
  logic [34:0] gain_row_negated;

  assign gain_row_single = {17'd0, stage2_gain};
  assign gain_row_double = {16'd0, stage2_gain, 1'b0};
  assign gain_row_triple = {15'd0, stage2_gain_triple};
  assign gain_row_negated = 35'(signed'(stage2_gain_negated));

  for (genvar j = 0; j < 7; j++) begin : gen_step_digit
    assign tree_rows[24+j] = digit_row(stage2_code_real[j], gain_row_single, gain_row_double, gain_row_triple) << (2 * j);
    assign tree_rows[33+j] = digit_row(stage2_code_imag[j], gain_row_single, gain_row_double, gain_row_triple) << (2 * j);
  end

  assign tree_rows[31] = digit_row(stage2_code_real[7], gain_row_single, gain_row_negated << 1, gain_row_negated) << 14;
  assign tree_rows[40] = digit_row(stage2_code_imag[7], gain_row_single, gain_row_negated << 1, gain_row_negated) << 14;
  assign tree_rows[32] = {{3{stage2_tap[47]}}, stage2_tap[47:24], 8'd0};
  assign tree_rows[41] = {{3{stage2_tap[23]}}, stage2_tap[23:0], 8'd0};

  logic [34:0] stage3_real [2];
  logic [34:0] stage3_imag [2];
  logic [47:0] stage3_tap;
  logic [23:0] stage3_sample;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_real[0] <= tree_output[2][0];
      stage3_real[1] <= tree_output[2][1];
      stage3_imag[0] <= tree_output[3][0];
      stage3_imag[1] <= tree_output[3][1];
      stage3_tap <= stage2_tap;
      stage3_sample <= stage2_sample;
    end
  end

  // update stage 4: sat24 of the sum shifted down by 8
  logic [34:0] updated_real;
  logic [34:0] updated_imag;
  logic [23:0] new_real;
  logic [23:0] new_imag;

  assign updated_real = stage3_real[0] + stage3_real[1];
  assign updated_imag = stage3_imag[0] + stage3_imag[1];

  always_comb begin
    if (updated_real[34:31] != {4{updated_real[31]}}) begin
      new_real = updated_real[34] ? 24'h800000 : 24'h7fffff;
    end else begin
      new_real = updated_real[31:8];
    end
    if (updated_imag[34:31] != {4{updated_imag[31]}}) begin
      new_imag = updated_imag[34] ? 24'h800000 : 24'h7fffff;
    end else begin
      new_imag = updated_imag[31:8];
    end
  end

  // The MAC lane reads the new tap and its sample only in the cycle after an
  // issue, so it takes them from copies that load in every cycle, one copy
  // of each for the products of each part.
  logic [47:0] stage4_tap;
  logic [31:0] mac_tap [2];
  logic [23:0] stage4_sample [2];

  // lane flags, one set per update stage
  logic [2:0] stage_valid;
  logic [3:0] stage_first;
  logic [3:0] stage_last;
  logic [3:0] stage_updating;
  logic [3:0] stage_contributing;
  logic       tap_beat;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage4_tap <= {new_real, new_imag};
      tap_ring[0] <= tap_ring[11];
      tap_ring[1] <= stage4_tap;
      for (int j = 2; j < 12; j++) begin
        tap_ring[j] <= tap_ring[j-1];
      end
    end
    for (int part = 0; part < 2; part++) begin
      mac_tap[part] <= {new_real[23:8], new_imag[23:8]};
      stage4_sample[part] <= stage3_sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_updating <= '0;
      stage_contributing <= '0;
      tap_beat <= 1'b0;
      tap_stream_last <= 1'b0;
    end else begin
      if (advance) begin
        stage_valid <= {stage_valid[1:0], 1'b1};
        stage_first <= {stage_first[2:0], issue_index == 4'd0};
        stage_last <= {stage_last[2:0], issue_index == 4'd15};
        stage_updating <= {stage_updating[2:0], pass_updating};
        stage_contributing <= {stage_contributing[2:0], pass_contributing};
      end
      tap_beat <= advance && stage_valid[2];
      tap_stream_last <= advance && stage_valid[2] && stage_last[2];
    end
  end

  assign tap_stream_valid = tap_beat;
  assign tap_stream_updating = stage_updating[3];
  assign tap_stream_data = {stage4_tap[47:32], stage4_tap[23:8]};

  // MAC stage 1: new Wm times x
  logic [32:0] tap_i_sample_i_sum;
  logic [32:0] tap_i_sample_i_carry;
  logic [32:0] tap_q_sample_q_sum;
  logic [32:0] tap_q_sample_q_carry;
  logic [32:0] tap_i_sample_q_sum;
  logic [32:0] tap_i_sample_q_carry;
  logic [32:0] tap_q_sample_i_sum;
  logic [32:0] tap_q_sample_i_carry;

  carry_save_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (33)
  ) u_tap_i_sample_i (
    .a     (mac_tap[0][31:16]),
    .b     (stage4_sample[0][23:12]),
    .sum   (tap_i_sample_i_sum),
    .carry (tap_i_sample_i_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (33)
  ) u_tap_q_sample_q (
    .a     (mac_tap[0][15:0]),
    .b     (stage4_sample[0][11:0]),
    .sum   (tap_q_sample_q_sum),
    .carry (tap_q_sample_q_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (33)
  ) u_tap_i_sample_q (
    .a     (mac_tap[1][31:16]),
    .b     (stage4_sample[1][11:0]),
    .sum   (tap_i_sample_q_sum),
    .carry (tap_i_sample_q_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (33)
  ) u_tap_q_sample_i (
    .a     (mac_tap[1][15:0]),
    .b     (stage4_sample[1][23:12]),
    .sum   (tap_q_sample_i_sum),
    .carry (tap_q_sample_i_carry)
  );

  logic [32:0] mac_real_sum   [2];
  logic [32:0] mac_real_carry [2];
  logic [32:0] mac_imag_sum   [2];
  logic [32:0] mac_imag_carry [2];

  always_ff @(posedge clk) begin
    mac_real_sum[0] <= tap_i_sample_i_sum;
    mac_real_carry[0] <= tap_i_sample_i_carry;
    mac_real_sum[1] <= tap_q_sample_q_sum;
    mac_real_carry[1] <= tap_q_sample_q_carry;
    mac_imag_sum[0] <= tap_i_sample_q_sum;
    mac_imag_carry[0] <= tap_i_sample_q_carry;
    mac_imag_sum[1] <= tap_q_sample_i_sum;
    mac_imag_carry[1] <= tap_q_sample_i_carry;
  end

  // MAC stage 2: sum over the pass, kept in carry-save form
  //
  // The real part subtracts WmQ xQ as its inverted rows plus two, and the
  // two ones go into the free low bits of the carry rows.
  logic [32:0] accumulator_real [2];
  logic [32:0] accumulator_imag [2];
  logic [32:0] carried_real [2];
  logic [32:0] carried_imag [2];
  logic [2:0]  mac_valid;
  logic        mac_first;
  logic [2:0]  mac_last;
  logic [2:0]  mac_contributing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= '0;
      mac_first <= 1'b0;
      mac_last <= '0;
      mac_contributing <= '0;
    end else begin
      mac_valid <= {mac_valid[1:0], tap_beat};
      mac_first <= stage_first[3];
      mac_last <= {mac_last[1:0], stage_last[3]};
      mac_contributing <= {mac_contributing[1:0], stage_contributing[3]};
    end
  end

  for (genvar r = 0; r < 2; r++) begin : gen_carried
    assign carried_real[r] = mac_first ? '0 : accumulator_real[r];
    assign carried_imag[r] = mac_first ? '0 : accumulator_imag[r];
  end

  assign tree_rows[42] = {2'b00, mac_real_sum[0]};
  assign tree_rows[43] = {2'b00, mac_real_carry[0][32:1], 1'b1};
  assign tree_rows[44] = {2'b00, ~mac_real_sum[1]};
  assign tree_rows[45] = {2'b00, ~mac_real_carry[1]};
  assign tree_rows[46] = {2'b00, carried_real[0]};
  assign tree_rows[47] = {2'b00, carried_real[1][32:1], 1'b1};
  assign tree_rows[48] = {2'b00, mac_imag_sum[0]};
  assign tree_rows[49] = {2'b00, mac_imag_carry[0]};
  assign tree_rows[50] = {2'b00, mac_imag_sum[1]};
  assign tree_rows[51] = {2'b00, mac_imag_carry[1]};
  assign tree_rows[52] = {2'b00, carried_imag[0]};
  assign tree_rows[53] = {2'b00, carried_imag[1]};

  always_ff @(posedge clk) begin
    if (mac_valid[0]) begin
      accumulator_real[0] <= tree_output[4][0][32:0];
      accumulator_real[1] <= tree_output[4][1][32:0];
      accumulator_imag[0] <= tree_output[5][0][32:0];
      accumulator_imag[1] <= tree_output[5][1][32:0];
    end
  end

  // MAC stage 3: carry-propagate sum
  logic [32:0] sum_real;
  logic [32:0] sum_imag;

  always_ff @(posedge clk) begin
    sum_real <= accumulator_real[0] + accumulator_real[1];
    sum_imag <= accumulator_imag[0] + accumulator_imag[1];
  end

  // estimate yc = sat16(asr(sum, 12))
  logic [15:0] estimate_real;
  logic [15:0] estimate_imag;

  always_comb begin
    if (sum_real[32:27] != {6{sum_real[27]}}) begin
      estimate_real = sum_real[32] ? 16'h8000 : 16'h7fff;
    end else begin
      estimate_real = sum_real[27:12];
    end
    if (sum_imag[32:27] != {6{sum_imag[27]}}) begin
      estimate_imag = sum_imag[32] ? 16'h8000 : 16'h7fff;
    end else begin
      estimate_imag = sum_imag[27:12];
    end
  end

  logic estimate_clk;

  clock_gate u_estimate_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || (mac_valid[2] && mac_last[2])),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
    end else begin
      estimate <= mac_contributing[2] ? {estimate_real, estimate_imag} : 32'd0;
    end
  end

  // tap readback
  //
  // Tap k sits at place (k + 1 + rotations) mod 16 of the ring. Taps in the
  // first three update stages read as their old value.
  logic        read_request;
  logic [4:0]  read_index;
  logic [47:0] ring_place [16];
  logic [3:0]  read_place;
  logic [47:0] read_word;
  logic        taps_zero;
  logic        tap_read_clk;

  always_comb begin
    ring_place[0] = tap_ring[0];
    ring_place[1] = stage1_tap;
    ring_place[2] = stage2_tap;
    ring_place[3] = stage3_tap;
    ring_place[4] = stage4_tap;
    for (int j = 1; j < 12; j++) begin
      ring_place[j+4] = tap_ring[j];
    end
  end

  assign read_place = read_index[4:1] + 4'd1 + issue_index;
  assign read_word = ring_place[read_place];
  assign taps_zero = zero_pending || (issuing && pass_clearing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_index <= '0;
      tap_read_valid <= 1'b0;
    end else begin
      read_request <= tap_read_request && tap_read_cluster == OWN_INDEX;
      if (tap_read_request) begin
        read_index <= tap_read_index;
      end
      tap_read_valid <= read_request;
    end
  end

  clock_gate u_tap_read_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || read_request),
    .test_enable (scan_en),
    .gated_clk   (tap_read_clk)
  );

  always_ff @(posedge tap_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_read_data <= '0;
    end else if (taps_zero) begin
      tap_read_data <= '0;
    end else begin
      tap_read_data <= read_index[0] ? read_word[23:0] : read_word[47:24];
    end
  end

endmodule
