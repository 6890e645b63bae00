// Output coordinate

module fit_coordinate #(
  parameter int WIDTH = 23
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [15:0]             coordinate
);

  localparam logic signed [WIDTH-5:0] HIGHEST = 32767;
  localparam logic signed [WIDTH-5:0] LOWEST = -32768;

  // Drop 4 fraction bits of a value that already carries half an output LSB, and saturate
  logic signed [WIDTH-5:0] rounded;

  assign rounded = value[WIDTH-1:4];

  always_comb begin
    if (rounded > HIGHEST) begin
      coordinate = 16'h7fff;
    end else if (rounded < LOWEST) begin
      coordinate = 16'h8000;
    end else begin
      coordinate = rounded[15:0];
    end
  end

endmodule
