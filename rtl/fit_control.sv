// Control points of both offset sides

module fit_control (
  input  logic [19:17]       stage_clk,
  input  logic [19:0]        reciprocal,
  input  logic [21:0]        numerator_left,
  input  logic [21:0]        numerator_right,
  input  logic               straight,
  input  logic [15:0]        half_width,
  input  logic [31:0]        start_normal,
  input  logic [31:0]        end_normal,
  input  logic [31:0]        mid_normal,
  input  logic [31:0]        start_normal_late,
  input  logic [159:0]       curve,
  input  logic [159:0]       curve_late,
  output logic signed [22:0] ctl_sel_left_x,
  output logic signed [22:0] ctl_sel_left_y,
  output logic signed [22:0] ctl_sel_right_x,
  output logic signed [22:0] ctl_sel_right_y,
  output logic signed [22:0] chord_base_x,
  output logic signed [22:0] chord_base_y,
  output logic signed [19:0] offset_base_x,
  output logic signed [19:0] offset_base_y,
  output logic [127:0]       end_quads
);

  // Round a = num * r to 16 fraction bits and limit it to 2^21
  function automatic logic signed [22:0] along(input logic signed [21:0] numerator, input logic signed [20:0] factor);
    logic signed [42:0] product;
    logic signed [26:0] quotient;
    logic               above;
    logic               below;
    product = numerator * factor + 43'sd32768;
    quotient = product[42:16];
    above = !quotient[26] && (quotient[25:22] != 4'd0 || (quotient[21] && quotient[20:0] != 21'd0));
    below = quotient[26] && quotient[25:21] != 5'h1f;
    if (above) begin
      along = 23'sd2097152;
    end else if (below) begin
      along = -23'sd2097152;
    end else begin
      along = quotient[22:0];
    end
  endfunction

  // Round h times a normal component to 8 fraction bits
  function automatic logic signed [17:0] scaled(input logic signed [16:0] width, input logic signed [15:0] component);
    logic signed [32:0] product;
    product = width * component + 33'sd8192;
    scaled = product[31:14];
  endfunction

  logic signed [20:0] reciprocal_signed;
  logic signed [16:0] half_width_signed;
  logic signed [22:0] along_left;
  logic signed [22:0] along_right;
  logic signed [17:0] start_offset_x;
  logic signed [17:0] start_offset_y;
  logic signed [17:0] end_offset_x;
  logic signed [17:0] end_offset_y;
  logic signed [17:0] mid_offset_x;
  logic signed [17:0] mid_offset_y;
  logic               straight_17;

  assign reciprocal_signed = {1'b0, reciprocal};
  assign half_width_signed = {1'b0, half_width};

  always_ff @(posedge stage_clk[17]) begin
    along_left <= along(numerator_left, reciprocal_signed);
    along_right <= along(numerator_right, reciprocal_signed);
    start_offset_x <= scaled(half_width_signed, start_normal[15:0]);
    start_offset_y <= scaled(half_width_signed, start_normal[31:16]);
    end_offset_x <= scaled(half_width_signed, end_normal[15:0]);
    end_offset_y <= scaled(half_width_signed, end_normal[31:16]);
    mid_offset_x <= scaled(half_width_signed, mid_normal[15:0]);
    mid_offset_y <= scaled(half_width_signed, mid_normal[31:16]);
    straight_17 <= straight;
  end

  // Offset the endpoints of both sides.
  // Every endpoint and control point from here on carries 8, half an output LSB, so that the output
  // coordinates need no rounding adder. The chord midpoint keeps the bias exactly, the computed point
  // takes it into its rounding constant, and the error subtracts it.
  logic signed [19:0] p0x;
  logic signed [19:0] p0y;
  logic signed [19:0] p3x;
  logic signed [19:0] p3y;
  logic signed [20:0] start_left_x;
  logic signed [20:0] start_left_y;
  logic signed [20:0] start_right_x;
  logic signed [20:0] start_right_y;
  logic signed [20:0] end_left_x;
  logic signed [20:0] end_left_y;
  logic signed [20:0] end_right_x;
  logic signed [20:0] end_right_y;

  assign p0x = curve[19:0];
  assign p0y = curve[39:20];
  assign p3x = curve[139:120];
  assign p3y = curve[159:140];
  assign start_left_x = 21'(p0x) + 21'(start_offset_x) + 21'sd8;
  assign start_left_y = 21'(p0y) + 21'(start_offset_y) + 21'sd8;
  assign start_right_x = 21'(p0x) - 21'(start_offset_x) + 21'sd8;
  assign start_right_y = 21'(p0y) - 21'(start_offset_y) + 21'sd8;
  assign end_left_x = 21'(p3x) + 21'(end_offset_x) + 21'sd8;
  assign end_left_y = 21'(p3y) + 21'(end_offset_y) + 21'sd8;
  assign end_right_x = 21'(p3x) - 21'(end_offset_x) + 21'sd8;
  assign end_right_y = 21'(p3y) - 21'(end_offset_y) + 21'sd8;

  // Add a * (N0.y, -N0.x) to each offset start point, rounding the product before the sum.
  // Each constant holds the rounding, 2^13, and the bias, 8 << 14. The y terms subtract the product,
  // so their rounding is 2^13 - 1.
  logic signed [15:0] n0x;
  logic signed [15:0] n0y;
  logic signed [37:0] computed_left_x_sum;
  logic signed [37:0] computed_left_y_sum;
  logic signed [37:0] computed_right_x_sum;
  logic signed [37:0] computed_right_y_sum;
  logic signed [21:0] chord_left_x_sum;
  logic signed [21:0] chord_left_y_sum;
  logic signed [21:0] chord_right_x_sum;
  logic signed [21:0] chord_right_y_sum;

  assign n0x = start_normal_late[15:0];
  assign n0y = start_normal_late[31:16];
  assign computed_left_x_sum = ((38'(p0x) + 38'(start_offset_x)) <<< 14) + along_left * n0y + 38'sd139264;
  assign computed_left_y_sum = ((38'(p0y) + 38'(start_offset_y)) <<< 14) - along_left * n0x + 38'sd139263;
  assign computed_right_x_sum = ((38'(p0x) - 38'(start_offset_x)) <<< 14) + along_right * n0y + 38'sd139264;
  assign computed_right_y_sum = ((38'(p0y) - 38'(start_offset_y)) <<< 14) - along_right * n0x + 38'sd139263;

  // Round the sum of the offset endpoints for the chord midpoint, which keeps the bias of 8
  assign chord_left_x_sum = 22'(start_left_x) + 22'(end_left_x) + 22'sd1;
  assign chord_left_y_sum = 22'(start_left_y) + 22'(end_left_y) + 22'sd1;
  assign chord_right_x_sum = 22'(start_right_x) + 22'(end_right_x) + 22'sd1;
  assign chord_right_y_sum = 22'(start_right_y) + 22'(end_right_y) + 22'sd1;

  // Saturate the offset endpoints to output coordinates
  logic [127:0] end_quads_wire;

  fit_coordinate #(.WIDTH(21)) u_coordinate_0 (.value(start_left_x), .coordinate(end_quads_wire[15:0]));
  fit_coordinate #(.WIDTH(21)) u_coordinate_1 (.value(start_left_y), .coordinate(end_quads_wire[31:16]));
  fit_coordinate #(.WIDTH(21)) u_coordinate_2 (.value(end_left_x), .coordinate(end_quads_wire[47:32]));
  fit_coordinate #(.WIDTH(21)) u_coordinate_3 (.value(end_left_y), .coordinate(end_quads_wire[63:48]));
  fit_coordinate #(.WIDTH(21)) u_coordinate_4 (.value(start_right_x), .coordinate(end_quads_wire[79:64]));
  fit_coordinate #(.WIDTH(21)) u_coordinate_5 (.value(start_right_y), .coordinate(end_quads_wire[95:80]));
  fit_coordinate #(.WIDTH(21)) u_coordinate_6 (.value(end_right_x), .coordinate(end_quads_wire[111:96]));
  fit_coordinate #(.WIDTH(21)) u_coordinate_7 (.value(end_right_y), .coordinate(end_quads_wire[127:112]));

  // Split the error base A0 + A3 - 4 (M +- h NM) into the part of the offsets and the part of the curve
  // (the curve's part follows at stage 19)
  logic signed [19:0] offset_sum_x;
  logic signed [19:0] offset_sum_y;

  assign offset_sum_x = 20'(start_offset_x) + 20'(end_offset_x) - 20'sd4 * 20'(mid_offset_x);
  assign offset_sum_y = 20'(start_offset_y) + 20'(end_offset_y) - 20'sd4 * 20'(mid_offset_y);

  logic signed [22:0] computed_left_x;
  logic signed [22:0] computed_left_y;
  logic signed [22:0] computed_right_x;
  logic signed [22:0] computed_right_y;
  logic signed [20:0] chord_mid_left_x;
  logic signed [20:0] chord_mid_left_y;
  logic signed [20:0] chord_mid_right_x;
  logic signed [20:0] chord_mid_right_y;
  logic signed [19:0] offset_base_x_18;
  logic signed [19:0] offset_base_y_18;
  logic [127:0]       end_quads_18;
  logic               straight_18;

  always_ff @(posedge stage_clk[18]) begin
    computed_left_x <= computed_left_x_sum[36:14];
    computed_left_y <= computed_left_y_sum[36:14];
    computed_right_x <= computed_right_x_sum[36:14];
    computed_right_y <= computed_right_y_sum[36:14];
    chord_mid_left_x <= chord_left_x_sum[21:1];
    chord_mid_left_y <= chord_left_y_sum[21:1];
    chord_mid_right_x <= chord_right_x_sum[21:1];
    chord_mid_right_y <= chord_right_y_sum[21:1];
    offset_base_x_18 <= offset_sum_x;
    offset_base_y_18 <= offset_sum_y;
    end_quads_18 <= end_quads_wire;
    straight_18 <= straight_17;
  end

  // Find the curve's part W - 4M of the error base, less 16 for the bias of the control point, with
  // W = P0 + P3 and V = P1 + P2. With r = (W + 3V + 4) mod 8 it equals (W - 3V - 4 + r) / 2, one sum in
  // place of the midpoint's and its own.
  logic signed [19:0] late_p0x;
  logic signed [19:0] late_p0y;
  logic signed [19:0] late_p1x;
  logic signed [19:0] late_p1y;
  logic signed [19:0] late_p2x;
  logic signed [19:0] late_p2y;
  logic signed [19:0] late_p3x;
  logic signed [19:0] late_p3y;
  logic [2:0]         remainder_x;
  logic [2:0]         remainder_y;
  logic signed [3:0]  remainder_signed_x;
  logic signed [3:0]  remainder_signed_y;
  logic signed [20:0] inner_x;
  logic signed [20:0] inner_y;
  logic signed [23:0] chord_twice_x;
  logic signed [23:0] chord_twice_y;

  assign late_p0x = curve_late[19:0];
  assign late_p0y = curve_late[39:20];
  assign late_p1x = curve_late[59:40];
  assign late_p1y = curve_late[79:60];
  assign late_p2x = curve_late[99:80];
  assign late_p2y = curve_late[119:100];
  assign late_p3x = curve_late[139:120];
  assign late_p3y = curve_late[159:140];
  assign remainder_x = late_p0x[2:0] + 3'd3 * (late_p1x[2:0] + late_p2x[2:0]) + late_p3x[2:0] + 3'd4;
  assign remainder_y = late_p0y[2:0] + 3'd3 * (late_p1y[2:0] + late_p2y[2:0]) + late_p3y[2:0] + 3'd4;
  assign remainder_signed_x = {1'b0, remainder_x};
  assign remainder_signed_y = {1'b0, remainder_y};
  assign inner_x = 21'(late_p1x) + 21'(late_p2x);
  assign inner_y = 21'(late_p1y) + 21'(late_p2y);
  assign chord_twice_x = 24'(late_p0x) + 24'(late_p3x) - 24'(inner_x) - (24'(inner_x) <<< 1) + 24'(remainder_signed_x) - 24'sd36;
  assign chord_twice_y = 24'(late_p0y) + 24'(late_p3y) - 24'(inner_y) - (24'(inner_y) <<< 1) + 24'(remainder_signed_y) - 24'sd36;

  always_ff @(posedge stage_clk[19]) begin
    chord_base_x <= chord_twice_x[23:1];
    chord_base_y <= chord_twice_y[23:1];
    offset_base_x <= offset_base_x_18;
    offset_base_y <= offset_base_y_18;
    end_quads <= end_quads_18;
  end

  // Select the control point
  always_ff @(posedge stage_clk[19]) begin
    ctl_sel_left_x <= straight_18 ? 23'(chord_mid_left_x) : computed_left_x;
    ctl_sel_left_y <= straight_18 ? 23'(chord_mid_left_y) : computed_left_y;
    ctl_sel_right_x <= straight_18 ? 23'(chord_mid_right_x) : computed_right_x;
    ctl_sel_right_y <= straight_18 ? 23'(chord_mid_right_y) : computed_right_y;
  end

endmodule
