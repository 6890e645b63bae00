// Segment intake unit test

`timescale 1ns / 1ps

module seg_intake_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n;

  logic         seg_valid = 1'b0;
  logic         seg_ready;
  logic [159:0] seg_data = '0;
  logic         word_valid;
  logic [159:0] word_data;
  logic         word_take = 1'b0;
  logic         intake_empty;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;
  bit started = 1'b0;

  // Front end and consumer behaviour, changed by each test
  int send_percent = 100;
  int take_percent = 100;
  bit traffic = 1'b0;

  logic [159:0] expected[$];
  int transfers = 0;
  int takes = 0;
  int collisions = 0;
  int order_errors = 0;
  int serial = 0;
  int burst = 0;
  longint probe_cycle = 0;
  int probe_latency = 0;

  always #3.57 clk = ~clk;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  seg_intake dut (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .seg_data    (seg_data),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_take   (word_take),
    .intake_empty(intake_empty)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  function automatic logic [159:0] make_word(input int n);
    return {n[31:0], ~n[31:0], 32'hC0DE_0000 | n[15:0], n[31:0] * 32'd2654435761, n[31:0] ^ 32'h5A5A_A5A5};
  endfunction

  // Drive both sides after the falling edge. seg_ready and the read side come
  // from registers, so what is seen here is what the next rising edge takes.
  task automatic step();
    word_take = word_valid && ($urandom_range(99) < take_percent);
    if (word_take) begin
      if (expected.size() == 0 || word_data !== expected[0])
        order_errors++;
      if (expected.size() != 0)
        void'(expected.pop_front());
      takes++;
    end

    seg_valid = (traffic && ($urandom_range(99) < send_percent)) || burst > 0;
    seg_data = make_word(serial);
    if (seg_valid && seg_ready) begin
      expected.push_back(seg_data);
      transfers++;
      serial++;
      if (burst > 0) begin
        burst--;
        probe_cycle = cycle;
        probe_latency = -1;
      end
    end
    if (word_valid && probe_latency < 0)
      probe_latency = int'(cycle - probe_cycle) - 1;
  endtask

  // Stay idle until the first reset has acted, since the start state is random
  always @(negedge clk) begin
    cycle++;
    if (started)
      step();
  end

  // Never read an address in the cycle in which it is written
  always @(posedge clk) begin
    if (dut.accept && dut.issue && dut.write_ptr == dut.read_ptr)
      collisions++;
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    traffic = 1'b0;
    take_percent = 100;
    settle(400);
  endtask

  task automatic expect_clean(input string what);
    check(order_errors == 0, $sformatf("%s: words in order, %0d errors", what, order_errors));
    check(expected.size() == 0, $sformatf("%s: no word lost, %0d missing", what, expected.size()));
    check(collisions == 0, $sformatf("%s: no read of an address being written", what));
    check(intake_empty && !word_valid, $sformatf("%s: empty after draining", what));
  endtask

  // Reset at the minimum length, which 4 ring cycles set
  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
  endtask

  task automatic test_back_to_back();
    $display("test: back-to-back words");
    transfers = 0;
    send_percent = 100;
    take_percent = 100;
    traffic = 1'b1;
    settle(600);
    check(transfers >= 598, $sformatf("a word a cycle until the buffer fills, %0d in 600 cycles", transfers));
    traffic = 1'b0;
    drain();
    expect_clean("back to back");

    // Time the first word through an empty buffer
    burst = 1;
    settle(20);
    $display("a word reaches word_valid %0d edges after the edge that takes it", probe_latency);
    check(probe_latency == 3, "three edges from intake to word_valid");
    drain();
    expect_clean("single word");
  endtask

  task automatic test_read_rate();
    int takes_at_start;
    $display("test: read rate");
    traffic = 1'b0;
    take_percent = 0;
    send_percent = 100;
    traffic = 1'b1;
    settle(100);
    traffic = 1'b0;
    settle(10);
    takes_at_start = takes;
    take_percent = 100;
    settle(60);
    $display("read side gives %0d words in 60 cycles", takes - takes_at_start);
    check(takes - takes_at_start >= 39, "read side gives two words in three cycles");
    drain();
    expect_clean("read rate");
  endtask

  task automatic test_full();
    int held_low;
    $display("test: full and empty");
    take_percent = 0;
    send_percent = 100;
    transfers = 0;
    traffic = 1'b1;
    settle(400);
    check(transfers == 256, $sformatf("buffer takes exactly 256 words, took %0d", transfers));
    check(!seg_ready, "seg_ready low when full");

    // Free one word and see exactly one more come in
    take_percent = 100;
    @(negedge clk);
    take_percent = 0;
    settle(10);
    check(transfers == 257, $sformatf("one take lets one word in, took %0d", transfers));

    // Drip: one take every few cycles keeps the buffer full without overflow
    for (int i = 0; i < 40; i++) begin
      take_percent = 100;
      @(negedge clk);
      take_percent = 0;
      settle(i % 5);
    end
    check(transfers == 297, $sformatf("each take lets one word in, took %0d", transfers));
    traffic = 1'b0;
    drain();
    expect_clean("full");
  endtask

  task automatic test_random();
    $display("test: random traffic");
    for (int round = 0; round < 8; round++) begin
      send_percent = $urandom_range(100, 10);
      take_percent = $urandom_range(100, 5);
      traffic = 1'b1;
      settle(700);
    end
    traffic = 1'b0;
    drain();
    expect_clean("random");
  endtask

  task automatic test_reset();
    int low_cycles;
    int rise;
    $display("test: reset in mid-traffic");
    for (int round = 0; round < 12; round++) begin
      send_percent = 100;
      take_percent = round < 6 ? 20 : 80;
      traffic = 1'b1;
      settle(100 + 37 * round);
      fork
        pulse_reset();
      join_none

      // Words caught in the pipeline when the reset lands are lost with the buffer
      while (core_rst_n !== 1'b0)
        @(negedge clk);
      check(!seg_ready && !word_valid, "no transfer while in reset");
      expected.delete();
      low_cycles = 0;
      while (!rst_n) begin
        @(negedge clk);
        check(!seg_ready && !word_valid && intake_empty, "held empty and not ready in reset");
        expected.delete();
      end

      // Count edges from the reset port rising to the first edge with seg_ready high
      rise = 0;
      while (!seg_ready && rise < 10) begin
        @(posedge clk);
        rise++;
      end
      if (round == 0)
        $display("seg_ready rises at edge %0d after the reset port", rise);
      check(rise == 3, $sformatf("seg_ready rises at the third edge after the reset port, saw %0d", rise));
      settle(200);
      traffic = 1'b0;
      drain();
      expect_clean($sformatf("reset round %0d", round));
    end
  endtask

  initial begin
    #3;
    settle(12);
    started = 1'b1;
    rst_n = 1'b1;
    settle(6);
    check(intake_empty && !word_valid && seg_ready, "empty and ready after reset");
    test_back_to_back();
    test_read_rate();
    test_full();
    test_random();
    test_reset();
    $display("seg_intake: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("seg_intake unit test failed");
    $finish;
  end

  initial begin
    #2ms;
    $error("seg_intake unit test timed out");
    $finish;
  end

endmodule
