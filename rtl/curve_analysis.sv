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

  logic [2:0]   push_index;
  logic         buffer_full;
  logic         buffer_empty;

  logic         coefficients_free;
  logic         coefficients_busy;
  logic         job_valid;
  logic         job_accept;
  logic         none;
  logic [2:0]   job_index;
  logic [32:0]  job_x;
  logic         job_x_zero;
  logic [17:0]  job_xt;
  logic [12:0]  job_y0;
  logic [4:0]   job_shift;
  logic [15:0]  job_k1_magnitude;
  logic         job_linear;
  logic [15:0]  job_n_linear;
  logic [16:0]  job_d_a;
  logic [16:0]  job_dn_a;
  logic [4:0]   job_sd_a;
  logic [10:0]  job_r0_a;
  logic [16:0]  job_n_b;
  logic         job_pre_a;
  logic         job_pre_b;

  logic         result_valid;
  logic [2:0]   result_index;
  logic [1:0]   result_count;
  logic [15:0]  result_t1;
  logic [15:0]  result_u;
  logic         roots_busy;

  logic         head_valid;
  logic [127:0] head_points;
  logic         head_cubic;
  logic         head_last;
  logic [15:0]  head_half_width;
  logic [15:0]  head_tolerance;
  logic [4:0]   head_tag;
  logic [1:0]   head_count;
  logic [15:0]  head_t1;
  logic [15:0]  head_u;
  logic         head_take;

  logic [3:0]   queue_free;
  logic         queue_empty;
  logic         room;
  logic         emit;
  logic [159:0] emit_curve;
  logic [15:0]  emit_half_width;
  logic [15:0]  emit_tolerance;
  logic [4:0]   emit_tag;
  logic         emit_last;
  logic [41:0]  start_direction;
  logic [41:0]  end_direction;
  logic         split_busy;

  logic         normal_valid;
  logic         normal_end;
  logic [31:0]  normal;
  logic         normal_busy;

  // Decode the intake word
  assign operation = word_data[159:157];
  assign is_segment = operation == 3'd0 | operation == 3'd1;
  assign is_cubic = operation == 3'd1;
  assign is_parameters = operation == 3'd2;
  assign segment_last = word_data[156];

  // Take a segment once it fits, and the first one of a path once its tag is free.
  // Parameter and no-operation words are taken at once.
  assign tag_ready = in_path | next_free;
  assign segment_ok = ~buffer_full & (~is_cubic | coefficients_free) & tag_ready;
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
  analysis_segment_buffer u_buffer (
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
    .result_valid   (result_valid),
    .result_index   (result_index),
    .result_count   (result_count),
    .result_t1      (result_t1),
    .result_u       (result_u),
    .head_valid     (head_valid),
    .head_points    (head_points),
    .head_cubic     (head_cubic),
    .head_last      (head_last),
    .head_half_width(head_half_width),
    .head_tolerance (head_tolerance),
    .head_tag       (head_tag),
    .head_count     (head_count),
    .head_t1        (head_t1),
    .head_u         (head_u),
    .pop            (head_take)
  );

  // Coefficients and discriminant of each cubic
  analysis_coefficients u_coefficients (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (push & is_cubic),
    .points      (word_data[127:0]),
    .index       (push_index),
    .free        (coefficients_free),
    .busy        (coefficients_busy),
    .job_valid   (job_valid),
    .job_accept  (job_accept),
    .none        (none),
    .job_index   (job_index),
    .job_x       (job_x),
    .job_x_zero  (job_x_zero),
    .job_xt      (job_xt),
    .job_y0      (job_y0),
    .job_shift   (job_shift),
    .job_k1_magnitude  (job_k1_magnitude),
    .job_linear  (job_linear),
    .job_n_linear(job_n_linear),
    .job_d_a     (job_d_a),
    .job_dn_a    (job_dn_a),
    .job_sd_a    (job_sd_a),
    .job_r0_a    (job_r0_a),
    .job_n_b     (job_n_b),
    .job_pre_a   (job_pre_a),
    .job_pre_b   (job_pre_b)
  );

  // Square root and quotients on the shared pair
  analysis_roots u_roots (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .job_valid   (job_valid),
    .job_accept  (job_accept),
    .job_index   (job_index),
    .job_x       (job_x),
    .job_x_zero  (job_x_zero),
    .job_xt      (job_xt),
    .job_y0      (job_y0),
    .job_shift   (job_shift),
    .job_k1_magnitude  (job_k1_magnitude),
    .job_linear  (job_linear),
    .job_n_linear(job_n_linear),
    .job_d_a     (job_d_a),
    .job_dn_a    (job_dn_a),
    .job_sd_a    (job_sd_a),
    .job_r0_a    (job_r0_a),
    .job_n_b     (job_n_b),
    .job_pre_a   (job_pre_a),
    .job_pre_b   (job_pre_b),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_count(result_count),
    .result_t1   (result_t1),
    .result_u    (result_u),
    .busy        (roots_busy)
  );

  // Cut each segment into pieces
  analysis_split u_split (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_points    (head_points),
    .head_cubic     (head_cubic),
    .head_last      (head_last),
    .head_half_width(head_half_width),
    .head_tolerance (head_tolerance),
    .head_tag       (head_tag),
    .head_count     (head_count),
    .head_t1        (head_t1),
    .head_u         (head_u),
    .take           (head_take),
    .queue_free     (queue_free),
    .room           (room),
    .emit           (emit),
    .emit_curve     (emit_curve),
    .emit_half_width(emit_half_width),
    .emit_tolerance (emit_tolerance),
    .emit_tag       (emit_tag),
    .emit_last      (emit_last),
    .start_direction(start_direction),
    .end_direction  (end_direction),
    .busy           (split_busy)
  );

  // Unit normals at the piece ends
  analysis_normal u_normal (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (emit),
    .start_direction(start_direction),
    .end_direction  (end_direction),
    .room           (room),
    .normal_valid   (normal_valid),
    .normal_end     (normal_end),
    .normal         (normal),
    .busy           (normal_busy)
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
    .empty           (queue_empty),
    .normal_valid    (normal_valid),
    .normal_end      (normal_end),
    .normal          (normal),
    .piece_valid     (piece_valid),
    .piece           (piece),
    .piece_take      (piece_take),
    .piece_pushed    (piece_pushed),
    .pushed_tag      (pushed_tag),
    .pushed_last     (pushed_last)
  );

  assign analysis_idle = buffer_empty & ~coefficients_busy & ~roots_busy & ~split_busy
                       & ~normal_busy & queue_empty;

endmodule
