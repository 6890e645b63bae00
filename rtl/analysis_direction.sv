// Scaled direction

module analysis_direction (
  input  logic [41:0] difference,
  output logic [31:0] direction
);

  logic signed [20:0] dx;
  logic signed [20:0] dy;
  logic [19:0]        magnitude_x;
  logic [19:0]        magnitude_y;
  logic [19:0]        either;
  logic [4:0]         length;
  logic [4:0]         shift;
  logic [33:0]        wide_x;
  logic [33:0]        wide_y;

  // Take magnitudes and signs of the difference {dy, dx}
  assign dx = difference[20:0];
  assign dy = difference[41:21];
  assign magnitude_x = dx[20] ? 20'(-dx) : dx[19:0];
  assign magnitude_y = dy[20] ? 20'(-dy) : dy[19:0];
  assign either = magnitude_x | magnitude_y;

  // Scale so that the larger magnitude has exactly 15 bits, truncating
  always_comb begin
    length = 5'd0;
    for (int i = 0; i < 20; i++) begin
      if (either[i])
        length = 5'(i + 1);
    end
  end

  // Shift {m, 14 zeros} right by length - 1, which scales up short lengths too
  assign shift = length == 5'd0 ? 5'd0 : length - 5'd1;
  assign wide_x = {magnitude_x, 14'd0} >> shift;
  assign wide_y = {magnitude_y, 14'd0} >> shift;

  assign direction = {dy[20], dx[20], wide_y[14:0], wide_x[14:0]};

endmodule
