`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA_CYCLES = 64;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  wire         ref_ready;
  wire  [23:0] res_data;
  wire         res_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // shift mode, resets released, functional inputs quiet
  echo_canceller dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .ref_data    (24'd0),
    .ref_valid   (1'b0),
    .ref_ready   (ref_ready),
    .rx_data     (24'd0),
    .rx_valid    (1'b0),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks at 25 MHz, apb_clk 7 ns behind
  always #20 core_clk = ~core_clk;
  initial begin
    #7;
    forever #20 apb_clk = ~apb_clk;
  end

  // one flat array holds the bits of every chain, because Verilator 5.046 loses pushes onto a queue
  // that is an element of an array
  int length [CHAINS];
  int longest = 0;
  bit sent [];
  int sent_count [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // chain lengths from the chain list, given when the testbench is built
  initial begin
    length = '{`CHAIN_LENGTHS};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) $fatal(1, "scan shift: chain %0d has no flops", chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    sent = new[CHAINS * (longest + EXTRA_CYCLES + 4)];
  end

  // the output after n shifts holds the bit sent length shifts before
  task automatic shift(int chain);
    int count = sent_count[chain];
    int first = chain * (longest + EXTRA_CYCLES + 4);
    bit expected;
    if (count >= length[chain]) begin
      expected = sent[first + count - length[chain]];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3) begin
          $display("scan shift: chain %0d, shift %0d: scan_out is %b, expected %b", chain, count, scan_out[chain], expected);
        end
      end
    end
    scan_in[chain] = 1'($urandom);
    sent[first + count] = scan_in[chain];
    sent_count[chain] = count + 1;
  endtask

  always @(negedge core_clk) begin
    for (int chain = 0; chain < 8; chain++) shift(chain);
  end

  always @(negedge apb_clk) shift(8);

  int failed = 0;

  initial begin
    #1;
    repeat (longest + 2 * EXTRA_CYCLES) @(negedge core_clk);
    @(negedge apb_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < EXTRA_CYCLES) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "scan shift: %0d chains fail", failed);
    $finish;
  end

endmodule
