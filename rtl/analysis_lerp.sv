// Interpolation lane

module analysis_lerp (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               issue,
  input  logic signed [19:0] first,
  input  logic signed [19:0] second,
  input  logic [15:0]        t,
  output logic signed [19:0] result
);

  logic signed [19:0] base;
  logic signed [20:0] difference;
  logic signed [36:0] sum;
  logic               operand_clk;

  // Capture the base and the difference
  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gclk       (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    base <= first;
    difference <= 21'(second) - 21'(first);
  end

  // Add the rounded product in the next cycle: base + ((difference * t + 2^15) >> 16).
  // The caller holds t steady through that cycle.
  assign sum = (37'(base) <<< 16) + difference * signed'({1'b0, t}) + 37'sd32768;
  assign result = sum[35:16];

endmodule
