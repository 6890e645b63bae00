// Registered multiplier

module analysis_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter bit SIGNED = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       issue,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  logic [A_WIDTH-1:0]         a_q;
  logic [B_WIDTH-1:0]         b_q;
  logic                       issued;
  logic [A_WIDTH+B_WIDTH-1:0] product_d;
  logic                       operand_clk;
  logic                       product_clk;

  // Capture the operands
  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gclk       (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_q <= a;
    b_q <= b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issued <= 1'b0;
    else
      issued <= issue;
  end

  // Multiply in the next cycle, and hold the product until the next one
  if (SIGNED) begin : g_signed
    assign product_d = signed'(a_q) * signed'(b_q);
  end else begin : g_unsigned
    assign product_d = a_q * b_q;
  end

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (issued),
    .test_enable(scan_en),
    .gclk       (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_d;
  end

endmodule
