module apb_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ID_ADDRESS              = 12'h000;
  localparam logic [11:0] EPSILON_ADDRESS         = 12'h014;
  localparam logic [11:0] PNLMS_THRESHOLD_ADDRESS = 12'h018;
  localparam logic [23:0] ID_CODE                 = 24'h454301;
  localparam logic [31:0] EPSILON_RESET           = 32'd1;
  localparam logic [31:0] PNLMS_THRESHOLD_RESET   = 32'd4096;

  // bench settings
  localparam real         APB_PERIOD     = 20.0;
  localparam real         APB_PHASE      = 3.334;
  localparam real         DRIVE_DELAY    = 1.0;
  localparam real         RESET_OFFSET   = 0.37;
  localparam real         MID_CYCLE      = 11.0;
  localparam int          APB_EXIT       = 2;
  localparam int          EXTRA_STEPS    = 2;
  localparam int          APB_WAIT_LIMIT = 64;
  localparam int          MESSAGE_LIMIT  = 200;
  localparam int          ERROR_LIMIT    = 400;

  // release variants
  localparam int ON_EDGE       = 0;
  localparam int BETWEEN_EDGES = 1;
  localparam int ID_FIRST      = 2;

  // ports
  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b1;
  logic        apb_clk     = 1'b0;
  logic        apb_rst_n   = 1'b1;
  logic [23:0] ref_data    = '0;
  logic        ref_valid   = 1'b0;
  logic        ref_ready;
  logic [23:0] rx_data     = '0;
  logic        rx_valid    = 1'b0;
  logic [23:0] res_data;
  logic        res_valid;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [8:0]  scan_in     = '0;
  logic [8:0]  scan_out;

  echo_canceller dut (.*);

  // clocks
  real    core_period = 9.042;
  bit     clocks_on   = 1'b0;
  longint apb_edges   = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(APB_PHASE);
    forever begin
      apb_clk = 1'b1;
      apb_edges++;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // failures
  string point       = "start";
  int    error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("BENCH FAIL %s at %0.3f ns: %s", point, $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  realtime watchdog_ns = 2.0e6;

  initial begin
    wait (clocks_on);
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL %s: watchdog expired at %0.1f ns", point, $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value = (state == 0) ? 32'h1234_5678 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // reset control
  realtime apb_assert_time  = -1.0e9;
  realtime apb_release_time = -1.0e9;
  longint  apb_release_edge = -1000;
  int      apb_reset_count  = 0;
  realtime minimum_reset;

  task automatic assert_apb_reset();
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_assert_time = $realtime;
    apb_reset_count++;
  endtask

  task automatic release_apb_reset();
    apb_rst_n = 1'b1;
    apb_release_time = $realtime;
    apb_release_edge = apb_edges;
  endtask

  task automatic apb_align();
    @(posedge apb_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) apb_align();
  endtask

  // outputs once per apb cycle, except in the moment that the reset changes
  bit checks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      @(posedge apb_clk);
      #(DRIVE_DELAY + 0.5);
      if (checks_on && $realtime - apb_assert_time > 0.01 && $realtime - apb_release_time > 0.01)
        check_apb_outputs();
    end
  end

  function automatic void check_apb_outputs();
    if (!apb_rst_n) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)
        fail($sformatf("during APB reset apb_pready %b, apb_pslverr %b, apb_prdata %h", apb_pready, apb_pslverr,
                       apb_prdata));
      return;
    end
    if ($isunknown(apb_pready) || $isunknown(apb_pslverr))
      fail($sformatf("apb_pready %b and apb_pslverr %b must be known", apb_pready, apb_pslverr));
    if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== '0)
      fail($sformatf("apb_prdata is %h outside a read's access phase", apb_prdata));
  endfunction

  // apb master
  bit          apb_completed     = 1'b0;
  bit          apb_slverr        = 1'b0;
  logic [31:0] apb_rdata         = '0;
  longint      apb_setup_edge    = 0;
  longint      apb_done_edge     = 0;
  longint      apb_setup_release = -1000;
  logic [31:0] apb_random        = 32'h2468_ace1;

  function automatic void apb_idle();
    apb_random = next_random(apb_random);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = apb_random[0];
    apb_paddr = apb_random[12:1];
    apb_pwdata = next_random(apb_random);
  endfunction

  // The setup phase is sampled at the first apb edge after the call. The transfer ends without completing
  // when an APB reset comes before the edge that completes it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int resets = apb_reset_count;
    int waits = 0;

    apb_completed = 1'b0;
    apb_slverr = 1'b0;
    apb_rdata = '0;
    apb_random = next_random(apb_random);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : apb_random;
    apb_setup_edge = apb_edges + 1;
    apb_setup_release = apb_release_edge;
    apb_align();
    if (apb_reset_count != resets)
      return;
    apb_penable = 1'b1;

    forever begin
      if (apb_reset_count != resets)
        return;
      if (apb_pready === 1'b1) begin
        apb_slverr = apb_pslverr;
        apb_rdata = apb_prdata;
        apb_done_edge = apb_edges + 1;
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
          fail($sformatf("unknown apb_pslverr %b or apb_prdata %h at the end of the access to %03h", apb_pslverr,
                         apb_prdata, address));
        apb_align();
        if (apb_reset_count != resets)
          return;
        apb_completed = 1'b1;
        apb_idle();
        return;
      end
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready unknown in the access to %03h", address));
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("access to %03h got no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
        apb_idle();
        return;
      end
      apb_align();
    end
  endtask

  // register model
  int          cluster_count   = -1;
  logic [31:0] epsilon_value   = EPSILON_RESET;
  logic [31:0] threshold_value = PNLMS_THRESHOLD_RESET;
  logic [31:0] threshold_other = PNLMS_THRESHOLD_RESET;

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string release_place(int variant);
    case (variant)
      BETWEEN_EDGES: return "between edges";
      ID_FIRST:      return "on an edge, ID first";
      default:       return "on an edge";
    endcase
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] value);
    case (address)
      ID_ADDRESS:
        if (value[31:8] !== ID_CODE || int'(value[7:0]) != cluster_count)
          fail($sformatf("read of %03h: expected %06h%02h, read %08h", address, ID_CODE, 8'(cluster_count), value));
      EPSILON_ADDRESS:
        if (value !== epsilon_value)
          fail($sformatf("read of %03h: expected %08h, read %08h", address, epsilon_value, value));
      PNLMS_THRESHOLD_ADDRESS:
        if (value !== threshold_value && value !== threshold_other)
          fail($sformatf("read of %03h: expected %08h%s, read %08h", address, threshold_value,
                         (threshold_other != threshold_value) ? $sformatf(" or %08h", threshold_other) : "", value));
        else begin
          threshold_value = value;
          threshold_other = value;
        end
      default:
        fail($sformatf("read of %03h has no model", address));
    endcase
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    case (address)
      EPSILON_ADDRESS: epsilon_value = data & 32'h0000_ffff;
      PNLMS_THRESHOLD_ADDRESS: begin
        threshold_value = data & 32'h0000_ffff;
        threshold_other = threshold_value;
      end
      default: ;
    endcase
  endfunction

  // A completed access must end without apb_pslverr, because the core is out of reset. ID ends with no wait
  // state once the slave has been out of reset for an edge.
  function automatic void judge_access(bit write, logic [11:0] address, logic [31:0] data);
    bit slave_ready = (apb_setup_edge >= apb_setup_release + APB_EXIT + 1);

    if (!apb_completed) begin
      fail($sformatf("%s of %03h did not complete", direction(write), address));
      return;
    end
    if (!slave_ready && apb_done_edge < apb_setup_release + APB_EXIT + 1)
      fail($sformatf("%s of %03h in the first cycle after the release ended before the slave left reset",
                     direction(write), address));
    if (apb_slverr) begin
      fail($sformatf("%s of %03h ended with apb_pslverr", direction(write), address));
      return;
    end
    if (address == ID_ADDRESS && slave_ready && apb_done_edge != apb_setup_edge + 1)
      fail($sformatf("ID access took %0d wait states", apb_done_edge - apb_setup_edge - 1));
    if (write)
      note_write(address, data);
    else
      check_read(address, apb_rdata);
  endfunction

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_transfer(write, address, data);
    judge_access(write, address, data);
  endtask

  // both resets low for 20 apb cycles, then the slave sees the core out of reset within 4
  task automatic start();
    apb_align();
    core_rst_n = 1'b0;
    assert_apb_reset();
    apb_cycles(4);
    checks_on = 1'b1;
    apb_cycles(16);
    core_rst_n = 1'b1;
    release_apb_reset();
    apb_cycles(10);

    apb_transfer(1'b0, ID_ADDRESS, '0);
    cluster_count = int'(apb_rdata[7:0]);
    if (cluster_count < 1 || cluster_count > 8)
      fail($sformatf("ID reads %08h, with NUM_CLUSTERS outside 1 to 8", apb_rdata));
    judge_access(1'b0, ID_ADDRESS, '0);
    access(1'b0, EPSILON_ADDRESS, '0);
    access(1'b0, PNLMS_THRESHOLD_ADDRESS, '0);
  endtask

  // sweep counts
  int dropped_count;
  int reached_count;
  int completed_count;

  // one APB reset placed at one core_clk step of a write or read of PNLMS_THRESHOLD
  task automatic sweep_point(input bit write, input int variant, input int step);
    logic [31:0] old_value = 32'h1000 + step;
    logic [31:0] new_value = 32'h2a00 + step;

    point = $sformatf("%s step %0d, released %s", direction(write), step, release_place(variant));
    apb_align();
    access(1'b1, EPSILON_ADDRESS, 32'h0700 + step);
    access(1'b1, PNLMS_THRESHOLD_ADDRESS, old_value);

    apb_align();
    fork
      apb_transfer(write, PNLMS_THRESHOLD_ADDRESS, new_value);
      begin
        #(step * core_period + RESET_OFFSET);
        assert_apb_reset();
        #(minimum_reset);
        @(posedge apb_clk);
        #((variant == BETWEEN_EDGES) ? MID_CYCLE : DRIVE_DELAY);
        release_apb_reset();
      end
    join

    // a dropped write may or may not have reached the core
    if (apb_completed) begin
      completed_count++;
      judge_access(write, PNLMS_THRESHOLD_ADDRESS, new_value);
    end else begin
      dropped_count++;
      if (write)
        threshold_other = new_value;
    end

    // back to back from the moment of the release
    if (variant == ID_FIRST)
      access(1'b0, ID_ADDRESS, '0);
    access(1'b0, EPSILON_ADDRESS, '0);
    apb_transfer(1'b0, PNLMS_THRESHOLD_ADDRESS, '0);
    if (threshold_other != threshold_value && apb_completed && !apb_slverr && apb_rdata === threshold_other)
      reached_count++;
    judge_access(1'b0, PNLMS_THRESHOLD_ADDRESS, '0);
    access(1'b1, PNLMS_THRESHOLD_ADDRESS, 32'h0c00 + step);
    access(1'b0, PNLMS_THRESHOLD_ADDRESS, '0);
    access(1'b0, EPSILON_ADDRESS, '0);
    access(1'b0, ID_ADDRESS, '0);
  endtask

  // The steps run from the setup phase of the access to EXTRA_STEPS past its end as measured here, which is
  // the measure of the reset run of echo_canceller_tb.
  task automatic sweep(input bit write, input int variant);
    longint length;
    int     steps;

    point = $sformatf("%s sweep", direction(write));
    apb_align();
    access(1'b1, PNLMS_THRESHOLD_ADDRESS, 32'h0000_0777);
    apb_align();
    access(write, PNLMS_THRESHOLD_ADDRESS, 32'h0000_0777);
    length = apb_done_edge - apb_setup_edge + 2;
    steps = int'($ceil(real'(length) * APB_PERIOD / core_period)) + 1 + EXTRA_STEPS;

    dropped_count = 0;
    reached_count = 0;
    completed_count = 0;
    for (int step = 0; step <= steps; step++)
      sweep_point(write, variant, step);
    $display("sweep %s, released %s: steps 0 to %0d for %0d wait states, %0d accesses dropped, %0d completed%s",
             direction(write), release_place(variant), steps, length - 3, dropped_count, completed_count,
             write ? $sformatf(", %0d dropped writes read back new", reached_count) : "");
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.042;
    if (core_period < 4.0 || core_period > 100.0) begin
      $display("BENCH FAIL: core period %0.3f ns is outside 4 to 100 ns", core_period);
      core_period = 9.042;
      error_count++;
    end
    minimum_reset = (8.0 * core_period > 8.0 * APB_PERIOD) ? 8.0 * core_period : 8.0 * APB_PERIOD;
    clocks_on = 1'b1;

    start();
    for (int variant = ON_EDGE; variant <= ID_FIRST; variant++) begin
      sweep(1'b1, variant);
      sweep(1'b0, variant);
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
