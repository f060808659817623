module window_ctrl #(
  parameter int NUM_CLUSTERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_rst_n [8],

  input  logic        rx_valid,
  input  logic [23:0] interp_sample,

  input  logic        cfg_cluster_enable [NUM_CLUSTERS],
  input  logic [11:0] cfg_cluster_offset [NUM_CLUSTERS],

  output logic        frame_run,
  output logic        frame_first,
  output logic [3:0]  frame_slot,
  output logic [31:0] frame_number,
  output logic        frame_has_sample,
  output logic        frame_realign,
  output logic        frame_restart,
  output logic        frame_restart_event,
  output logic        frame_overrun_event,

  output logic        window_write_valid,
  output logic [23:0] window_write_data,

  output logic        feed_valid,
  output logic [2:0]  feed_cluster,
  output logic [23:0] feed_data,
  output logic        feed_load_start,
  output logic        cluster_active [NUM_CLUSTERS],
  output logic        cluster_clear  [NUM_CLUSTERS],

  output logic        window_port0_csb  [8],
  output logic        window_port0_web  [8],
  output logic [8:0]  window_port0_addr [8],
  output logic [23:0] window_port0_din  [8],
  input  logic [23:0] window_port0_dout [8]
);

  // frame counter
  //
  // The frame registers load straight from the rx_valid port, so that the
  // cycle after the strobe already shows slot 0 on registered outputs.
  logic frame_end;
  logic frame_start;
  logic frame_cut;
  logic realign_previous;

  assign frame_end   = frame_run && frame_slot == 4'd15;
  assign frame_start = rx_valid || frame_end;
  assign frame_cut   = rx_valid && frame_run && frame_slot != 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_run           <= 1'b0;
      frame_first         <= 1'b0;
      frame_slot          <= 4'd0;
      frame_number        <= 32'd0;
      frame_has_sample    <= 1'b0;
      frame_realign       <= 1'b0;
      realign_previous    <= 1'b0;
      frame_restart       <= 1'b0;
      frame_restart_event <= 1'b0;
      frame_overrun_event <= 1'b0;
    end else begin
      frame_run           <= frame_run || rx_valid;
      frame_first         <= frame_start;
      frame_restart_event <= frame_cut && !frame_has_sample;
      frame_overrun_event <= frame_cut && frame_has_sample;
      if (frame_start) begin
        frame_slot       <= 4'd0;
        frame_number     <= frame_run ? frame_number + 32'd1 : 32'd0;
        frame_has_sample <= rx_valid;
        frame_realign    <= frame_cut;
        realign_previous <= frame_realign;
        frame_restart    <= frame_cut || frame_realign || realign_previous;
      end else if (frame_run) begin
        frame_slot <= frame_slot + 4'd1;
      end
    end
  end

  // samples below index 0 were never written
  //
  // The flag is sticky so that frame numbers that wrap past 2^32 still count
  // as a full window.
  logic window_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_filled <= 1'b0;
    end else if (frame_number[12]) begin
      window_filled <= 1'b1;
    end
  end

  // cluster configuration in force
  logic [11:0] cluster_offset [NUM_CLUSTERS];
  logic        reconfigure    [NUM_CLUSTERS];

  always_comb begin
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      reconfigure[c] = cfg_cluster_enable[c] != cluster_active[c] || cfg_cluster_offset[c] != cluster_offset[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        cluster_active[c] <= 1'b0;
        cluster_offset[c] <= 12'd3;
        cluster_clear[c]  <= 1'b0;
      end
    end else begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        cluster_clear[c] <= frame_start && reconfigure[c] && cfg_cluster_enable[c];
        if (frame_start) begin
          cluster_active[c] <= cfg_cluster_enable[c];
          cluster_offset[c] <= cfg_cluster_offset[c];
        end
      end
    end
  end

  // read request for the next slot
  //
  // The request is prepared one cycle ahead and issued only if the frame goes
  // on, because a strobe can turn the next cycle into slot 0 of a new frame.
  // The slot decode that picks the cluster is registered from the slot of
  // the following cycle, so the offset select starts at a register.
  logic [3:0]  slot_following;
  logic        following_second;
  logic [3:0]  following_request_slot;
  logic        second_read;
  logic [2:0]  request_slot;
  logic        request_slot_used;
  logic        pick [NUM_CLUSTERS];
  logic        cluster_present;
  logic [11:0] selected_offset;
  logic        selected_behind;
  logic        selected_load_first;
  logic        sample_behind;
  logic [12:0] sample_index;
  logic        behind     [NUM_CLUSTERS];
  logic        load_first [NUM_CLUSTERS];
  logic        read_first [NUM_CLUSTERS];
  logic        read_second [NUM_CLUSTERS];

  assign slot_following         = frame_run ? frame_slot + 4'd1 : frame_slot;
  assign following_second       = slot_following >= 4'd6;
  assign following_request_slot = following_second ? slot_following - 4'd6 : slot_following;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_read       <= 1'b0;
      request_slot      <= 3'd0;
      request_slot_used <= 1'b0;
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        pick[c] <= c == 0;
      end
    end else if (frame_start) begin
      second_read       <= 1'b0;
      request_slot      <= 3'd0;
      request_slot_used <= 1'b1;
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        pick[c] <= c == 0;
      end
    end else begin
      second_read       <= following_second;
      request_slot      <= following_request_slot[2:0];
      request_slot_used <= frame_run && slot_following <= 4'd11;
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        pick[c] <= following_request_slot == 4'(c);
      end
    end
  end

  always_comb begin
    cluster_present     = 1'b0;
    selected_offset     = 12'd0;
    selected_behind     = 1'b0;
    selected_load_first = 1'b0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      if (pick[c]) begin
        cluster_present     = 1'b1;
        selected_offset     = cluster_offset[c];
        selected_behind     = behind[c];
        selected_load_first = load_first[c];
      end
    end
  end

  assign sample_behind = !second_read && selected_behind;
  assign sample_index  = {1'b0, frame_number[11:0]} + 13'd2 - {12'd0, sample_behind} - {1'b0, selected_offset};

  logic        request_valid;
  logic        request_second;
  logic [2:0]  request_cluster;
  logic        request_load_start;
  logic        request_zero;
  logic [2:0]  request_bank;
  logic [8:0]  request_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid      <= 1'b0;
      request_second     <= 1'b0;
      request_cluster    <= 3'd0;
      request_load_start <= 1'b0;
      request_zero       <= 1'b0;
      request_bank       <= 3'd0;
      request_address    <= 9'd0;
    end else begin
      request_valid      <= request_slot_used && cluster_present && (!second_read || selected_behind);
      request_second     <= second_read;
      request_cluster    <= request_slot;
      request_load_start <= !second_read && selected_load_first;
      request_zero       <= !window_filled && !frame_number[12] && sample_index[12];
      request_bank       <= sample_index[2:0];
      request_address    <= sample_index[11:3];
    end
  end

  logic read_issue;

  assign read_issue = request_valid && !frame_first;

  // feed state of each cluster
  //
  // A cluster whose read in slot c+1 was cut off is one sample behind and
  // gets two reads in the next frame. If that frame is cut before slot c+7
  // too, a load begins at the following frame. The first sample of a load,
  // x[F+2-o] for a load that begins in frame F, carries the load flag also
  // when it comes late as the missed sample of a repair.
  logic read_first_now  [NUM_CLUSTERS];
  logic read_second_now [NUM_CLUSTERS];

  always_comb begin
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      read_first_now[c]  = read_first[c] || (read_issue && !request_second && request_cluster == 3'(c));
      read_second_now[c] = read_second[c] || (read_issue && request_second && request_cluster == 3'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        behind[c]      <= 1'b0;
        load_first[c]  <= 1'b1;
        read_first[c]  <= 1'b0;
        read_second[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        if (frame_start) begin
          read_first[c]  <= 1'b0;
          read_second[c] <= 1'b0;
          behind[c]      <= !reconfigure[c] && !behind[c] && !read_first_now[c];
          if (reconfigure[c] || (behind[c] && !read_second_now[c])) begin
            load_first[c] <= 1'b1;
          end else if (read_first_now[c]) begin
            load_first[c] <= 1'b0;
          end
        end else begin
          read_first[c]  <= read_first_now[c];
          read_second[c] <= read_second_now[c];
          if (read_first_now[c]) begin
            load_first[c] <= 1'b0;
          end
        end
      end
    end
  end

  // port 0 of the window banks
  //
  // The bank registers sit next to each macro. Slot 0 writes x[f], and every
  // other slot issues the read prepared in the cycle before. Each bank's
  // registers, with the read data captured next to the macro, take the reset
  // from a stage of their own beside the bank, because one reset net to all
  // eight banks would cross the whole core.
  logic        write_issue;
  logic        access_valid;
  logic [2:0]  access_bank;
  logic [8:0]  access_address;
  logic [23:0] bank_read_data [8];

  assign write_issue    = frame_first;
  assign access_valid   = write_issue || (read_issue && !request_zero);
  assign access_bank    = write_issue ? frame_number[2:0] : request_bank;
  assign access_address = write_issue ? frame_number[11:3] : request_address;

  for (genvar j = 0; j < 8; j++) begin : gen_bank
    logic        select_n;
    logic        write_n;
    logic [8:0]  address;
    logic [23:0] write_data;
    logic [23:0] read_data;

    always_ff @(posedge clk or negedge bank_rst_n[j]) begin
      if (!bank_rst_n[j]) begin
        select_n   <= 1'b1;
        write_n    <= 1'b1;
        address    <= 9'd0;
        write_data <= 24'd0;
        read_data  <= 24'd0;
      end else begin
        select_n   <= !(access_valid && access_bank == 3'(j));
        write_n    <= !write_issue;
        address    <= access_address;
        write_data <= interp_sample;
        read_data  <= window_port0_dout[j];
      end
    end

    assign window_port0_csb[j]  = select_n;
    assign window_port0_web[j]  = write_n;
    assign window_port0_addr[j] = address;
    assign window_port0_din[j]  = write_data;
    assign bank_read_data[j]    = read_data;
  end

  // feed tags, aligned with the captured read data
  logic       tag_valid      [3];
  logic [2:0] tag_cluster    [3];
  logic       tag_load_start [3];
  logic       tag_zero       [3];
  logic [2:0] tag_bank       [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        tag_valid[s]      <= 1'b0;
        tag_cluster[s]    <= 3'd0;
        tag_load_start[s] <= 1'b0;
        tag_zero[s]       <= 1'b0;
        tag_bank[s]       <= 3'd0;
      end
    end else begin
      tag_valid[0]      <= read_issue;
      tag_cluster[0]    <= request_cluster;
      tag_load_start[0] <= request_load_start;
      tag_zero[0]       <= request_zero;
      tag_bank[0]       <= request_bank;
      for (int s = 1; s < 3; s++) begin
        tag_valid[s]      <= tag_valid[s-1];
        tag_cluster[s]    <= tag_cluster[s-1];
        tag_load_start[s] <= tag_load_start[s-1];
        tag_zero[s]       <= tag_zero[s-1];
        tag_bank[s]       <= tag_bank[s-1];
      end
    end
  end

  // cluster feed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid      <= 1'b0;
      feed_cluster    <= 3'd0;
      feed_data       <= 24'd0;
      feed_load_start <= 1'b0;
    end else begin
      feed_valid      <= tag_valid[2];
      feed_load_start <= tag_valid[2] && tag_load_start[2];
      if (tag_valid[2]) begin
        feed_cluster <= tag_cluster[2];
        feed_data    <= tag_zero[2] ? 24'd0 : bank_read_data[tag_bank[2]];
      end
    end
  end

  // window sample for the power estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_write_valid <= 1'b0;
      window_write_data  <= 24'd0;
    end else begin
      window_write_valid <= write_issue;
      if (write_issue) begin
        window_write_data <= interp_sample;
      end
    end
  end

endmodule
