module map_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        drain_north_valid,
  input  logic [31:0] drain_north_data,
  input  logic        drain_south_valid,
  input  logic [31:0] drain_south_data,
  input  logic [4:0]  drain_block,
  output logic        drain_complete,

  input  logic        map_read_request,
  input  logic [10:0] map_read_index,
  output logic        map_read_valid,
  output logic [31:0] map_read_data,

  input  logic        placer_read_request,
  input  logic [10:0] placer_read_index,
  output logic        placer_read_grant,
  output logic        placer_read_valid,
  output logic [31:0] placer_read_data,

  output logic        map_csb  [4],
  output logic        map_web,
  output logic [8:0]  map_addr,
  output logic [31:0] map_din,
  input  logic [31:0] map_dout [4]
);

  // drain words arrive in step order: step s carries word 4 (15 - s div 4) + s mod 4 of the block
  logic        drain_valid;
  logic [31:0] drain_data;
  logic [5:0]  drain_step;
  logic [4:0]  held_block;
  logic [4:0]  write_block;
  logic [10:0] drain_index;

  assign drain_valid = drain_north_valid || drain_south_valid;
  assign drain_data  = drain_north_data | drain_south_data;
  assign write_block = drain_step == 6'd0 ? drain_block : held_block;
  assign drain_index = {write_block, ~drain_step[5:2], drain_step[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_step     <= 6'd0;
      held_block     <= 5'd0;
      drain_complete <= 1'b0;
    end else begin
      drain_complete <= drain_valid && drain_step == 6'd63;
      if (drain_valid) begin
        drain_step <= drain_step + 6'd1;
        held_block <= write_block;
      end
    end
  end

  // port 0 priority: drain write, then register read, then placer read
  logic        apb_pending;
  logic [10:0] apb_index;
  logic        apb_request;
  logic [10:0] apb_request_index;
  logic        apb_issue;
  logic        placer_issue;
  logic        read_issue;
  logic [10:0] access_index;

  assign apb_request       = map_read_request || apb_pending;
  assign apb_request_index = map_read_request ? map_read_index : apb_index;
  assign apb_issue         = apb_request && !drain_valid;
  assign placer_issue      = placer_read_request && !drain_valid && !apb_request;
  assign read_issue        = apb_issue || placer_issue;
  assign placer_read_grant = placer_issue;
  assign access_index      = drain_valid ? drain_index : apb_request ? apb_request_index : placer_read_index;

  // a register read that meets a drain write waits here for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pending <= 1'b0;
      apb_index   <= 11'd0;
    end else begin
      apb_pending <= apb_request && !apb_issue;
      apb_index   <= apb_request_index;
    end
  end

  // lag l lies in bank l div 1024, so word w lies in bank w div 512
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        map_csb[k] <= 1'b1;
      end
      map_web  <= 1'b1;
      map_addr <= 9'd0;
      map_din  <= 32'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        map_csb[k] <= !((drain_valid || read_issue) && access_index[10:9] == 2'(k));
      end
      map_web  <= !drain_valid;
      map_addr <= access_index[8:0];
      if (drain_valid) begin
        map_din <= drain_data;
      end
    end
  end

  // read data captured next to each macro, two cycles after the issue
  logic [31:0] bank_data [4];
  logic        read_apb  [1:3];
  logic        read_placer [1:3];
  logic [1:0]  read_bank [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        bank_data[k] <= 32'd0;
      end
      for (int s = 1; s <= 3; s++) begin
        read_apb[s]    <= 1'b0;
        read_placer[s] <= 1'b0;
        read_bank[s]   <= 2'd0;
      end
      map_read_valid    <= 1'b0;
      placer_read_valid <= 1'b0;
      map_read_data     <= 32'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_data[k] <= map_dout[k];
      end
      read_apb[1]    <= apb_issue;
      read_placer[1] <= placer_issue;
      read_bank[1]   <= access_index[10:9];
      for (int s = 2; s <= 3; s++) begin
        read_apb[s]    <= read_apb[s-1];
        read_placer[s] <= read_placer[s-1];
        read_bank[s]   <= read_bank[s-1];
      end
      map_read_valid    <= read_apb[3];
      placer_read_valid <= read_placer[3];
      if (read_apb[3] || read_placer[3]) begin
        map_read_data <= bank_data[read_bank[3]];
      end
    end
  end

  assign placer_read_data = map_read_data;

endmodule
