module cluster_placer #(
  parameter int NUM_CLUSTERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_placer_start,
  input  logic [15:0] cfg_placer_threshold,

  output logic        placer_busy,
  output logic        placer_done,
  output logic [11:0] placer_result_offset [NUM_CLUSTERS],
  output logic        placer_result_valid  [NUM_CLUSTERS],
  output logic [15:0] placer_result_energy [NUM_CLUSTERS],

  output logic        placer_read_request,
  output logic [10:0] placer_read_index,
  input  logic        placer_read_grant,
  input  logic        placer_read_valid,
  input  logic [31:0] placer_read_data
);

  localparam int PASS_BITS  = $clog2(NUM_CLUSTERS + 1);
  localparam int OFFSET_MIN = 3;
  localparam int OFFSET_MAX = 4078;

  logic [PASS_BITS-1:0] pass;
  logic                 pass_end;
  logic [10:0]          response_index;
  logic                 found;
  logic [11:0]          best_lag;
  logic [15:0]          best_energy;
  logic [11:0]          peak_lag [NUM_CLUSTERS];

  // exclusion: |l - l_p| < 16 for every earlier peak; with d = 2w - l_p the
  // even lag needs -15 <= d <= 15 and the odd lag -16 <= d <= 14
  logic [11:0] even_lag;
  logic [11:0] odd_lag;
  logic        even_excluded;
  logic        odd_excluded;

  assign even_lag = {response_index, 1'b0};
  assign odd_lag  = {response_index, 1'b1};

  always_comb begin
    logic signed [12:0] distance;
    even_excluded = 1'b0;
    odd_excluded  = 1'b0;
    for (int p = 0; p < NUM_CLUSTERS; p++) begin
      distance = $signed({1'b0, even_lag}) - $signed({1'b0, peak_lag[p]});
      if (placer_result_valid[p]) begin
        if (distance >= -13'sd15 && distance <= 13'sd15) begin
          even_excluded = 1'b1;
        end
        if (distance >= -13'sd16 && distance <= 13'sd14) begin
          odd_excluded = 1'b1;
        end
      end
    end
  end

  // the word's candidates in lag order, ties kept by the lower lag
  logic [15:0] even_energy;
  logic [15:0] odd_energy;
  logic        take_even;
  logic        even_found;
  logic [15:0] even_best;
  logic        take_odd;

  assign even_energy = placer_read_data[15:0];
  assign odd_energy  = placer_read_data[31:16];
  assign take_even   = !even_excluded && (!found || even_energy > best_energy);
  assign even_found  = found || take_even;
  assign even_best   = take_even ? even_energy : best_energy;
  assign take_odd    = !odd_excluded && (!even_found || odd_energy > even_best);

  // result of a pass
  logic        start;
  logic        pass_valid;
  logic [11:0] offset;

  assign start      = cmd_placer_start && !placer_busy;

  assign pass_valid = found && best_energy >= cfg_placer_threshold;
  assign offset     = best_lag < 12'(OFFSET_MIN + 7) ? 12'(OFFSET_MIN)
                    : best_lag > 12'(OFFSET_MAX + 7) ? 12'(OFFSET_MAX)
                    : best_lag - 12'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placer_busy         <= 1'b0;
      placer_done         <= 1'b0;
      placer_read_request <= 1'b0;
      placer_read_index   <= 11'd0;
      pass                <= '0;
      pass_end            <= 1'b0;
      response_index      <= 11'd0;
      found               <= 1'b0;
      best_lag            <= 12'd0;
      best_energy         <= 16'd0;
    end else if (start) begin
      placer_busy         <= 1'b1;
      placer_done         <= 1'b0;
      placer_read_request <= 1'b1;
      placer_read_index   <= 11'd0;
      pass                <= '0;
      pass_end            <= 1'b0;
      response_index      <= 11'd0;
      found               <= 1'b0;
    end else if (placer_busy) begin
      // reads of one pass, one word per grant
      if (placer_read_grant) begin
        placer_read_index <= placer_read_index + 11'd1;
        if (placer_read_index == 11'd2047) begin
          placer_read_request <= 1'b0;
        end
      end

      if (placer_read_valid) begin
        response_index <= response_index + 11'd1;
        pass_end       <= response_index == 11'd2047;
        found          <= even_found || take_odd;
        if (take_odd) begin
          best_lag    <= odd_lag;
          best_energy <= odd_energy;
        end else if (take_even) begin
          best_lag    <= even_lag;
          best_energy <= even_energy;
        end
      end

      if (pass_end) begin
        pass_end <= 1'b0;
        found    <= 1'b0;
        if (!pass_valid || pass == PASS_BITS'(NUM_CLUSTERS - 1)) begin
          placer_busy <= 1'b0;
          placer_done <= 1'b1;
        end else begin
          pass                <= pass + 1'b1;
          placer_read_request <= 1'b1;
        end
      end
    end
  end

  // results, cleared at the start and loaded at the end of their pass
  for (genvar q = 0; q < NUM_CLUSTERS; q++) begin : gen_result
    logic pass_done;
    logic peak_lag_clk;

    assign pass_done = placer_busy && pass_end && pass == PASS_BITS'(q);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        placer_result_offset[q] <= 12'd0;
        placer_result_valid[q]  <= 1'b0;
        placer_result_energy[q] <= 16'd0;
      end else if (start || pass_done) begin
        placer_result_offset[q] <= pass_done && pass_valid ? offset : 12'd0;
        placer_result_valid[q]  <= pass_done && pass_valid;
        placer_result_energy[q] <= pass_done && pass_valid ? best_energy : 16'd0;
      end
    end

    // open in reset, so that the registers behind it also take their reset value at the clock edges
    clock_gate u_peak_lag_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || pass_done),
      .test_enable (scan_en),
      .gated_clk   (peak_lag_clk)
    );

    always_ff @(posedge peak_lag_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_lag[q] <= 12'd0;
      end else begin
        peak_lag[q] <= best_lag;
      end
    end
  end

endmodule
