module realign_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam int          RX_RESTART_BIT = 9;
  localparam int          RX_OVERRUN_BIT = 10;

  localparam real         APB_PERIOD     = 20.0;
  localparam real         APB_PHASE      = 3.334;
  localparam real         DRIVE_DELAY    = 1.0;
  localparam int          LATENCY        = 2;
  localparam int          FRAME_CYCLES   = 16;
  localparam int          PASSES         = 2;
  localparam int          CORE_EXIT      = 3;
  localparam int          APB_WAIT_LIMIT = 64;
  localparam longint      POLL_LIMIT     = 200000;
  localparam int          POLL_INTERVAL  = 16;
  localparam int          MESSAGE_LIMIT  = 40;
  localparam int          ERROR_LIMIT    = 400;
  localparam int          LIST_WORDS     = 131072;
  localparam logic [31:0] LIST_END       = 32'hffff_ffff;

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
  longint core_edges  = 0;
  longint apb_edges   = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      core_edges++;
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
  string case_path   = "tests/cases/realign";
  bit    plain       = 1'b0;
  int    pass_number = 0;
  int    error_count = 0;
  int    residual_errors = 0;
  int    read_errors = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("BENCH FAIL pass %0d at %0.3f ns: %s", pass_number, $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  realtime watchdog_ns = 1.0e6;

  initial begin
    wait (clocks_on);
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog expired at %0.1f ns", $realtime);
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

  // case lists, one word of the file in each entry
  logic [31:0] rx_list     [LIST_WORDS];
  logic [31:0] ref_list    [LIST_WORDS];
  logic [31:0] apb_list    [LIST_WORDS];
  logic [31:0] res_list    [LIST_WORDS];
  logic [31:0] config_list [LIST_WORDS];
  int          rx_samples;
  int          ref_count;
  int          apb_records;
  int          res_words;

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9")
      return character - "0";
    if (character >= "a" && character <= "f")
      return character - "a" + 10;
    if (character >= "A" && character <= "F")
      return character - "A" + 10;
    return -1;
  endfunction

  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  // words of one to eight hexadecimal digits and // comments; the end word must come last and start no record
  task automatic load_list(ref logic [31:0] list [LIST_WORDS], input string name, input int record_words,
                           output int records);
    string       path = {case_path, "/", name};
    string       line;
    int          descriptor;
    int          line_number = 0;
    int          words = 0;
    int          digits;
    int          digit;
    logic [31:0] value;

    records = -1;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("%s is missing", path));
      return;
    end

    while ($fgets(line, descriptor) > 0) begin
      line_number++;
      digits = 0;
      value = '0;
      for (int position = 0; position <= line.len(); position++) begin
        if (position == line.len() || is_space(line[position]) || line[position] == "/") begin
          if (position < line.len() && line[position] == "/" &&
              !(position + 1 < line.len() && line[position + 1] == "/")) begin
            fail($sformatf("%s line %0d holds a single slash", path, line_number));
            $fclose(descriptor);
            return;
          end
          if (digits > 0) begin
            if (words == LIST_WORDS) begin
              fail($sformatf("%s has more than %0d words", path, LIST_WORDS));
              $fclose(descriptor);
              return;
            end
            list[words] = value;
            words++;
          end
          digits = 0;
          value = '0;
          if (position < line.len() && line[position] == "/")
            break;
        end else begin
          digit = hex_digit(line[position]);
          if (digit < 0 || digits == 8) begin
            fail($sformatf("%s line %0d is not a list of hexadecimal words", path, line_number));
            $fclose(descriptor);
            return;
          end
          value = {value[27:0], 4'(digit)};
          digits++;
        end
      end
    end
    $fclose(descriptor);

    if (words == 0 || list[words - 1] != LIST_END) begin
      fail($sformatf("%s does not end with ffffffff", path));
      return;
    end
    if ((words - 1) % record_words != 0) begin
      fail($sformatf("%s holds %0d words before ffffffff, not whole records of %0d", path, words - 1,
                     record_words));
      return;
    end
    for (int word = 0; word < words - 1; word += record_words)
      if (list[word] == LIST_END) begin
        fail($sformatf("%s goes on after ffffffff at word %0d", path, word));
        return;
      end
    records = (words - 1) / record_words;
  endtask

  task automatic load_case();
    int config_records;

    load_list(rx_list, "rx.hex", 2, rx_samples);
    load_list(ref_list, "ref.hex", 1, ref_count);
    load_list(apb_list, "apb.hex", 5, apb_records);
    load_list(res_list, "res.hex", 1, res_words);
    load_list(config_list, "config.hex", 4, config_records);
    if (error_count > 0)
      return;
    if (config_records != 1)
      fail("config.hex must hold exactly four words before ffffffff");
    if (res_words != rx_samples)
      fail($sformatf("res.hex holds %0d residuals for %0d receive samples", res_words, rx_samples));
    if (rx_samples == 0)
      fail("rx.hex holds no sample");
  endtask

  // a strobe d cycles after the previous one comes in slot (d - 1) mod 16, and realigns unless d is a
  // multiple of 16. The cut frame had a sample when d is below 16.
  int overruns       [FRAME_CYCLES];
  int restarts       [FRAME_CYCLES];
  int in_time        [FRAME_CYCLES];
  int after_gap      [FRAME_CYCLES];
  int overrun_shown  [FRAME_CYCLES];
  int restart_shown  [FRAME_CYCLES];
  int boundary_quiet;
  bit since_overrun  [FRAME_CYCLES];
  bit since_restart  [FRAME_CYCLES];
  bit since_boundary;
  bit since_any;

  function automatic void clear_counts();
    for (int slot = 0; slot < FRAME_CYCLES; slot++) begin
      overruns[slot] = 0;
      restarts[slot] = 0;
      in_time[slot] = 0;
      after_gap[slot] = 0;
      overrun_shown[slot] = 0;
      restart_shown[slot] = 0;
      since_overrun[slot] = 1'b0;
      since_restart[slot] = 1'b0;
    end
    boundary_quiet = 0;
    since_boundary = 1'b0;
    since_any = 1'b0;
  endfunction

  function automatic void count_strobe(longint distance);
    int slot = int'((distance - 1) % FRAME_CYCLES);

    if (distance % FRAME_CYCLES == 0) begin
      if (distance == FRAME_CYCLES) begin
        in_time[slot]++;
      end else begin
        after_gap[slot]++;
        since_boundary = 1'b1;
      end
    end else if (distance < FRAME_CYCLES) begin
      overruns[slot]++;
      since_overrun[slot] = 1'b1;
      since_any = 1'b1;
    end else begin
      restarts[slot]++;
      since_restart[slot] = 1'b1;
      since_any = 1'b1;
    end
  endfunction

  // a STATUS read shows the sticky bits of the realignments since the previous one, which the case clears
  function automatic void count_status(logic [31:0] status);
    for (int slot = 0; slot < FRAME_CYCLES; slot++) begin
      if (since_overrun[slot] && status[RX_OVERRUN_BIT] === 1'b1)
        overrun_shown[slot]++;
      if (since_restart[slot] && status[RX_RESTART_BIT] === 1'b1)
        restart_shown[slot]++;
      since_overrun[slot] = 1'b0;
      since_restart[slot] = 1'b0;
    end
    if (since_boundary && !since_any && status[RX_RESTART_BIT] === 1'b0 && status[RX_OVERRUN_BIT] === 1'b0)
      boundary_quiet++;
    since_boundary = 1'b0;
    since_any = 1'b0;
  endfunction

  function automatic void report_counts();
    for (int slot = 0; slot < FRAME_CYCLES - 1; slot++) begin
      $display("pass %0d slot %2d: %0d overruns and %0d restarts, RX_OVERRUN seen after %0d and RX_RESTART after %0d of its sweeps",
               pass_number, slot, overruns[slot], restarts[slot], overrun_shown[slot], restart_shown[slot]);
      if (overruns[slot] == 0 || restarts[slot] == 0)
        fail($sformatf("no overrun or no restart at slot %0d", slot));
      if (overrun_shown[slot] == 0 || restart_shown[slot] == 0)
        fail($sformatf("STATUS never showed the realignments at slot %0d", slot));
    end
    $display("pass %0d slot 15: %0d samples in time and %0d after a gap on the frame boundary, STATUS clear after %0d of its sweeps",
             pass_number, in_time[FRAME_CYCLES - 1], after_gap[FRAME_CYCLES - 1], boundary_quiet);
    if (after_gap[FRAME_CYCLES - 1] == 0 || boundary_quiet == 0)
      fail("no sweep with samples on the frame boundary after a gap alone");
  endfunction

  // receive, reference and residual state
  typedef struct {
    longint      edge_index;
    int          index;
    logic [23:0] value;
  } pending_t;

  pending_t    pending [$];
  bit          traffic_on      = 1'b0;
  bit          core_checks_on  = 1'b0;
  longint      origin_edge     = 0;
  longint      release_edge    = 0;
  int          rx_pointer      = 0;
  int          rx_index        = 0;
  bit          rx_finished     = 1'b0;
  longint      rx_previous     = -1;
  int          ref_pointer     = 0;
  int          ref_pattern     = 0;
  logic [31:0] pattern_random  = 32'h1357_9bdf;
  bit          ref_offered     = 1'b0;
  bit          ref_ready_seen  = 1'b0;
  int          residuals_seen  = 0;
  logic [23:0] last_residual   = '0;
  bit          residual_held   = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      core_tick();
    end
  end

  function automatic void core_tick();
    longint edge_now = core_edges;

    if (ref_offered && ref_ready_seen && core_rst_n)
      ref_pointer++;
    if (core_checks_on)
      check_core_outputs(edge_now);
    ref_ready_seen = (ref_ready === 1'b1);
    drive_rx(edge_now + 1);
    drive_ref();
  endfunction

  function automatic void check_core_outputs(longint edge_now);
    if ($isunknown(ref_ready) || $isunknown(res_valid)) begin
      fail($sformatf("ref_ready %b and res_valid %b must be known", ref_ready, res_valid));
      return;
    end
    if (!core_rst_n || edge_now <= release_edge + CORE_EXIT) begin
      if (res_valid)
        fail("res_valid is 1 while the core is in reset");
      if (ref_ready && !core_rst_n)
        fail("ref_ready is 1 during core reset");
      return;
    end
    check_residual(edge_now + 1);
  endfunction

  function automatic void check_residual(longint sampled);
    pending_t expected;

    if (!res_valid) begin
      if (residual_held && res_data !== last_residual)
        fail($sformatf("res_data changed from %06h to %06h while res_valid is 0", last_residual, res_data));
      while (pending.size() > 0 && sampled - pending[0].edge_index > LATENCY) begin
        fail($sformatf("sample %0d (cycle %0d) gave no residual %0d cycles after its rx_valid", pending[0].index,
                       pending[0].edge_index - origin_edge, LATENCY));
        void'(pending.pop_front());
      end
      return;
    end

    if (pending.size() == 0) begin
      fail($sformatf("res_valid at cycle %0d with no receive sample waiting", sampled - origin_edge));
      return;
    end
    expected = pending.pop_front();
    if (sampled - expected.edge_index != LATENCY)
      fail($sformatf("residual of sample %0d (cycle %0d) came %0d cycles after its rx_valid", expected.index,
                     expected.edge_index - origin_edge, sampled - expected.edge_index));
    if (res_data !== expected.value) begin
      residual_errors++;
      fail($sformatf("residual of sample %0d (cycle %0d): expected %06h, seen %06h", expected.index,
                     expected.edge_index - origin_edge, expected.value, res_data));
    end
    residuals_seen++;
    last_residual = res_data;
    residual_held = 1'b1;
  endfunction

  function automatic void drive_rx(longint edge_next);
    longint   cycle_next = edge_next - origin_edge;
    longint   cycle_listed;
    pending_t entry;

    rx_valid = 1'b0;
    rx_data = '0;
    if (!traffic_on || rx_finished)
      return;

    cycle_listed = longint'(rx_list[rx_pointer]);
    if (cycle_listed < cycle_next) begin
      fail($sformatf("rx.hex word %0d: cycle %0d is not after the previous sample", rx_pointer, cycle_listed));
      rx_finished = 1'b1;
    end else if (cycle_listed == cycle_next) begin
      rx_valid = 1'b1;
      rx_data = rx_list[rx_pointer + 1][23:0];
      entry.edge_index = edge_next;
      entry.index = rx_index;
      entry.value = res_list[rx_index][23:0];
      pending.push_back(entry);
      if (rx_previous >= 0)
        count_strobe(cycle_listed - rx_previous);
      rx_previous = cycle_listed;
      rx_index++;
      rx_pointer += 2;
      if (rx_list[rx_pointer] == LIST_END)
        rx_finished = 1'b1;
    end
  endfunction

  function automatic void drive_ref();
    bit offer = 1'b0;

    if (traffic_on && ref_pointer < ref_count) begin
      pattern_random = next_random(pattern_random);
      offer = !(ref_pattern > 0 && int'(pattern_random[15:0]) % ref_pattern == 0);
    end
    ref_valid = offer;
    ref_data = offer ? ref_list[ref_pointer][23:0] : '0;
    ref_offered = offer;
  endfunction

  // apb master
  bit          apb_completed = 1'b0;
  bit          apb_slverr    = 1'b0;
  logic [31:0] apb_rdata     = '0;

  task automatic apb_align();
    @(posedge apb_clk);
    #(DRIVE_DELAY);
  endtask

  // starts in the cycle after the call, which must come just after an apb edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_completed = 1'b0;
    apb_slverr = 1'b0;
    apb_rdata = '0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    apb_align();
    apb_penable = 1'b1;

    for (int waits = 0; waits <= APB_WAIT_LIMIT; waits++) begin
      if (apb_pready === 1'b1) begin
        apb_slverr = apb_pslverr;
        apb_rdata = apb_prdata;
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
          fail($sformatf("unknown apb_pslverr %b or apb_prdata %h at the end of the access to %03h", apb_pslverr,
                         apb_prdata, address));
        apb_align();
        apb_completed = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready unknown in the access to %03h", address));
      apb_align();
    end
    fail($sformatf("access to %03h got no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic [31:0] apb_word(int record, int field);
    return apb_list[5 * record + field];
  endfunction

  task automatic play_apb();
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    longint      start_cycle;
    longint      start_edge;
    bit          matched;

    for (int record = 0; record < apb_records; record++) begin
      // a write with a mask must act in a known frame, so the record before it must have ended
      if (apb_word(record, 1) == 32'd0 && apb_word(record, 4) != 0 &&
          core_edges - origin_edge >= longint'(apb_word(record, 0)))
        fail($sformatf("apb record %0d: write of %03h at cycle %0d starts late, at cycle %0d", record,
                       apb_word(record, 2), apb_word(record, 0), core_edges - origin_edge));
      do
        @(posedge apb_clk);
      while (core_edges - origin_edge < longint'(apb_word(record, 0)));
      #(DRIVE_DELAY);
      if (apb_word(record, 2) > 32'hfff)
        fail($sformatf("apb record %0d: address %08h is wider than the bus", record, apb_word(record, 2)));
      address = apb_word(record, 2);
      expected = apb_word(record, 3);
      mask = apb_word(record, 4);

      case (apb_word(record, 1))
        32'd0: begin
          apb_transfer(1'b1, address, expected);
          if (!apb_completed || apb_slverr)
            fail($sformatf("apb record %0d: write of %03h did not complete", record, address));
        end
        32'd1: begin
          apb_transfer(1'b0, address, '0);
          if (!apb_completed || apb_slverr || (apb_rdata & mask) !== (expected & mask)) begin
            read_errors++;
            fail($sformatf("apb record %0d at cycle %0d: read of %03h expected %08h under mask %08h, read %08h, pslverr %b",
                           record, apb_word(record, 0), address, expected, mask, apb_rdata, apb_slverr));
          end
          if ({address[11:2], 2'b00} == STATUS_ADDRESS && apb_completed && !apb_slverr)
            count_status(apb_rdata);
        end
        32'd2: begin
          start_cycle = core_edges - origin_edge;
          matched = 1'b0;
          while (!matched) begin
            start_edge = apb_edges;
            apb_transfer(1'b0, address, '0);
            matched = apb_completed && !apb_slverr && (apb_rdata & mask) === (expected & mask);
            if (!matched && core_edges - origin_edge - start_cycle > POLL_LIMIT) begin
              fail($sformatf("apb record %0d: poll of %03h still reads %08h", record, address, apb_rdata));
              break;
            end
            while (!matched && apb_edges < start_edge + POLL_INTERVAL)
              apb_align();
          end
        end
        32'd3: begin
          apb_transfer(1'b0, address, '0);
          if (!apb_completed || !apb_slverr)
            fail($sformatf("apb record %0d: read of %03h expected pslverr 1, pslverr %b", record, address,
                           apb_slverr));
        end
        default:
          fail($sformatf("apb record %0d: unknown op %0d", record, apb_word(record, 1)));
      endcase
    end
  endtask

  // both resets low for 20 apb cycles, then cycle 0 is the first core edge 64 cycles after the release
  task automatic origin();
    traffic_on = 1'b0;
    apb_align();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    pending.delete();
    residual_held = 1'b0;
    repeat (4) apb_align();
    core_checks_on = 1'b1;
    repeat (16) apb_align();
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    release_edge = core_edges;
    repeat (63) @(posedge core_clk);
    #(DRIVE_DELAY + 0.3);
    origin_edge = core_edges + 2;
  endtask

  task automatic play_pass();
    origin();
    clear_counts();
    rx_pointer = 0;
    rx_index = 0;
    rx_finished = 1'b0;
    rx_previous = -1;
    ref_pointer = 0;
    ref_pattern = int'(config_list[1]);
    pattern_random = 32'h1357_9bdf;
    residuals_seen = 0;
    traffic_on = 1'b1;

    fork
      wait (rx_finished);
      play_apb();
    join
    repeat (int'(config_list[0]) > 4 ? int'(config_list[0]) : 4) @(posedge core_clk);
    #(DRIVE_DELAY + 0.3);

    if (pending.size() != 0 || residuals_seen != rx_samples)
      fail($sformatf("%0d of %0d residuals seen", residuals_seen, rx_samples));
    if (ref_pointer > ref_count)
      fail("the reference list ran out");
    traffic_on = 1'b0;
    if (plain)
      $display("pass %0d: %0d residuals and %0d APB records", pass_number, residuals_seen, apb_records);
    else
      report_counts();
  endtask

  initial begin
    longint last_cycle;

    if (!$value$plusargs("case=%s", case_path))
      case_path = "tests/cases/realign";
    plain = $test$plusargs("plain");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.042;
    if (core_period < 4.0 || core_period > 100.0) begin
      $display("BENCH FAIL: core period %0.3f ns is outside 4 to 100 ns", core_period);
      core_period = 9.042;
      error_count++;
    end

    load_case();
    if (error_count == 0) begin
      last_cycle = longint'(rx_list[2 * rx_samples - 2]);
      for (int record = 0; record < apb_records; record++)
        if (longint'(apb_word(record, 0)) > last_cycle)
          last_cycle = longint'(apb_word(record, 0));
      watchdog_ns = PASSES * (real'(last_cycle + config_list[0] + 20000) * core_period +
                              apb_records * 200.0 * APB_PERIOD);
      clocks_on = 1'b1;

      // the second pass follows a core reset with tracking on and the phase away from zero
      for (pass_number = 1; pass_number <= PASSES; pass_number++)
        play_pass();
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed, %0d residuals and %0d register reads among them", error_count,
               residual_errors, read_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
