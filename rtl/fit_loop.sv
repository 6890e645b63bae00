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
  logic [SLOTS-1:0] busy;

  assign piece_take = slot_built && !returned_valid && !busy[0] && piece_valid;
  assign issue_valid = returned_valid || piece_take;
  assign empty_issue = slot_built && !returned_valid && !piece_valid;

  assign load_valid = piece_take;
  assign load_ctx = slot;
  assign load_half_width = piece[239:224];
  assign load_tolerance = piece[255:240];
  assign load_tag = piece[260:256];
  assign load_last = piece[261];

  // Mirror the busy flags of the context table, so that its read port can serve stage 14.
  // The register turns with the slot counter: bit k belongs to the context k slots after the
  // issuing one, which puts the issuing context at bit 0 and the one that completes its piece at
  // stage 23 at bit 5.
  localparam int DONE_BIT = 5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int k = 0; k < SLOTS - 1; k++) begin
        busy[k] <= busy[k+1] && !(k + 1 == DONE_BIT && done_valid);
      end
      busy[SLOTS-1] <= busy[0] || piece_take;
    end
  end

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

  // Carry the sub-curve as {depth, N3, N0, curve}, the stack entry's order.
  // The returned data is zero in every cycle without a returned sub-curve, so an OR selects it.
  logic [227:0] record [0:21];
  logic [227:0] issued_record;

  assign issued_record = returned_data | ({228{!returned_valid}} & {4'd0, piece[223:0]});

  fit_register #(.WIDTH(228)) u_record (.clk(stage_clk[0]), .d(issued_record), .q(record[0]));

  generate
    for (genvar s = 1; s <= 21; s++) begin : gen_carry
      fit_register #(.WIDTH(228)) u_record (.clk(stage_clk[s]), .d(record[s-1]), .q(record[s]));
    end
  endgenerate

  // Read the context record of the sub-curve entering stage 14, issued 14 cycles ago.
  // The record is loaded only at that issue and updated only at the sub-curve's stage 23, so it
  // still holds the values that the issue saw.
  logic [4:0]  table_context;
  logic [3:0]  count [14:20];
  logic [15:0] tolerance [14:20];
  logic [15:0] half_width [14:16];
  logic [4:0]  tag [14:21];
  logic [31:0] mid_normal [16:21];

  assign table_context = (slot >= 5'd14) ? slot - 5'd14 : slot + 5'd14;
  assign rd_ctx = table_context;

  fit_register #(.WIDTH(41)) u_context (
    .clk(stage_clk[14]),
    .d({rd_tag, rd_count, rd_tolerance, rd_half_width}),
    .q({tag[14], count[14], tolerance[14], half_width[14]})
  );

  // Carry the context fields and the midpoint normal to where they are read
  generate
    for (genvar s = 15; s <= 21; s++) begin : gen_context_carry
      fit_register #(.WIDTH(5)) u_tag (.clk(stage_clk[s]), .d(tag[s-1]), .q(tag[s]));
      if (s <= 20) begin : gen_count
        fit_register #(.WIDTH(4)) u_count (.clk(stage_clk[s]), .d(count[s-1]), .q(count[s]));
        fit_register #(.WIDTH(16)) u_tolerance (.clk(stage_clk[s]), .d(tolerance[s-1]), .q(tolerance[s]));
      end
      if (s <= 16) begin : gen_half_width
        fit_register #(.WIDTH(16)) u_half_width (.clk(stage_clk[s]), .d(half_width[s-1]), .q(half_width[s]));
      end
      if (s >= 17) begin : gen_mid_normal
        fit_register #(.WIDTH(32)) u_mid_normal (.clk(stage_clk[s]), .d(mid_normal[s-1]), .q(mid_normal[s]));
      end
    end
  endgenerate

  // Split the record into fields
  logic [159:0] curve [0:21];
  logic [31:0]  start_normal [0:21];
  logic [31:0]  end_normal [0:21];
  logic [3:0]   depth [0:21];

  generate
    for (genvar s = 0; s <= 21; s++) begin : gen_field
      assign curve[s] = record[s][159:0];
      assign start_normal[s] = record[s][191:160];
      assign end_normal[s] = record[s][223:192];
      assign depth[s] = record[s][227:224];
    end
  endgenerate

  // Find the midpoint direction, stages 10 and 11
  logic [14:0] magnitude_x;
  logic [14:0] magnitude_y;
  logic        negative_x;
  logic        negative_y;
  logic        use_start_normal;
  logic [41:0] chord;

  fit_direction u_direction (
    .stage_clk(stage_clk[11:10]),
    .curve(curve[9]),
    .magnitude_x(magnitude_x),
    .magnitude_y(magnitude_y),
    .negative_x(negative_x),
    .negative_y(negative_y),
    .use_start_normal(use_start_normal),
    .chord(chord)
  );

  // Normalize it, stages 12 to 16
  fit_normal u_normal (
    .stage_clk(stage_clk[16:12]),
    .magnitude_x(magnitude_x),
    .magnitude_y(magnitude_y),
    .negative_x(negative_x),
    .negative_y(negative_y),
    .use_start_normal(use_start_normal),
    .start_normal(start_normal[15]),
    .normal(mid_normal[16])
  );

  // Find the reciprocal sine and the numerators of a, stages 11 to 16
  logic [19:0] reciprocal;
  logic [21:0] numerator_left;
  logic [21:0] numerator_right;
  logic        straight;

  fit_sine u_sine (
    .stage_clk(stage_clk[16:11]),
    .chord(chord),
    .end_normal_early(end_normal[10]),
    .start_normal(start_normal[11]),
    .end_normal(end_normal[11]),
    .half_width(half_width[14]),
    .reciprocal(reciprocal),
    .numerator_left(numerator_left),
    .numerator_right(numerator_right),
    .straight(straight)
  );

  // Find the control points, stages 17 to 19
  logic signed [22:0] ctl_sel_left_x;
  logic signed [22:0] ctl_sel_left_y;
  logic signed [22:0] ctl_sel_right_x;
  logic signed [22:0] ctl_sel_right_y;
  logic signed [22:0] chord_base_x;
  logic signed [22:0] chord_base_y;
  logic signed [19:0] offset_base_x;
  logic signed [19:0] offset_base_y;
  logic [127:0]       end_quads;

  fit_control u_control (
    .stage_clk(stage_clk[19:17]),
    .reciprocal(reciprocal),
    .numerator_left(numerator_left),
    .numerator_right(numerator_right),
    .straight(straight),
    .half_width(half_width[16]),
    .start_normal(start_normal[16]),
    .end_normal(end_normal[16]),
    .mid_normal(mid_normal[16]),
    .start_normal_late(start_normal[17]),
    .curve(curve[17]),
    .curve_late(curve[18]),
    .ctl_sel_left_x(ctl_sel_left_x),
    .ctl_sel_left_y(ctl_sel_left_y),
    .ctl_sel_right_x(ctl_sel_right_x),
    .ctl_sel_right_y(ctl_sel_right_y),
    .chord_base_x(chord_base_x),
    .chord_base_y(chord_base_y),
    .offset_base_x(offset_base_x),
    .offset_base_y(offset_base_y),
    .end_quads(end_quads)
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
    .chord_base_x(chord_base_x),
    .chord_base_y(chord_base_y),
    .offset_base_x(offset_base_x),
    .offset_base_y(offset_base_y),
    .end_quads(end_quads),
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
