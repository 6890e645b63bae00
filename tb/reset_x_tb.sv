// Reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 7.14;
  localparam real RING_PERIOD = 50.0;
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_RING_CYCLES = 4;
  localparam int CHECK_CYCLES = 1500;
  localparam int ERRORS_SHOWN = 10;
  localparam int RASTER_DEPTH = 32;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic seg_valid;
  logic seg_ready;
  logic [159:0] seg_data;
  logic out_valid;
  logic [207:0] out_data;
  logic out_credit;
  logic out_link_up;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;

  stroker dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_credit(out_credit),
    .out_link_up(out_link_up),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'bx),
    .scan_out(scan_out)
  );

  bit checking = 0;
  int errors = 0;
  int clk_edges = 0;
  int ring_edges = 0;
  int checked = 0;
  int words = 0;
  int ring_bytes = 0;
  int intake_words = 0;
  int credits = 0;

  // Start both clocks at unrelated phases
  initial begin
    #(0.001 * real'($urandom_range(7000)));
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(0.001 * real'($urandom_range(50000)));
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Drive random valid bits from time zero. Data stays unknown while its valid bit is low, and credits stop at the
  // rasterizer's depth once the link is up, since the credit counter must not overflow.
  function automatic logic [159:0] intake_word();
    logic [159:0] word;
    word = {$urandom, $urandom, $urandom, $urandom, $urandom};
    word[155:128] = '0;
    return word;
  endfunction

  initial begin
    seg_valid = 1'b0;
    seg_data = 'x;
    out_credit = 1'b0;
    forever begin
      @(posedge clk);
      #(1.0);
      seg_valid = $urandom_range(1);
      seg_data = seg_valid ? intake_word() : 'x;
      out_credit = $urandom_range(1);
      if (out_link_up === 1'b1) begin
        out_credit = out_credit && credits - words < RASTER_DEPTH;
        if (out_credit) credits++;
      end
    end
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    forever begin
      @(posedge ring_clk);
      #(1.0);
      ring_in_valid = $urandom_range(1);
      ring_in_data = ring_in_valid ? 8'($urandom) : 'x;
    end
  end

  // Count what the ports carry
  always @(posedge clk) begin
    if (seg_valid === 1'b1 && seg_ready === 1'b1) intake_words++;
    if (out_valid === 1'b1) words++;
  end

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1) ring_bytes++;

  // Check the control outputs and the data under each valid in the middle of every clk cycle
  function automatic void report(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN) $error("%0.3f ns: %s", $realtime, text);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({seg_ready, out_valid, out_link_up, ring_out_valid}))
        report($sformatf("unknown control output: seg_ready %b, out_valid %b, out_link_up %b, ring_out_valid %b",
                         seg_ready, out_valid, out_link_up, ring_out_valid));
      if (out_valid === 1'b1 && $isunknown(out_data))
        report($sformatf("out_data unknown under out_valid: %h", out_data));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        report($sformatf("ring_out_data unknown under ring_out_valid: %h", ring_out_data));
    end
  end

  initial begin
    $display("reset_x: both resets low from time zero, every register unknown");

    // Hold both resets for the minimum length of each clock, then release them apart
    wait (clk_edges >= RESET_CLK_CYCLES && ring_edges >= RESET_RING_CYCLES);
    if ($realtime < RESET_RING_CYCLES * RING_PERIOD) #(RESET_RING_CYCLES * RING_PERIOD - $realtime);
    #(0.001 * real'($urandom_range(7000)));
    ring_rst_n = 1'b1;
    #(0.001 * real'($urandom_range(7000)));
    rst_n = 1'b1;
    $display("reset_x: resets released at %0.3f ns, after %0d clk and %0d ring_clk edges", $realtime, clk_edges,
             ring_edges);

    // Check the outputs held low at the release, then every cycle after it
    if (seg_ready !== 1'b0 || out_valid !== 1'b0 || out_link_up !== 1'b0 || ring_out_valid !== 1'b0)
      report($sformatf("ports not low at the end of reset: seg_ready %b, out_valid %b, out_link_up %b, ring_out_valid %b",
                       seg_ready, out_valid, out_link_up, ring_out_valid));
    checking = 1;
    repeat (CHECK_CYCLES / 3) @(posedge clk);
    $display("reset_x: %0d cycles checked, %0d intake words, %0d output words, %0d ring bytes", checked,
             intake_words, words, ring_bytes);
    repeat (CHECK_CYCLES - CHECK_CYCLES / 3) @(posedge clk);
    $display("reset_x: %0d cycles checked, %0d intake words, %0d output words, %0d ring bytes", checked,
             intake_words, words, ring_bytes);

    // Fail a run in which the ports carried nothing to check
    if (intake_words == 0 || words == 0 || ring_bytes == 0)
      report("no traffic passed a port, so the data checks were not exercised");
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
