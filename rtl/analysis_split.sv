// Split at the roots

module analysis_split (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_ready,
  input  logic [127:0] head_points,
  input  logic         head_cubic,
  input  logic         head_last,
  input  logic [15:0]  head_half_width,
  input  logic [15:0]  head_tolerance,
  input  logic [4:0]   head_tag,
  input  logic [1:0]   head_count,
  input  logic [15:0]  head_t1,
  input  logic         head_u_ready,
  input  logic [15:0]  head_u,
  output logic         pop,

  input  logic [3:0]   queue_free,
  input  logic [2:0]   queue_write_ptr,
  output logic         emit,
  output logic [159:0] emit_curve,
  output logic [15:0]  emit_half_width,
  output logic [15:0]  emit_tolerance,
  output logic [4:0]   emit_tag,
  output logic         emit_last,

  input  logic         direction_room,
  output logic         direction_push,
  output logic [3:0]   direction_target,
  output logic [31:0]  direction,
  output logic         busy
);

  // Kinds of job
  localparam logic [1:0] QUADRATIC = 2'd0;
  localparam logic [1:0] PLAIN = 2'd1;
  localparam logic [1:0] ONE_ROOT = 2'd2;
  localparam logic [1:0] TWO_ROOTS = 2'd3;

  // Point selects: the kept end points, the head's P3, and six working points
  localparam logic [2:0] P0 = 3'd0;
  localparam logic [2:0] W1 = 3'd1;
  localparam logic [2:0] W2 = 3'd2;
  localparam logic [2:0] W3 = 3'd3;
  localparam logic [2:0] W4 = 3'd4;
  localparam logic [2:0] W5 = 3'd5;
  localparam logic [2:0] W6 = 3'd6;
  localparam logic [2:0] HEAD_P3 = 3'd7;
  localparam logic [2:0] KEPT_P3 = 3'd0;

  // Piece views
  localparam logic [2:0] VIEW_WHOLE = 3'd0;
  localparam logic [2:0] VIEW_FIRST = 3'd1;
  localparam logic [2:0] VIEW_REST = 3'd2;
  localparam logic [2:0] VIEW_MIDDLE = 3'd3;
  localparam logic [2:0] VIEW_LAST = 3'd4;
  localparam logic [2:0] VIEW_QUADRATIC = 3'd5;

  // Direction actions
  localparam logic [1:0] NO_DIRECTION = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] END = 2'd2;

  localparam logic [15:0] TWO_THIRDS = 16'd43692;

  logic         active;
  logic [1:0]   kind;
  logic [3:0]   step;
  logic [1:0]   candidate;
  logic         tail;
  logic         tail_last;
  logic         tail_quadratic;
  logic         late_end;
  logic         late_start;
  logic [2:0]   base_ptr;
  logic         last;
  logic [31:0]  start_point;
  logic [31:0]  end_point;
  logic [15:0]  half_width;
  logic [15:0]  tolerance;
  logic [4:0]   tag;
  logic [15:0]  t;
  logic [15:0]  u;
  logic         use_u;
  logic [15:0]  lane_t;
  logic [39:0]  w [1:6];

  logic         lerp;
  logic [2:0]   first_select;
  logic [2:0]   second_select;
  logic [2:0]   target_select;
  logic         needs_u;
  logic         second_split;
  logic         main_places;
  logic [2:0]   main_view;
  logic [1:0]   main_action;
  logic [1:0]   main_piece;
  logic         primary_only;
  logic         final_step;

  logic         places;
  logic [2:0]   view;
  logic [1:0]   action;
  logic [1:0]   piece;
  logic         short;
  logic         defer;
  logic         take_direction;
  logic         action_done;
  logic         u_wait;
  logic         step_free;
  logic         advance;
  logic         begin_job;
  logic         finish;
  logic         hand_over;
  logic         tail_advance;
  logic         tail_finish;
  logic         room;
  logic         accept;
  logic [1:0]   head_kind;

  logic         issue;
  logic         issued;
  logic [2:0]   issued_target;
  logic [39:0]  first;
  logic [39:0]  second;
  logic [19:0]  result_x;
  logic [19:0]  result_y;
  logic [39:0]  p0;
  logic [39:0]  p1;
  logic [39:0]  p2;
  logic [39:0]  p3;
  logic [39:0]  to;
  logic [39:0]  from;
  logic signed [20:0] dx;
  logic signed [20:0] dy;
  logic         send;
  logic [41:0]  sent_difference;
  logic [3:0]   sent_target;

  logic         kind_clk;
  logic         job_clk;
  logic         u_clk;
  logic         issued_clk;
  logic         sent_clk;
  logic         w_clk [1:6];

  // Point in loop format: 8 fraction bits
  function automatic logic [39:0] widen(input logic [31:0] point);
    widen = {point[31:16], 4'd0, point[15:0], 4'd0};
  endfunction

  // Schedule each kind of job, step by step. The head's P2 and P1 start in W1
  // and W5. A quadratic hands its start direction and a cubic with two roots
  // its last piece to the tail, so that the next job's first step runs beside it.
  always_comb begin
    lerp = 1'b0;
    first_select = W1;
    second_select = W1;
    target_select = W1;
    needs_u = 1'b0;
    second_split = 1'b0;
    main_places = 1'b0;
    main_view = VIEW_WHOLE;
    main_action = NO_DIRECTION;
    main_piece = 2'd0;
    primary_only = 1'b0;
    final_step = 1'b0;
    case (kind)
      QUADRATIC: begin
        case (step)
          4'd0: begin
            lerp = 1'b1;
            first_select = W1;
            second_select = W5;
            target_select = W2;
          end
          4'd1: begin
            lerp = 1'b1;
            first_select = P0;
            second_select = W5;
            target_select = W3;
          end
          4'd2: begin
            main_view = VIEW_QUADRATIC;
            main_action = END;
            final_step = 1'b1;
          end
          default: begin
          end
        endcase
      end
      PLAIN: begin
        main_places = step == 4'd1;
        main_action = step == 4'd1 ? START : step == 4'd2 ? END : NO_DIRECTION;
        final_step = step == 4'd2;
      end
      default: begin
        case (step)
          4'd0: begin
            lerp = 1'b1;
            first_select = W1;
            second_select = HEAD_P3;
            target_select = W1;
          end
          4'd1: begin
            lerp = 1'b1;
            first_select = W5;
            second_select = W1;
            target_select = W2;
          end
          4'd2: begin
            lerp = 1'b1;
            first_select = P0;
            second_select = W5;
            target_select = W3;
          end
          4'd3: begin
            lerp = 1'b1;
            first_select = W2;
            second_select = W1;
            target_select = W4;
          end
          4'd4: begin
            lerp = 1'b1;
            first_select = W3;
            second_select = W2;
            target_select = W2;
          end
          4'd5: begin
            lerp = kind == TWO_ROOTS;
            needs_u = kind == TWO_ROOTS;
            second_split = 1'b1;
            first_select = W1;
            second_select = KEPT_P3;
            target_select = W6;
          end
          4'd6: begin
            lerp = 1'b1;
            first_select = W2;
            second_select = W4;
            target_select = W5;
          end
          4'd7: begin
            lerp = kind == TWO_ROOTS;
            second_split = 1'b1;
            first_select = W4;
            second_select = W1;
            target_select = W1;
          end
          4'd8: begin
            lerp = kind == TWO_ROOTS;
            second_split = 1'b1;
            first_select = W5;
            second_select = W4;
            target_select = W4;
            main_places = 1'b1;
            main_view = VIEW_FIRST;
            main_action = START;
          end
          4'd9: begin
            lerp = kind == TWO_ROOTS;
            second_split = 1'b1;
            first_select = W1;
            second_select = W6;
            target_select = W2;
            main_view = VIEW_FIRST;
            main_action = END;
          end
          4'd10: begin
            lerp = kind == TWO_ROOTS;
            second_split = 1'b1;
            first_select = W4;
            second_select = W1;
            target_select = W1;
            main_places = kind == ONE_ROOT;
            main_view = kind == ONE_ROOT ? VIEW_REST : VIEW_LAST;
            main_action = kind == ONE_ROOT ? START : END;
            main_piece = kind == ONE_ROOT ? 2'd1 : 2'd2;
            primary_only = kind == TWO_ROOTS;
          end
          4'd11: begin
            main_view = kind == ONE_ROOT ? VIEW_REST : VIEW_MIDDLE;
            main_action = kind == ONE_ROOT ? END : START;
            main_piece = 2'd1;
            primary_only = kind == TWO_ROOTS;
            final_step = kind == ONE_ROOT;
          end
          4'd12: begin
            lerp = 1'b1;
            second_split = 1'b1;
            first_select = W1;
            second_select = W2;
            target_select = W3;
          end
          4'd14: begin
            main_places = 1'b1;
            main_view = VIEW_MIDDLE;
            main_action = END;
            main_piece = 2'd1;
            final_step = 1'b1;
          end
          default: begin
          end
        endcase
      end
    endcase
  end

  // The tail places the last piece, then the directions whose primary was short
  always_comb begin
    if (tail) begin
      places = tail_last;
      view = tail_quadratic ? VIEW_QUADRATIC : tail_last | late_end ? VIEW_LAST : VIEW_MIDDLE;
      action = tail_last ? START : late_end ? END : START;
      piece = tail_quadratic ? 2'd0 : tail_last | late_end ? 2'd2 : 2'd1;
    end else begin
      places = main_places;
      view = main_view;
      action = main_action;
      piece = main_piece;
    end
  end

  // Interpolate both coordinates on their own lanes, with one select for both
  always_comb begin
    case (first_select)
      P0: first = widen(start_point);
      W2: first = w[2];
      W3: first = w[3];
      W4: first = w[4];
      W5: first = w[5];
      default: first = w[1];
    endcase
    case (second_select)
      HEAD_P3: second = widen(head_points[127:96]);
      KEPT_P3: second = widen(end_point);
      W2: second = w[2];
      W4: second = w[4];
      W5: second = w[5];
      W6: second = w[6];
      default: second = w[1];
    endcase
  end

  assign issue = active & lerp & advance;
  assign lane_t = use_u ? u : t;

  analysis_lerp u_lane_x (
    .clk    (clk),
    .scan_en(scan_en),
    .issue  (issue),
    .first  (first[19:0]),
    .second (second[19:0]),
    .t      (lane_t),
    .result (result_x)
  );

  analysis_lerp u_lane_y (
    .clk    (clk),
    .scan_en(scan_en),
    .issue  (issue),
    .first  (first[39:20]),
    .second (second[39:20]),
    .t      (lane_t),
    .result (result_y)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issued <= 1'b0;
    else
      issued <= issue;
  end

  clock_gate u_issued_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gclk       (issued_clk)
  );

  always_ff @(posedge issued_clk) begin
    issued_target <= target_select;
    use_u <= second_split;
  end

  // Write each result into its working point
  for (genvar k = 1; k <= 6; k++) begin : g_work
    logic        load;
    logic [39:0] w_q;

    assign load = accept & ((k == 1) | (k == 5));

    clock_gate u_w_gate (
      .clk        (clk),
      .enable     (load | (issued & (issued_target == 3'(k)))),
      .test_enable(scan_en),
      .gclk       (w_clk[k])
    );

    always_ff @(posedge w_clk[k]) begin
      if (load)
        w_q <= widen(k == 1 ? head_points[95:64] : head_points[63:32]);
      else
        w_q <= {result_y, result_x};
    end

    assign w[k] = w_q;
  end

  // Present the current piece
  always_comb begin
    case (view)
      VIEW_FIRST: begin
        p0 = widen(start_point);
        p1 = w[3];
        p2 = w[2];
        p3 = w[5];
      end
      VIEW_REST: begin
        p0 = w[5];
        p1 = w[4];
        p2 = w[1];
        p3 = widen(end_point);
      end
      VIEW_MIDDLE: begin
        p0 = w[5];
        p1 = w[4];
        p2 = w[1];
        p3 = w[3];
      end
      VIEW_LAST: begin
        p0 = w[3];
        p1 = w[2];
        p2 = w[6];
        p3 = widen(end_point);
      end
      VIEW_QUADRATIC: begin
        p0 = widen(start_point);
        p1 = w[3];
        p2 = w[2];
        p3 = widen(end_point);
      end
      default: begin
        p0 = widen(start_point);
        p1 = w[5];
        p2 = w[1];
        p3 = widen(end_point);
      end
    endcase
  end

  assign emit_curve = {p3[39:20], p3[19:0], p2[39:20], p2[19:0], p1[39:20], p1[19:0], p0[39:20], p0[19:0]};

  // Take the start direction from P1, P2, then P3 less P0, and the end direction
  // from P3 less P2, P1, then P0, moving on while both components are short
  always_comb begin
    if (action == START) begin
      to = candidate == 2'd0 ? p1 : candidate == 2'd1 ? p2 : p3;
      from = p0;
    end else begin
      to = p3;
      from = candidate == 2'd0 ? p2 : candidate == 2'd1 ? p1 : p0;
    end
  end

  // Both components below 1/16 px give no direction
  assign dx = 21'(signed'(to[19:0])) - 21'(signed'(from[19:0]));
  assign dy = 21'(signed'(to[39:20])) - 21'(signed'(from[39:20]));
  assign short = (dx > -21'sd16) & (dx < 21'sd16) & (dy > -21'sd16) & (dy < 21'sd16);

  // Scale the chosen difference in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      direction_push <= 1'b0;
    else
      direction_push <= send;
  end

  clock_gate u_sent_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gclk       (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    sent_difference <= {dy, dx};
    sent_target <= {base_ptr + 3'(piece), action == END};
  end

  analysis_direction u_direction (
    .difference(sent_difference),
    .direction (direction)
  );

  assign direction_target = sent_target;

  // Let a short primary at steps 10 and 11 wait for the tail, where every
  // candidate is known. Elsewhere a short candidate moves on to the next one.
  assign defer = ~tail & primary_only & short;
  assign take_direction = (action != NO_DIRECTION) & ~defer & (~short | (candidate == 2'd2));
  assign send = (active | tail) & take_direction & direction_room & room;
  assign action_done = ((action == NO_DIRECTION) | defer | send) & room;

  // Claim queue entries as they are needed: one to place a piece, and the
  // entries of the later pieces before their early directions are sent
  always_comb begin
    if (places)
      room = queue_free != 4'd0;
    else if (~tail & (kind == TWO_ROOTS) & (step == 4'd10))
      room = queue_free >= 4'd2;
    else if (~tail & (kind == TWO_ROOTS) & (step == 4'd11))
      room = queue_free != 4'd0;
    else if (~tail & (kind == QUADRATIC) & (step == 4'd2))
      room = queue_free != 4'd0;
    else
      room = 1'b1;
  end

  // Step the job. Step 0 ends with the tail, because the job's parameters
  // replace the tail's as it ends.
  assign u_wait = needs_u & ~head_u_ready;
  assign tail_advance = tail & action_done;
  assign tail_finish = tail_advance & (tail_last ? ~late_end & ~late_start : ~(late_end & late_start));
  assign step_free = tail ? (step == 4'd0) & tail_finish : 1'b1;
  assign advance = active & (tail | action_done) & ~u_wait & step_free;
  assign begin_job = advance & (step == 4'd0);
  assign finish = advance & final_step;
  assign hand_over = finish & ((kind == TWO_ROOTS) | (kind == QUADRATIC));

  // Emit a piece with its first direction
  assign emit = places & (tail ? tail_advance : advance);
  assign emit_half_width = half_width;
  assign emit_tolerance = tolerance;
  assign emit_tag = tag;
  assign emit_last = last & (tail | (piece == (kind == ONE_ROOT ? 2'd1 : 2'd0)) & (kind != TWO_ROOTS));

  // Take the next segment once the current one ends. A short start of the
  // middle piece keeps W1 and W5 in use, so it holds the next segment back.
  assign head_kind = ~head_cubic ? QUADRATIC : head_count == 2'd0 ? PLAIN : head_count == 2'd1 ? ONE_ROOT : TWO_ROOTS;
  assign accept = head_ready & (~active | finish) & ~(late_start & ~tail_finish);
  assign pop = begin_job & (kind != TWO_ROOTS) | advance & (kind == TWO_ROOTS) & (step == 4'd5);
  assign busy = active | tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 4'd0;
      candidate <= 2'd0;
      tail <= 1'b0;
      tail_last <= 1'b0;
      tail_quadratic <= 1'b0;
      late_end <= 1'b0;
      late_start <= 1'b0;
    end else begin
      if (accept) begin
        active <= 1'b1;
        step <= 4'd0;
      end else if (finish) begin
        active <= 1'b0;
      end else if (advance) begin
        step <= step + 4'd1;
      end

      // The direction unit serves the tail first
      if (tail_advance)
        candidate <= tail_finish ? 2'd0 : 2'd1;
      else if (~tail & advance)
        candidate <= 2'd0;
      else if ((action != NO_DIRECTION) & short & ~defer & (candidate != 2'd2))
        candidate <= candidate + 2'd1;

      if (hand_over) begin
        tail <= 1'b1;
        tail_last <= 1'b1;
        tail_quadratic <= kind == QUADRATIC;
      end else if (tail_finish) begin
        tail <= 1'b0;
      end
      if (tail_advance & tail_last)
        tail_last <= 1'b0;

      if (advance & defer & (action == END))
        late_end <= 1'b1;
      else if (tail_advance & ~tail_last & late_end)
        late_end <= 1'b0;
      if (advance & defer & (action == START))
        late_start <= 1'b1;
      else if (tail_advance & ~tail_last & ~late_end)
        late_start <= 1'b0;
    end
  end

  // Keep the kind and the first interpolation parameter from the start
  clock_gate u_kind_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gclk       (kind_clk)
  );

  always_ff @(posedge kind_clk) begin
    kind <= head_kind;
    t <= head_cubic ? head_t1 : TWO_THIRDS;
  end

  // Keep the end points and parameters once the tail no longer needs them
  clock_gate u_job_gate (
    .clk        (clk),
    .enable     (begin_job),
    .test_enable(scan_en),
    .gclk       (job_clk)
  );

  always_ff @(posedge job_clk) begin
    base_ptr <= queue_write_ptr + 3'(emit);
    last <= head_last;
    start_point <= head_points[31:0];
    end_point <= head_cubic ? head_points[127:96] : head_points[95:64];
    half_width <= head_half_width;
    tolerance <= head_tolerance;
    tag <= head_tag;
  end

  // Keep the second interpolation parameter. The segment stays at the head until then.
  clock_gate u_u_gate (
    .clk        (clk),
    .enable     (advance & (kind == TWO_ROOTS) & (step == 4'd5)),
    .test_enable(scan_en),
    .gclk       (u_clk)
  );

  always_ff @(posedge u_clk) begin
    u <= head_u;
  end

endmodule
