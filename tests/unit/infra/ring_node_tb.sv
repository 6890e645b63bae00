// Ring node unit test

`timescale 1ns / 1ps

module ring_node_tb;

  localparam int unsigned NODES = 3;
  localparam int unsigned CONTEXTS_0 = 26;
  localparam int unsigned CONTEXTS_1 = 24;
  localparam int unsigned CONTEXTS_2 = 27;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  logic core_rst_n;
  logic ring_rst_sync_n;
  logic core_in_reset_ring_n;
  logic ring_in_reset_core_n;

  logic       in_valid = 1'b0;
  logic [7:0] in_data = 8'h00;
  wire        chain_valid [NODES + 1];
  wire  [7:0] chain_data [NODES + 1];

  assign chain_valid[0] = in_valid;
  assign chain_data[0] = in_data;

  logic [7:0]  control [NODES];
  logic        stats_clear [NODES];
  logic [7:0]  status = 8'h00;
  logic [31:0] stat_tests = 32'd0;
  logic [31:0] stat_cycles = 32'd0;
  logic [31:0] stat_empty = 32'd0;

  int passed = 0;
  int failed = 0;
  int clears = 0;
  longint ring_cycle = 0;

  // Clocks, with an awkward ratio so that the edges walk through each other
  always #3.57 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  // Resets as the top builds them
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_rst_sync_n)
  );

  sync_2ff u_core_reset_to_ring (
    .clk(ring_clk),
    .d  (rst_n),
    .q  (core_in_reset_ring_n)
  );

  sync_2ff u_ring_reset_to_core (
    .clk(clk),
    .d  (ring_rst_n),
    .q  (ring_in_reset_core_n)
  );

  // Three nodes in a chain; node 0 is the one under test
  for (genvar n = 0; n < NODES; n++) begin : g_node
    localparam int unsigned CONTEXTS = n == 0 ? CONTEXTS_0 : n == 1 ? CONTEXTS_1 : CONTEXTS_2;

    ring_node #(
      .CONTEXTS(CONTEXTS)
    ) u_node (
      .ring_clk            (ring_clk),
      .ring_rst_sync_n     (ring_rst_sync_n),
      .clk                 (clk),
      .core_rst_n          (core_rst_n),
      .core_in_reset_ring_n(core_in_reset_ring_n),
      .ring_in_reset_core_n(ring_in_reset_core_n),
      .scan_en             (scan_en),
      .ring_in_valid       (chain_valid[n]),
      .ring_in_data        (chain_data[n]),
      .ring_out_valid      (chain_valid[n+1]),
      .ring_out_data       (chain_data[n+1]),
      .control             (control[n]),
      .stats_clear         (stats_clear[n]),
      .status              (n == 0 ? status : 8'h00),
      .stat_tests          (n == 0 ? stat_tests : 32'd0),
      .stat_cycles         (n == 0 ? stat_cycles : 32'd0),
      .stat_empty          (n == 0 ? stat_empty : 32'd0)
    );
  end

  // Count CLEAR pulses seen by the core
  always @(posedge clk) begin
    if (stats_clear[0])
      clears <= clears + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (ring cycle %0d)", what, ring_cycle);
    end
  endtask

  // Drive bytes into node 0 and collect what leaves the last node. Inputs
  // change after the falling edge, outputs are read there too, so that a byte
  // driven in cycle k is taken at edge k+1 and must be read in cycle k+latency.
  task automatic exchange(input logic [7:0] bytes[$], input int latency, output logic [7:0] got[$], output bit timing_ok, output int valid_count);
    int cycles;
    got = {};
    timing_ok = 1'b1;
    valid_count = 0;
    cycles = bytes.size() + latency;
    for (int i = 0; i < cycles; i++) begin
      @(negedge ring_clk);
      if (chain_valid[NODES] === 1'b1)
        valid_count++;
      if (i >= latency) begin
        if (chain_valid[NODES] !== 1'b1)
          timing_ok = 1'b0;
        got.push_back(chain_data[NODES]);
      end else if (chain_valid[NODES] !== 1'b0) begin
        timing_ok = 1'b0;
      end
      if (i < bytes.size()) begin
        in_valid = 1'b1;
        in_data = bytes[i];
      end else begin
        in_valid = 1'b0;
        in_data = 8'hxx;
      end
    end
    @(negedge ring_clk);
    if (chain_valid[NODES] !== 1'b0)
      timing_ok = 1'b0;
  endtask

  // Drive a stream of bytes and idle cycles, and collect what leaves the
  // chain 2 cycles a node later, idle cycles included (bit 8 is valid)
  task automatic stream(input logic [8:0] cycles[$], output logic [8:0] got[$]);
    got = {};
    for (int i = 0; i < cycles.size() + 2 * NODES; i++) begin
      @(negedge ring_clk);
      if (i >= 2 * NODES)
        got.push_back({chain_valid[NODES], chain_data[NODES]});
      in_valid = i < cycles.size() ? cycles[i][8] : 1'b0;
      in_data = i < cycles.size() ? cycles[i][7:0] : 8'hxx;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      in_valid = 1'b0;
    end
  endtask

  // Send one frame through the chain and check every byte that comes back
  task automatic frame(input logic [7:0] bytes[$], input logic [7:0] expected[$], input string what);
    logic [7:0] got[$];
    bit timing_ok;
    int valid_count;
    exchange(bytes, 2 * NODES, got, timing_ok, valid_count);
    check(timing_ok, {what, ": two cycles a node"});
    check(got == expected, $sformatf("%s: bytes %p, expected %p", what, got, expected));
    idle(1);
  endtask

  function automatic logic [7:0] hop_less(input logic [7:0] header, input int nodes);
    return {header[7], 7'(header[6:0] - 7'(nodes))};
  endfunction

  // Read a register of the node that the hop count names
  task automatic read_register(input int hop, input logic [7:0] address, output logic [7:0] value);
    logic [7:0] got[$];
    bit timing_ok;
    int valid_count;
    logic [7:0] header;
    header = {1'b0, 7'(hop)};
    exchange('{header, address, 8'h5A}, 2 * NODES, got, timing_ok, valid_count);
    check(timing_ok, $sformatf("read 0x%02h hop %0d: two cycles a node", address, hop));
    check(got.size() == 3 && got[0] == hop_less(header, NODES) && got[1] == address,
          $sformatf("read 0x%02h hop %0d: header and address passed on", address, hop));
    value = got.size() == 3 ? got[2] : 8'hxx;
    idle(1);
  endtask

  task automatic write_register(input int hop, input logic [7:0] address, input logic [7:0] value);
    logic [7:0] header;
    header = {1'b1, 7'(hop)};
    frame('{header, address, value}, '{hop_less(header, NODES), address, value},
          $sformatf("write 0x%02h hop %0d", address, hop));
  endtask

  task automatic expect_register(input int hop, input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;
    read_register(hop, address, value);
    check(value === expected, $sformatf("%s: 0x%02h reads 0x%02h, expected 0x%02h", what, address, value, expected));
  endtask

  // Wait for the core copy of the control word to settle
  task automatic expect_core_control(input logic [7:0] expected, input string what);
    int waited;
    waited = 0;
    while (control[0] !== expected && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    check(control[0] === expected, $sformatf("%s: core control 0x%02h, expected 0x%02h", what, control[0], expected));
  endtask

  task automatic wait_snapshot(input string what);
    logic [7:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(0, 8'h03, value);
      polls++;
    end while (value == 8'h01 && polls < 20);
    check(value == 8'h00, {what, ": snapshot arrives"});
  endtask

  task automatic set_core_counters(input logic [7:0] s, input logic [31:0] tests, input logic [31:0] cycles, input logic [31:0] empty);
    @(posedge clk);
    status <= s;
    stat_tests <= tests;
    stat_cycles <= cycles;
    stat_empty <= empty;
  endtask

  task automatic expect_snapshot(input logic [7:0] s, input logic [31:0] tests, input logic [31:0] cycles, input logic [31:0] empty, input string what);
    logic [103:0] expected;
    expected = {empty, cycles, tests, s};
    expect_register(0, 8'h02, s, what);
    for (int i = 0; i < 12; i++)
      expect_register(0, 8'(4 + i), expected[8 + 8*i +: 8], what);
  endtask

  task automatic release_resets();
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    idle(4);
  endtask

  // Hold a reset for its minimum length: 4 ring cycles, which covers 8 core cycles
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n = 1'b0;
    #200;
    ring_rst_n = 1'b1;
  endtask

  // Registers after reset, and the hop count
  task automatic test_reset_values();
    logic [7:0] value;
    $display("test: reset values and hop counts");
    expect_register(0, 8'h00, 8'(CONTEXTS_0), "CONTEXTS node 0");
    expect_register(1, 8'h00, 8'(CONTEXTS_1), "CONTEXTS node 1");
    expect_register(2, 8'h00, 8'(CONTEXTS_2), "CONTEXTS node 2");
    expect_register(3, 8'h00, 8'h5A, "hop 3 taken by no node");
    expect_register(127, 8'h00, 8'h5A, "hop 127 taken by no node");
    expect_register(0, 8'h01, 8'h01, "CONTROL");
    expect_register(0, 8'h02, 8'h00, "STATUS");
    expect_register(0, 8'h03, 8'h00, "SNAPSHOT");
    for (int a = 4; a < 16; a++)
      expect_register(0, 8'(a), 8'h00, "counter");
    expect_register(0, 8'h10, 8'h00, "unused address");
    expect_register(0, 8'h1F, 8'h00, "unused address");
    expect_register(0, 8'h80, 8'h00, "unused address");
    expect_register(0, 8'hFF, 8'h00, "unused address");
    expect_core_control(8'h01, "core control after reset");
    read_register(1, 8'h03, value);
    check(value == 8'h00, "node 1 SNAPSHOT");
  endtask

  task automatic test_control();
    int clears_before;
    realtime taken;
    realtime seen;
    $display("test: CONTROL writes and the core copy");

    // Time the transfer from the edge that takes the data byte
    fork
      begin
        @(negedge ring_clk);
        taken = $realtime + 125.0;
        write_register(0, 8'h01, 8'h00);
      end
      begin
        wait (control[0] == 8'h00);
        seen = $realtime;
      end
    join
    $display("CONTROL reaches the core %0.1f ring cycles after its data byte", (seen - taken) / 50.0);
    check((seen - taken) / 50.0 < 6.0, "CONTROL reaches the core within 6 ring cycles");
    expect_register(0, 8'h01, 8'h00, "CONTROL cleared");
    expect_core_control(8'h00, "core copy follows RUN = 0");
    write_register(1, 8'h01, 8'h01);
    expect_register(0, 8'h01, 8'h00, "node 0 CONTROL untouched by hop 1");
    expect_register(1, 8'h01, 8'h01, "node 1 CONTROL");
    write_register(0, 8'h01, 8'h81);
    expect_register(0, 8'h01, 8'h01, "bit 7 reads 0");
    expect_core_control(8'h01, "core copy follows RUN = 1");

    clears_before = clears;
    write_register(0, 8'h01, 8'h03);
    expect_register(0, 8'h01, 8'h01, "CLEAR reads 0");
    expect_core_control(8'h01, "RUN kept with CLEAR");
    idle(10);
    check(clears == clears_before + 1, $sformatf("one CLEAR pulse, saw %0d", clears - clears_before));

    // Three writes in a row, closer together than one handshake
    clears_before = clears;
    write_register(0, 8'h01, 8'h02);
    write_register(0, 8'h01, 8'h00);
    write_register(0, 8'h01, 8'h01);
    expect_core_control(8'h01, "core copy after a burst of writes");
    idle(12);
    check(control[0] == 8'h01, "core copy stays at the last write");
    check(clears == clears_before + 1, $sformatf("burst gives one CLEAR pulse, saw %0d", clears - clears_before));
  endtask

  task automatic test_read_only();
    $display("test: writes to read-only and unused addresses");

    // Every register of node 1 through hop 1, leaving node 0 alone
    for (int a = 0; a < 16; a++)
      write_register(1, 8'(a), 8'hFE);
    expect_register(1, 8'h00, 8'(CONTEXTS_1), "node 1 CONTEXTS after write");
    expect_register(1, 8'h01, 8'h00, "node 1 CONTROL after write");
    expect_register(1, 8'h02, 8'h00, "node 1 STATUS after write");
    for (int a = 4; a < 16; a++)
      expect_register(1, 8'(a), 8'h00, "node 1 counter after write");
    expect_register(0, 8'h01, 8'h01, "node 0 CONTROL after node 1 writes");
    write_register(1, 8'h01, 8'h01);
    expect_register(1, 8'h01, 8'h01, "node 1 CONTROL restored");

    write_register(0, 8'h00, 8'h55);
    expect_register(0, 8'h00, 8'(CONTEXTS_0), "CONTEXTS after write");
    write_register(0, 8'h02, 8'hFF);
    expect_register(0, 8'h02, 8'h00, "STATUS after write");
    for (int a = 4; a < 16; a++) begin
      write_register(0, 8'(a), 8'hFF);
      expect_register(0, 8'(a), 8'h00, "counter after write");
    end
    write_register(0, 8'h40, 8'hFF);
    expect_register(0, 8'h40, 8'h00, "unused address after write");
    expect_register(0, 8'h01, 8'h01, "CONTROL untouched");
  endtask

  task automatic test_snapshot();
    logic [8:0] got[$];
    $display("test: snapshot");
    set_core_counters(8'h0F, 32'h1122_3344, 32'h5566_7788, 32'h99AA_BBCC);
    // Read SNAPSHOT right behind the write that requests it
    stream('{9'h180, 9'h103, 9'h100, 9'h000, 9'h100, 9'h103, 9'h15A}, got);
    check(got[6] == 9'h101, $sformatf("SNAPSHOT reads 1 while in flight, got 0x%03h", got[6]));
    wait_snapshot("first snapshot");
    expect_snapshot(8'h0F, 32'h1122_3344, 32'h5566_7788, 32'h99AA_BBCC, "first snapshot");

    // Registers hold until the next snapshot
    set_core_counters(8'h05, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000);
    idle(10);
    expect_snapshot(8'h0F, 32'h1122_3344, 32'h5566_7788, 32'h99AA_BBCC, "registers hold");
    write_register(0, 8'h03, 8'hFF);
    wait_snapshot("second snapshot");
    expect_snapshot(8'h05, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000, "second snapshot");

    // A write while one is in flight is followed by one more snapshot
    write_register(0, 8'h03, 8'h00);
    set_core_counters(8'h02, 32'd7, 32'd8, 32'd9);
    write_register(0, 8'h03, 8'h00);
    wait_snapshot("queued snapshot");
    expect_snapshot(8'h02, 32'd7, 32'd8, 32'd9, "queued snapshot");

    // A snapshot through node 1 leaves node 0 alone
    set_core_counters(8'h0C, 32'd1, 32'd2, 32'd3);
    write_register(1, 8'h03, 8'h00);
    idle(20);
    expect_snapshot(8'h02, 32'd7, 32'd8, 32'd9, "node 0 after node 1 snapshot");
  endtask

  task automatic test_short_and_long_frames();
    $display("test: short and long frames");
    frame('{8'h80}, '{8'hFD}, "header alone");
    frame('{8'h80, 8'h01}, '{8'hFD, 8'h01}, "header and address");
    expect_register(0, 8'h01, 8'h01, "short write not taken");
    frame('{8'h80, 8'h01, 8'h00, 8'h77, 8'h33}, '{8'hFD, 8'h01, 8'h00, 8'h77, 8'h33}, "long write");
    expect_register(0, 8'h01, 8'h00, "long write taken");
    frame('{8'h00, 8'h00, 8'h11, 8'h22}, '{8'h7D, 8'h00, 8'(CONTEXTS_0), 8'h22}, "long read");
    frame('{8'h02, 8'h00, 8'h11}, '{8'h7F, 8'h00, 8'(CONTEXTS_2)}, "read through two nodes");
    write_register(0, 8'h01, 8'h01);
    expect_core_control(8'h01, "core copy restored");
  endtask

  // A core reset alone keeps the ring going and its registers as they are
  task automatic test_core_reset();
    logic [7:0] value;
    $display("test: core reset alone");
    set_core_counters(8'h03, 32'd100, 32'd200, 32'd300);
    write_register(0, 8'h03, 8'h00);
    wait_snapshot("before core reset");
    write_register(0, 8'h01, 8'h00);
    expect_core_control(8'h00, "RUN = 0 before core reset");

    fork
      pulse_core_reset();
      begin
        idle(1);
        expect_register(0, 8'h00, 8'(CONTEXTS_0), "frames pass during core reset");
      end
      begin
        #150;
        check(control[0] === 8'h01, "core copy at its reset value during core reset");
      end
    join
    expect_core_control(8'h00, "core asks for the control word again");
    expect_register(0, 8'h01, 8'h00, "CONTROL kept");
    expect_snapshot(8'h03, 32'd100, 32'd200, 32'd300, "snapshot registers kept");

    // Drop a snapshot in flight, at many phases of its handshake
    for (int delay = 0; delay < 48; delay++) begin
      write_register(0, 8'h03, 8'h00);
      #(delay * 7.14);
      pulse_core_reset();
      idle(4);
      read_register(0, 8'h03, value);
      check(value == 8'h00, $sformatf("SNAPSHOT reads 0 after a core reset %0d core cycles into it", delay));
      expect_core_control(8'h00, "core copy after core reset");
    end
    write_register(0, 8'h03, 8'h00);
    wait_snapshot("snapshot after core resets");
    expect_snapshot(8'h03, 32'd100, 32'd200, 32'd300, "snapshot after core resets");

    // A SNAPSHOT write during a core reset is dropped
    rst_n = 1'b0;
    idle(6);
    set_core_counters(8'h01, 32'd5, 32'd6, 32'd7);
    write_register(0, 8'h03, 8'h00);
    read_register(0, 8'h03, value);
    check(value == 8'h00, "SNAPSHOT reads 0 after a write during core reset");
    rst_n = 1'b1;
    idle(20);
    expect_register(0, 8'h03, 8'h00, "no snapshot after the core reset ends");
    expect_snapshot(8'h03, 32'd100, 32'd200, 32'd300, "registers kept after a dropped request");

    // Reset the core while a control transfer is under way
    for (int delay = 0; delay < 60; delay++) begin
      write_register(0, 8'h01, 8'(delay & 1 ? 8'h01 : 8'h00));
      write_register(0, 8'h01, 8'h01);
      #(delay * 7.14);
      pulse_core_reset();
      write_register(0, 8'h01, 8'h00);
      expect_core_control(8'h00, $sformatf("core copy after a core reset %0d core cycles into a transfer", delay));
    end
  endtask

  // A ring reset alone resets the registers and sends the core the reset word
  task automatic test_ring_reset();
    int late_valid;
    $display("test: ring reset alone");
    write_register(0, 8'h01, 8'h00);
    expect_core_control(8'h00, "RUN = 0 before ring reset");
    set_core_counters(8'h0A, 32'd11, 32'd12, 32'd13);
    write_register(0, 8'h03, 8'h00);
    wait_snapshot("before ring reset");

    // Cut a long frame with the reset. Nothing may leave from the third cycle
    // after the reset port falls, and the tail of the frame is dropped.
    late_valid = 0;
    for (int i = 0; i < 20 + 2 * NODES + 1; i++) begin
      @(negedge ring_clk);
      if (i >= 5 && chain_valid[NODES] === 1'b1)
        late_valid++;
      if (i == 2)
        ring_rst_n = 1'b0;
      if (i == 6)
        ring_rst_n = 1'b1;
      in_valid = i < 20;
      in_data = 8'(i == 0 ? 8'h80 : i == 1 ? 8'h01 : i);
    end
    check(late_valid == 0, $sformatf("nothing of a cut frame leaves after the ring reset, saw %0d bytes", late_valid));
    idle(2);
    expect_register(0, 8'h01, 8'h01, "CONTROL reset to 0x01");
    expect_register(0, 8'h02, 8'h00, "STATUS reset");
    expect_register(0, 8'h04, 8'h00, "TESTS0 reset");
    expect_core_control(8'h01, "core receives the reset word");

    // Reset the ring at many phases of a control transfer
    for (int delay = 0; delay < 48; delay++) begin
      write_register(0, 8'h01, 8'h00);
      #(delay * 7.14);
      pulse_ring_reset();
      idle(3);
      expect_core_control(8'h01, $sformatf("core copy after a ring reset %0d core cycles into a transfer", delay));
      expect_register(0, 8'h01, 8'h01, "CONTROL after ring reset");
    end

    // Reset the ring at many phases of a snapshot transfer
    for (int delay = 0; delay < 48; delay++) begin
      set_core_counters(8'h0A, 32'd11 + delay, 32'd12, 32'd13);
      write_register(0, 8'h03, 8'h00);
      #(delay * 7.14);
      pulse_ring_reset();
      idle(3);
      expect_register(0, 8'h03, 8'h00, $sformatf("SNAPSHOT after a ring reset %0d core cycles into a snapshot", delay));
      expect_register(0, 8'h04, 8'h00, "TESTS0 after a ring reset in a snapshot");
      write_register(0, 8'h03, 8'h00);
      wait_snapshot("snapshot after a ring reset in a snapshot");
      expect_register(0, 8'h04, 8'(11 + delay), "TESTS0 of the next snapshot");
    end

    // The core keeps its copy while the ring is held in reset
    write_register(0, 8'h01, 8'h00);
    expect_core_control(8'h00, "RUN = 0 before a long ring reset");
    ring_rst_n = 1'b0;
    idle(30);
    check(control[0] == 8'h00, "core copy kept during ring reset");
    check(chain_valid[1] == 1'b0, "ring_out_valid low during ring reset");
    ring_rst_n = 1'b1;
    expect_core_control(8'h01, "core copy after a long ring reset");
  endtask

  // Frames around the end of a ring reset
  task automatic test_first_frame_after_ring_reset();
    logic [7:0] got[$];
    bit timing_ok;
    int valid_count;
    logic [7:0] expected[$];
    $display("test: first frame after a ring reset");
    expected = '{8'h7D, 8'h00, 8'(CONTEXTS_0)};
    for (int early = 0; early < 4; early++) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      idle(4);
      ring_rst_n = 1'b1;
      idle(early);
      // The reset ends at the second edge after the port rises; the first
      // frame whose header is taken at the third edge or later is served.
      exchange('{8'h00, 8'h00, 8'h5A}, 2 * NODES, got, timing_ok, valid_count);
      if (early >= 1)
        check(timing_ok && got == expected, $sformatf("frame whose header is taken %0d edges after the ring reset port rises is served", early + 2));
      else
        check(valid_count == 0, "frame whose header is taken at the second edge is dropped whole");
      idle(2);
    end
  endtask

  // Both resets together, from a start with RUN = 0
  task automatic test_both_resets();
    $display("test: both resets");
    write_register(0, 8'h01, 8'h00);
    expect_core_control(8'h00, "RUN = 0 before both resets");
    fork
      pulse_core_reset();
      pulse_ring_reset();
    join
    idle(4);
    expect_register(0, 8'h01, 8'h01, "CONTROL after both resets");
    expect_core_control(8'h01, "core copy after both resets");
    expect_register(0, 8'h03, 8'h00, "SNAPSHOT after both resets");
  endtask

  initial begin
    #3;
    idle(6);
    release_resets();
    test_reset_values();
    test_control();
    test_read_only();
    test_snapshot();
    test_short_and_long_frames();
    test_core_reset();
    test_ring_reset();
    test_first_frame_after_ring_reset();
    test_both_resets();
    $display("ring_node: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("ring_node unit test failed");
    $finish;
  end

  initial begin
    #5ms;
    $error("ring_node unit test timed out");
    $finish;
  end

endmodule
