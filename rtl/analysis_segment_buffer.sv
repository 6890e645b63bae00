// Segment buffer

module analysis_segment_buffer #(
  parameter int DEPTH = 6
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
  output logic [2:0]   push_index,
  output logic         full,
  output logic         empty,

  input  logic         mark,
  input  logic [2:0]   mark_index,
  input  logic         result_valid,
  input  logic [2:0]   result_index,
  input  logic [1:0]   result_count,
  input  logic [15:0]  result_t1,
  input  logic [15:0]  result_u,

  output logic         head_valid,
  output logic [127:0] head_points,
  output logic         head_cubic,
  output logic         head_last,
  output logic [15:0]  head_half_width,
  output logic [15:0]  head_tolerance,
  output logic [4:0]   head_tag,
  output logic [1:0]   head_count,
  output logic [15:0]  head_t1,
  output logic [15:0]  head_u,
  input  logic         pop
);

  // Segment: {tag, tolerance, half-width, last, cubic, points}
  logic [166:0] segment [DEPTH];
  logic [31:0]  roots [DEPTH];
  logic [1:0]   count [DEPTH];
  logic [DEPTH-1:0] ready;
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [2:0]   used;
  logic         head_ready;
  logic [166:0] head_segment;
  logic [31:0]  head_roots;

  // Keep the order of the segments
  assign push_index = write_ptr;
  assign full = used == 3'(DEPTH);
  assign empty = used == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      used <= 3'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr == 3'(DEPTH - 1) ? 3'd0 : write_ptr + 3'd1;
      if (pop)
        read_ptr <= read_ptr == 3'(DEPTH - 1) ? 3'd0 : read_ptr + 3'd1;
      used <= used + 3'(push) - 3'(pop);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [166:0] segment_q;
    logic [31:0]  roots_q;
    logic         segment_clk;
    logic         roots_clk;
    logic marked;
    logic found;

    clock_gate u_segment_gate (
      .clk        (clk),
      .enable     (push & (write_ptr == 3'(k))),
      .test_enable(scan_en),
      .gclk       (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment_q <= {push_tag, push_tolerance, push_half_width, push_last, push_cubic, push_points};
    end

    clock_gate u_roots_gate (
      .clk        (clk),
      .enable     (result_valid & (result_index == 3'(k))),
      .test_enable(scan_en),
      .gclk       (roots_clk)
    );

    always_ff @(posedge roots_clk) begin
      roots_q <= {result_u, result_t1};
    end

    assign segment[k] = segment_q;
    assign roots[k] = roots_q;

    // A quadratic is ready at once, a cubic once its roots are known
    assign marked = mark & (mark_index == 3'(k));
    assign found = result_valid & (result_index == 3'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready[k] <= 1'b0;
        count[k] <= 2'd0;
      end else if (push & (write_ptr == 3'(k))) begin
        ready[k] <= ~push_cubic;
        count[k] <= 2'd0;
      end else if (marked | found) begin
        ready[k] <= 1'b1;
        count[k] <= marked ? 2'd0 : result_count;
      end
    end
  end

  // Present the oldest segment once it is ready
  always_comb begin
    head_ready = 1'b0;
    head_segment = '0;
    head_roots = '0;
    head_count = 2'd0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_ptr == 3'(k)) begin
        head_ready = ready[k];
        head_segment = segment[k];
        head_roots = roots[k];
        head_count = count[k];
      end
    end
  end

  assign head_valid = ~empty & head_ready;
  assign head_points = head_segment[127:0];
  assign head_cubic = head_segment[128];
  assign head_last = head_segment[129];
  assign head_half_width = head_segment[145:130];
  assign head_tolerance = head_segment[161:146];
  assign head_tag = head_segment[166:162];
  assign head_t1 = head_roots[15:0];
  assign head_u = head_roots[31:16];

endmodule
