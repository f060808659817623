module echo_canceller #(
  parameter int NUM_CLUSTERS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic [23:0] ref_data,
  input  logic        ref_valid,
  output logic        ref_ready,

  input  logic [23:0] rx_data,
  input  logic        rx_valid,
  output logic [23:0] res_data,
  output logic        res_valid,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int CLUSTER_INDEX_BITS = 3;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // core reset distribution
  // Every unit takes the core reset through a stage of its own, so the release
  // reaches all flops in the same cycle over short wires.
  logic cluster_placer_reset_n;
  logic delay_tracker_reset_n;
  logic frac_interp_reset_n;
  logic map_ctrl_reset_n;
  logic power_est_reset_n;
  logic register_reset_n;
  logic residual_combiner_reset_n;
  logic search_ctrl_reset_n;
  logic tap_read_mux_reset_n;
  logic window_ctrl_reset_n;

  reset_stage u_cluster_placer_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (cluster_placer_reset_n)
  );

  reset_stage u_delay_tracker_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (delay_tracker_reset_n)
  );

  reset_stage u_frac_interp_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (frac_interp_reset_n)
  );

  reset_stage u_map_ctrl_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (map_ctrl_reset_n)
  );

  reset_stage u_power_est_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (power_est_reset_n)
  );

  reset_stage u_register_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (register_reset_n)
  );

  reset_stage u_residual_combiner_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (residual_combiner_reset_n)
  );

  reset_stage u_search_ctrl_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (search_ctrl_reset_n)
  );

  reset_stage u_tap_read_mux_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (tap_read_mux_reset_n)
  );

  reset_stage u_window_ctrl_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (window_ctrl_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // configuration and commands
  logic                          cfg_cluster_enable [NUM_CLUSTERS];
  logic [11:0]                   cfg_cluster_offset [NUM_CLUSTERS];
  logic [15:0]                   cfg_step;
  logic [15:0]                   cfg_epsilon;
  logic [15:0]                   cfg_pnlms_threshold;
  logic                          cfg_track_enable;
  logic [CLUSTER_INDEX_BITS-1:0] cfg_track_main;
  logic [3:0]                    cfg_track_kp;
  logic [3:0]                    cfg_track_ki;
  logic [3:0]                    cfg_search_length;
  logic [15:0]                   cfg_placer_threshold;
  logic                          cmd_search_start;
  logic                          cmd_placer_start;

  // status
  logic        search_busy;
  logic        search_done;
  logic        placer_busy;
  logic        placer_done;
  logic [11:0] placer_result_offset [NUM_CLUSTERS];
  logic        placer_result_valid  [NUM_CLUSTERS];
  logic [15:0] placer_result_energy [NUM_CLUSTERS];
  logic        ref_underflow_event;
  logic [31:0] window_base;
  logic [23:0] phase;

  // register reads of the map and the taps
  logic                          map_read_request;
  logic [10:0]                   map_read_index;
  logic                          map_read_valid;
  logic [31:0]                   map_read_data;
  logic                          tap_read_request;
  logic [CLUSTER_INDEX_BITS-1:0] tap_read_cluster;
  logic [4:0]                    tap_read_index;
  logic                          tap_read_valid;
  logic [23:0]                   tap_read_data;

  // frame bus
  logic        frame_run;
  logic        frame_first;
  logic [3:0]  frame_slot;
  logic [31:0] frame_number;
  logic        frame_has_sample;
  logic        frame_realign;
  logic        frame_restart;
  logic        frame_restart_event;
  logic        frame_overrun_event;

  // window writes and cluster feeds
  logic                          window_write_valid;
  logic [23:0]                   window_write_data;
  logic                          feed_valid;
  logic [CLUSTER_INDEX_BITS-1:0] feed_cluster;
  logic [23:0]                   feed_data;
  logic                          feed_load_start;
  logic                          cluster_active   [NUM_CLUSTERS];
  logic                          cluster_clear    [NUM_CLUSTERS];

  // error broadcast
  logic        error_valid;
  logic [23:0] error_data;
  logic        error_update;

  // main cluster taps for the tracking loop
  logic        tap_stream_valid    [NUM_CLUSTERS];
  logic        tap_stream_last     [NUM_CLUSTERS];
  logic        tap_stream_updating [NUM_CLUSTERS];
  logic [31:0] tap_stream_data     [NUM_CLUSTERS];

  // window port 1, read by the correlators on the gated clock
  logic        search_clk;
  logic        window_port1_csb  [8];
  logic [8:0]  window_port1_addr [8];
  logic [31:0] window_port1_dout [8];

  // register crossings
  logic        access_start;
  logic        access_cancel;
  logic        access_busy;
  logic [27:0] apb_access_payload;
  logic        access_valid;
  logic        access_pending;
  logic        access_ack;
  logic [27:0] core_access_payload;
  logic        response_start;
  logic        response_cancel;
  logic        response_busy;
  logic        response_done;
  logic [32:0] core_response_payload;
  logic        response_valid;
  logic        response_ack;
  logic [32:0] apb_response_payload;

  // registers
  apb_regs #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) u_apb_regs (
    .clk              (apb_clk),
    .rst_n            (apb_reset_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_reset_n     (register_reset_n),
    .access_start     (access_start),
    .access_cancel    (access_cancel),
    .access_payload   (apb_access_payload),
    .access_busy      (access_busy),
    .response_valid   (response_valid),
    .response_payload (apb_response_payload),
    .response_ack     (response_ack)
  );

  core_regs #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) u_core_regs (
    .clk                  (core_clk),
    .rst_n                (register_reset_n),
    .cfg_cluster_enable   (cfg_cluster_enable),
    .cfg_cluster_offset   (cfg_cluster_offset),
    .cfg_step             (cfg_step),
    .cfg_epsilon          (cfg_epsilon),
    .cfg_pnlms_threshold  (cfg_pnlms_threshold),
    .cfg_track_enable     (cfg_track_enable),
    .cfg_track_main       (cfg_track_main),
    .cfg_track_kp         (cfg_track_kp),
    .cfg_track_ki         (cfg_track_ki),
    .cfg_search_length    (cfg_search_length),
    .cfg_placer_threshold (cfg_placer_threshold),
    .cmd_search_start     (cmd_search_start),
    .cmd_placer_start     (cmd_placer_start),
    .search_busy          (search_busy),
    .search_done          (search_done),
    .placer_busy          (placer_busy),
    .placer_done          (placer_done),
    .placer_result_offset (placer_result_offset),
    .placer_result_valid  (placer_result_valid),
    .placer_result_energy (placer_result_energy),
    .frame_run            (frame_run),
    .frame_number         (frame_number),
    .frame_restart_event  (frame_restart_event),
    .frame_overrun_event  (frame_overrun_event),
    .ref_underflow_event  (ref_underflow_event),
    .window_base          (window_base),
    .phase                (phase),
    .map_read_request     (map_read_request),
    .map_read_index       (map_read_index),
    .map_read_valid       (map_read_valid),
    .map_read_data        (map_read_data),
    .tap_read_request     (tap_read_request),
    .tap_read_cluster     (tap_read_cluster),
    .tap_read_index       (tap_read_index),
    .tap_read_valid       (tap_read_valid),
    .tap_read_data        (tap_read_data),
    .access_valid         (access_valid),
    .access_payload       (core_access_payload),
    .access_pending       (access_pending),
    .access_ack           (access_ack),
    .response_start       (response_start),
    .response_cancel      (response_cancel),
    .response_payload     (core_response_payload),
    .response_busy        (response_busy),
    .response_done        (response_done)
  );

  // crossings
  cdc_handshake #(
    .WIDTH (28)
  ) u_access_cdc (
    .scan_en     (scan_en),
    .src_clk     (apb_clk),
    .src_rst_n   (apb_reset_n),
    .src_start   (access_start),
    .src_payload (apb_access_payload),
    .src_cancel  (access_cancel),
    .src_busy    (access_busy),
    .src_done    (),
    .dst_clk     (core_clk),
    .dst_rst_n   (register_reset_n),
    .dst_valid   (access_valid),
    .dst_payload (core_access_payload),
    .dst_pending (access_pending),
    .dst_ack     (access_ack)
  );

  cdc_handshake #(
    .WIDTH       (33),
    .GATE_SOURCE (1'b1)
  ) u_response_cdc (
    .scan_en     (scan_en),
    .src_clk     (core_clk),
    .src_rst_n   (register_reset_n),
    .src_start   (response_start),
    .src_payload (core_response_payload),
    .src_cancel  (response_cancel),
    .src_busy    (response_busy),
    .src_done    (response_done),
    .dst_clk     (apb_clk),
    .dst_rst_n   (apb_reset_n),
    .dst_valid   (response_valid),
    .dst_payload (apb_response_payload),
    .dst_pending (),
    .dst_ack     (response_ack)
  );

  // reference and interpolator
  logic [1:0]  take_count;
  logic [23:0] interp_sample;

  frac_interp u_frac_interp (
    .clk                 (core_clk),
    .rst_n               (frac_interp_reset_n),
    .scan_en             (scan_en),
    .ref_data            (ref_data),
    .ref_valid           (ref_valid),
    .ref_ready           (ref_ready),
    .frame_first         (frame_first),
    .frame_slot          (frame_slot),
    .take_count          (take_count),
    .mu                  (phase[23:16]),
    .interp_sample       (interp_sample),
    .ref_underflow_event (ref_underflow_event)
  );

  // window
  logic        window_bank_reset_n [8];
  logic        window_port0_csb  [8];
  logic        window_port0_web  [8];
  logic [8:0]  window_port0_addr [8];
  logic [23:0] window_port0_din  [8];
  logic [23:0] window_port0_dout [8];

  window_ctrl #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) u_window_ctrl (
    .clk                 (core_clk),
    .rst_n               (window_ctrl_reset_n),
    .bank_rst_n          (window_bank_reset_n),
    .rx_valid            (rx_valid),
    .interp_sample       (interp_sample),
    .cfg_cluster_enable  (cfg_cluster_enable),
    .cfg_cluster_offset  (cfg_cluster_offset),
    .frame_run           (frame_run),
    .frame_first         (frame_first),
    .frame_slot          (frame_slot),
    .frame_number        (frame_number),
    .frame_has_sample    (frame_has_sample),
    .frame_realign       (frame_realign),
    .frame_restart       (frame_restart),
    .frame_restart_event (frame_restart_event),
    .frame_overrun_event (frame_overrun_event),
    .window_write_valid  (window_write_valid),
    .window_write_data   (window_write_data),
    .feed_valid          (feed_valid),
    .feed_cluster        (feed_cluster),
    .feed_data           (feed_data),
    .feed_load_start     (feed_load_start),
    .cluster_active      (cluster_active),
    .cluster_clear       (cluster_clear),
    .window_port0_csb    (window_port0_csb),
    .window_port0_web    (window_port0_web),
    .window_port0_addr   (window_port0_addr),
    .window_port0_din    (window_port0_din),
    .window_port0_dout   (window_port0_dout)
  );

  for (genvar j = 0; j < 8; j++) begin : gen_window
    logic        local_reset_n;
    logic [31:0] port0_dout;

    reset_stage u_reset_stage (
      .clk       (core_clk),
      .rst_n_in  (core_reset_n),
      .test_mode (test_mode),
      .rst_n_out (local_reset_n)
    );

    assign window_bank_reset_n[j] = local_reset_n;

    sram_512x32 u_window_bank (
      .clk0   (core_clk),
      .csb0   (window_port0_csb[j]),
      .web0   (window_port0_web[j]),
      .wmask0 (4'b1111),
      .addr0  (window_port0_addr[j]),
      .din0   ({8'd0, window_port0_din[j]}),
      .dout0  (port0_dout),
      .clk1   (search_clk),
      .csb1   (window_port1_csb[j]),
      .addr1  (window_port1_addr[j]),
      .dout1  (window_port1_dout[j])
    );

    assign window_port0_dout[j] = port0_dout[23:0];
  end

  // delay tracking
  delay_tracker #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) u_delay_tracker (
    .clk                 (core_clk),
    .rst_n               (delay_tracker_reset_n),
    .scan_en             (scan_en),
    .frame_first         (frame_first),
    .frame_slot          (frame_slot),
    .frame_restart       (frame_restart),
    .tap_stream_valid    (tap_stream_valid),
    .tap_stream_last     (tap_stream_last),
    .tap_stream_updating (tap_stream_updating),
    .tap_stream_data     (tap_stream_data),
    .cfg_track_enable    (cfg_track_enable),
    .cfg_track_main      (cfg_track_main),
    .cfg_track_kp        (cfg_track_kp),
    .cfg_track_ki        (cfg_track_ki),
    .take_count          (take_count),
    .phase               (phase),
    .window_base         (window_base)
  );

  // tap clusters
  logic [15:0] gain;
  logic [31:0] cluster_estimate   [NUM_CLUSTERS];
  logic        cluster_read_valid [NUM_CLUSTERS];
  logic [23:0] cluster_read_data  [NUM_CLUSTERS];

  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : gen_cluster
    logic local_reset_n;

    reset_stage u_reset_stage (
      .clk       (core_clk),
      .rst_n_in  (core_reset_n),
      .test_mode (test_mode),
      .rst_n_out (local_reset_n)
    );

    tap_cluster #(
      .CLUSTER_INDEX (c)
    ) u_cluster (
      .clk                 (core_clk),
      .rst_n               (local_reset_n),
      .scan_en             (scan_en),
      .frame_run           (frame_run),
      .frame_first         (frame_first),
      .frame_slot          (frame_slot),
      .frame_realign       (frame_realign),
      .cluster_active      (cluster_active[c]),
      .cluster_clear       (cluster_clear[c]),
      .pnlms_threshold     (cfg_pnlms_threshold),
      .gain                (gain),
      .feed_valid          (feed_valid),
      .feed_cluster        (feed_cluster),
      .feed_data           (feed_data),
      .feed_load_start     (feed_load_start),
      .error_valid         (error_valid),
      .error_data          (error_data),
      .error_update        (error_update),
      .estimate            (cluster_estimate[c]),
      .tap_stream_valid    (tap_stream_valid[c]),
      .tap_stream_last     (tap_stream_last[c]),
      .tap_stream_updating (tap_stream_updating[c]),
      .tap_stream_data     (tap_stream_data[c]),
      .tap_read_request    (tap_read_request),
      .tap_read_cluster    (tap_read_cluster),
      .tap_read_index      (tap_read_index),
      .tap_read_valid      (cluster_read_valid[c]),
      .tap_read_data       (cluster_read_data[c])
    );
  end

  tap_read_mux #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) u_tap_read_mux (
    .clk                (core_clk),
    .rst_n              (tap_read_mux_reset_n),
    .tap_read_request   (tap_read_request),
    .tap_read_cluster   (tap_read_cluster),
    .cluster_read_valid (cluster_read_valid),
    .cluster_read_data  (cluster_read_data),
    .tap_read_valid     (tap_read_valid),
    .tap_read_data      (tap_read_data)
  );

  // residual and error
  residual_combiner #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) u_residual_combiner (
    .clk              (core_clk),
    .rst_n            (residual_combiner_reset_n),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .frame_restart    (frame_restart),
    .cluster_estimate (cluster_estimate),
    .error_valid      (error_valid),
    .error_data       (error_data),
    .error_update     (error_update)
  );

  // input power
  power_est u_power_est (
    .clk                (core_clk),
    .rst_n              (power_est_reset_n),
    .scan_en            (scan_en),
    .frame_first        (frame_first),
    .window_write_valid (window_write_valid),
    .window_write_data  (window_write_data),
    .step               (cfg_step),
    .epsilon            (cfg_epsilon),
    .gain               (gain)
  );

  // search engine
  logic        search_gate_enable;
  logic        schedule_start;
  logic [12:0] schedule_base;
  logic        schedule_early;
  logic        schedule_add;
  logic        schedule_first;
  logic        schedule_last;
  logic [23:0] schedule_residual;
  logic [2:0]  energy_shift;
  logic        drain_start;
  logic [4:0]  drain_block;
  logic        drain_complete;
  logic [51:0] ring_link [8];
  logic [51:0] ring_tail [8];
  logic [51:0] ring_head [8];
  logic        drain_valid [8];
  logic [31:0] drain_data  [8];

  search_ctrl u_search_ctrl (
    .clk                (core_clk),
    .search_clk         (search_clk),
    .rst_n              (search_ctrl_reset_n),
    .cmd_search_start   (cmd_search_start),
    .cfg_search_length  (cfg_search_length),
    .frame_first        (frame_first),
    .frame_number       (frame_number[12:0]),
    .frame_has_sample   (frame_has_sample),
    .frame_realign      (frame_realign),
    .frame_restart      (frame_restart),
    .error_valid        (error_valid),
    .error_data         (error_data),
    .drain_complete     (drain_complete),
    .search_busy        (search_busy),
    .search_done        (search_done),
    .search_gate_enable (search_gate_enable),
    .schedule_start     (schedule_start),
    .schedule_base      (schedule_base),
    .schedule_early     (schedule_early),
    .schedule_add       (schedule_add),
    .schedule_first     (schedule_first),
    .schedule_last      (schedule_last),
    .schedule_residual  (schedule_residual),
    .energy_shift       (energy_shift),
    .drain_start        (drain_start),
    .drain_block        (drain_block)
  );

  clock_gate u_search_clock_gate (
    .clk         (core_clk),
    .enable      (search_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // The lag ring runs C0 to C3 along the north row and C4 to C7 back along the
  // south row. Drain words move toward the map end of each row, so C0 and C7
  // are the chain heads.
  for (genvar j = 0; j < 8; j++) begin : gen_correlator
    logic local_reset_n;

    reset_stage u_reset_stage (
      .clk       (core_clk),
      .rst_n_in  (core_reset_n),
      .test_mode (test_mode),
      .rst_n_out (local_reset_n)
    );

    localparam int POSITION = j < 4 ? 3 - j : j - 4;

    logic        drain_in_valid;
    logic [31:0] drain_in_data;

    if (j == 3 || j == 4) begin : gen_chain_end
      assign drain_in_valid = 1'b0;
      assign drain_in_data  = 32'd0;
    end else begin : gen_chain_link
      assign drain_in_valid = drain_valid[j < 4 ? j + 1 : j - 1];
      assign drain_in_data  = drain_data[j < 4 ? j + 1 : j - 1];
    end

    assign ring_link[j] = ring_tail[(j + 7) % 8];

    correlator #(
      .BANK           (j),
      .DRAIN_POSITION (POSITION)
    ) u_correlator (
      .clk               (search_clk),
      .rst_n             (local_reset_n),
      .schedule_start    (schedule_start),
      .schedule_base     (schedule_base),
      .schedule_early    (schedule_early),
      .schedule_add      (schedule_add),
      .schedule_first    (schedule_first),
      .schedule_last     (schedule_last),
      .schedule_residual (schedule_residual),
      .energy_shift      (energy_shift),
      .drain_start       (drain_start),
      .window_csb        (window_port1_csb[j]),
      .window_addr       (window_port1_addr[j]),
      .window_dout       (window_port1_dout[j][23:0]),
      .ring_in           (ring_link[j]),
      .ring_out          (ring_tail[j]),
      .ring_head         (ring_head[j]),
      .drain_in_valid    (drain_in_valid),
      .drain_in_data     (drain_in_data),
      .drain_out_valid   (drain_valid[j]),
      .drain_out_data    (drain_data[j])
    );

    // An accumulator reaches the next adder exactly one frame (16 cycles) after
    // this one. The ring has no reset and the history of $past starts empty, so
    // the check waits for an edge 15 back that came after reset.
    ring_hop_check : assert property (@(posedge search_clk) disable iff (!core_reset_n)
      schedule_add && $past(core_reset_n, 15) |-> ring_link[(j + 1) % 8] === $past(ring_head[j], 15));
  end

  // energy map
  logic        placer_read_request;
  logic [10:0] placer_read_index;
  logic        placer_read_grant;
  logic        placer_read_valid;
  logic [31:0] placer_read_data;
  logic        map_csb  [4];
  logic        map_web;
  logic [8:0]  map_addr;
  logic [31:0] map_din;
  logic [31:0] map_dout [4];

  map_ctrl u_map_ctrl (
    .clk                 (core_clk),
    .rst_n               (map_ctrl_reset_n),
    .drain_north_valid   (drain_valid[0]),
    .drain_north_data    (drain_data[0]),
    .drain_south_valid   (drain_valid[7]),
    .drain_south_data    (drain_data[7]),
    .drain_block         (drain_block),
    .drain_complete      (drain_complete),
    .map_read_request    (map_read_request),
    .map_read_index      (map_read_index),
    .map_read_valid      (map_read_valid),
    .map_read_data       (map_read_data),
    .placer_read_request (placer_read_request),
    .placer_read_index   (placer_read_index),
    .placer_read_grant   (placer_read_grant),
    .placer_read_valid   (placer_read_valid),
    .placer_read_data    (placer_read_data),
    .map_csb             (map_csb),
    .map_web             (map_web),
    .map_addr            (map_addr),
    .map_din             (map_din),
    .map_dout            (map_dout)
  );

  cluster_placer #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) u_cluster_placer (
    .clk                  (core_clk),
    .rst_n                (cluster_placer_reset_n),
    .scan_en              (scan_en),
    .cmd_placer_start     (cmd_placer_start),
    .cfg_placer_threshold (cfg_placer_threshold),
    .placer_busy          (placer_busy),
    .placer_done          (placer_done),
    .placer_result_offset (placer_result_offset),
    .placer_result_valid  (placer_result_valid),
    .placer_result_energy (placer_result_energy),
    .placer_read_request  (placer_read_request),
    .placer_read_index    (placer_read_index),
    .placer_read_grant    (placer_read_grant),
    .placer_read_valid    (placer_read_valid),
    .placer_read_data     (placer_read_data)
  );

  // port 1 of the map banks is unused
  for (genvar k = 0; k < 4; k++) begin : gen_map
    sram_512x32 u_map_bank (
      .clk0   (core_clk),
      .csb0   (map_csb[k]),
      .web0   (map_web),
      .wmask0 (4'hf),
      .addr0  (map_addr),
      .din0   (map_din),
      .dout0  (map_dout[k]),
      .clk1   (1'b0),
      .csb1   (1'b1),
      .addr1  (9'd0),
      .dout1  ()
    );
  end

endmodule
