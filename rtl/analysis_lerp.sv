// Interpolation lane

module analysis_lerp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic signed [19:0] base,
  input  logic signed [21:0] difference,
  input  logic [15:0]        t,
  output logic signed [19:0] result
);

  logic signed [19:0] base_q;
  logic signed [21:0] difference_q;
  logic [15:0]        t_q;
  logic               issued;
  logic signed [39:0] sum;
  logic               operand_clk;
  logic               result_clk;

  // Capture the operands
  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gclk       (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    base_q <= base;
    difference_q <= difference;
    t_q <= t;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issued <= 1'b0;
    else
      issued <= issue;
  end

  // Add the rounded product to the base: base + ((difference * t + 2^15) >> 16)
  assign sum = (40'(base_q) <<< 16) + difference_q * signed'({1'b0, t_q}) + 40'sd32768;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (issued),
    .test_enable(scan_en),
    .gclk       (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= sum[35:16];
  end

endmodule
