module search_ctrl (
  input  logic        clk,
  input  logic        search_clk,
  input  logic        rst_n,

  input  logic        cmd_search_start,
  input  logic [3:0]  cfg_search_length,

  input  logic        frame_first,
  input  logic [12:0] frame_number,
  input  logic        frame_has_sample,
  input  logic        frame_realign,
  input  logic        frame_restart,
  input  logic        error_valid,
  input  logic [23:0] error_data,

  input  logic        drain_complete,

  output logic        search_busy,
  output logic        search_done,
  output logic        search_gate_enable,

  output logic        schedule_start,
  output logic [12:0] schedule_base,
  output logic        schedule_early,
  output logic        schedule_add,
  output logic        schedule_first,
  output logic        schedule_last,
  output logic [23:0] schedule_residual,
  output logic [2:0]  energy_shift,
  output logic        drain_start,
  output logic [4:0]  drain_block
);

  localparam int LAST_BLOCK = 31;
  localparam int DRAINS     = 32;

  // A frame takes part only if it begins at least two frames (32 cycles)
  // after the start, so that the gated datapath has settled.
  localparam int START_DELAY = 32;

  // control on the free-running clock
  logic [5:0]  start_age;
  logic        final_drain;
  logic [4:0]  block;
  logic [10:0] count;
  logic        pending;
  logic [5:0]  drains_done;
  logic [3:0]  length;
  logic        window_filled;

  // Frame decision at slot 0. A block whose last sample came in the previous
  // frame completes only now, when that frame is known not to have been cut.
  logic        integrating;
  logic        search_sample;
  logic        complete;
  logic        discard;
  logic [4:0]  frame_block;
  logic [10:0] resolved_count;
  logic        frame_add;
  logic        frame_is_first;
  logic        frame_is_last;
  logic [10:0] last_count;

  assign integrating    = search_busy && start_age == 6'(START_DELAY) && !final_drain && frame_first;
  assign search_sample  = frame_has_sample && !frame_restart;
  assign complete       = integrating && pending && !frame_realign;
  assign discard        = integrating && frame_realign;
  assign frame_block    = complete ? block + 5'd1 : block;
  assign resolved_count = (complete || discard) ? 11'd0 : count;
  assign last_count     = (11'd1 << length) - 11'd1;
  assign frame_add      = integrating && search_sample && !(complete && block == 5'(LAST_BLOCK));
  assign frame_is_first = frame_add && resolved_count == 11'd0;
  assign frame_is_last  = frame_add && resolved_count == last_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_busy        <= 1'b0;
      search_done        <= 1'b0;
      search_gate_enable <= 1'b0;
      start_age          <= 6'd0;
      final_drain        <= 1'b0;
      block              <= 5'd0;
      count              <= 11'd0;
      pending            <= 1'b0;
      drains_done        <= 6'd0;
      length             <= 4'd3;
      drain_block        <= 5'd0;
    end else if (cmd_search_start && !search_busy) begin
      search_busy        <= 1'b1;
      search_done        <= 1'b0;
      search_gate_enable <= 1'b1;
      start_age          <= 6'd1;
      final_drain        <= 1'b0;
      block              <= 5'd0;
      count              <= 11'd0;
      pending            <= 1'b0;
      drains_done        <= 6'd0;
      length             <= cfg_search_length;
    end else if (search_busy) begin
      if (start_age != 6'(START_DELAY)) begin
        start_age <= start_age + 6'd1;
      end

      if (complete) begin
        drain_block <= block;
        if (block == 5'(LAST_BLOCK)) begin
          final_drain <= 1'b1;
        end else begin
          block <= frame_block;
        end
      end
      if (integrating) begin
        count   <= resolved_count + 11'(frame_add);
        pending <= frame_is_last;
      end

      // the last of the 32 drains ends the search and closes the gate
      if (drain_complete) begin
        drains_done <= drains_done + 6'd1;
        if (drains_done == 6'(DRAINS - 1)) begin
          search_busy        <= 1'b0;
          search_done        <= 1'b1;
          search_gate_enable <= 1'b0;
        end
      end
    end
  end

  // window_filled stays set once frame 4096 has begun, so a wrapped frame number is not taken for an early one
  logic early;

  assign early = !window_filled && !frame_number[12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_filled <= 1'b0;
    end else if (frame_first && frame_number[12]) begin
      window_filled <= 1'b1;
    end
  end

  // Frame descriptor for the correlators. Z = n - 128 B - 120 is the sample
  // index of lag 128 B + 120, the lag of slot 2, before the bank offset.
  logic [12:0] base_difference;

  assign base_difference = {1'b0, frame_number[11:0]} - {1'b0, frame_block, 7'd0} - 13'd120;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_start    <= 1'b0;
      schedule_base     <= 13'd0;
      schedule_early    <= 1'b0;
      schedule_add      <= 1'b0;
      schedule_first    <= 1'b0;
      schedule_last     <= 1'b0;
      schedule_residual <= 24'd0;
      drain_start       <= 1'b0;
    end else begin
      schedule_start <= frame_first;
      drain_start    <= complete;
      if (frame_first) begin
        schedule_base  <= early ? base_difference : {1'b0, base_difference[11:0]};
        schedule_early <= early;
        schedule_add   <= frame_add;
        schedule_first <= frame_is_first;
        schedule_last  <= frame_is_last;
      end
      if (error_valid) begin
        schedule_residual <= error_data;
      end
    end
  end

  assign energy_shift = 3'(length - 4'd3);

endmodule
