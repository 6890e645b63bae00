// Curve analysis

module curve_analysis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [159:0] word_data,
  output logic         word_take,
  input  logic         run,

  output logic         piece_valid,
  output logic [261:0] piece,
  input  logic         piece_take,

  output logic         piece_pushed,
  output logic [4:0]   pushed_tag,
  output logic         pushed_last,
  output logic         path_open,
  output logic [4:0]   open_tag,
  input  logic [31:0]  tag_free,

  output logic         analysis_idle
);

  localparam int BUFFER_DEPTH = 3;

  logic [2:0]   operation;
  logic         is_segment;
  logic         is_cubic;
  logic         is_parameters;
  logic         segment_last;
  logic         tag_ready;
  logic         segment_ok;
  logic         push;

  logic [15:0]  half_width;
  logic [15:0]  tolerance;
  logic         in_path;
  logic [4:0]   path_tag;
  logic [4:0]   next_tag;
  logic [4:0]   next_tag_d;
  logic         next_free;
  logic [4:0]   segment_tag;
  logic         parameters_clk;

  logic [1:0]   push_index;
  logic         buffer_full;
  logic         buffer_empty;

  logic         coefficients_start;
  logic         coefficients_issued;
  logic         coefficients_idle;
  logic         job_valid;
  logic         job_accept;
  logic         none;
  logic [1:0]   job_index;
  logic [32:0]  job_x;
  logic [15:0]  job_k0;
  logic [15:0]  job_k1;
  logic [15:0]  job_k2;
  logic         job_pre_a;
  logic         job_pre_b;

  logic         found;
  logic [1:0]   found_index;
  logic [1:0]   found_count;
  logic [15:0]  found_t1;
  logic         found_u;
  logic [15:0]  found_u_value;
  logic         roots_busy;

  logic         head_ready;
  logic [127:0] head_points;
  logic         head_cubic;
  logic         head_last;
  logic [15:0]  head_half_width;
  logic [15:0]  head_tolerance;
  logic [4:0]   head_tag;
  logic [1:0]   head_count;
  logic [15:0]  head_t1;
  logic         head_u_ready;
  logic [15:0]  head_u;
  logic         head_pop;

  logic [3:0]   queue_free;
  logic [2:0]   queue_write_index;
  logic         queue_empty;
  logic         emit;
  logic [159:0] emit_curve;
  logic [15:0]  emit_half_width;
  logic [15:0]  emit_tolerance;
  logic [4:0]   emit_tag;
  logic         emit_last;
  logic         split_busy;

  logic         direction_room;
  logic         direction_push;
  logic [3:0]   direction_target;
  logic [31:0]  direction;
  logic         normal_valid;
  logic [3:0]   normal_target;
  logic [31:0]  normal;
  logic         normal_busy;

  // Decode the intake word
  assign operation = word_data[159:157];
  assign is_segment = operation == 3'd0 | operation == 3'd1;
  assign is_cubic = operation == 3'd1;
  assign is_parameters = operation == 3'd2;
  assign segment_last = word_data[156];

  // Take a segment once it fits, a cubic once its cross products are issued
  // from the intake head, and the first one of a path once its tag is free.
  // Parameter and no-operation words are taken at once.
  assign tag_ready = in_path | next_free;
  assign segment_ok = ~buffer_full & (~is_cubic | coefficients_issued) & tag_ready;
  assign word_take = word_valid & run & (~is_segment | segment_ok);
  assign push = word_take & is_segment;

  // Path parameters, zero after reset
  clock_gate u_parameters_gate (
    .clk        (clk),
    .enable     (~rst_n | (word_take & is_parameters)),
    .test_enable(scan_en),
    .gclk       (parameters_clk)
  );

  always_ff @(posedge parameters_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_width <= 16'd0;
      tolerance <= 16'd0;
    end else begin
      half_width <= word_data[15:0];
      tolerance <= word_data[31:16];
    end
  end

  // Allocate a tag to each path: path k gets k mod 32
  assign segment_tag = in_path ? path_tag : next_tag;
  assign next_tag_d = push & ~in_path ? next_tag + 5'd1 : next_tag;

  // Register whether the next tag is free, to keep the fit loop's tag state off
  // the intake handshake. A free tag is held again only by a path that opens
  // here, so the copy can only be late in seeing a tag become free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_free <= 1'b0;
    else
      next_free <= tag_free[next_tag_d];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_path <= 1'b0;
      path_tag <= 5'd0;
      next_tag <= 5'd0;
      path_open <= 1'b0;
      open_tag <= 5'd0;
    end else begin
      path_open <= push & ~in_path;
      open_tag <= next_tag;
      if (push) begin
        in_path <= ~segment_last;
        path_tag <= segment_tag;
      end
      next_tag <= next_tag_d;
    end
  end

  // Segments in order, waiting for their roots
  analysis_segment_buffer #(
    .DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (push),
    .push_points    (word_data[127:0]),
    .push_cubic     (is_cubic),
    .push_last      (segment_last),
    .push_half_width(half_width),
    .push_tolerance (tolerance),
    .push_tag       (segment_tag),
    .push_index     (push_index),
    .full           (buffer_full),
    .empty          (buffer_empty),
    .mark           (none),
    .mark_index     (job_index),
    .found          (found),
    .found_index    (found_index),
    .found_count    (found_count),
    .found_t1       (found_t1),
    .found_u        (found_u),
    .found_u_index  (found_index),
    .found_u_value  (found_u_value),
    .head_ready     (head_ready),
    .head_points    (head_points),
    .head_cubic     (head_cubic),
    .head_last      (head_last),
    .head_half_width(head_half_width),
    .head_tolerance (head_tolerance),
    .head_tag       (head_tag),
    .head_count     (head_count),
    .head_t1        (head_t1),
    .head_u_ready   (head_u_ready),
    .head_u         (head_u),
    .pop            (head_pop)
  );

  // Coefficients and discriminant of the cubic at the intake head
  assign coefficients_start = word_valid & is_cubic & coefficients_idle;

  analysis_coefficients u_coefficients (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (coefficients_start),
    .points     (word_data[127:0]),
    .issued     (coefficients_issued),
    .taken      (push & is_cubic),
    .taken_index(push_index),
    .idle       (coefficients_idle),
    .job_valid  (job_valid),
    .job_accept (job_accept),
    .none       (none),
    .job_index  (job_index),
    .job_x      (job_x),
    .job_k0     (job_k0),
    .job_k1     (job_k1),
    .job_k2     (job_k2),
    .job_pre_a  (job_pre_a),
    .job_pre_b  (job_pre_b)
  );

  // Square root and quotients on the shared pair
  analysis_roots u_roots (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_valid    (job_valid),
    .job_accept   (job_accept),
    .job_index    (job_index),
    .job_x        (job_x),
    .job_k0       (job_k0),
    .job_k1       (job_k1),
    .job_k2       (job_k2),
    .job_pre_a    (job_pre_a),
    .job_pre_b    (job_pre_b),
    .found        (found),
    .found_index  (found_index),
    .found_count  (found_count),
    .found_t1     (found_t1),
    .found_u      (found_u),
    .found_u_value(found_u_value),
    .busy         (roots_busy)
  );

  // Cut each segment into pieces
  analysis_split u_split (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_ready      (head_ready),
    .head_points     (head_points),
    .head_cubic      (head_cubic),
    .head_last       (head_last),
    .head_half_width (head_half_width),
    .head_tolerance  (head_tolerance),
    .head_tag        (head_tag),
    .head_count      (head_count),
    .head_t1         (head_t1),
    .head_u_ready    (head_u_ready),
    .head_u          (head_u),
    .pop             (head_pop),
    .queue_free      (queue_free),
    .queue_write_ptr (queue_write_index),
    .emit            (emit),
    .emit_curve      (emit_curve),
    .emit_half_width (emit_half_width),
    .emit_tolerance  (emit_tolerance),
    .emit_tag        (emit_tag),
    .emit_last       (emit_last),
    .direction_room  (direction_room),
    .direction_push  (direction_push),
    .direction_target(direction_target),
    .direction       (direction),
    .busy            (split_busy)
  );

  // Unit normals at the piece ends
  analysis_normal u_normal (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (direction_push),
    .push_target   (direction_target),
    .push_direction(direction),
    .room          (direction_room),
    .normal_valid  (normal_valid),
    .normal_target (normal_target),
    .normal        (normal),
    .busy          (normal_busy)
  );

  // Pieces for the fit loop
  analysis_piece_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc           (emit),
    .alloc_curve     (emit_curve),
    .alloc_half_width(emit_half_width),
    .alloc_tolerance (emit_tolerance),
    .alloc_tag       (emit_tag),
    .alloc_last      (emit_last),
    .free            (queue_free),
    .write_index     (queue_write_index),
    .empty           (queue_empty),
    .normal_valid    (normal_valid),
    .normal_target   (normal_target),
    .normal          (normal),
    .piece_valid     (piece_valid),
    .piece           (piece),
    .piece_take      (piece_take),
    .piece_pushed    (piece_pushed),
    .pushed_tag      (pushed_tag),
    .pushed_last     (pushed_last)
  );

  assign analysis_idle = buffer_empty & coefficients_idle & ~roots_busy & ~split_busy & ~normal_busy & queue_empty;

endmodule
