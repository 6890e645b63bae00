// Registered multiplier

module analysis_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter bit SIGNED = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       load_a,
  input  logic                       load_b,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH-1:0]         a_held,
  output logic [B_WIDTH-1:0]         b_held,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  logic [A_WIDTH-1:0]         a_q;
  logic [B_WIDTH-1:0]         b_q;
  logic                       issued;
  logic [A_WIDTH+B_WIDTH-1:0] product_d;
  logic                       a_clk;
  logic                       b_clk;
  logic                       product_clk;

  // Capture each operand on its own enable, so that one can be held
  clock_gate u_a_gate (
    .clk        (clk),
    .enable     (load_a),
    .test_enable(scan_en),
    .gclk       (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_q <= a;
  end

  clock_gate u_b_gate (
    .clk        (clk),
    .enable     (load_b),
    .test_enable(scan_en),
    .gclk       (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_q <= b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issued <= 1'b0;
    else
      issued <= load_a | load_b;
  end

  assign a_held = a_q;
  assign b_held = b_q;

  // Multiply in the next cycle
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
