// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

  // Chain lengths of the netlist under test, written by the chain trace
  `include "scan_lengths.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int ERRORS_SHOWN = 5;
  localparam int PROGRESS_STEPS = 500;

  int unsigned seed = 1;
  int margin = 200;
  int steps;
  int longest;
  int shortest;
  int error_count = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_known [CHAINS];
  bit sent [CHAINS][$];

  // Shift mode: both clock ports on one clock, resets inactive, functional inputs at 0
  logic clock = 1'b0;
  // Start the scan inputs unknown, so that no output is known before its chain is flushed
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  wire seg_ready;
  wire out_valid;
  wire out_link_up;
  wire ring_out_valid;
  wire [207:0] out_data;
  wire [7:0] ring_out_data;

  stroker dut (
    .clk           (clock),
    .ring_clk      (clock),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .seg_valid     (1'b0),
    .seg_data      (160'd0),
    .seg_ready     (seg_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_credit    (1'b0),
    .out_link_up   (out_link_up),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // Compare one chain output with the bit sent its length earlier
  task automatic check(int chain, int step);
    logic expected;
    if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = step;
    if (step < CHAIN_LENGTH[chain]) return;
    expected = sent[chain][step - CHAIN_LENGTH[chain]];
    compared[chain]++;
    if ($isunknown(scan_out[chain])) unknowns[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      error_count++;
      if (mismatches[chain] <= ERRORS_SHOWN)
        $error("scan: chain %0d step %0d: scan_out %b, expected %b (bit %0d)", chain, step, scan_out[chain],
               expected, step - CHAIN_LENGTH[chain]);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("margin=%d", margin));
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
    foreach (first_known[chain]) first_known[chain] = -1;

    // Size the pattern past the longest chain
    longest = 0;
    shortest = CHAIN_LENGTH[0];
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] < 1) $fatal(1, "scan: chain %0d has length %0d", chain, CHAIN_LENGTH[chain]);
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      if (CHAIN_LENGTH[chain] < shortest) shortest = CHAIN_LENGTH[chain];
    end
    steps = longest + margin;
    $display("scan: %0d chains, %0d to %0d flops, %0d shift cycles, seed %0d", CHAINS, shortest, longest,
             steps, seed);

    // Shift: check the outputs and drive the next bits on the falling edge, so that each rising edge loads one bit
    for (int step = 0; step < steps; step++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, step);
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][step];
      end
      if (step % PROGRESS_STEPS == 0 || step == steps - 1)
        $display("scan: step %0d of %0d at %0t, %0d errors", step, steps, $time, error_count);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, known from step %0d, %0d bits compared, %0d mismatches, %0d unknown",
               chain, CHAIN_LENGTH[chain], first_known[chain], compared[chain], mismatches[chain], unknowns[chain]);
      if (compared[chain] != steps - CHAIN_LENGTH[chain]) begin
        $error("scan: chain %0d compared %0d bits, not %0d", chain, compared[chain], steps - CHAIN_LENGTH[chain]);
        error_count++;
      end
    end

    if (error_count) $error("SCAN FAIL: %0d errors", error_count);
    else $display("SCAN PASS: %0d chains shifted %0d cycles", CHAINS, steps);
    $finish;
  end

endmodule
