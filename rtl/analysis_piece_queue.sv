// Piece queue

module analysis_piece_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc,
  input  logic [159:0] alloc_curve,
  input  logic [15:0]  alloc_half_width,
  input  logic [15:0]  alloc_tolerance,
  input  logic [4:0]   alloc_tag,
  input  logic         alloc_last,
  output logic [3:0]   free,
  output logic         empty,

  input  logic         normal_valid,
  input  logic         normal_end,
  input  logic [31:0]  normal,

  output logic         piece_valid,
  output logic [261:0] piece,
  input  logic         piece_take,

  output logic         piece_pushed,
  output logic [4:0]   pushed_tag,
  output logic         pushed_last
);

  // A piece takes its entry when it is split off, and enters the queue when
  // its end normal arrives. Normals arrive in the order of the entries.
  logic [197:0] body [8];
  logic [31:0]  start_normal [8];
  logic [31:0]  end_normal [8];
  logic [3:0]   write_ptr;
  logic [3:0]   done_ptr;
  logic [3:0]   read_ptr;
  logic         take;
  logic [197:0] head;
  logic [197:0] finished;

  assign take = piece_take & piece_valid;
  assign free = 4'd8 - (write_ptr - read_ptr);
  assign empty = write_ptr == read_ptr;
  assign piece_valid = done_ptr != read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      done_ptr <= 4'd0;
      read_ptr <= 4'd0;
    end else begin
      if (alloc)
        write_ptr <= write_ptr + 4'd1;
      if (normal_valid & normal_end)
        done_ptr <= done_ptr + 4'd1;
      if (take)
        read_ptr <= read_ptr + 4'd1;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic [197:0] body_q;
    logic [31:0]  start_q;
    logic [31:0]  end_q;
    logic         body_clk;
    logic         start_clk;
    logic         end_clk;

    clock_gate u_body_gate (
      .clk        (clk),
      .enable     (alloc & (write_ptr[2:0] == 3'(k))),
      .test_enable(scan_en),
      .gclk       (body_clk)
    );

    always_ff @(posedge body_clk) begin
      body_q <= {alloc_last, alloc_tag, alloc_tolerance, alloc_half_width, alloc_curve};
    end

    clock_gate u_start_gate (
      .clk        (clk),
      .enable     (normal_valid & ~normal_end & (done_ptr[2:0] == 3'(k))),
      .test_enable(scan_en),
      .gclk       (start_clk)
    );

    always_ff @(posedge start_clk) begin
      start_q <= normal;
    end

    clock_gate u_end_gate (
      .clk        (clk),
      .enable     (normal_valid & normal_end & (done_ptr[2:0] == 3'(k))),
      .test_enable(scan_en),
      .gclk       (end_clk)
    );

    always_ff @(posedge end_clk) begin
      end_q <= normal;
    end

    assign body[k] = body_q;
    assign start_normal[k] = start_q;
    assign end_normal[k] = end_q;
  end

  // Present the head: curve, n0, n3, half-width, tolerance, tag, last
  assign head = body[read_ptr[2:0]];
  assign piece = {head[197:160], end_normal[read_ptr[2:0]], start_normal[read_ptr[2:0]], head[159:0]};

  // Report each piece as it enters
  assign finished = body[done_ptr[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_pushed <= 1'b0;
      pushed_tag <= 5'd0;
      pushed_last <= 1'b0;
    end else begin
      piece_pushed <= normal_valid & normal_end;
      pushed_tag <= finished[196:192];
      pushed_last <= finished[197];
    end
  end

endmodule
