// End directions of a piece

module analysis_direction (
  input  logic [39:0] point0,
  input  logic [39:0] point1,
  input  logic [39:0] point2,
  input  logic [39:0] point3,
  output logic [41:0] start_direction,
  output logic [41:0] end_direction
);

  logic [41:0] d10;
  logic [41:0] d20;
  logic [41:0] d30;
  logic [41:0] d32;
  logic [41:0] d31;

  // Difference of two points, {y, x}
  function automatic logic [41:0] minus(input logic [39:0] to, input logic [39:0] from);
    logic signed [20:0] dx;
    logic signed [20:0] dy;
    dx = 21'(signed'(to[19:0])) - 21'(signed'(from[19:0]));
    dy = 21'(signed'(to[39:20])) - 21'(signed'(from[39:20]));
    minus = {dy, dx};
  endfunction

  // Both components below 1/16 px give no direction
  function automatic logic too_short(input logic [41:0] d);
    logic signed [20:0] dx;
    logic signed [20:0] dy;
    dx = d[20:0];
    dy = d[41:21];
    too_short = (dx > -21'sd16) & (dx < 21'sd16) & (dy > -21'sd16) & (dy < 21'sd16);
  endfunction

  assign d10 = minus(point1, point0);
  assign d20 = minus(point2, point0);
  assign d30 = minus(point3, point0);
  assign d32 = minus(point3, point2);
  assign d31 = minus(point3, point1);

  // Fall back to the next control point when a difference is too short
  assign start_direction = ~too_short(d10) ? d10 : ~too_short(d20) ? d20 : d30;
  assign end_direction = ~too_short(d32) ? d32 : ~too_short(d31) ? d31 : d30;

endmodule
