// Fit-and-test loop

module fit_loop #(
  parameter int CONTEXTS = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         piece_valid,
  input  logic [261:0] piece,
  output logic         piece_take,

  output logic [4:0]   rd_ctx,
  input  logic         rd_busy,
  input  logic [3:0]   rd_count,
  input  logic [15:0]  rd_half_width,
  input  logic [15:0]  rd_tolerance,
  input  logic [4:0]   rd_tag,
  input  logic         rd_last,
  output logic         load_valid,
  output logic [4:0]   load_ctx,
  output logic [15:0]  load_half_width,
  output logic [15:0]  load_tolerance,
  output logic [4:0]   load_tag,
  output logic         load_last,
  output logic         upd_valid,
  output logic [4:0]   upd_ctx,
  output logic         upd_busy,
  output logic [3:0]   upd_count,
  output logic         done_valid,
  output logic [4:0]   done_tag,
  input  logic         done_path_end,

  output logic         stack_req_valid,
  output logic         stack_req_write,
  output logic [7:0]   stack_req_addr,
  output logic [255:0] stack_req_wdata,
  input  logic [255:0] stack_rdata,

  output logic         word_valid,
  output logic [207:0] word_data,
  input  logic [8:0]   out_free,

  input  logic         stats_clear,
  output logic [31:0]  stat_tests,
  output logic [31:0]  stat_cycles,
  output logic [31:0]  stat_empty,
  output logic         loop_idle
);

  localparam int SLOTS = 28;

  initial assert (CONTEXTS >= 24 && CONTEXTS <= SLOTS);

  // Count issue slots, one a context
  logic [4:0] slot;
  logic       slot_built;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'd0;
    end else if (slot == 5'(SLOTS - 1)) begin
      slot <= 5'd0;
    end else begin
      slot <= slot + 5'd1;
    end
  end

  assign slot_built = slot < 5'(CONTEXTS);

  // Issue the returned sub-curve, else a new piece to an idle context
  logic         returned_valid;
  logic [227:0] returned_data;
  logic         issue_valid;
  logic         empty_issue;

  assign piece_take = slot_built && !returned_valid && !rd_busy && piece_valid;
  assign issue_valid = returned_valid || piece_take;
  assign empty_issue = slot_built && !returned_valid && !piece_valid;

  assign rd_ctx = slot;
  assign load_valid = piece_take;
  assign load_ctx = slot;
  assign load_half_width = piece[239:224];
  assign load_tolerance = piece[255:240];
  assign load_tag = piece[260:256];
  assign load_last = piece[261];

  // Shift the valid bits
  logic [21:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 22'd0;
    end else begin
      valid <= {valid[20:0], issue_valid};
    end
  end

  // Gate each stage by the valid bit entering it
  logic [22:0] stage_enable;
  logic [22:0] stage_clk;

  assign stage_enable = {valid, issue_valid};

  generate
    for (genvar s = 0; s <= 22; s++) begin : gen_stage_gate
      clock_gate u_gate (.clk(clk), .enable(stage_enable[s]), .test_enable(scan_en), .gclk(stage_clk[s]));
    end
  endgenerate

  // Carry the sub-curve state.
  // The record holds {tag, depth, N3, N0, curve}, in the stack entry's order below the tag.
  logic [232:0] record [0:21];
  logic [3:0]   count [0:20];
  logic [15:0]  tolerance [0:20];
  logic [15:0]  half_width [0:14];
  logic [31:0]  mid_normal [11:21];
  logic [232:0] issued_record;
  logic [3:0]   issued_count;
  logic [15:0]  issued_tolerance;
  logic [15:0]  issued_half_width;

  // Load the returned sub-curve or the piece
  assign issued_record[227:0] = returned_valid ? returned_data : {4'd0, piece[223:0]};
  assign issued_record[232:228] = returned_valid ? rd_tag : piece[260:256];
  assign issued_count = returned_valid ? rd_count : 4'd0;
  assign issued_tolerance = returned_valid ? rd_tolerance : piece[255:240];
  assign issued_half_width = returned_valid ? rd_half_width : piece[239:224];

  fit_register #(.WIDTH(233)) u_record (.clk(stage_clk[0]), .d(issued_record), .q(record[0]));
  fit_register #(.WIDTH(4)) u_count (.clk(stage_clk[0]), .d(issued_count), .q(count[0]));
  fit_register #(.WIDTH(16)) u_tolerance (.clk(stage_clk[0]), .d(issued_tolerance), .q(tolerance[0]));
  fit_register #(.WIDTH(16)) u_half_width (.clk(stage_clk[0]), .d(issued_half_width), .q(half_width[0]));

  // Carry what later stages read
  generate
    for (genvar s = 1; s <= 21; s++) begin : gen_carry
      fit_register #(.WIDTH(233)) u_record (.clk(stage_clk[s]), .d(record[s-1]), .q(record[s]));
      if (s <= 20) begin : gen_count
        fit_register #(.WIDTH(4)) u_count (.clk(stage_clk[s]), .d(count[s-1]), .q(count[s]));
        fit_register #(.WIDTH(16)) u_tolerance (.clk(stage_clk[s]), .d(tolerance[s-1]), .q(tolerance[s]));
      end
      if (s <= 14) begin : gen_half_width
        fit_register #(.WIDTH(16)) u_half_width (.clk(stage_clk[s]), .d(half_width[s-1]), .q(half_width[s]));
      end
      if (s >= 12) begin : gen_mid_normal
        fit_register #(.WIDTH(32)) u_mid_normal (.clk(stage_clk[s]), .d(mid_normal[s-1]), .q(mid_normal[s]));
      end
    end
  endgenerate

  // Split the record into fields
  logic [159:0] curve [0:21];
  logic [31:0]  start_normal [0:21];
  logic [31:0]  end_normal [0:21];
  logic [3:0]   depth [0:21];
  logic [4:0]   tag [0:21];

  generate
    for (genvar s = 0; s <= 21; s++) begin : gen_field
      assign curve[s] = record[s][159:0];
      assign start_normal[s] = record[s][191:160];
      assign end_normal[s] = record[s][223:192];
      assign depth[s] = record[s][227:224];
      assign tag[s] = record[s][232:228];
    end
  endgenerate

  // Find the midpoint direction, stages 1 and 2
  logic [14:0] magnitude_x;
  logic [14:0] magnitude_y;
  logic        negative_x;
  logic        negative_y;
  logic        use_start_normal;

  fit_direction u_direction (
    .stage_clk(stage_clk[2:1]),
    .curve(curve[0]),
    .magnitude_x(magnitude_x),
    .magnitude_y(magnitude_y),
    .negative_x(negative_x),
    .negative_y(negative_y),
    .use_start_normal(use_start_normal)
  );

  // Normalize it, stages 3 to 11
  fit_normal u_normal (
    .stage_clk(stage_clk[11:3]),
    .magnitude_x(magnitude_x),
    .magnitude_y(magnitude_y),
    .negative_x(negative_x),
    .negative_y(negative_y),
    .use_start_normal(use_start_normal),
    .start_normal(start_normal[10]),
    .normal(mid_normal[11])
  );

  // Find the sine terms, stages 6 to 12
  logic [19:0] reciprocal;
  logic [18:0] offset_term;
  logic [21:0] chord_term;
  logic        sine_negative;
  logic        straight;

  fit_sine u_sine (
    .stage_clk(stage_clk[12:6]),
    .start_normal(start_normal[5]),
    .end_normal(end_normal[5]),
    .curve(curve[9]),
    .end_normal_late(end_normal[10]),
    .half_width(half_width[10]),
    .reciprocal(reciprocal),
    .offset_term(offset_term),
    .chord_term(chord_term),
    .sine_negative(sine_negative),
    .straight(straight)
  );

  // Find the control points, stages 13 to 19
  logic signed [22:0] ctl_sel_left_x;
  logic signed [22:0] ctl_sel_left_y;
  logic signed [22:0] ctl_sel_right_x;
  logic signed [22:0] ctl_sel_right_y;
  logic signed [20:0] start_left_x;
  logic signed [20:0] start_left_y;
  logic signed [20:0] start_right_x;
  logic signed [20:0] start_right_y;
  logic signed [20:0] end_left_x;
  logic signed [20:0] end_left_y;
  logic signed [20:0] end_right_x;
  logic signed [20:0] end_right_y;
  logic signed [23:0] base_left_x;
  logic signed [23:0] base_left_y;
  logic signed [23:0] base_right_x;
  logic signed [23:0] base_right_y;

  fit_control u_control (
    .stage_clk(stage_clk[19:13]),
    .reciprocal(reciprocal),
    .offset_term(offset_term),
    .chord_term(chord_term),
    .sine_negative(sine_negative),
    .straight(straight),
    .half_width(half_width[13]),
    .half_width_late(half_width[14]),
    .start_normal(start_normal[13]),
    .end_normal(end_normal[13]),
    .mid_normal(mid_normal[14]),
    .start_normal_late(start_normal[15]),
    .curve(curve[15]),
    .ctl_sel_left_x(ctl_sel_left_x),
    .ctl_sel_left_y(ctl_sel_left_y),
    .ctl_sel_right_x(ctl_sel_right_x),
    .ctl_sel_right_y(ctl_sel_right_y),
    .start_left_x(start_left_x),
    .start_left_y(start_left_y),
    .start_right_x(start_right_x),
    .start_right_y(start_right_y),
    .end_left_x(end_left_x),
    .end_left_y(end_left_y),
    .end_right_x(end_right_x),
    .end_right_y(end_right_y),
    .base_left_x(base_left_x),
    .base_left_y(base_left_y),
    .base_right_x(base_right_x),
    .base_right_y(base_right_y)
  );

  // Measure the midpoint error, stages 20 and 21
  logic         pass_both;
  logic [191:0] quads;

  fit_error u_error (
    .stage_clk(stage_clk[21:20]),
    .ctl_sel_left_x(ctl_sel_left_x),
    .ctl_sel_left_y(ctl_sel_left_y),
    .ctl_sel_right_x(ctl_sel_right_x),
    .ctl_sel_right_y(ctl_sel_right_y),
    .start_left_x(start_left_x),
    .start_left_y(start_left_y),
    .start_right_x(start_right_x),
    .start_right_y(start_right_y),
    .end_left_x(end_left_x),
    .end_left_y(end_left_y),
    .end_right_x(end_right_x),
    .end_right_y(end_right_y),
    .base_left_x(base_left_x),
    .base_left_y(base_left_y),
    .base_right_x(base_right_x),
    .base_right_y(base_right_y),
    .tolerance(tolerance[20]),
    .pass_both(pass_both),
    .quads(quads)
  );

  // Decide and dispatch, stages 21 to 23
  logic         decide_valid;
  logic         decide_replay;
  logic         return_valid;
  logic         return_pop;
  logic [227:0] return_data;
  logic         decide_active;

  fit_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stage_clk(stage_clk[22:21]),
    .depth_20(depth[20]),
    .count_20(count[20]),
    .valid_21(valid[21]),
    .pass_both(pass_both),
    .quads(quads),
    .curve(curve[21]),
    .start_normal(start_normal[21]),
    .end_normal(end_normal[21]),
    .mid_normal(mid_normal[21]),
    .depth(depth[21]),
    .tag(tag[21]),
    .out_free(out_free),
    .decide_valid(decide_valid),
    .decide_replay(decide_replay),
    .word_valid(word_valid),
    .word_data(word_data),
    .stack_req_valid(stack_req_valid),
    .stack_req_write(stack_req_write),
    .stack_req_addr(stack_req_addr),
    .stack_req_wdata(stack_req_wdata),
    .return_valid(return_valid),
    .return_pop(return_pop),
    .return_data(return_data),
    .upd_valid(upd_valid),
    .upd_ctx(upd_ctx),
    .upd_busy(upd_busy),
    .upd_count(upd_count),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_path_end(done_path_end),
    .active(decide_active)
  );

  // Return to issue, stages 24 to 27
  logic return_active;

  fit_return u_return (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .return_valid(return_valid),
    .return_pop(return_pop),
    .return_data(return_data),
    .stack_rdata(stack_rdata),
    .returned_valid(returned_valid),
    .returned_data(returned_data),
    .active(return_active)
  );

  // Count statistics
  fit_stats u_stats (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stats_clear(stats_clear),
    .issue_valid(issue_valid),
    .empty_issue(empty_issue),
    .decide_valid(decide_valid),
    .decide_replay(decide_replay),
    .stat_tests(stat_tests),
    .stat_cycles(stat_cycles),
    .stat_empty(stat_empty)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_idle <= 1'b1;
    end else begin
      loop_idle <= !issue_valid && (valid == 22'd0) && !decide_active && !return_active;
    end
  end

endmodule
