// Midpoint error and output coordinates

module fit_error (
  input  logic [21:20]      stage_clk,
  input  logic signed [22:0] ctl_sel_left_x,
  input  logic signed [22:0] ctl_sel_left_y,
  input  logic signed [22:0] ctl_sel_right_x,
  input  logic signed [22:0] ctl_sel_right_y,
  input  logic signed [20:0] start_left_x,
  input  logic signed [20:0] start_left_y,
  input  logic signed [20:0] start_right_x,
  input  logic signed [20:0] start_right_y,
  input  logic signed [20:0] end_left_x,
  input  logic signed [20:0] end_left_y,
  input  logic signed [20:0] end_right_x,
  input  logic signed [20:0] end_right_y,
  input  logic signed [23:0] base_left_x,
  input  logic signed [23:0] base_left_y,
  input  logic signed [23:0] base_right_x,
  input  logic signed [23:0] base_right_y,
  input  logic [15:0]        tolerance,
  output logic               pass_both,
  output logic [191:0]       quads
);

  // Round to 4 fraction bits and saturate
  function automatic logic [15:0] output_coordinate(input logic signed [22:0] value);
    logic signed [22:0] biased;
    logic signed [18:0] rounded;
    biased = value + 23'sd8;
    rounded = biased[22:4];
    if (rounded > 19'sd32767) begin
      output_coordinate = 16'h7fff;
    end else if (rounded < -19'sd32768) begin
      output_coordinate = 16'h8000;
    end else begin
      output_coordinate = rounded[15:0];
    end
  endfunction

  // Take the magnitude of an error term
  function automatic logic [24:0] error_magnitude(input logic signed [23:0] base, input logic signed [22:0] control);
    logic signed [25:0] error;
    error = 26'(base) + 26'(control) * 26'sd2;
    error_magnitude = error[25] ? 25'(-error) : error[24:0];
  endfunction

  // Form A0 + 2C + A3 - 4 * offset midpoint and the output coordinates
  logic [24:0]  error_left_x;
  logic [24:0]  error_left_y;
  logic [24:0]  error_right_x;
  logic [24:0]  error_right_y;
  logic [191:0] quads_20;

  always_ff @(posedge stage_clk[20]) begin
    error_left_x <= error_magnitude(base_left_x, ctl_sel_left_x);
    error_left_y <= error_magnitude(base_left_y, ctl_sel_left_y);
    error_right_x <= error_magnitude(base_right_x, ctl_sel_right_x);
    error_right_y <= error_magnitude(base_right_y, ctl_sel_right_y);
    quads_20[15:0] <= output_coordinate(23'(start_left_x));
    quads_20[31:16] <= output_coordinate(23'(start_left_y));
    quads_20[47:32] <= output_coordinate(ctl_sel_left_x);
    quads_20[63:48] <= output_coordinate(ctl_sel_left_y);
    quads_20[79:64] <= output_coordinate(23'(end_left_x));
    quads_20[95:80] <= output_coordinate(23'(end_left_y));
    quads_20[111:96] <= output_coordinate(23'(start_right_x));
    quads_20[127:112] <= output_coordinate(23'(start_right_y));
    quads_20[143:128] <= output_coordinate(ctl_sel_right_x);
    quads_20[159:144] <= output_coordinate(ctl_sel_right_y);
    quads_20[175:160] <= output_coordinate(23'(end_right_x));
    quads_20[191:176] <= output_coordinate(23'(end_right_y));
  end

  // Compare max + min/2 with 4 * tolerance.
  // Both orders are compared while the larger term is found, which keeps the stage short.
  logic [25:0] limit;
  logic [25:0] left_x_major;
  logic [25:0] left_y_major;
  logic [25:0] right_x_major;
  logic [25:0] right_y_major;
  logic        left_fail;
  logic        right_fail;

  assign limit = {8'd0, tolerance, 2'd0};
  assign left_x_major = 26'(error_left_x) + 26'(error_left_y[24:1]);
  assign left_y_major = 26'(error_left_y) + 26'(error_left_x[24:1]);
  assign right_x_major = 26'(error_right_x) + 26'(error_right_y[24:1]);
  assign right_y_major = 26'(error_right_y) + 26'(error_right_x[24:1]);
  assign left_fail = (error_left_x >= error_left_y) ? (left_x_major > limit) : (left_y_major > limit);
  assign right_fail = (error_right_x >= error_right_y) ? (right_x_major > limit) : (right_y_major > limit);

  always_ff @(posedge stage_clk[21]) begin
    pass_both <= !left_fail && !right_fail;
    quads <= quads_20;
  end

endmodule
