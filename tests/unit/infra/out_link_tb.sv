// Output link unit test

`timescale 1ns / 1ps

module out_link_tb;

  localparam int RASTER_DEPTH = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n;

  logic         word_valid = 1'b0;
  logic [207:0] word_data = '0;
  logic [8:0]   out_free;
  logic         out_valid;
  logic [207:0] out_data;
  logic         out_credit = 1'b0;
  logic         out_link_up;
  logic         out_empty;
  logic         link_up;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;
  bit started = 1'b0;

  // Producer and rasterizer behaviour, changed by each test
  int write_percent = 100;
  int drain_percent = 100;
  bit producing = 1'b0;
  bit rogue_credits = 1'b0;
  bit hold_credits = 1'b0;

  logic [207:0] expected[$];
  int written = 0;
  int received = 0;
  int credits_given = 0;
  int raster_fill = 0;
  int raster_owed = 0;
  int overruns = 0;
  int order_errors = 0;
  int collisions = 0;
  int serial = 0;
  bit link_was_up = 1'b0;
  longint probe_cycle = 0;
  int probe_latency = 0;
  bit probe = 1'b0;

  always #3.57 clk = ~clk;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  out_link dut (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .out_free   (out_free),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_credit (out_credit),
    .out_link_up(out_link_up),
    .out_empty  (out_empty),
    .link_up    (link_up)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", what, cycle);
    end
  endtask

  function automatic logic [207:0] make_word(input int n);
    return {16'hBEEF ^ n[15:0], n[31:0], ~n[31:0], n[31:0] * 32'd2654435761, 32'h1234_0000 | n[15:0], n[31:0] ^ 32'hA5A5_5A5A, n[31:0] + 32'd77};
  endfunction

  // Act after the falling edge on what the next rising edge takes: the
  // producer writes only into free entries, the rasterizer takes each valid
  // word into its buffer and returns credits as the link protocol says.
  task automatic step();
    // Rasterizer side
    if (out_valid) begin
      raster_fill++;
      received++;
      if (raster_fill > RASTER_DEPTH)
        overruns++;
      if (expected.size() == 0 || out_data !== expected[0])
        order_errors++;
      if (expected.size() != 0)
        void'(expected.pop_front());
      if (probe) begin
        probe = 1'b0;
        probe_latency = int'(cycle - probe_cycle) - 1;
      end
    end
    if (raster_fill > 0 && $urandom_range(99) < drain_percent) begin
      raster_fill--;
      raster_owed++;
    end
    if (!out_link_up) begin
      raster_owed = 0;
    end else if (!link_was_up) begin
      raster_owed = RASTER_DEPTH - raster_fill;
    end
    link_was_up = out_link_up;

    if (out_link_up && !hold_credits && raster_owed > 0) begin
      out_credit = 1'b1;
      raster_owed--;
      credits_given++;
    end else begin
      out_credit = rogue_credits && !out_link_up;
    end

    // Producer side
    word_valid = producing && core_rst_n && out_free != 9'd0 && ($urandom_range(99) < write_percent);
    word_data = make_word(serial);
    if (word_valid) begin
      expected.push_back(word_data);
      written++;
      serial++;
      if (expected.size() == 1 && !probe) begin
        probe = 1'b1;
        probe_cycle = cycle;
      end
    end
  endtask

  // Stay idle until the first reset has acted, since the start state is random
  always @(negedge clk) begin
    cycle++;
    if (started)
      step();
  end

  // Never read an address in the cycle in which it is written
  always @(posedge clk) begin
    if (word_valid && dut.send && dut.write_ptr == dut.read_ptr)
      collisions++;
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    producing = 1'b0;
    drain_percent = 100;
    hold_credits = 1'b0;
    settle(400);
  endtask

  task automatic expect_clean(input string what);
    check(order_errors == 0, $sformatf("%s: words in order, %0d errors", what, order_errors));
    check(expected.size() == 0, $sformatf("%s: no word lost, %0d missing", what, expected.size()));
    check(overruns == 0, $sformatf("%s: rasterizer never overrun, %0d times", what, overruns));
    check(collisions == 0, $sformatf("%s: no read of an address being written", what));
    check(out_empty && out_free == 9'd256, $sformatf("%s: empty after draining", what));
  endtask

  // Count edges from the reset port rising to out_link_up, with a rogue
  // rasterizer that sends credits all the while the link is down
  task automatic reset_and_time_link(output int rise);
    rogue_credits = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    #200;
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    check(!out_link_up && !out_valid, "link down and nothing sent in reset");
    rise = 0;
    while (!out_link_up && rise < 10) begin
      @(posedge clk);
      #0.1;
      rise++;
    end
    rogue_credits = 1'b0;
  endtask

  task automatic test_link_up();
    int rise;
    $display("test: link up after reset, credits ignored while down");
    hold_credits = 1'b1;
    reset_and_time_link(rise);
    $display("out_link_up rises at edge %0d after the reset port", rise);
    check(rise == 4, $sformatf("out_link_up rises at the fourth edge after the reset port, saw %0d", rise));
    @(negedge clk);
    check(dut.credits == 8'd0, "no rogue credit counted");

    // With the rasterizer holding back, no word may leave
    producing = 1'b1;
    write_percent = 100;
    settle(10);
    producing = 1'b0;
    settle(20);
    check(received == 0, $sformatf("no word leaves without a credit, %0d left", received));
    hold_credits = 1'b0;
    drain();
    check(received == 10, $sformatf("all words leave once credited, %0d of 10", received));
    expect_clean("link up");
  endtask

  task automatic test_stream();
    int start;
    $display("test: streaming");
    probe = 1'b0;
    expected.delete();
    producing = 1'b1;
    write_percent = 0;
    settle(4);
    write_percent = 100;
    settle(1);
    write_percent = 0;
    settle(10);
    $display("a word leaves %0d edges after the edge that writes it", probe_latency);
    check(probe_latency == 3, "three edges from write to out_valid");

    start = received;
    write_percent = 100;
    drain_percent = 100;
    settle(500);
    $display("%0d words sent in 500 cycles with every credit returned at once", received - start);
    check(received - start >= 490, "a word a cycle with credits to spare");
    drain();
    expect_clean("stream");
  endtask

  task automatic test_full();
    int credits_held;
    $display("test: full buffer");
    hold_credits = 1'b1;
    settle(2);
    credits_held = int'(dut.credits);
    producing = 1'b1;
    write_percent = 100;
    written = 0;
    settle(400);
    check(written == 256 + credits_held, $sformatf("buffer takes 256 words beyond the %0d credited, took %0d", credits_held, written));
    check(out_free == 9'd0, "no free entry when full");
    settle(20);
    hold_credits = 1'b0;
    drain_percent = 30;
    settle(2000);
    producing = 1'b0;
    drain();
    expect_clean("full");
  endtask

  task automatic test_random();
    $display("test: random traffic");
    for (int round = 0; round < 8; round++) begin
      write_percent = $urandom_range(100, 10);
      drain_percent = $urandom_range(100, 5);
      producing = 1'b1;
      settle(800);
    end
    drain();
    expect_clean("random");
  endtask

  // Core reset with words uncredited and the rasterizer still draining
  task automatic test_reset();
    int rise;
    $display("test: core reset in mid-traffic");
    for (int round = 0; round < 12; round++) begin
      write_percent = 90;
      drain_percent = round < 6 ? 10 : 60;
      producing = 1'b1;
      settle(150 + 23 * round);
      fork
        reset_and_time_link(rise);
        begin
          while (core_rst_n !== 1'b0)
            @(negedge clk);
          expected.delete();
        end
      join
      check(rise == 4, $sformatf("link up at the fourth edge, saw %0d", rise));
      settle(600);
      drain();
      expect_clean($sformatf("reset round %0d", round));
    end
  endtask

  initial begin
    #3;
    settle(12);
    started = 1'b1;
    rst_n = 1'b1;
    settle(8);
    check(out_link_up && out_empty && out_free == 9'd256, "link up and empty after reset");
    test_link_up();
    test_stream();
    test_full();
    test_random();
    test_reset();
    $display("out_link: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("out_link unit test failed");
    $finish;
  end

  initial begin
    #2ms;
    $error("out_link unit test timed out");
    $finish;
  end

endmodule
