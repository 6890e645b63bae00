// Segment buffer

module analysis_segment_buffer #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_points,
  input  logic         push_cubic,
  input  logic         push_last,
  input  logic [15:0]  push_half_width,
  input  logic [15:0]  push_tolerance,
  input  logic [4:0]   push_tag,
  output logic [1:0]   push_index,
  output logic         full,
  output logic         empty,

  input  logic         mark,
  input  logic [1:0]   mark_index,
  input  logic         found,
  input  logic [1:0]   found_index,
  input  logic [1:0]   found_count,
  input  logic [15:0]  found_t1,
  input  logic         found_u,
  input  logic [1:0]   found_u_index,
  input  logic [15:0]  found_u_value,

  output logic         head_ready,
  output logic [127:0] head_points,
  output logic         head_cubic,
  output logic         head_last,
  output logic [15:0]  head_half_width,
  output logic [15:0]  head_tolerance,
  output logic [4:0]   head_tag,
  output logic [1:0]   head_count,
  output logic [15:0]  head_t1,
  output logic         head_u_ready,
  output logic [15:0]  head_u,
  input  logic         pop
);

  // Segment: {tag, tolerance, half-width, last, cubic, points}
  logic [166:0] segment [DEPTH];
  logic [17:0]  roots [DEPTH];
  logic [15:0]  late [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] late_ready;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [166:0] head;
  logic [17:0]  head_roots;
  logic         head_valid;
  logic         head_answered;
  logic         head_late_ready;
  logic [15:0]  head_late;
  logic         tail_valid;

  // Keep the order of the segments
  always_comb begin
    tail_valid = valid[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (write_ptr == 2'(k))
        tail_valid = valid[k];
    end
  end

  assign push_index = write_ptr;
  assign full = tail_valid;
  assign empty = ~|valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr == 2'(DEPTH - 1) ? 2'd0 : write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr == 2'(DEPTH - 1) ? 2'd0 : read_ptr + 2'd1;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [166:0] segment_q;
    logic [17:0]  roots_q;
    logic [15:0]  late_q;
    logic segment_clk;
    logic roots_clk;
    logic late_clk;
    logic pushed;
    logic answered;
    logic marked;
    logic answered_late;

    assign pushed = push & (write_ptr == 2'(k));
    assign answered = found & (found_index == 2'(k));
    assign marked = mark & (mark_index == 2'(k));
    // A late u for a segment already taken by the split finds the entry empty
    // or refilled but not yet answered, and is dropped
    assign answered_late = found_u & (found_u_index == 2'(k)) & valid[k] & ready[k];

    clock_gate u_segment_gate (
      .clk        (clk),
      .enable     (pushed),
      .test_enable(scan_en),
      .gclk       (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment_q <= {push_tag, push_tolerance, push_half_width, push_last, push_cubic, push_points};
    end

    // A cubic without roots is marked as it leaves the coefficients
    clock_gate u_roots_gate (
      .clk        (clk),
      .enable     (answered | marked),
      .test_enable(scan_en),
      .gclk       (roots_clk)
    );

    always_ff @(posedge roots_clk) begin
      roots_q <= answered ? {found_count, found_t1} : 18'd0;
    end

    clock_gate u_late_gate (
      .clk        (clk),
      .enable     (answered_late),
      .test_enable(scan_en),
      .gclk       (late_clk)
    );

    always_ff @(posedge late_clk) begin
      late_q <= found_u_value;
    end

    assign segment[k] = segment_q;
    assign roots[k] = roots_q;
    assign late[k] = late_q;

    // A quadratic is ready at once, a cubic once its roots are known
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[k] <= 1'b0;
        ready[k] <= 1'b0;
        late_ready[k] <= 1'b0;
      end else if (pushed) begin
        valid[k] <= 1'b1;
        ready[k] <= ~push_cubic;
        late_ready[k] <= 1'b0;
      end else begin
        if (pop & (read_ptr == 2'(k)))
          valid[k] <= 1'b0;
        if (answered | marked)
          ready[k] <= 1'b1;
        if (answered_late)
          late_ready[k] <= 1'b1;
      end
    end
  end

  // Present the oldest segment
  always_comb begin
    head = segment[0];
    head_roots = roots[0];
    head_valid = valid[0];
    head_answered = ready[0];
    head_late_ready = late_ready[0];
    head_late = late[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_ptr == 2'(k)) begin
        head = segment[k];
        head_roots = roots[k];
        head_valid = valid[k];
        head_answered = ready[k];
        head_late_ready = late_ready[k];
        head_late = late[k];
      end
    end
  end

  assign head_ready = head_valid & head_answered;
  assign head_points = head[127:0];
  assign head_cubic = head[128];
  assign head_last = head[129];
  assign head_half_width = head[145:130];
  assign head_tolerance = head[161:146];
  assign head_tag = head[166:162];
  assign head_count = head_roots[17:16];
  assign head_t1 = head_roots[15:0];
  assign head_u_ready = head_late_ready;
  assign head_u = head_late;

endmodule
