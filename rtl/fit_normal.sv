// Unit normal at the midpoint

module fit_normal (
  input  logic [11:3]  stage_clk,
  input  logic [14:0]  magnitude_x,
  input  logic [14:0]  magnitude_y,
  input  logic         negative_x,
  input  logic         negative_y,
  input  logic         use_start_normal,
  input  logic [31:0]  start_normal,
  output logic [31:0]  normal
);

  logic [22:0] square_x_low;
  logic [21:0] square_x_high;
  logic [22:0] square_y_low;
  logic [21:0] square_y_high;
  logic [30:0] length_square;
  logic [7:0]  table_index;
  logic [16:0] seed;
  logic [21:0] seed_square;
  logic [30:0] stage5_length_square;
  logic [16:0] stage5_seed;
  logic [21:0] stage5_seed_square;
  logic [41:0] product_low;
  logic [32:0] product_high;
  logic [16:0] stage6_seed;
  logic [43:0] product;
  logic [16:0] stage7_seed;
  logic [9:0]  correction;
  logic [18:0] step_low;
  logic [17:0] step_high;
  logic [16:0] stage8_seed;
  logic [34:0] step_sum;
  logic [16:0] refined;
  logic [23:0] scale_x_low;
  logic [22:0] scale_x_high;
  logic [23:0] scale_y_low;
  logic [22:0] scale_y_high;
  logic [31:0] scaled_x;
  logic [31:0] scaled_y;
  logic [15:0] rounded_x;
  logic [15:0] rounded_y;
  logic [15:0] normal_x;
  logic [15:0] normal_y;

  // Carry the scaled direction
  logic [32:0] carried [3:10];

  fit_register #(.WIDTH(33)) u_carry_3 (
    .clk(stage_clk[3]),
    .d({use_start_normal, negative_y, negative_x, magnitude_y, magnitude_x}),
    .q(carried[3])
  );

  generate
    for (genvar s = 4; s <= 10; s++) begin : gen_carry
      fit_register #(.WIDTH(33)) u_carry (.clk(stage_clk[s]), .d(carried[s-1]), .q(carried[s]));
    end
  endgenerate

  // Form the partial products of both squares
  fit_partial_product #(
    .A_WIDTH(15), .A_SIGNED(1'b0), .B_WIDTH(15), .B_SIGNED(1'b0),
    .LOW_WIDTH(8), .LOW_OUT(23), .HIGH_OUT(22)
  ) u_square_x (
    .clk(stage_clk[3]), .a(magnitude_x), .b(magnitude_x),
    .low(square_x_low), .high(square_x_high)
  );

  fit_partial_product #(
    .A_WIDTH(15), .A_SIGNED(1'b0), .B_WIDTH(15), .B_SIGNED(1'b0),
    .LOW_WIDTH(8), .LOW_OUT(23), .HIGH_OUT(22)
  ) u_square_y (
    .clk(stage_clk[3]), .a(magnitude_y), .b(magnitude_y),
    .low(square_y_low), .high(square_y_high)
  );

  // Sum the squared length, within 2^28 to 2^31
  always_ff @(posedge stage_clk[4]) begin
    length_square <= 31'(square_x_low) + 31'(square_y_low) + {square_x_high, 8'd0} + {square_y_high, 8'd0};
  end

  // Look up the seed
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

  always_ff @(posedge stage_clk[5]) begin
    stage5_length_square <= length_square;
    stage5_seed <= seed;
    stage5_seed_square <= seed_square;
  end

  // Multiply by the seed squared, modulo 2^44
  fit_partial_product #(
    .A_WIDTH(31), .A_SIGNED(1'b0), .B_WIDTH(22), .B_SIGNED(1'b0),
    .LOW_WIDTH(11), .LOW_OUT(42), .HIGH_OUT(33)
  ) u_newton_product (
    .clk(stage_clk[6]), .a(stage5_length_square), .b(stage5_seed_square),
    .low(product_low), .high(product_high)
  );

  always_ff @(posedge stage_clk[6]) begin
    stage6_seed <= stage5_seed;
  end

  // Keep y = product >> 34 as the difference 2^16 - y.
  // The model's y lies within 2^16 - 510 and 2^16 + 508 for every length, so its low 10 bits
  // give the difference, and the product is needed only modulo 2^44.
  assign product = 44'(product_low) + {product_high[32:0], 11'd0};

  always_ff @(posedge stage_clk[7]) begin
    correction <= -product[43:34];
    stage7_seed <= stage6_seed;
  end

  // Form the partial products of r0 * (2^16 - y)
  fit_partial_product #(
    .A_WIDTH(10), .A_SIGNED(1'b1), .B_WIDTH(17), .B_SIGNED(1'b0),
    .LOW_WIDTH(9), .LOW_OUT(19), .HIGH_OUT(18)
  ) u_newton_step (
    .clk(stage_clk[8]), .a(correction), .b(stage7_seed),
    .low(step_low), .high(step_high)
  );

  always_ff @(posedge stage_clk[8]) begin
    stage8_seed <= stage7_seed;
  end

  // Refine to r1 = r0 + (r0 * (2^16 - y)) >> 17
  assign step_sum = {1'b0, stage8_seed, 17'd0} + 35'(signed'(step_low)) + {{8{step_high[17]}}, step_high, 9'd0};

  always_ff @(posedge stage_clk[9]) begin
    refined <= step_sum[33:17];
  end

  // Multiply the direction by r1
  fit_partial_product #(
    .A_WIDTH(15), .A_SIGNED(1'b0), .B_WIDTH(17), .B_SIGNED(1'b0),
    .LOW_WIDTH(9), .LOW_OUT(24), .HIGH_OUT(23)
  ) u_scale_x (
    .clk(stage_clk[10]), .a(carried[9][14:0]), .b(refined),
    .low(scale_x_low), .high(scale_x_high)
  );

  fit_partial_product #(
    .A_WIDTH(15), .A_SIGNED(1'b0), .B_WIDTH(17), .B_SIGNED(1'b0),
    .LOW_WIDTH(9), .LOW_OUT(24), .HIGH_OUT(23)
  ) u_scale_y (
    .clk(stage_clk[10]), .a(carried[9][29:15]), .b(refined),
    .low(scale_y_low), .high(scale_y_high)
  );

  // Round to 14 fraction bits and turn left
  assign scaled_x = 32'(scale_x_low) + {scale_x_high, 9'd0} + 32'd65536;
  assign scaled_y = 32'(scale_y_low) + {scale_y_high, 9'd0} + 32'd65536;
  assign rounded_x = {1'b0, scaled_x[31:17]};
  assign rounded_y = {1'b0, scaled_y[31:17]};
  assign normal_x = carried[10][31] ? rounded_y : -rounded_y;
  assign normal_y = carried[10][30] ? -rounded_x : rounded_x;

  always_ff @(posedge stage_clk[11]) begin
    normal <= carried[10][32] ? start_normal : {normal_y, normal_x};
  end

endmodule
