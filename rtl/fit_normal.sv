// Unit normal at the midpoint

module fit_normal (
  input  logic [16:12] stage_clk,
  input  logic [14:0]  magnitude_x,
  input  logic [14:0]  magnitude_y,
  input  logic         negative_x,
  input  logic         negative_y,
  input  logic         use_start_normal,
  input  logic [31:0]  start_normal,
  output logic [31:0]  normal
);

  // Carry the scaled direction
  logic [32:0] carried [12:14];

  fit_register #(.WIDTH(33)) u_carry_12 (
    .clk(stage_clk[12]),
    .d({use_start_normal, negative_y, negative_x, magnitude_y, magnitude_x}),
    .q(carried[12])
  );

  generate
    for (genvar s = 13; s <= 14; s++) begin : gen_carry
      fit_register #(.WIDTH(33)) u_carry (.clk(stage_clk[s]), .d(carried[s-1]), .q(carried[s]));
    end
  endgenerate

  // Sum the squares, within 2^28 to 2^31
  logic [30:0] square_sum;
  logic [30:0] length_square;

  assign square_sum = magnitude_x * magnitude_x + magnitude_y * magnitude_y;

  always_ff @(posedge stage_clk[12]) begin
    length_square <= square_sum;
  end

  // Look up the seed and its square
  logic [7:0]  table_index;
  logic [16:0] seed;
  logic [21:0] seed_square;
  logic [30:0] length_square_13;
  logic [16:0] seed_13;
  logic [21:0] seed_square_13;

  always_comb begin
    if (length_square[30]) begin
      table_index = {2'd2, length_square[29:24]};
    end else if (length_square[29]) begin
      table_index = {2'd1, length_square[28:23]};
    end else begin
      table_index = {2'd0, length_square[27:22]};
    end
  end

  fit_rsqrt_table u_seed_table (
    .index(table_index),
    .seed(seed),
    .seed_square(seed_square)
  );

  always_ff @(posedge stage_clk[13]) begin
    length_square_13 <= length_square;
    seed_13 <= seed;
    seed_square_13 <= seed_square;
  end

  // Keep y = (x * seed square) >> 34 as its difference from 2^16.
  // The model's y lies within 2^16 - 510 and 2^16 + 508 for every length, so the low 10 bits of y
  // give the difference, and the product is needed only modulo 2^44.
  logic [43:0]        newton_product;
  logic signed [9:0]  newton_term;
  logic [16:0]        seed_14;

  assign newton_product = length_square_13 * seed_square_13;

  always_ff @(posedge stage_clk[14]) begin
    newton_term <= newton_product[43:34];
    seed_14 <= seed_13;
  end

  // Refine to r1 = (r0 * (2^17 - (y - 2^16))) >> 17
  logic signed [17:0] seed_signed;
  logic signed [35:0] refined_sum;
  logic [16:0]        refined;
  logic signed [15:0] turned_x;
  logic signed [15:0] turned_y;
  logic               use_start_15;

  assign seed_signed = {1'b0, seed_14};
  assign refined_sum = (36'(seed_signed) <<< 17) - seed_signed * newton_term;

  // Register r1 and the direction turned left, since the normal is (-v.y, v.x) times r1
  always_ff @(posedge stage_clk[15]) begin
    refined <= refined_sum[33:17];
    turned_x <= carried[14][31] ? 16'(carried[14][29:15]) : -16'(carried[14][29:15]);
    turned_y <= carried[14][30] ? -16'(carried[14][14:0]) : 16'(carried[14][14:0]);
    use_start_15 <= carried[14][32];
  end

  // Round each product to 14 fraction bits, half away from zero.
  // A negative product takes 2^16 - 1 as its rounding constant, which rounds its magnitude the same way.
  logic signed [17:0] refined_signed;
  logic signed [34:0] round_x;
  logic signed [34:0] round_y;
  logic signed [34:0] scaled_x;
  logic signed [34:0] scaled_y;

  assign refined_signed = {1'b0, refined};
  assign round_x = turned_x[15] ? 35'sd65535 : 35'sd65536;
  assign round_y = turned_y[15] ? 35'sd65535 : 35'sd65536;
  assign scaled_x = turned_x * refined_signed + round_x;
  assign scaled_y = turned_y * refined_signed + round_y;

  always_ff @(posedge stage_clk[16]) begin
    normal <= use_start_15 ? start_normal : {scaled_y[32:17], scaled_x[32:17]};
  end

endmodule
