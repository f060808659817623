module apb_regs #(
  parameter int NUM_CLUSTERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_reset_n,

  output logic        access_start,
  output logic        access_cancel,
  output logic [27:0] access_payload,
  input  logic        access_busy,

  input  logic        response_valid,
  input  logic [32:0] response_payload,
  output logic        response_ack
);

  localparam logic [31:0] ID_VALUE = {24'h454301, 8'(NUM_CLUSTERS)};

  logic        core_running_sync;
  logic [1:0]  settle_q;
  logic        core_known;
  logic        core_up;
  logic        core_down;
  logic        new_access;
  logic        id_access;
  logic        waiting_q;
  logic        issued_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // core reset state
  sync_2ff u_core_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_running_sync)
  );

  // after a reset of this side alone the synchronizer shows the core in
  // reset for two cycles, so accesses wait over them instead of failing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign core_known = settle_q[1];
  assign core_up    = core_known & core_running_sync;
  assign core_down  = core_known & ~core_running_sync;

  // a transfer starts from its select, not its setup phase, so that one
  // whose setup fell in the last cycle of a reset still completes
  assign new_access = apb_psel & ~waiting_q & ~pready_q;
  assign id_access  = apb_paddr[11:2] == 10'd0;

  assign access_payload = {apb_paddr[11:2], apb_pwrite, apb_pwdata[16:0]};
  assign access_start   = core_up & ~access_busy & ((new_access & ~id_access) | (waiting_q & ~issued_q));
  assign access_cancel  = core_down;
  assign response_ack   = response_valid;

  // a request still open when the core is seen in reset is cancelled at
  // once. a core reset lasts at least eight cycles of this clock and is seen
  // within three, so the request is low before the core leaves reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      issued_q  <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;

      if (new_access && id_access) begin
        pready_q <= 1'b1;
        prdata_q <= apb_pwrite ? '0 : ID_VALUE;
      end else if (new_access && core_down) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
      end else if (new_access) begin
        waiting_q <= 1'b1;
        issued_q  <= access_start;
      end else if (waiting_q && core_down) begin
        waiting_q <= 1'b0;
        issued_q  <= 1'b0;
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
      end else if (waiting_q && issued_q && response_valid) begin
        waiting_q <= 1'b0;
        issued_q  <= 1'b0;
        pready_q  <= 1'b1;
        pslverr_q <= response_payload[32];
        prdata_q  <= apb_pwrite ? '0 : response_payload[31:0];
      end else if (access_start) begin
        issued_q <= 1'b1;
      end
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule
