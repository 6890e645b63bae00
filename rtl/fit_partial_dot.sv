// Split dot product, partial product stage

module fit_partial_dot #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int LOW_WIDTH = 8,
  parameter int LOW_OUT = 25,
  parameter int HIGH_OUT = 24,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                clk,
  input  logic [A_WIDTH-1:0]  a0,
  input  logic [B_WIDTH-1:0]  b0,
  input  logic [A_WIDTH-1:0]  a1,
  input  logic [B_WIDTH-1:0]  b1,
  output logic [LOW_OUT-1:0]  low,
  output logic [HIGH_OUT-1:0] high
);

  logic signed [A_WIDTH-1:0]           a0_signed;
  logic signed [A_WIDTH-1:0]           a1_signed;
  logic signed [LOW_WIDTH:0]           b0_low;
  logic signed [LOW_WIDTH:0]           b1_low;
  logic signed [B_WIDTH-LOW_WIDTH-1:0] b0_high;
  logic signed [B_WIDTH-LOW_WIDTH-1:0] b1_high;
  logic signed [LOW_OUT-1:0]           low_sum;
  logic signed [HIGH_OUT-1:0]          high_sum;

  // Split the second operands
  assign a0_signed = a0;
  assign a1_signed = a1;
  assign b0_low = {1'b0, b0[LOW_WIDTH-1:0]};
  assign b1_low = {1'b0, b1[LOW_WIDTH-1:0]};
  assign b0_high = b0[B_WIDTH-1:LOW_WIDTH];
  assign b1_high = b1[B_WIDTH-1:LOW_WIDTH];

  // Sum the partial products of equal weight
  generate
    if (SUBTRACT) begin : gen_difference
      assign low_sum = a0_signed * b0_low - a1_signed * b1_low;
      assign high_sum = a0_signed * b0_high - a1_signed * b1_high;
    end else begin : gen_sum
      assign low_sum = a0_signed * b0_low + a1_signed * b1_low;
      assign high_sum = a0_signed * b0_high + a1_signed * b1_high;
    end
  endgenerate

  always_ff @(posedge clk) begin
    low <= low_sum;
    high <= high_sum;
  end

endmodule
