// Decide, stack request and output word

module fit_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [22:21] stage_clk,
  input  logic [3:0]   depth_20,
  input  logic [3:0]   count_20,
  input  logic         valid_21,
  input  logic         pass_both,
  input  logic [191:0] quads,
  input  logic [159:0] curve,
  input  logic [31:0]  start_normal,
  input  logic [31:0]  end_normal,
  input  logic [31:0]  mid_normal,
  input  logic [3:0]   depth,
  input  logic [4:0]   tag,
  input  logic [8:0]   out_free,
  output logic         decide_valid,
  output logic         decide_replay,
  output logic         word_valid,
  output logic [207:0] word_data,
  output logic         stack_req_valid,
  output logic         stack_req_write,
  output logic [7:0]   stack_req_addr,
  output logic [255:0] stack_req_wdata,
  output logic         return_valid,
  output logic         return_pop,
  output logic [227:0] return_data,
  output logic         upd_valid,
  output logic [4:0]   upd_ctx,
  output logic         upd_busy,
  output logic [3:0]   upd_count,
  output logic         done_valid,
  output logic [4:0]   done_tag,
  input  logic         done_path_end,
  output logic         active
);

  localparam int SLOTS = 28;
  localparam logic [3:0] DEPTH_LIMIT = 4'd8;

  // Track the context of stage 21, seven slots behind the issue counter
  logic [4:0] context_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_ahead <= 5'd7;
    end else if (context_ahead == 5'(SLOTS - 1)) begin
      context_ahead <= 5'd0;
    end else begin
      context_ahead <= context_ahead + 5'd1;
    end
  end

  // Count the words that the free count does not show yet.
  // The free count takes a word one cycle after word_valid, so the words in flight are the output
  // register, the decide register and the sub-curve now in decide, counted whatever it decides.
  logic       decide_emit;
  logic [1:0] in_flight;

  assign in_flight = 2'(valid_21) + 2'(decide_emit) + 2'(word_valid);

  // Prepare every decide input one stage early
  logic       room_ahead;
  logic       at_limit_ahead;
  logic       stack_empty_ahead;
  logic [7:0] push_address_ahead;
  logic [7:0] pop_address_ahead;
  logic [3:0] count_split_ahead;
  logic [3:0] count_accept_ahead;
  logic [4:0] context_21;

  always_ff @(posedge stage_clk[21]) begin
    room_ahead <= out_free > 9'(in_flight);
    at_limit_ahead <= depth_20 == DEPTH_LIMIT;
    stack_empty_ahead <= count_20 == 4'd0;
    push_address_ahead <= {context_ahead, count_20[2:0]};
    pop_address_ahead <= {context_ahead, count_20[2:0] - 3'd1};
    count_split_ahead <= count_20 + 4'd1;
    count_accept_ahead <= (count_20 == 4'd0) ? 4'd0 : count_20 - 4'd1;
    context_21 <= context_ahead;
  end

  // Decide
  logic       accept;
  logic       decide_split;
  logic       decide_pop;
  logic       decide_done;
  logic [7:0] decide_stack_address;
  logic [3:0] decide_count;

  assign accept = pass_both || at_limit_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_emit <= 1'b0;
      decide_replay <= 1'b0;
      decide_split <= 1'b0;
      decide_pop <= 1'b0;
      decide_done <= 1'b0;
    end else begin
      decide_valid <= valid_21;
      decide_emit <= valid_21 && accept && room_ahead;
      decide_replay <= valid_21 && accept && !room_ahead;
      decide_split <= valid_21 && !accept;
      decide_pop <= valid_21 && accept && room_ahead && !stack_empty_ahead;
      decide_done <= valid_21 && accept && room_ahead && stack_empty_ahead;
    end
  end

  always_ff @(posedge stage_clk[22]) begin
    decide_stack_address <= accept ? pop_address_ahead : push_address_ahead;
    decide_count <= accept ? count_accept_ahead : count_split_ahead;
  end

  // Carry the sub-curve and the word through decide
  logic [159:0] decide_curve;
  logic [31:0]  decide_start_normal;
  logic [31:0]  decide_end_normal;
  logic [31:0]  decide_mid_normal;
  logic [3:0]   decide_depth;
  logic [4:0]   decide_tag;
  logic [4:0]   decide_context;
  logic [191:0] decide_quads;

  always_ff @(posedge stage_clk[22]) begin
    decide_curve <= curve;
    decide_start_normal <= start_normal;
    decide_end_normal <= end_normal;
    decide_mid_normal <= mid_normal;
    decide_depth <= depth;
    decide_tag <= tag;
    decide_context <= context_21;
    decide_quads <= quads;
  end

  // Split at t = 1/2 by de Casteljau
  logic signed [19:0] p0x;
  logic signed [19:0] p0y;
  logic signed [19:0] p1x;
  logic signed [19:0] p1y;
  logic signed [19:0] p2x;
  logic signed [19:0] p2y;
  logic signed [19:0] p3x;
  logic signed [19:0] p3y;
  logic signed [20:0] pair_0x;
  logic signed [20:0] pair_0y;
  logic signed [20:0] pair_1x;
  logic signed [20:0] pair_1y;
  logic signed [20:0] pair_2x;
  logic signed [20:0] pair_2y;
  logic signed [21:0] left_sum_x;
  logic signed [21:0] left_sum_y;
  logic signed [21:0] right_sum_x;
  logic signed [21:0] right_sum_y;
  logic signed [22:0] mx;
  logic signed [22:0] my;
  logic [159:0]       left_curve;
  logic [159:0]       right_curve;
  logic [3:0]         next_depth;

  assign p0x = decide_curve[19:0];
  assign p0y = decide_curve[39:20];
  assign p1x = decide_curve[59:40];
  assign p1y = decide_curve[79:60];
  assign p2x = decide_curve[99:80];
  assign p2y = decide_curve[119:100];
  assign p3x = decide_curve[139:120];
  assign p3y = decide_curve[159:140];

  // Share the sums of neighbouring points between the points of both halves.
  // Each pair sum carries 1, which gives every rounding constant: q0 = (A+1)/2, r0 = (A+B+2)/4 and
  // m = (A+2B+C+4)/8 for the pair sums A, B and C.
  assign pair_0x = 21'(p0x) + 21'(p1x) + 21'sd1;
  assign pair_0y = 21'(p0y) + 21'(p1y) + 21'sd1;
  assign pair_1x = 21'(p1x) + 21'(p2x) + 21'sd1;
  assign pair_1y = 21'(p1y) + 21'(p2y) + 21'sd1;
  assign pair_2x = 21'(p2x) + 21'(p3x) + 21'sd1;
  assign pair_2y = 21'(p2y) + 21'(p3y) + 21'sd1;
  assign left_sum_x = 22'(pair_0x) + 22'(pair_1x);
  assign left_sum_y = 22'(pair_0y) + 22'(pair_1y);
  assign right_sum_x = 22'(pair_1x) + 22'(pair_2x);
  assign right_sum_y = 22'(pair_1y) + 22'(pair_2y);
  assign mx = 23'(left_sum_x) + 23'(right_sum_x);
  assign my = 23'(left_sum_y) + 23'(right_sum_y);
  assign left_curve = {my[22:3], mx[22:3], left_sum_y[21:2], left_sum_x[21:2], pair_0y[20:1], pair_0x[20:1], p0y, p0x};
  assign right_curve = {p3y, p3x, pair_2y[20:1], pair_2x[20:1], right_sum_y[21:2], right_sum_x[21:2], my[22:3], mx[22:3]};
  assign next_depth = decide_depth + 4'd1;

  // Gate each request bank by its own load
  logic return_clk;
  logic stack_clk;
  logic push_clk;
  logic word_clk;

  clock_gate u_return_gate (.clk(clk), .enable(decide_split || decide_replay || return_valid || !rst_n), .test_enable(scan_en), .gclk(return_clk));
  clock_gate u_stack_gate (.clk(clk), .enable(decide_split || decide_pop), .test_enable(scan_en), .gclk(stack_clk));
  clock_gate u_push_gate (.clk(clk), .enable(decide_split), .test_enable(scan_en), .gclk(push_clk));
  clock_gate u_word_gate (.clk(clk), .enable(decide_emit), .test_enable(scan_en), .gclk(word_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_pop <= 1'b0;
      stack_req_valid <= 1'b0;
      stack_req_write <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      return_valid <= decide_split || decide_replay;
      return_pop <= decide_pop;
      stack_req_valid <= decide_split || decide_pop;
      stack_req_write <= decide_split;
      word_valid <= decide_emit;
    end
  end

  // Return the left half, or the whole sub-curve on a replay.
  // The register clears in the cycle after a return and throughout reset, so that the return path
  // holds zero in every empty slot and its selects further on reduce to OR gates.
  logic [227:0] split_data;
  logic [227:0] replay_data;

  assign split_data = {next_depth, decide_mid_normal, decide_start_normal, left_curve};
  assign replay_data = {decide_depth, decide_end_normal, decide_start_normal, decide_curve};

  always_ff @(posedge return_clk) begin
    return_data <= ({228{decide_split}} & split_data) | ({228{decide_replay}} & replay_data);
  end

  always_ff @(posedge stack_clk) begin
    stack_req_addr <= decide_stack_address;
  end

  // Leave the unused bits of the stack entry and the output word at zero
  logic [227:0] push_data;
  logic [203:0] word_fields;

  always_ff @(posedge push_clk) begin
    push_data <= {next_depth, decide_end_normal, decide_mid_normal, right_curve};
  end

  always_ff @(posedge word_clk) begin
    word_fields <= {decide_done && done_path_end, decide_done, decide_tag, decide_context, decide_quads};
  end

  assign stack_req_wdata = {28'd0, push_data};
  assign word_data = {4'd0, word_fields};

  // Update the context record and path tag
  assign upd_valid = decide_split || decide_pop || decide_done;
  assign upd_ctx = decide_context;
  assign upd_busy = !decide_done;
  assign upd_count = decide_count;
  assign done_valid = decide_done;
  assign done_tag = decide_tag;

  assign active = decide_valid || return_valid || return_pop;

endmodule
