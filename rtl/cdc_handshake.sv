module cdc_handshake #(
  parameter int WIDTH = 32,
  parameter bit GATE_SOURCE = 1'b0
) (
  input  logic             scan_en,

  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_start,
  input  logic [WIDTH-1:0] src_payload,
  input  logic             src_cancel,
  output logic             src_busy,
  output logic             src_done,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_payload,
  output logic             dst_pending,
  input  logic             dst_ack
);

  logic             request_q;
  logic [WIDTH-1:0] payload_q;
  logic             acknowledge_sync;
  logic             load;
  logic             request_sync;
  logic             valid_q;
  logic             active_q;
  logic             withdrawn_q;
  logic             acknowledge_q;
  logic [WIDTH-1:0] captured_q;
  logic             capture;

  // source side
  assign src_busy = request_q | acknowledge_sync;
  assign src_done = request_q & acknowledge_sync;
  assign load     = src_start & ~src_busy & ~src_cancel;

  // a cancel comes only while the destination is held in reset, so it never
  // sees the request and its acknowledge stays low
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request_q <= 1'b0;
    end else if (src_cancel) begin
      request_q <= 1'b0;
    end else if (load) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  // no reset on the payload, so that a reset of the source alone cannot
  // change it under a capture. that reset lasts longer than the destination
  // takes to see the request fall, so no capture is due at the next load.
  // a side on the core clock loads through a clock gate, and a side on the
  // bus clock keeps its load enable, since the bus clock carries no gates.
  if (GATE_SOURCE) begin : gen_payload_gate
    logic payload_clk;

    clock_gate u_payload_clock_gate (
      .clk         (src_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload_q <= src_payload;
    end
  end else begin : gen_payload_enable
    always_ff @(posedge src_clk) begin
      if (load) begin
        payload_q <= src_payload;
      end
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  // destination side
  sync_2ff u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  assign capture = request_sync & ~active_q & ~acknowledge_q;

  // a request that falls before the destination logic answers is withdrawn.
  // its answer raises no acknowledge, and the next request is captured only
  // after that answer. the acknowledge falls with the request, also under a
  // source reset, and is low long before that reset ends.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      valid_q       <= 1'b0;
      active_q      <= 1'b0;
      withdrawn_q   <= 1'b0;
      acknowledge_q <= 1'b0;
      captured_q    <= '0;
    end else begin
      valid_q <= capture;

      if (capture) begin
        active_q   <= 1'b1;
        captured_q <= payload_q;
      end else if (dst_ack) begin
        active_q <= 1'b0;
      end

      if (dst_ack) begin
        withdrawn_q <= 1'b0;
      end else if (active_q && !request_sync) begin
        withdrawn_q <= 1'b1;
      end

      if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end else if (dst_ack && active_q && !withdrawn_q) begin
        acknowledge_q <= 1'b1;
      end
    end
  end

  assign dst_valid   = valid_q;
  assign dst_payload = captured_q;
  assign dst_pending = active_q & request_sync & ~withdrawn_q;

endmodule
