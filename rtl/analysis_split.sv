// Split at the roots

module analysis_split (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [127:0] head_points,
  input  logic         head_cubic,
  input  logic         head_last,
  input  logic [15:0]  head_half_width,
  input  logic [15:0]  head_tolerance,
  input  logic [4:0]   head_tag,
  input  logic [1:0]   head_count,
  input  logic [15:0]  head_t1,
  input  logic [15:0]  head_u,
  output logic         take,

  input  logic [3:0]   queue_free,
  input  logic         room,
  output logic         emit,
  output logic [159:0] emit_curve,
  output logic [15:0]  emit_half_width,
  output logic [15:0]  emit_tolerance,
  output logic [4:0]   emit_tag,
  output logic         emit_last,
  output logic [41:0]  start_direction,
  output logic [41:0]  end_direction,
  output logic         busy
);

  localparam logic [15:0] ONE_THIRD = 16'd21846;

  logic               active;
  logic [3:0]         step;
  logic               quad;
  logic [1:0]         count;
  logic [15:0]        t1;
  logic [15:0]        u;
  logic               last;

  logic [31:0]        raw0;
  logic [31:0]        raw1;
  logic [31:0]        raw2;
  logic [31:0]        raw3;
  logic [39:0]        c0;
  logic [39:0]        c1;
  logic [39:0]        c2;
  logic [39:0]        c3;
  logic [39:0]        a;
  logic [39:0]        b;
  logic [39:0]        c;
  logic [39:0]        d;
  logic [39:0]        e;
  logic [39:0]        f;
  logic [39:0]        r;

  logic               two;
  logic               hold;
  logic               final_emit;
  logic [2:0]         pieces;
  logic [3:0]         free_after;

  logic               issue;
  logic               elevate;
  logic [39:0]        first;
  logic [39:0]        second;
  logic [15:0]        t;
  logic signed [20:0] step_x;
  logic signed [20:0] step_y;
  logic signed [21:0] difference_x;
  logic signed [21:0] difference_y;
  logic signed [19:0] result_x;
  logic signed [19:0] result_y;

  logic [39:0]        point0;
  logic [39:0]        point1;
  logic [39:0]        point2;
  logic [39:0]        point3;

  logic               item_clk;
  logic               a_clk;
  logic               b_clk;
  logic               c_clk;
  logic               d_clk;
  logic               e_clk;
  logic               f_clk;

  // Point in loop format: 8 fraction bits
  function automatic logic [39:0] widen(input logic [31:0] point);
    widen = {point[31:16], 4'd0, point[15:0], 4'd0};
  endfunction

  // Track the steps
  assign two = count == 2'd2;

  always_comb begin
    emit = 1'b0;
    final_emit = 1'b0;
    if (active) begin
      if (quad) begin
        emit = (step == 4'd3) & room;
        final_emit = emit;
      end else if (count == 2'd0) begin
        emit = (step == 4'd0) & room;
        final_emit = emit;
      end else if (count == 2'd1) begin
        emit = (step == 4'd8) | (step == 4'd9);
        final_emit = step == 4'd9;
      end else begin
        emit = (step == 4'd8) | (step == 4'd14) | (step == 4'd15);
        final_emit = step == 4'd15;
      end
    end
  end

  assign hold = active & ~final_emit & ((quad & (step == 4'd3)) | (~quad & (count == 2'd0)));

  // Take the next segment once its pieces fit in the queue
  assign pieces = head_cubic ? 3'(head_count) + 3'd1 : 3'd1;
  assign free_after = queue_free - 4'(emit);
  assign take = head_valid & (~active | final_emit) & (free_after >= 4'(pieces));
  assign busy = active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 4'd0;
    end else if (take) begin
      active <= 1'b1;
      step <= 4'd0;
    end else if (final_emit) begin
      active <= 1'b0;
    end else if (active & ~hold) begin
      step <= step + 4'd1;
    end
  end

  clock_gate u_item_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gclk       (item_clk)
  );

  always_ff @(posedge item_clk) begin
    quad <= ~head_cubic;
    count <= head_cubic ? head_count : 2'd0;
    t1 <= head_t1;
    u <= head_u;
    last <= head_last;
    emit_half_width <= head_half_width;
    emit_tolerance <= head_tolerance;
    emit_tag <= head_tag;
    raw0 <= head_points[31:0];
    raw1 <= head_points[63:32];
    raw2 <= head_points[95:64];
    raw3 <= head_cubic ? head_points[127:96] : head_points[95:64];
  end

  assign c0 = widen(raw0);
  assign c1 = widen(raw1);
  assign c2 = widen(raw2);
  assign c3 = widen(raw3);

  // Choose each interpolation: first + (second - first) t, or for a quadratic
  // first + 2 (second - first)/3 towards its control point
  always_comb begin
    issue = active;
    elevate = 1'b0;
    first = c0;
    second = c1;
    t = t1;
    if (quad) begin
      elevate = 1'b1;
      t = ONE_THIRD;
      case (step)
        4'd0: begin
          first = c0;
          second = c1;
        end
        4'd1: begin
          first = c3;
          second = c1;
        end
        default: begin
          issue = 1'b0;
        end
      endcase
    end else begin
      case (step)
        4'd0: begin
          first = c0;
          second = c1;
          issue = count != 2'd0;
        end
        4'd1: begin
          first = c1;
          second = c2;
        end
        4'd2: begin
          first = c2;
          second = c3;
        end
        4'd3: begin
          first = a;
          second = r;
        end
        4'd4: begin
          first = b;
          second = r;
        end
        4'd5: begin
          first = c;
          second = c3;
          t = u;
          issue = two;
        end
        4'd6: begin
          first = d;
          second = r;
        end
        4'd7: begin
          first = b;
          second = c;
          t = u;
          issue = two;
        end
        4'd8: begin
          first = r;
          second = b;
          t = u;
          issue = two;
        end
        4'd9: begin
          first = r;
          second = f;
          t = u;
          issue = two;
        end
        4'd10: begin
          first = r;
          second = a;
          t = u;
          issue = two;
        end
        4'd12: begin
          first = r;
          second = b;
          t = u;
          issue = two;
        end
        default: begin
          issue = 1'b0;
        end
      endcase
    end
  end

  assign step_x = 21'(signed'(second[19:0])) - 21'(signed'(first[19:0]));
  assign step_y = 21'(signed'(second[39:20])) - 21'(signed'(first[39:20]));
  assign difference_x = elevate ? 22'(step_x) <<< 1 : 22'(step_x);
  assign difference_y = elevate ? 22'(step_y) <<< 1 : 22'(step_y);

  analysis_lerp u_lane_x (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (issue),
    .base      (first[19:0]),
    .difference(difference_x),
    .t         (t),
    .result    (result_x)
  );

  analysis_lerp u_lane_y (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (issue),
    .base      (first[39:20]),
    .difference(difference_y),
    .t         (t),
    .result    (result_y)
  );

  assign r = {result_y, result_x};

  // Keep the interpolated points: q0 q1 q2 r0 r1 s at the first root, then
  // Q0 Q1 Q2 R0 R1 S at the second, in six registers
  clock_gate u_a_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd2 | (~quad & two & (step == 4'd9 | step == 4'd12)))),
    .test_enable(scan_en),
    .gclk       (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a <= r;
  end

  clock_gate u_b_gate (
    .clk        (clk),
    .enable     (active & ~quad & (step == 4'd3 | step == 4'd6 | (two & step == 4'd11))),
    .test_enable(scan_en),
    .gclk       (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b <= r;
  end

  clock_gate u_c_gate (
    .clk        (clk),
    .enable     (active & ~quad & (step == 4'd4 | (two & step == 4'd10))),
    .test_enable(scan_en),
    .gclk       (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c <= r;
  end

  clock_gate u_d_gate (
    .clk        (clk),
    .enable     (active & ~quad & (step == 4'd5 | (two & step == 4'd14))),
    .test_enable(scan_en),
    .gclk       (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d <= r;
  end

  clock_gate u_e_gate (
    .clk        (clk),
    .enable     (active & ~quad & (step == 4'd8)),
    .test_enable(scan_en),
    .gclk       (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e <= r;
  end

  clock_gate u_f_gate (
    .clk        (clk),
    .enable     (active & ~quad & two & (step == 4'd7)),
    .test_enable(scan_en),
    .gclk       (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f <= r;
  end

  // Emit a piece
  always_comb begin
    point0 = c0;
    point1 = c1;
    point2 = c2;
    point3 = c3;
    if (quad) begin
      point1 = a;
      point2 = r;
    end else if (step == 4'd8) begin
      point1 = a;
      point2 = d;
      point3 = r;
    end else if (step == 4'd9) begin
      point0 = e;
      point1 = b;
      point2 = c;
    end else if (step == 4'd14) begin
      point0 = e;
      point1 = c;
      point2 = a;
      point3 = r;
    end else if (step == 4'd15) begin
      point0 = d;
      point1 = b;
      point2 = f;
    end
  end

  assign emit_curve = {point3[39:20], point3[19:0], point2[39:20], point2[19:0],
                       point1[39:20], point1[19:0], point0[39:20], point0[19:0]};
  assign emit_last = last & final_emit;

  analysis_direction u_direction (
    .point0         (point0),
    .point1         (point1),
    .point2         (point2),
    .point3         (point3),
    .start_direction(start_direction),
    .end_direction  (end_direction)
  );

endmodule
