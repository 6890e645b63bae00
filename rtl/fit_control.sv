// Control points of both offset sides

module fit_control (
  input  logic [19:13]       stage_clk,
  input  logic [19:0]        reciprocal,
  input  logic [18:0]        offset_term,
  input  logic [21:0]        chord_term,
  input  logic               sine_negative,
  input  logic               straight,
  input  logic [15:0]        half_width,
  input  logic [15:0]        half_width_late,
  input  logic [31:0]        start_normal,
  input  logic [31:0]        end_normal,
  input  logic [31:0]        mid_normal,
  input  logic [31:0]        start_normal_late,
  input  logic [159:0]       curve,
  output logic signed [22:0] ctl_sel_left_x,
  output logic signed [22:0] ctl_sel_left_y,
  output logic signed [22:0] ctl_sel_right_x,
  output logic signed [22:0] ctl_sel_right_y,
  output logic signed [20:0] start_left_x,
  output logic signed [20:0] start_left_y,
  output logic signed [20:0] start_right_x,
  output logic signed [20:0] start_right_y,
  output logic signed [20:0] end_left_x,
  output logic signed [20:0] end_left_y,
  output logic signed [20:0] end_right_x,
  output logic signed [20:0] end_right_y,
  output logic signed [23:0] base_left_x,
  output logic signed [23:0] base_left_y,
  output logic signed [23:0] base_right_x,
  output logic signed [23:0] base_right_y
);

  // Form the partial products of g * r and k * r
  logic [31:0] chord_low;
  logic [31:0] chord_high;
  logic [28:0] offset_low;
  logic [28:0] offset_high;
  logic        sign_13;
  logic        straight_13;

  fit_partial_product #(
    .A_WIDTH(22), .A_SIGNED(1'b1), .B_WIDTH(20), .B_SIGNED(1'b0),
    .LOW_WIDTH(10), .LOW_OUT(32), .HIGH_OUT(32)
  ) u_chord_product (
    .clk(stage_clk[13]), .a(chord_term), .b(reciprocal),
    .low(chord_low), .high(chord_high)
  );

  fit_partial_product #(
    .A_WIDTH(19), .A_SIGNED(1'b1), .B_WIDTH(20), .B_SIGNED(1'b0),
    .LOW_WIDTH(10), .LOW_OUT(29), .HIGH_OUT(29)
  ) u_offset_product (
    .clk(stage_clk[13]), .a(offset_term), .b(reciprocal),
    .low(offset_low), .high(offset_high)
  );

  always_ff @(posedge stage_clk[13]) begin
    sign_13 <= sine_negative;
    straight_13 <= straight;
  end

  // Sum (g + k) * r and (g - k) * r
  logic signed [43:0] chord_product;
  logic signed [43:0] offset_product;
  logic signed [43:0] distance_left;
  logic signed [43:0] distance_right;
  logic               sign_14;
  logic               straight_14;

  assign chord_product = 44'(signed'(chord_low)) + 44'(signed'({chord_high, 10'd0}));
  assign offset_product = 44'(signed'(offset_low)) + 44'(signed'({offset_high, 10'd0}));

  always_ff @(posedge stage_clk[14]) begin
    distance_left <= chord_product + offset_product;
    distance_right <= chord_product - offset_product;
    sign_14 <= sign_13;
    straight_14 <= straight_13;
  end

  // Form the partial products of h * N0 and h * N3
  logic [24:0] start_x_low;
  logic [23:0] start_x_high;
  logic [24:0] start_y_low;
  logic [23:0] start_y_high;
  logic [24:0] end_x_low;
  logic [23:0] end_x_high;
  logic [24:0] end_y_low;
  logic [23:0] end_y_high;

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b0), .B_WIDTH(16), .B_SIGNED(1'b1),
    .LOW_WIDTH(8), .LOW_OUT(25), .HIGH_OUT(24)
  ) u_start_x (
    .clk(stage_clk[14]), .a(half_width), .b(start_normal[15:0]),
    .low(start_x_low), .high(start_x_high)
  );

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b0), .B_WIDTH(16), .B_SIGNED(1'b1),
    .LOW_WIDTH(8), .LOW_OUT(25), .HIGH_OUT(24)
  ) u_start_y (
    .clk(stage_clk[14]), .a(half_width), .b(start_normal[31:16]),
    .low(start_y_low), .high(start_y_high)
  );

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b0), .B_WIDTH(16), .B_SIGNED(1'b1),
    .LOW_WIDTH(8), .LOW_OUT(25), .HIGH_OUT(24)
  ) u_end_x (
    .clk(stage_clk[14]), .a(half_width), .b(end_normal[15:0]),
    .low(end_x_low), .high(end_x_high)
  );

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b0), .B_WIDTH(16), .B_SIGNED(1'b1),
    .LOW_WIDTH(8), .LOW_OUT(25), .HIGH_OUT(24)
  ) u_end_y (
    .clk(stage_clk[14]), .a(half_width), .b(end_normal[31:16]),
    .low(end_y_low), .high(end_y_high)
  );

  // Round a = -sign(sin) * (g +- k) * r and limit it to 2^21
  logic signed [43:0] rounded_left;
  logic signed [43:0] rounded_right;
  logic signed [27:0] quotient_left;
  logic signed [27:0] quotient_right;
  logic signed [22:0] limited_left;
  logic signed [22:0] limited_right;
  logic signed [22:0] along_left;
  logic signed [22:0] along_right;
  logic               straight_15;

  // Negate by complement, with the carry of one folded into the rounding constant.
  assign rounded_left = (sign_14 ? distance_left : ~distance_left) + (sign_14 ? 44'sd32768 : 44'sd32769);
  assign rounded_right = (sign_14 ? distance_right : ~distance_right) + (sign_14 ? 44'sd32768 : 44'sd32769);

  assign quotient_left = rounded_left[43:16];
  assign quotient_right = rounded_right[43:16];

  always_comb begin
    if (quotient_left > 28'sd2097152) begin
      limited_left = 23'sd2097152;
    end else if (quotient_left < -28'sd2097152) begin
      limited_left = -23'sd2097152;
    end else begin
      limited_left = quotient_left[22:0];
    end
  end

  always_comb begin
    if (quotient_right > 28'sd2097152) begin
      limited_right = 23'sd2097152;
    end else if (quotient_right < -28'sd2097152) begin
      limited_right = -23'sd2097152;
    end else begin
      limited_right = quotient_right[22:0];
    end
  end

  always_ff @(posedge stage_clk[15]) begin
    along_left <= limited_left;
    along_right <= limited_right;
    straight_15 <= straight_14;
  end

  // Round h * N0 and h * N3 to 8 fraction bits
  logic signed [32:0] start_x_sum;
  logic signed [32:0] start_y_sum;
  logic signed [32:0] end_x_sum;
  logic signed [32:0] end_y_sum;
  logic signed [17:0] start_offset_x;
  logic signed [17:0] start_offset_y;
  logic signed [17:0] end_offset_x;
  logic signed [17:0] end_offset_y;

  assign start_x_sum = 33'(signed'(start_x_low)) + 33'(signed'({start_x_high, 8'd0})) + 33'sd8192;
  assign start_y_sum = 33'(signed'(start_y_low)) + 33'(signed'({start_y_high, 8'd0})) + 33'sd8192;
  assign end_x_sum = 33'(signed'(end_x_low)) + 33'(signed'({end_x_high, 8'd0})) + 33'sd8192;
  assign end_y_sum = 33'(signed'(end_y_low)) + 33'(signed'({end_y_high, 8'd0})) + 33'sd8192;

  always_ff @(posedge stage_clk[15]) begin
    start_offset_x <= start_x_sum[31:14];
    start_offset_y <= start_y_sum[31:14];
    end_offset_x <= end_x_sum[31:14];
    end_offset_y <= end_y_sum[31:14];
  end

  // Form the partial products of h * NM
  logic [24:0] mid_x_low;
  logic [23:0] mid_x_high;
  logic [24:0] mid_y_low;
  logic [23:0] mid_y_high;

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b0), .B_WIDTH(16), .B_SIGNED(1'b1),
    .LOW_WIDTH(8), .LOW_OUT(25), .HIGH_OUT(24)
  ) u_mid_x (
    .clk(stage_clk[15]), .a(half_width_late), .b(mid_normal[15:0]),
    .low(mid_x_low), .high(mid_x_high)
  );

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b0), .B_WIDTH(16), .B_SIGNED(1'b1),
    .LOW_WIDTH(8), .LOW_OUT(25), .HIGH_OUT(24)
  ) u_mid_y (
    .clk(stage_clk[15]), .a(half_width_late), .b(mid_normal[31:16]),
    .low(mid_y_low), .high(mid_y_high)
  );

  // Form the partial products of a * N0 for both sides
  logic [27:0] left_x_low;
  logic [26:0] left_x_high;
  logic [27:0] left_y_low;
  logic [26:0] left_y_high;
  logic [27:0] right_x_low;
  logic [26:0] right_x_high;
  logic [27:0] right_y_low;
  logic [26:0] right_y_high;

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b1), .B_WIDTH(23), .B_SIGNED(1'b1),
    .LOW_WIDTH(12), .LOW_OUT(28), .HIGH_OUT(27)
  ) u_left_x (
    .clk(stage_clk[16]), .a(start_normal_late[31:16]), .b(along_left),
    .low(left_x_low), .high(left_x_high)
  );

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b1), .B_WIDTH(23), .B_SIGNED(1'b1),
    .LOW_WIDTH(12), .LOW_OUT(28), .HIGH_OUT(27)
  ) u_left_y (
    .clk(stage_clk[16]), .a(start_normal_late[15:0]), .b(along_left),
    .low(left_y_low), .high(left_y_high)
  );

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b1), .B_WIDTH(23), .B_SIGNED(1'b1),
    .LOW_WIDTH(12), .LOW_OUT(28), .HIGH_OUT(27)
  ) u_right_x (
    .clk(stage_clk[16]), .a(start_normal_late[31:16]), .b(along_right),
    .low(right_x_low), .high(right_x_high)
  );

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b1), .B_WIDTH(23), .B_SIGNED(1'b1),
    .LOW_WIDTH(12), .LOW_OUT(28), .HIGH_OUT(27)
  ) u_right_y (
    .clk(stage_clk[16]), .a(start_normal_late[15:0]), .b(along_right),
    .low(right_y_low), .high(right_y_high)
  );

  // Offset the endpoints, find the midpoint and round h * NM
  logic signed [19:0] p0x;
  logic signed [19:0] p0y;
  logic signed [19:0] p1x;
  logic signed [19:0] p1y;
  logic signed [19:0] p2x;
  logic signed [19:0] p2y;
  logic signed [19:0] p3x;
  logic signed [19:0] p3y;
  logic signed [22:0] mid_sum_x;
  logic signed [22:0] mid_sum_y;
  logic signed [32:0] mid_x_sum;
  logic signed [32:0] mid_y_sum;
  logic signed [20:0] start_left_x_16;
  logic signed [20:0] start_left_y_16;
  logic signed [20:0] start_right_x_16;
  logic signed [20:0] start_right_y_16;
  logic signed [20:0] end_left_x_16;
  logic signed [20:0] end_left_y_16;
  logic signed [20:0] end_right_x_16;
  logic signed [20:0] end_right_y_16;
  logic signed [19:0] mid_x_16;
  logic signed [19:0] mid_y_16;
  logic signed [17:0] mid_offset_x;
  logic signed [17:0] mid_offset_y;
  logic               straight_16;

  assign p0x = curve[19:0];
  assign p0y = curve[39:20];
  assign p1x = curve[59:40];
  assign p1y = curve[79:60];
  assign p2x = curve[99:80];
  assign p2y = curve[119:100];
  assign p3x = curve[139:120];
  assign p3y = curve[159:140];
  assign mid_sum_x = p0x + 23'sd3 * (p1x + p2x) + p3x + 23'sd4;
  assign mid_sum_y = p0y + 23'sd3 * (p1y + p2y) + p3y + 23'sd4;
  assign mid_x_sum = 33'(signed'(mid_x_low)) + 33'(signed'({mid_x_high, 8'd0})) + 33'sd8192;
  assign mid_y_sum = 33'(signed'(mid_y_low)) + 33'(signed'({mid_y_high, 8'd0})) + 33'sd8192;

  always_ff @(posedge stage_clk[16]) begin
    start_left_x_16 <= p0x + start_offset_x;
    start_left_y_16 <= p0y + start_offset_y;
    start_right_x_16 <= p0x - start_offset_x;
    start_right_y_16 <= p0y - start_offset_y;
    end_left_x_16 <= p3x + end_offset_x;
    end_left_y_16 <= p3y + end_offset_y;
    end_right_x_16 <= p3x - end_offset_x;
    end_right_y_16 <= p3y - end_offset_y;
    mid_x_16 <= mid_sum_x[22:3];
    mid_y_16 <= mid_sum_y[22:3];
    mid_offset_x <= mid_x_sum[31:14];
    mid_offset_y <= mid_y_sum[31:14];
    straight_16 <= straight_15;
  end

  // Add a * (N0.y, -N0.x) to the offset start point
  logic signed [37:0] computed_left_x_sum;
  logic signed [37:0] computed_left_y_sum;
  logic signed [37:0] computed_right_x_sum;
  logic signed [37:0] computed_right_y_sum;
  logic signed [22:0] computed_left_x;
  logic signed [22:0] computed_left_y;
  logic signed [22:0] computed_right_x;
  logic signed [22:0] computed_right_y;
  logic signed [20:0] start_left_x_17;
  logic signed [20:0] start_left_y_17;
  logic signed [20:0] start_right_x_17;
  logic signed [20:0] start_right_y_17;
  logic signed [20:0] end_left_x_17;
  logic signed [20:0] end_left_y_17;
  logic signed [20:0] end_right_x_17;
  logic signed [20:0] end_right_y_17;
  logic signed [20:0] mid_left_x;
  logic signed [20:0] mid_left_y;
  logic signed [20:0] mid_right_x;
  logic signed [20:0] mid_right_y;
  logic               straight_17;

  // Round before the sum, as the model does. The y terms subtract the product, so their
  // rounding constant is 2^13 - 1.
  assign computed_left_x_sum = 38'(signed'({start_left_x_16, 14'd0})) + 38'(signed'(left_x_low)) + 38'(signed'({left_x_high, 12'd0})) + 38'sd8192;
  assign computed_left_y_sum = 38'(signed'({start_left_y_16, 14'd0})) - 38'(signed'(left_y_low)) - 38'(signed'({left_y_high, 12'd0})) + 38'sd8191;
  assign computed_right_x_sum = 38'(signed'({start_right_x_16, 14'd0})) + 38'(signed'(right_x_low)) + 38'(signed'({right_x_high, 12'd0})) + 38'sd8192;
  assign computed_right_y_sum = 38'(signed'({start_right_y_16, 14'd0})) - 38'(signed'(right_y_low)) - 38'(signed'({right_y_high, 12'd0})) + 38'sd8191;

  always_ff @(posedge stage_clk[17]) begin
    computed_left_x <= computed_left_x_sum[36:14];
    computed_left_y <= computed_left_y_sum[36:14];
    computed_right_x <= computed_right_x_sum[36:14];
    computed_right_y <= computed_right_y_sum[36:14];
    start_left_x_17 <= start_left_x_16;
    start_left_y_17 <= start_left_y_16;
    start_right_x_17 <= start_right_x_16;
    start_right_y_17 <= start_right_y_16;
    end_left_x_17 <= end_left_x_16;
    end_left_y_17 <= end_left_y_16;
    end_right_x_17 <= end_right_x_16;
    end_right_y_17 <= end_right_y_16;
    mid_left_x <= mid_x_16 + mid_offset_x;
    mid_left_y <= mid_y_16 + mid_offset_y;
    mid_right_x <= mid_x_16 - mid_offset_x;
    mid_right_y <= mid_y_16 - mid_offset_y;
    straight_17 <= straight_16;
  end

  // Find the chord midpoint and the error base A0 + A3 - 4 * offset midpoint
  logic signed [21:0] chord_left_x;
  logic signed [21:0] chord_left_y;
  logic signed [21:0] chord_right_x;
  logic signed [21:0] chord_right_y;
  logic signed [22:0] computed_left_x_18;
  logic signed [22:0] computed_left_y_18;
  logic signed [22:0] computed_right_x_18;
  logic signed [22:0] computed_right_y_18;
  logic signed [20:0] ctl_mid_left_x;
  logic signed [20:0] ctl_mid_left_y;
  logic signed [20:0] ctl_mid_right_x;
  logic signed [20:0] ctl_mid_right_y;
  logic signed [20:0] start_left_x_18;
  logic signed [20:0] start_left_y_18;
  logic signed [20:0] start_right_x_18;
  logic signed [20:0] start_right_y_18;
  logic signed [20:0] end_left_x_18;
  logic signed [20:0] end_left_y_18;
  logic signed [20:0] end_right_x_18;
  logic signed [20:0] end_right_y_18;
  logic signed [23:0] base_left_x_18;
  logic signed [23:0] base_left_y_18;
  logic signed [23:0] base_right_x_18;
  logic signed [23:0] base_right_y_18;
  logic               straight_18;

  assign chord_left_x = start_left_x_17 + end_left_x_17 + 22'sd1;
  assign chord_left_y = start_left_y_17 + end_left_y_17 + 22'sd1;
  assign chord_right_x = start_right_x_17 + end_right_x_17 + 22'sd1;
  assign chord_right_y = start_right_y_17 + end_right_y_17 + 22'sd1;

  always_ff @(posedge stage_clk[18]) begin
    computed_left_x_18 <= computed_left_x;
    computed_left_y_18 <= computed_left_y;
    computed_right_x_18 <= computed_right_x;
    computed_right_y_18 <= computed_right_y;
    ctl_mid_left_x <= chord_left_x[21:1];
    ctl_mid_left_y <= chord_left_y[21:1];
    ctl_mid_right_x <= chord_right_x[21:1];
    ctl_mid_right_y <= chord_right_y[21:1];
    start_left_x_18 <= start_left_x_17;
    start_left_y_18 <= start_left_y_17;
    start_right_x_18 <= start_right_x_17;
    start_right_y_18 <= start_right_y_17;
    end_left_x_18 <= end_left_x_17;
    end_left_y_18 <= end_left_y_17;
    end_right_x_18 <= end_right_x_17;
    end_right_y_18 <= end_right_y_17;
    base_left_x_18 <= start_left_x_17 + end_left_x_17 - 24'sd4 * mid_left_x;
    base_left_y_18 <= start_left_y_17 + end_left_y_17 - 24'sd4 * mid_left_y;
    base_right_x_18 <= start_right_x_17 + end_right_x_17 - 24'sd4 * mid_right_x;
    base_right_y_18 <= start_right_y_17 + end_right_y_17 - 24'sd4 * mid_right_y;
    straight_18 <= straight_17;
  end

  // Select the control point
  always_ff @(posedge stage_clk[19]) begin
    ctl_sel_left_x <= straight_18 ? 23'(ctl_mid_left_x) : computed_left_x_18;
    ctl_sel_left_y <= straight_18 ? 23'(ctl_mid_left_y) : computed_left_y_18;
    ctl_sel_right_x <= straight_18 ? 23'(ctl_mid_right_x) : computed_right_x_18;
    ctl_sel_right_y <= straight_18 ? 23'(ctl_mid_right_y) : computed_right_y_18;
    start_left_x <= start_left_x_18;
    start_left_y <= start_left_y_18;
    start_right_x <= start_right_x_18;
    start_right_y <= start_right_y_18;
    end_left_x <= end_left_x_18;
    end_left_y <= end_left_y_18;
    end_right_x <= end_right_x_18;
    end_right_y <= end_right_y_18;
    base_left_x <= base_left_x_18;
    base_left_y <= base_left_y_18;
    base_right_x <= base_right_x_18;
    base_right_y <= base_right_y_18;
  end

endmodule
