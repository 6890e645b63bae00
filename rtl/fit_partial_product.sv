// Split multiplier, partial product stage

module fit_partial_product #(
  parameter int A_WIDTH = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1,
  parameter int LOW_WIDTH = 8,
  parameter int LOW_OUT = 24,
  parameter int HIGH_OUT = 24
) (
  input  logic                clk,
  input  logic [A_WIDTH-1:0]  a,
  input  logic [B_WIDTH-1:0]  b,
  output logic [LOW_OUT-1:0]  low,
  output logic [HIGH_OUT-1:0] high
);

  logic signed [A_WIDTH:0]           a_extended;
  logic signed [LOW_WIDTH:0]         b_low;
  logic signed [B_WIDTH-LOW_WIDTH:0] b_high;
  logic signed [LOW_OUT-1:0]         low_product;
  logic signed [HIGH_OUT-1:0]        high_product;

  // Extend both operands to signed
  assign a_extended = {A_SIGNED & a[A_WIDTH-1], a};
  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOW_WIDTH]};

  // Form the two partial products
  assign low_product = a_extended * b_low;
  assign high_product = a_extended * b_high;

  always_ff @(posedge clk) begin
    low <= low_product;
    high <= high_product;
  end

endmodule
