// Midpoint error and output coordinates

module fit_error (
  input  logic [21:20]       stage_clk,
  input  logic signed [22:0] ctl_sel_left_x,
  input  logic signed [22:0] ctl_sel_left_y,
  input  logic signed [22:0] ctl_sel_right_x,
  input  logic signed [22:0] ctl_sel_right_y,
  input  logic signed [22:0] chord_base_x,
  input  logic signed [22:0] chord_base_y,
  input  logic signed [19:0] offset_base_x,
  input  logic signed [19:0] offset_base_y,
  input  logic [127:0]       end_quads,
  input  logic [15:0]        tolerance,
  output logic               pass_both,
  output logic [191:0]       quads
);

  localparam logic [18:0] ERROR_LIMIT = 19'd262144;

  // Take the magnitude of A0 + 2C + A3 - 4 * offset midpoint, limited to 2^18.
  // Four times the tolerance is below 2^18, so a limited term fails as the whole one would. A negative
  // term is kept as its complement and a flag, which the compare adds back.
  function automatic logic [19:0] error_magnitude(input logic signed [22:0] chord_base, input logic signed [19:0] offset_base,
                                                  input logic subtract, input logic signed [22:0] control);
    logic signed [25:0] error;
    if (subtract) begin
      error = 26'(chord_base) - 26'(offset_base) + 26'(control) * 26'sd2;
    end else begin
      error = 26'(chord_base) + 26'(offset_base) + 26'(control) * 26'sd2;
    end
    if (error >= 26'sd262144 || error <= -26'sd262144) begin
      error_magnitude = {1'b0, ERROR_LIMIT};
    end else begin
      error_magnitude = {error[25], error[18:0] ^ {19{error[25]}}};
    end
  endfunction

  // Saturate the control points to output coordinates
  logic [63:0] control_quads_wire;

  fit_coordinate #(.WIDTH(23)) u_coordinate_0 (.value(ctl_sel_left_x), .coordinate(control_quads_wire[15:0]));
  fit_coordinate #(.WIDTH(23)) u_coordinate_1 (.value(ctl_sel_left_y), .coordinate(control_quads_wire[31:16]));
  fit_coordinate #(.WIDTH(23)) u_coordinate_2 (.value(ctl_sel_right_x), .coordinate(control_quads_wire[47:32]));
  fit_coordinate #(.WIDTH(23)) u_coordinate_3 (.value(ctl_sel_right_y), .coordinate(control_quads_wire[63:48]));

  // Form the limited error terms
  logic [19:0]  error_left_x;
  logic [19:0]  error_left_y;
  logic [19:0]  error_right_x;
  logic [19:0]  error_right_y;
  logic [63:0]  control_quads;
  logic [127:0] end_quads_20;

  always_ff @(posedge stage_clk[20]) begin
    error_left_x <= error_magnitude(chord_base_x, offset_base_x, 1'b0, ctl_sel_left_x);
    error_left_y <= error_magnitude(chord_base_y, offset_base_y, 1'b0, ctl_sel_left_y);
    error_right_x <= error_magnitude(chord_base_x, offset_base_x, 1'b1, ctl_sel_right_x);
    error_right_y <= error_magnitude(chord_base_y, offset_base_y, 1'b1, ctl_sel_right_y);
    control_quads <= control_quads_wire;
    end_quads_20 <= end_quads;
  end

  // Compare max + min/2 with 4 * tolerance.
  // max + min/2 is the larger of x + y/2 and y + x/2, so the test fails when either sum is over the limit.
  function automatic logic over_limit(input logic [19:0] major, input logic [19:0] minor, input logic [19:0] limit);
    logic [19:0] sum;
    sum = 20'(major[18:0]) + 20'(minor[18:1]) + 20'(major[19]) + 20'(minor[19] && minor[0]);
    over_limit = sum > limit;
  endfunction

  logic [19:0] limit;
  logic        left_fail;
  logic        right_fail;

  assign limit = {2'd0, tolerance, 2'd0};
  assign left_fail = over_limit(error_left_x, error_left_y, limit) || over_limit(error_left_y, error_left_x, limit);
  assign right_fail = over_limit(error_right_x, error_right_y, limit) || over_limit(error_right_y, error_right_x, limit);

  // Assemble both quads, left side first, each as start, control and end point
  always_ff @(posedge stage_clk[21]) begin
    pass_both <= !left_fail && !right_fail;
    quads <= {end_quads_20[127:96], control_quads[63:32], end_quads_20[95:64],
              end_quads_20[63:32], control_quads[31:0], end_quads_20[31:0]};
  end

endmodule
