// Midpoint direction

module fit_direction (
  input  logic [11:10] stage_clk,
  input  logic [159:0] curve,
  output logic [14:0]  magnitude_x,
  output logic [14:0]  magnitude_y,
  output logic         negative_x,
  output logic         negative_y,
  output logic         use_start_normal,
  output logic [41:0]  chord
);

  logic signed [19:0] p0x;
  logic signed [19:0] p0y;
  logic signed [19:0] p1x;
  logic signed [19:0] p1y;
  logic signed [19:0] p2x;
  logic signed [19:0] p2y;
  logic signed [19:0] p3x;
  logic signed [19:0] p3y;
  logic signed [20:0] chord_x;
  logic signed [20:0] chord_y;
  logic signed [21:0] sum_x;
  logic signed [21:0] sum_y;
  logic               sum_zero;
  logic               chord_zero;
  logic signed [21:0] direction_x;
  logic signed [21:0] direction_y;
  logic               direction_none;
  logic [20:0]        absolute_x;
  logic [20:0]        absolute_y;
  logic [20:0]        combined;
  logic [4:0]         shift;
  logic [34:0]        scaled_x;
  logic [34:0]        scaled_y;

  assign p0x = curve[19:0];
  assign p0y = curve[39:20];
  assign p1x = curve[59:40];
  assign p1y = curve[79:60];
  assign p2x = curve[99:80];
  assign p2y = curve[119:100];
  assign p3x = curve[139:120];
  assign p3y = curve[159:140];

  // Take P3+P2-P1-P0, else the chord, else no direction, and pass the chord on to the sine stages
  assign chord_x = p3x - p0x;
  assign chord_y = p3y - p0y;
  assign sum_x = chord_x + (p2x - p1x);
  assign sum_y = chord_y + (p2y - p1y);
  assign sum_zero = (sum_x == 22'sd0) && (sum_y == 22'sd0);
  assign chord_zero = (chord_x == 21'sd0) && (chord_y == 21'sd0);

  always_ff @(posedge stage_clk[10]) begin
    direction_x <= sum_zero ? 22'(chord_x) : sum_x;
    direction_y <= sum_zero ? 22'(chord_y) : sum_y;
    direction_none <= sum_zero && chord_zero;
    chord <= {chord_y, chord_x};
  end

  // Scale the larger magnitude to exactly 15 bits
  assign absolute_x = 21'(direction_x[21] ? -direction_x : direction_x);
  assign absolute_y = 21'(direction_y[21] ? -direction_y : direction_y);
  assign combined = absolute_x | absolute_y;

  // Find the bit length less one
  always_comb begin
    shift = 5'd0;
    for (int i = 1; i < 21; i++) begin
      if (combined[i]) begin
        shift = 5'(i);
      end
    end
  end

  // Shift right by (length - 15) or left by (15 - length), truncating the magnitude
  assign scaled_x = {absolute_x, 14'd0} >> shift;
  assign scaled_y = {absolute_y, 14'd0} >> shift;

  always_ff @(posedge stage_clk[11]) begin
    magnitude_x <= scaled_x[14:0];
    magnitude_y <= scaled_y[14:0];
    negative_x <= direction_x[21];
    negative_y <= direction_y[21];
    use_start_normal <= direction_none;
  end

endmodule
