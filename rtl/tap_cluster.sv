module tap_cluster #(
  parameter int CLUSTER_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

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
  localparam int QUEUE_DEPTH = 4;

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
  // which mends a load start that came late. A sample that finds the queue
  // full is lost, so the cluster loads again.
  logic       feed_in;
  logic       feed_restart;
  logic [2:0] feed_count;
  logic [2:0] owed;
  logic [3:0] owed_now;
  logic [1:0] inserts;
  logic [3:0] owed_left;
  logic [2:0] count_left;
  logic [2:0] count_next;
  logic [2:0] owed_next;
  logic       overflow;
  logic       steady;
  logic       reached_read;
  logic       reached_second;
  logic       behind;
  logic       arrived;
  logic       repaired_load;
  logic       loaded;

  assign feed_in = feed_valid && feed_cluster == OWN_INDEX;
  assign feed_restart = feed_in && feed_load_start;
  assign owed_now = {1'b0, owed} + {3'd0, decision};
  assign owed_left = owed_now - {2'd0, inserts};
  assign count_left = feed_count - {1'b0, inserts};
  assign overflow = (feed_in && count_left == 3'(QUEUE_DEPTH)) || owed_left > 4'd7;
  assign steady = !realign_now && !realign_before;
  assign repaired_load = feed_restart && behind && !arrived;

  always_comb begin
    inserts = 2'd0;
    if (last_issue) begin
      if (owed_now >= 4'd2 && feed_count >= 3'd2) begin
        inserts = 2'd2;
      end else if (owed_now != 4'd0 && feed_count != 3'd0) begin
        inserts = 2'd1;
      end
    end else if (!advance && owed_now != 4'd0 && feed_count != 3'd0) begin
      inserts = 2'd1;
    end
  end

  always_comb begin
    if (feed_in && !overflow) begin
      count_next = count_left + 3'd1;
    end else begin
      count_next = count_left;
    end

    if (feed_in && !overflow && (feed_restart || (!loaded && steady))) begin
      owed_next = count_left + {2'd0, reached_next} + {2'd0, repaired_load};
    end else if (owed_left > 4'd7) begin
      owed_next = 3'd7;
    end else begin
      owed_next = owed_left[2:0];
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
  logic [23:0] pass_error;
  logic [15:0] pass_gain;
  logic        pass_updating;
  logic        pass_contributing;
  logic        pass_clearing;
  logic        pass_behind;
  logic        zero_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_error <= '0;
      pass_gain <= '0;
      pass_updating <= 1'b0;
      pass_contributing <= 1'b0;
      pass_clearing <= 1'b0;
      pass_behind <= 1'b0;
      zero_pending <= 1'b1;
    end else begin
      if (armable) begin
        pass_error <= error_value;
        pass_updating <= error_fresh && error_updating && active && loaded_next;
        pass_contributing <= active && loaded_next;
        pass_clearing <= zero_pending;
        pass_behind <= owed_next != 3'd0;
      end

      if (pass_start) begin
        pass_gain <= gain_in;
      end

      if (clear) begin
        zero_pending <= 1'b1;
      end else if (pass_start && pass_clearing) begin
        zero_pending <= 1'b0;
      end
    end
  end

  // delay line
  //
  // Fifteen samples rotate past the lanes and the two oldest wait beside
  // them. A pass rotates fifteen times and then shifts once, which slides the
  // window by one sample, or holds if its newest sample is late. A pass that
  // starts one sample behind reads one place further on and takes the two
  // newest samples from the queue.
  logic [23:0] sample_ring  [15];
  logic [23:0] sample_tail  [2];
  logic [23:0] feed_queue   [QUEUE_DEPTH];
  logic [23:0] queue_next   [QUEUE_DEPTH];
  logic [23:0] update_sample;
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
      queue_next[count_left[1:0]] = feed_data;
    end
  end

  always_ff @(posedge clk) begin
    feed_queue <= queue_next;

    if (inserts == 2'd2) begin
      sample_tail[0] <= sample_ring[0];
      sample_tail[1] <= sample_ring[1];
      for (int j = 0; j < 13; j++) begin
        sample_ring[j] <= sample_ring[j+2];
      end
      sample_ring[13] <= feed_queue[0];
      sample_ring[14] <= feed_queue[1];
    end else if (inserts == 2'd1) begin
      sample_tail[0] <= sample_tail[1];
      sample_tail[1] <= sample_ring[0];
      for (int j = 0; j < 14; j++) begin
        sample_ring[j] <= sample_ring[j+1];
      end
      sample_ring[14] <= feed_queue[0];
    end else if (advance && !last_issue) begin
      for (int j = 0; j < 14; j++) begin
        sample_ring[j] <= sample_ring[j+1];
      end
      sample_ring[14] <= sample_ring[0];
    end
  end

  always_comb begin
    if (pass_behind) begin
      update_sample = (issue_index == 4'd0) ? sample_tail[1] : sample_ring[14];
      if (issue_index == 4'd15) begin
        mac_sample = feed_queue[1];
      end else if (issue_index == 4'd14) begin
        mac_sample = feed_queue[0];
      end else begin
        mac_sample = sample_ring[1];
      end
    end else begin
      if (issue_index == 4'd0) begin
        update_sample = sample_tail[0];
      end else if (issue_index == 4'd1) begin
        update_sample = sample_tail[1];
      end else begin
        update_sample = sample_ring[13];
      end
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

  // update stage 1: e conj(x) and the magnitude of the old tap
  logic [24:0] error_i_sample_i_sum;
  logic [24:0] error_i_sample_i_carry;
  logic [24:0] error_q_sample_q_sum;
  logic [24:0] error_q_sample_q_carry;
  logic [24:0] error_q_sample_i_sum;
  logic [24:0] error_q_sample_i_carry;
  logic [24:0] error_i_sample_q_sum;
  logic [24:0] error_i_sample_q_carry;

  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (25)
  ) u_error_i_sample_i (
    .a     (pass_error[23:12]),
    .b     (update_sample[23:12]),
    .sum   (error_i_sample_i_sum),
    .carry (error_i_sample_i_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (25)
  ) u_error_q_sample_q (
    .a     (pass_error[11:0]),
    .b     (update_sample[11:0]),
    .sum   (error_q_sample_q_sum),
    .carry (error_q_sample_q_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (25)
  ) u_error_q_sample_i (
    .a     (pass_error[11:0]),
    .b     (update_sample[23:12]),
    .sum   (error_q_sample_i_sum),
    .carry (error_q_sample_i_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (12),
    .WIDTH   (25)
  ) u_error_i_sample_q (
    .a     (pass_error[23:12]),
    .b     (update_sample[11:0]),
    .sum   (error_i_sample_q_sum),
    .carry (error_i_sample_q_carry)
  );

  logic [15:0] head_scaled_i;
  logic [15:0] head_scaled_q;
  logic [15:0] head_magnitude_i;
  logic [15:0] head_magnitude_q;

  assign head_scaled_i = head_tap[47:32];
  assign head_scaled_q = head_tap[23:8];
  assign head_magnitude_i = head_scaled_i[15] ? -head_scaled_i : head_scaled_i;
  assign head_magnitude_q = head_scaled_q[15] ? -head_scaled_q : head_scaled_q;

  logic [24:0] stage1_real_sum     [2];
  logic [24:0] stage1_real_carry   [2];
  logic [24:0] stage1_imag_sum     [2];
  logic [24:0] stage1_imag_carry   [2];
  logic [15:0] stage1_magnitude_i;
  logic [15:0] stage1_magnitude_q;
  logic [47:0] stage1_tap;
  logic [23:0] stage1_sample;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_real_sum[0] <= error_i_sample_i_sum;
      stage1_real_carry[0] <= error_i_sample_i_carry;
      stage1_real_sum[1] <= error_q_sample_q_sum;
      stage1_real_carry[1] <= error_q_sample_q_carry;
      stage1_imag_sum[0] <= error_q_sample_i_sum;
      stage1_imag_carry[0] <= error_q_sample_i_carry;
      stage1_imag_sum[1] <= error_i_sample_q_sum;
      stage1_imag_carry[1] <= error_i_sample_q_carry;
      stage1_magnitude_i <= head_magnitude_i;
      stage1_magnitude_q <= head_magnitude_q;
      stage1_tap <= head_tap;
      stage1_sample <= mac_sample;
    end
  end

  // update stage 2: u16 and the PNLMS step factor
  logic [24:0] product_real;
  logic [24:0] product_imag;
  logic [15:0] step_real;
  logic [15:0] step_imag;
  logic [15:0] magnitude_large;
  logic [15:0] magnitude_small;
  logic [16:0] magnitude;
  logic [1:0]  step_shift;
  logic [17:0] gain_shifted;

  assign product_real = stage1_real_sum[0] + stage1_real_carry[0] + stage1_real_sum[1] + stage1_real_carry[1];
  assign product_imag = stage1_imag_sum[0] + stage1_imag_carry[0] - stage1_imag_sum[1] - stage1_imag_carry[1];

  always_comb begin
    if (product_real[24] != product_real[23]) begin
      step_real = product_real[24] ? 16'h8000 : 16'h7fff;
    end else begin
      step_real = product_real[23:8];
    end
    if (product_imag[24] != product_imag[23]) begin
      step_imag = product_imag[24] ? 16'h8000 : 16'h7fff;
    end else begin
      step_imag = product_imag[23:8];
    end
  end

  assign magnitude_large = (stage1_magnitude_i >= stage1_magnitude_q) ? stage1_magnitude_i : stage1_magnitude_q;
  assign magnitude_small = (stage1_magnitude_i >= stage1_magnitude_q) ? stage1_magnitude_q : stage1_magnitude_i;
  assign magnitude = {1'b0, magnitude_large} + {2'b00, magnitude_small[15:1]};

  always_comb begin
    if (magnitude >= {threshold, 1'b0}) begin
      step_shift = 2'd2;
    end else if (magnitude >= {1'b0, threshold}) begin
      step_shift = 2'd1;
    end else begin
      step_shift = 2'd0;
    end
  end

  assign gain_shifted = {2'b00, pass_gain} << step_shift;

  logic [15:0] stage2_step_real;
  logic [15:0] stage2_step_imag;
  logic [17:0] stage2_gain;
  logic [47:0] stage2_tap;
  logic [23:0] stage2_sample;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_step_real <= step_real;
      stage2_step_imag <= step_imag;
      stage2_gain <= gain_shifted;
      stage2_tap <= stage1_tap;
      stage2_sample <= stage1_sample;
    end
  end

  // update stage 3: u16 G 2^s
  logic [34:0] delta_real_sum;
  logic [34:0] delta_real_carry;
  logic [34:0] delta_imag_sum;
  logic [34:0] delta_imag_carry;

  carry_save_multiplier #(
    .A_WIDTH (19),
    .B_WIDTH (16),
    .WIDTH   (35)
  ) u_delta_real (
    .a     ({1'b0, stage2_gain}),
    .b     (stage2_step_real),
    .sum   (delta_real_sum),
    .carry (delta_real_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (19),
    .B_WIDTH (16),
    .WIDTH   (35)
  ) u_delta_imag (
    .a     ({1'b0, stage2_gain}),
    .b     (stage2_step_imag),
    .sum   (delta_imag_sum),
    .carry (delta_imag_carry)
  );

  logic [34:0] stage3_real_sum;
  logic [34:0] stage3_real_carry;
  logic [34:0] stage3_imag_sum;
  logic [34:0] stage3_imag_carry;
  logic [47:0] stage3_tap;
  logic [23:0] stage3_sample;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_real_sum <= delta_real_sum;
      stage3_real_carry <= delta_real_carry;
      stage3_imag_sum <= delta_imag_sum;
      stage3_imag_carry <= delta_imag_carry;
      stage3_tap <= stage2_tap;
      stage3_sample <= stage2_sample;
    end
  end

  // update stage 4: W + asr(delta, 8) with sat24
  logic [34:0] updated_real;
  logic [34:0] updated_imag;
  logic [23:0] new_real;
  logic [23:0] new_imag;

  assign updated_real = {{3{stage3_tap[47]}}, stage3_tap[47:24], 8'd0} + stage3_real_sum + stage3_real_carry;
  assign updated_imag = {{3{stage3_tap[23]}}, stage3_tap[23:0], 8'd0} + stage3_imag_sum + stage3_imag_carry;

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

  logic [47:0] stage4_tap;
  logic [23:0] stage4_sample;

  // lane flags, one set per update stage
  logic [2:0] stage_valid;
  logic [3:0] stage_first;
  logic [3:0] stage_last;
  logic [3:0] stage_updating;
  logic [3:0] stage_contributing;
  logic       tap_beat;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage4_tap <= stage_updating[2] ? {new_real, new_imag} : stage3_tap;
      stage4_sample <= stage3_sample;
      tap_ring[0] <= tap_ring[11];
      tap_ring[1] <= stage4_tap;
      for (int j = 2; j < 12; j++) begin
        tap_ring[j] <= tap_ring[j-1];
      end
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
  logic [28:0] tap_i_sample_i_sum;
  logic [28:0] tap_i_sample_i_carry;
  logic [28:0] tap_q_sample_q_sum;
  logic [28:0] tap_q_sample_q_carry;
  logic [28:0] tap_i_sample_q_sum;
  logic [28:0] tap_i_sample_q_carry;
  logic [28:0] tap_q_sample_i_sum;
  logic [28:0] tap_q_sample_i_carry;

  carry_save_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (29)
  ) u_tap_i_sample_i (
    .a     (stage4_tap[47:32]),
    .b     (stage4_sample[23:12]),
    .sum   (tap_i_sample_i_sum),
    .carry (tap_i_sample_i_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (29)
  ) u_tap_q_sample_q (
    .a     (stage4_tap[23:8]),
    .b     (stage4_sample[11:0]),
    .sum   (tap_q_sample_q_sum),
    .carry (tap_q_sample_q_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (29)
  ) u_tap_i_sample_q (
    .a     (stage4_tap[47:32]),
    .b     (stage4_sample[11:0]),
    .sum   (tap_i_sample_q_sum),
    .carry (tap_i_sample_q_carry)
  );

  carry_save_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (12),
    .WIDTH   (29)
  ) u_tap_q_sample_i (
    .a     (stage4_tap[23:8]),
    .b     (stage4_sample[23:12]),
    .sum   (tap_q_sample_i_sum),
    .carry (tap_q_sample_i_carry)
  );

  logic [28:0] mac_real_sum   [2];
  logic [28:0] mac_real_carry [2];
  logic [28:0] mac_imag_sum   [2];
  logic [28:0] mac_imag_carry [2];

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

  // MAC stage 2: complex product
  logic [28:0] mac_product_real;
  logic [28:0] mac_product_imag;

  always_ff @(posedge clk) begin
    mac_product_real <= mac_real_sum[0] + mac_real_carry[0] - mac_real_sum[1] - mac_real_carry[1];
    mac_product_imag <= mac_imag_sum[0] + mac_imag_carry[0] + mac_imag_sum[1] + mac_imag_carry[1];
  end

  // MAC stage 3: sum over the pass
  logic [32:0] sum_real;
  logic [32:0] sum_imag;
  logic [2:0]  mac_valid;
  logic [1:0]  mac_first;
  logic [2:0]  mac_last;
  logic [2:0]  mac_contributing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= '0;
      mac_first <= '0;
      mac_last <= '0;
      mac_contributing <= '0;
    end else begin
      mac_valid <= {mac_valid[1:0], tap_beat};
      mac_first <= {mac_first[0], stage_first[3]};
      mac_last <= {mac_last[1:0], stage_last[3]};
      mac_contributing <= {mac_contributing[1:0], stage_contributing[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (mac_valid[1]) begin
      if (mac_first[1]) begin
        sum_real <= {{4{mac_product_real[28]}}, mac_product_real};
        sum_imag <= {{4{mac_product_imag[28]}}, mac_product_imag};
      end else begin
        sum_real <= sum_real + {{4{mac_product_real[28]}}, mac_product_real};
        sum_imag <= sum_imag + {{4{mac_product_imag[28]}}, mac_product_imag};
      end
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
    end else if (mac_valid[2] && mac_last[2]) begin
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
      tap_read_data <= '0;
    end else begin
      read_request <= tap_read_request && tap_read_cluster == OWN_INDEX;
      if (tap_read_request) begin
        read_index <= tap_read_index;
      end
      tap_read_valid <= read_request;
      if (read_request) begin
        if (taps_zero) begin
          tap_read_data <= '0;
        end else begin
          tap_read_data <= read_index[0] ? read_word[23:0] : read_word[47:24];
        end
      end
    end
  end

endmodule
