module delay_tracker #(
  parameter int NUM_CLUSTERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_first,
  input  logic [3:0]  frame_slot,
  input  logic        frame_restart,

  input  logic        tap_stream_valid    [NUM_CLUSTERS],
  input  logic        tap_stream_last     [NUM_CLUSTERS],
  input  logic        tap_stream_updating [NUM_CLUSTERS],
  input  logic [31:0] tap_stream_data     [NUM_CLUSTERS],

  input  logic        cfg_track_enable,
  input  logic [2:0]  cfg_track_main,
  input  logic [3:0]  cfg_track_kp,
  input  logic [3:0]  cfg_track_ki,

  output logic [1:0]  take_count,
  output logic [23:0] phase,
  output logic [31:0] window_base
);

  // track control of a pass
  //
  // The fields in force at the start of frame m go with pass m: to the tap
  // select from slot 9, where its first beat arrives, and with its last beat
  // to the update that reads it.
  logic       entry_enable;
  logic [2:0] entry_main;
  logic [3:0] entry_kp;
  logic [3:0] entry_ki;
  logic       frame_enable;
  logic [2:0] frame_main;
  logic [3:0] frame_kp;
  logic [3:0] frame_ki;
  logic       stream_enable;
  logic [2:0] stream_main;
  logic [3:0] stream_kp;
  logic [3:0] stream_ki;
  logic       update_enable;
  logic [3:0] update_kp;
  logic [3:0] update_ki;

  // main cluster
  logic        main_valid;
  logic        main_last;
  logic        main_updating;
  logic [31:0] main_data;

  always_comb begin
    main_valid    = 1'b0;
    main_last     = 1'b0;
    main_updating = 1'b0;
    main_data     = 32'd0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      if (stream_main == 3'(c)) begin
        main_valid    = tap_stream_valid[c];
        main_last     = tap_stream_last[c];
        main_updating = tap_stream_updating[c];
        main_data     = tap_stream_data[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_enable  <= 1'b0;
      entry_main    <= 3'd0;
      entry_kp      <= 4'd0;
      entry_ki      <= 4'd0;
      frame_enable  <= 1'b0;
      frame_main    <= 3'd0;
      frame_kp      <= 4'd0;
      frame_ki      <= 4'd0;
      stream_enable <= 1'b0;
      stream_main   <= 3'd0;
      stream_kp     <= 4'd0;
      stream_ki     <= 4'd0;
      update_enable <= 1'b0;
      update_kp     <= 4'd0;
      update_ki     <= 4'd0;
    end else begin
      entry_enable <= cfg_track_enable;
      entry_main   <= cfg_track_main;
      entry_kp     <= cfg_track_kp;
      entry_ki     <= cfg_track_ki;
      if (frame_first) begin
        frame_enable <= entry_enable;
        frame_main   <= entry_main;
        frame_kp     <= entry_kp;
        frame_ki     <= entry_ki;
      end
      if (frame_slot == 4'd8) begin
        stream_enable <= frame_enable;
        stream_main   <= frame_main;
        stream_kp     <= frame_kp;
        stream_ki     <= frame_ki;
      end
      if (main_valid && main_last) begin
        update_enable <= stream_enable;
        update_kp     <= stream_kp;
        update_ki     <= stream_ki;
      end
    end
  end

  logic        beat_valid;
  logic        beat_last;
  logic        beat_updating;
  logic [31:0] beat_data;

  // pass position
  //
  // Every cluster streams its pass at the same cycles, so the beats are
  // counted on cluster 0's stream whatever the selection. A pass that streams
  // late behind a cut frame can still be under way when the selection is
  // loaded in slot 8, and a count taken on the selected stream alone would
  // stop there when the new main cluster is absent.
  logic pass_valid;
  logic pass_last;
  logic control_loaded;
  logic beat_control_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid           <= 1'b0;
      beat_last            <= 1'b0;
      beat_updating        <= 1'b0;
      beat_data            <= 32'd0;
      pass_valid           <= 1'b0;
      pass_last            <= 1'b0;
      control_loaded       <= 1'b0;
      beat_control_changed <= 1'b0;
    end else begin
      beat_valid           <= main_valid;
      beat_last            <= main_last;
      beat_updating        <= main_updating;
      beat_data            <= main_data;
      pass_valid           <= tap_stream_valid[0];
      pass_last            <= tap_stream_last[0];
      control_loaded       <= frame_slot == 4'd8 &&
                              {frame_enable, frame_main, frame_kp, frame_ki} !=
                              {stream_enable, stream_main, stream_kp, stream_ki};
      beat_control_changed <= control_loaded;
    end
  end

  // tap magnitude
  //
  // Taps arrive from tap 15 down to tap 0, so the first eight beats of a pass
  // are the late taps.
  logic [3:0]         beat_index;
  logic signed [16:0] tap_i;
  logic signed [16:0] tap_q;
  logic [16:0]        magnitude_i;
  logic [16:0]        magnitude_q;

  assign tap_i       = 17'(signed'(beat_data[31:16]));
  assign tap_q       = 17'(signed'(beat_data[15:0]));
  assign magnitude_i = tap_i < 0 ? 17'(-tap_i) : 17'(tap_i);
  assign magnitude_q = tap_q < 0 ? 17'(-tap_q) : 17'(tap_q);

  logic        magnitude_valid;
  logic        magnitude_last;
  logic        magnitude_updating;
  logic        magnitude_late;
  logic        magnitude_first;
  logic        magnitude_whole;
  logic [17:0] magnitude;

  // whole pass
  //
  // A pass whose beats straddle a change of the track control mixes two
  // selections, so it never completes an update.
  logic beat_first;
  logic beat_whole;
  logic pass_whole;

  assign beat_first = beat_index == 4'd0;
  assign beat_whole = beat_first || (pass_whole && !beat_control_changed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index         <= 4'd0;
      pass_whole         <= 1'b0;
      magnitude_valid    <= 1'b0;
      magnitude_last     <= 1'b0;
      magnitude_updating <= 1'b0;
      magnitude_late     <= 1'b0;
      magnitude_first    <= 1'b0;
      magnitude_whole    <= 1'b0;
      magnitude          <= 18'd0;
    end else begin
      if (pass_valid) begin
        beat_index <= pass_last ? 4'd0 : beat_index + 4'd1;
        pass_whole <= beat_whole;
      end else if (beat_control_changed) begin
        pass_whole <= 1'b0;
      end
      magnitude_valid    <= beat_valid;
      magnitude_last     <= beat_last;
      magnitude_updating <= beat_updating;
      magnitude_late     <= !beat_index[3];
      magnitude_first    <= beat_first;
      magnitude_whole    <= beat_whole;
      magnitude          <= {1'b0, magnitude_i} + {1'b0, magnitude_q};
    end
  end

  // late minus early
  logic signed [20:0] balance;
  logic signed [20:0] balance_base;
  logic signed [20:0] balance_term;
  logic               balance_done;

  assign balance_base = magnitude_first ? 21'sd0 : balance;
  assign balance_term = magnitude_late ? 21'(magnitude) : -21'(magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      balance      <= 21'sd0;
      balance_done <= 1'b0;
    end else begin
      if (magnitude_valid) begin
        balance <= balance_base + balance_term;
      end
      balance_done <= magnitude_valid && magnitude_last && magnitude_updating && magnitude_whole;
    end
  end

  // loop error, integrator and proportional term
  //
  // The saturation and both shifts share a stage with the integrator, so a
  // pass whose last beat comes as late as slot 9 still commits at slot 0.
  // The integral term shifts the balance first and clamps it to the shifted
  // limits after, which equals asr(err, KI) and keeps the clamp off the
  // shifter's path.
  logic signed [15:0] error;
  logic               error_high;
  logic               error_low;
  logic signed [15:0] balance_shifted;
  logic [14:0]        integral_limit;
  logic signed [15:0] error_integral;
  logic signed [24:0] integrator_sum;
  logic signed [23:0] integrator_next;
  logic signed [23:0] integrator;

  assign error_high = balance > 21'sd32767;
  assign error_low  = balance < -21'sd32768;

  always_comb begin
    if (error_high) begin
      error = 16'sh7fff;
    end else if (error_low) begin
      error = 16'sh8000;
    end else begin
      error = 16'(balance);
    end
  end

  assign balance_shifted = 16'(balance >>> update_ki);
  assign integral_limit  = 15'h7fff >> update_ki;

  always_comb begin
    if (error_high) begin
      error_integral = {1'b0, integral_limit};
    end else if (error_low) begin
      error_integral = {1'b1, ~integral_limit};
    end else begin
      error_integral = balance_shifted;
    end
  end

  assign integrator_sum = 25'(integrator) + 25'(error_integral);

  always_comb begin
    if (integrator_sum > 25'sh7fffff) begin
      integrator_next = 24'sh7fffff;
    end else if (integrator_sum < -25'sh800000) begin
      integrator_next = 24'sh800000;
    end else begin
      integrator_next = 24'(integrator_sum);
    end
  end

  logic signed [23:0] integrator_stage;
  logic signed [23:0] proportional;
  logic               integrator_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_stage <= 24'sd0;
      proportional     <= 24'sd0;
      integrator_valid <= 1'b0;
    end else begin
      integrator_stage <= integrator_next;
      proportional     <= signed'({error, 8'd0}) >>> update_kp;
      integrator_valid <= balance_done;
    end
  end

  // phase step
  logic signed [24:0] step_sum;
  logic signed [23:0] step_next;

  assign step_sum = 25'(integrator_stage) + 25'(proportional);

  always_comb begin
    if (step_sum > 25'sh7fffff) begin
      step_next = 24'sh7fffff;
    end else if (step_sum < -25'sh800000) begin
      step_next = 24'sh800000;
    end else begin
      step_next = 24'(step_sum);
    end
  end

  logic signed [23:0] step;
  logic signed [23:0] step_integrator;
  logic               step_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step            <= 24'sd0;
      step_integrator <= 24'sd0;
      step_valid      <= 1'b0;
    end else begin
      step            <= step_next;
      step_integrator <= integrator_stage;
      step_valid      <= integrator_valid;
    end
  end

  // new phase and wrap
  //
  // The window base after a wrap is prepared with the candidate. Only a
  // negative step can wrap upward and only a positive one downward, so the
  // sign of the step chooses between one less and one more, and the commit
  // has no carry chain.
  logic signed [25:0] phase_next;

  assign phase_next = 26'({2'b00, phase}) - 26'(step);

  logic [23:0]        candidate_phase;
  logic signed [23:0] candidate_integrator;
  logic [31:0]        candidate_base;
  logic               candidate_up;
  logic               candidate_down;
  logic               candidate_ready;
  logic               candidate_clk;

  // open in reset, so that the registers behind it also take their reset value at the clock edges
  clock_gate u_candidate_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || step_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_phase      <= 24'd0;
      candidate_integrator <= 24'sd0;
      candidate_base       <= 32'd0;
      candidate_up         <= 1'b0;
      candidate_down       <= 1'b0;
    end else begin
      candidate_phase      <= phase_next[23:0];
      candidate_integrator <= step_integrator;
      candidate_base       <= step[23] ? window_base - 32'd1 : window_base + 32'd1;
      candidate_up         <= !phase_next[25] && phase_next[24];
      candidate_down       <= phase_next[25];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_ready <= 1'b0;
    end else begin
      candidate_ready <= !frame_first && (candidate_ready || step_valid);
    end
  end

  // commit at the boundary into slot 0
  //
  // A frame that reaches slot 15 is never cut, so the update of frame f is
  // committed at the end of slot 15 of frame f-1. The decision is armed in
  // slot 14 and dropped if a strobe makes the next cycle slot 0. An updating
  // pass f-2 means that frame f-1 holds no restart sample, and that excludes
  // a late stream of pass f-3 behind a cut frame.
  logic commit_armed;
  logic commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_armed <= 1'b0;
    end else begin
      commit_armed <= frame_slot == 4'd14 && !frame_restart && (candidate_ready || step_valid);
    end
  end

  assign commit = commit_armed && !frame_first && update_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator  <= 24'sd0;
      phase       <= 24'd0;
      window_base <= 32'd0;
      take_count  <= 2'd1;
    end else begin
      take_count <= 2'd1;
      if (commit) begin
        integrator <= candidate_integrator;
        phase      <= candidate_phase;
        if (candidate_up) begin
          window_base <= candidate_base;
          take_count  <= 2'd2;
        end else if (candidate_down) begin
          window_base <= candidate_base;
          take_count  <= 2'd0;
        end
      end
    end
  end

endmodule
