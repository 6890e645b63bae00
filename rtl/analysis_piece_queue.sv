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
  output logic [2:0]   write_index,
  output logic         empty,

  input  logic         normal_valid,
  input  logic [3:0]   normal_target,
  input  logic [31:0]  normal,

  output logic         piece_valid,
  output logic [261:0] piece,
  input  logic         piece_take,

  output logic         piece_pushed,
  output logic [4:0]   pushed_tag,
  output logic         pushed_last
);

  // A piece takes its entry when it is split off. Its normals arrive by entry
  // and field, possibly before the piece itself, and it enters the queue once
  // both are in, in the order of the entries.
  logic [197:0] body [8];
  logic [31:0]  start_normal [8];
  logic [31:0]  end_normal [8];
  logic [7:0]   has_start;
  logic [7:0]   has_end;
  logic [3:0]   write_ptr;
  logic [3:0]   done_ptr;
  logic [3:0]   read_ptr;
  logic         take;
  logic         finish;
  logic [197:0] head;
  logic [197:0] finished;

  assign take = piece_take & piece_valid;
  assign free = 4'd8 - (write_ptr - read_ptr);
  assign write_index = write_ptr[2:0];
  assign empty = write_ptr == read_ptr;
  assign piece_valid = done_ptr != read_ptr;
  assign finish = (done_ptr != write_ptr) & has_start[done_ptr[2:0]] & has_end[done_ptr[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      done_ptr <= 4'd0;
      read_ptr <= 4'd0;
    end else begin
      if (alloc)
        write_ptr <= write_ptr + 4'd1;
      if (finish)
        done_ptr <= done_ptr + 4'd1;
      if (take)
        read_ptr <= read_ptr + 4'd1;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic [197:0] body_q;
    logic [31:0]  start_q;
    logic [31:0]  end_q;
    logic         write_start;
    logic         write_end;
    logic         body_clk;
    logic         start_clk;
    logic         end_clk;

    assign write_start = normal_valid & (normal_target == {3'(k), 1'b0});
    assign write_end = normal_valid & (normal_target == {3'(k), 1'b1});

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
      .enable     (write_start),
      .test_enable(scan_en),
      .gclk       (start_clk)
    );

    always_ff @(posedge start_clk) begin
      start_q <= normal;
    end

    clock_gate u_end_gate (
      .clk        (clk),
      .enable     (write_end),
      .test_enable(scan_en),
      .gclk       (end_clk)
    );

    always_ff @(posedge end_clk) begin
      end_q <= normal;
    end

    // Mark each normal in, and clear both marks as the piece enters the queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        has_start[k] <= 1'b0;
        has_end[k] <= 1'b0;
      end else begin
        has_start[k] <= write_start | (has_start[k] & ~(finish & (done_ptr[2:0] == 3'(k))));
        has_end[k] <= write_end | (has_end[k] & ~(finish & (done_ptr[2:0] == 3'(k))));
      end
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
      piece_pushed <= finish;
      pushed_tag <= finished[196:192];
      pushed_last <= finished[197];
    end
  end

endmodule
