module core_regs #(
  parameter int NUM_CLUSTERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        cfg_cluster_enable [NUM_CLUSTERS],
  output logic [11:0] cfg_cluster_offset [NUM_CLUSTERS],
  output logic [15:0] cfg_step,
  output logic [15:0] cfg_epsilon,
  output logic [15:0] cfg_pnlms_threshold,
  output logic        cfg_track_enable,
  output logic [2:0]  cfg_track_main,
  output logic [3:0]  cfg_track_kp,
  output logic [3:0]  cfg_track_ki,
  output logic [3:0]  cfg_search_length,
  output logic [15:0] cfg_placer_threshold,
  output logic        cmd_search_start,
  output logic        cmd_placer_start,

  input  logic        search_busy,
  input  logic        search_done,
  input  logic        placer_busy,
  input  logic        placer_done,
  input  logic [11:0] placer_result_offset [NUM_CLUSTERS],
  input  logic        placer_result_valid  [NUM_CLUSTERS],
  input  logic [15:0] placer_result_energy [NUM_CLUSTERS],
  input  logic        frame_run,
  input  logic [31:0] frame_number,
  input  logic        frame_restart_event,
  input  logic        frame_overrun_event,
  input  logic        ref_underflow_event,
  input  logic [31:0] window_base,
  input  logic [23:0] phase,

  output logic        map_read_request,
  output logic [10:0] map_read_index,
  input  logic        map_read_valid,
  input  logic [31:0] map_read_data,
  output logic        tap_read_request,
  output logic [2:0]  tap_read_cluster,
  output logic [4:0]  tap_read_index,
  input  logic        tap_read_valid,
  input  logic [23:0] tap_read_data,

  input  logic        access_valid,
  input  logic [27:0] access_payload,
  input  logic        access_pending,
  output logic        access_ack,

  output logic        response_start,
  output logic        response_cancel,
  output logic [32:0] response_payload,
  input  logic        response_busy,
  input  logic        response_done
);

  localparam logic [9:0] WORD_STATUS           = 10'd1;
  localparam logic [9:0] WORD_COMMAND          = 10'd2;
  localparam logic [9:0] WORD_SEARCH_LENGTH    = 10'd3;
  localparam logic [9:0] WORD_STEP             = 10'd4;
  localparam logic [9:0] WORD_EPSILON          = 10'd5;
  localparam logic [9:0] WORD_PNLMS_THRESHOLD  = 10'd6;
  localparam logic [9:0] WORD_TRACK_CONTROL    = 10'd7;
  localparam logic [9:0] WORD_PLACER_THRESHOLD = 10'd8;
  localparam logic [9:0] WORD_WINDOW_BASE      = 10'd9;
  localparam logic [9:0] WORD_PHASE            = 10'd10;
  localparam logic [9:0] WORD_FRAME_COUNT      = 10'd11;
  localparam logic [9:0] WORD_READ_ADDRESS     = 10'd12;
  localparam logic [9:0] WORD_READ_DATA        = 10'd13;

  localparam logic [6:0] GROUP_CLUSTER_CONFIG = 7'd2;
  localparam logic [6:0] GROUP_PLACER_RESULT  = 7'd3;

  localparam logic [11:0] OFFSET_MIN = 12'd3;
  localparam logic [11:0] OFFSET_MAX = 12'd4078;
  localparam logic [3:0]  LENGTH_MIN = 4'd3;
  localparam logic [3:0]  LENGTH_MAX = 4'd10;

  typedef enum logic [1:0] {
    IDLE,
    HELD,
    READ,
    SENT
  } access_state_t;

  access_state_t state_q;
  access_state_t state_next;

  logic [9:0]  access_word;
  logic        access_write;
  logic [16:0] access_data;
  logic [2:0]  entry;
  logic        entry_present;
  logic        held;
  logic        drop;
  logic        execute;
  logic        execute_read;
  logic        execute_other;
  logic        write_strobe;
  logic        read_returned;
  logic        mapped;
  logic [31:0] register_data;
  logic [31:0] read_word;
  logic [31:0] status_word;

  logic        config_write;
  logic [11:0] offset_clamped;
  logic        offset_out_of_range;
  logic [3:0]  length_clamped;
  logic        search_start_write;
  logic        placer_start_write;

  logic [4:0]  sticky_q;
  logic [4:0]  sticky_set;
  logic [4:0]  sticky_clear;
  logic        read_space_q;
  logic [11:0] read_index_q;
  logic        map_read_request_q;
  logic        tap_read_request_q;
  logic        search_start_q;
  logic        placer_start_q;

  // access decode
  assign access_word   = access_payload[27:18];
  assign access_write  = access_payload[17];
  assign access_data   = access_payload[16:0];
  assign entry         = access_word[2:0];
  assign entry_present = 32'(entry) < NUM_CLUSTERS;

  // access sequence
  assign held          = (state_q == IDLE && access_valid) || state_q == HELD;
  assign drop          = held & ~access_pending;
  assign execute       = held & access_pending & ~response_busy;
  assign execute_read  = execute & ~access_write & access_word == WORD_READ_DATA;
  assign execute_other = execute & ~execute_read;
  assign write_strobe  = execute_other & access_write;
  assign read_returned = state_q == READ && (read_space_q ? tap_read_valid : map_read_valid);

  // the access is acknowledged only once its response has been taken, so the
  // request stays high until then. a request that falls earlier was dropped
  // by an APB reset, and the response is then dropped or cancelled within
  // a few cycles, before that reset ends.
  assign response_start  = execute_other | (read_returned & access_pending);
  assign response_cancel = state_q == SENT && !access_pending;
  assign access_ack      = drop | (read_returned & ~access_pending) | (state_q == SENT && (response_done || !access_pending));

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE, HELD: begin
        if (held) begin
          if (drop) begin
            state_next = IDLE;
          end else if (execute_read) begin
            state_next = READ;
          end else if (execute_other) begin
            state_next = SENT;
          end else begin
            state_next = HELD;
          end
        end
      end
      READ: begin
        if (read_returned) begin
          state_next = access_pending ? SENT : IDLE;
        end
      end
      SENT: begin
        if (response_done || !access_pending) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // register reads
  assign status_word = {19'd0, sticky_q, 3'd0, frame_run, placer_done, placer_busy, search_done, search_busy};

  always_comb begin
    register_data = '0;
    mapped        = 1'b1;
    case (access_word)
      WORD_STATUS:           register_data = status_word;
      WORD_COMMAND:          register_data = '0;
      WORD_SEARCH_LENGTH:    register_data = {28'd0, cfg_search_length};
      WORD_STEP:             register_data = {16'd0, cfg_step};
      WORD_EPSILON:          register_data = {16'd0, cfg_epsilon};
      WORD_PNLMS_THRESHOLD:  register_data = {16'd0, cfg_pnlms_threshold};
      WORD_TRACK_CONTROL:    register_data = {16'd0, cfg_track_ki, cfg_track_kp, 1'b0, cfg_track_main, 3'd0, cfg_track_enable};
      WORD_PLACER_THRESHOLD: register_data = {16'd0, cfg_placer_threshold};
      WORD_WINDOW_BASE:      register_data = window_base;
      WORD_PHASE:            register_data = {8'd0, phase};
      WORD_FRAME_COUNT:      register_data = frame_number;
      WORD_READ_ADDRESS:     register_data = {15'd0, read_space_q, 4'd0, read_index_q};
      WORD_READ_DATA:        register_data = '0;
      default: begin
        if (access_word[9:3] == GROUP_CLUSTER_CONFIG) begin
          for (int c = 0; c < NUM_CLUSTERS; c++) begin
            if (32'(entry) == c) begin
              register_data = {15'd0, cfg_cluster_enable[c], 4'd0, cfg_cluster_offset[c]};
            end
          end
        end else if (access_word[9:3] == GROUP_PLACER_RESULT) begin
          for (int q = 0; q < NUM_CLUSTERS; q++) begin
            if (32'(entry) == q) begin
              register_data = {placer_result_energy[q], placer_result_valid[q], 3'd0, placer_result_offset[q]};
            end
          end
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign read_word        = read_space_q ? {{8{tap_read_data[23]}}, tap_read_data} : map_read_data;
  assign response_payload = state_q == READ ? {1'b0, read_word} : {~mapped, register_data};

  // register writes
  assign config_write        = write_strobe & access_word[9:3] == GROUP_CLUSTER_CONFIG & entry_present;
  assign offset_out_of_range = access_data[11:0] < OFFSET_MIN || access_data[11:0] > OFFSET_MAX;
  assign search_start_write  = write_strobe & access_word == WORD_COMMAND & access_data[0];
  assign placer_start_write  = write_strobe & access_word == WORD_COMMAND & access_data[1];

  always_comb begin
    if (access_data[11:0] < OFFSET_MIN) begin
      offset_clamped = OFFSET_MIN;
    end else if (access_data[11:0] > OFFSET_MAX) begin
      offset_clamped = OFFSET_MAX;
    end else begin
      offset_clamped = access_data[11:0];
    end
  end

  always_comb begin
    if (access_data[3:0] < LENGTH_MIN) begin
      length_clamped = LENGTH_MIN;
    end else if (access_data[3:0] > LENGTH_MAX) begin
      length_clamped = LENGTH_MAX;
    end else begin
      length_clamped = access_data[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step             <= 16'd0;
      cfg_epsilon          <= 16'd1;
      cfg_pnlms_threshold  <= 16'd4096;
      cfg_track_enable     <= 1'b0;
      cfg_track_main       <= 3'd0;
      cfg_track_kp         <= 4'd0;
      cfg_track_ki         <= 4'd0;
      cfg_search_length    <= LENGTH_MIN;
      cfg_placer_threshold <= 16'd1;
    end else if (write_strobe) begin
      case (access_word)
        WORD_SEARCH_LENGTH:    cfg_search_length <= length_clamped;
        WORD_STEP:             cfg_step <= access_data[15:0];
        WORD_EPSILON:          cfg_epsilon <= access_data[15:0];
        WORD_PNLMS_THRESHOLD:  cfg_pnlms_threshold <= access_data[15:0];
        WORD_TRACK_CONTROL: begin
          cfg_track_enable <= access_data[0];
          cfg_track_main   <= access_data[6:4];
          cfg_track_kp     <= access_data[11:8];
          cfg_track_ki     <= access_data[15:12];
        end
        WORD_PLACER_THRESHOLD: cfg_placer_threshold <= access_data[15:0];
        default: begin
        end
      endcase
    end
  end

  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : gen_cluster_config
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_cluster_enable[c] <= 1'b0;
        cfg_cluster_offset[c] <= OFFSET_MIN;
      end else if (config_write && 32'(entry) == c) begin
        cfg_cluster_enable[c] <= access_data[16];
        cfg_cluster_offset[c] <= offset_clamped;
      end
    end
  end

  // status
  assign sticky_set = {
    config_write & offset_out_of_range,
    (search_start_write & search_busy) | (placer_start_write & placer_busy),
    frame_overrun_event,
    frame_restart_event,
    ref_underflow_event
  };
  assign sticky_clear = write_strobe && access_word == WORD_STATUS ? access_data[12:8] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= 5'd0;
    end else begin
      sticky_q <= sticky_set | (sticky_q & ~sticky_clear);
    end
  end

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start_q <= 1'b0;
      placer_start_q <= 1'b0;
    end else begin
      search_start_q <= search_start_write & ~search_busy;
      placer_start_q <= placer_start_write & ~placer_busy;
    end
  end

  assign cmd_search_start = search_start_q;
  assign cmd_placer_start = placer_start_q;

  // map and tap reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_space_q       <= 1'b0;
      read_index_q       <= 12'd0;
      map_read_request_q <= 1'b0;
      tap_read_request_q <= 1'b0;
    end else begin
      map_read_request_q <= execute_read & ~read_space_q;
      tap_read_request_q <= execute_read & read_space_q;

      if (write_strobe && access_word == WORD_READ_ADDRESS) begin
        read_space_q <= access_data[16];
        read_index_q <= access_data[11:0];
      end else if (read_returned) begin
        if (read_space_q) begin
          read_index_q <= {4'd0, read_index_q[7:0] + 8'd1};
        end else begin
          read_index_q <= {1'b0, read_index_q[10:0] + 11'd1};
        end
      end
    end
  end

  assign map_read_request = map_read_request_q;
  assign map_read_index   = read_index_q[10:0];
  assign tap_read_request = tap_read_request_q;
  assign tap_read_cluster = read_index_q[7:5];
  assign tap_read_index   = read_index_q[4:0];

endmodule
