// Sine, reciprocal sine and the numerators of a

module fit_sine (
  input  logic [16:11] stage_clk,
  input  logic [41:0]  chord,
  input  logic [31:0]  end_normal_early,
  input  logic [31:0]  start_normal,
  input  logic [31:0]  end_normal,
  input  logic [15:0]  half_width,
  output logic [19:0]  reciprocal,
  output logic [21:0]  numerator_left,
  output logic [21:0]  numerator_right,
  output logic         straight
);

  // Form g = rnd(chord . N3, 14) early and carry it, which is narrower than carrying the chord
  logic signed [20:0] chord_x;
  logic signed [20:0] chord_y;
  logic signed [15:0] early_x;
  logic signed [15:0] early_y;
  logic signed [37:0] chord_sum;
  logic signed [21:0] chord_term_11;
  logic signed [21:0] chord_term_12;
  logic signed [21:0] chord_term_13;
  logic signed [21:0] chord_term_14;
  logic signed [21:0] chord_term_15;

  assign chord_x = chord[20:0];
  assign chord_y = chord[41:21];
  assign early_x = end_normal_early[15:0];
  assign early_y = end_normal_early[31:16];
  assign chord_sum = chord_x * early_x + chord_y * early_y + 38'sd8192;

  always_ff @(posedge stage_clk[11]) begin
    chord_term_11 <= chord_sum[35:14];
  end

  // Multiply conj(N0) by N3 in three products instead of four.
  // N0 . N3 is the shared product plus the cosine product, and N0 x N3 the shared product plus the
  // sine product, both exactly.
  logic signed [15:0] start_x;
  logic signed [15:0] start_y;
  logic signed [15:0] end_x;
  logic signed [15:0] end_y;
  logic signed [16:0] start_difference;
  logic signed [16:0] end_difference;
  logic signed [16:0] end_sum;
  logic signed [32:0] shared_product;
  logic signed [32:0] sine_product;
  logic signed [32:0] cosine_product;

  assign start_x = start_normal[15:0];
  assign start_y = start_normal[31:16];
  assign end_x = end_normal[15:0];
  assign end_y = end_normal[31:16];
  assign start_difference = 17'(start_x) - 17'(start_y);
  assign end_difference = 17'(end_y) - 17'(end_x);
  assign end_sum = 17'(end_x) + 17'(end_y);

  always_ff @(posedge stage_clk[12]) begin
    shared_product <= end_x * start_difference;
    sine_product <= start_x * end_difference;
    cosine_product <= start_y * end_sum;
    chord_term_12 <= chord_term_11;
  end

  // Round the sine to 14 fraction bits, and find 1 - cos from the cosine's sum directly.
  // 2^14 - rnd(z, 14) equals (2^28 + 2^13 - 1 - z) >> 14, so the cosine is never formed.
  logic signed [33:0] sine_sum;
  logic signed [33:0] versine_sum;
  logic signed [15:0] sine;
  logic signed [16:0] versine;

  assign sine_sum = 34'(shared_product) + 34'(sine_product) + 34'sd8192;
  assign versine_sum = 34'sd268443647 - 34'(shared_product) - 34'(cosine_product);

  always_ff @(posedge stage_clk[13]) begin
    sine <= sine_sum[29:14];
    versine <= versine_sum[30:14];
    chord_term_13 <= chord_term_12;
  end

  // Look up the reciprocal seed of |sine|
  logic [15:0] sine_negated;
  logic [14:0] sine_magnitude;
  logic [5:0]  table_index;
  logic [2:0]  table_shift;
  logic [19:0] table_seed;

  assign sine_negated = -sine;
  assign sine_magnitude = sine[15] ? sine_negated[14:0] : sine[14:0];

  always_comb begin
    if (sine_magnitude[14]) begin
      table_index = sine_magnitude[13:8];
      table_shift = 3'd4;
    end else if (sine_magnitude[13]) begin
      table_index = sine_magnitude[12:7];
      table_shift = 3'd3;
    end else if (sine_magnitude[12]) begin
      table_index = sine_magnitude[11:6];
      table_shift = 3'd2;
    end else if (sine_magnitude[11]) begin
      table_index = sine_magnitude[10:5];
      table_shift = 3'd1;
    end else begin
      table_index = sine_magnitude[9:4];
      table_shift = 3'd0;
    end
  end

  fit_recip_table u_seed_table (
    .index(table_index),
    .seed(table_seed)
  );

  logic [14:0]        magnitude_14;
  logic [19:0]        seed_14;
  logic signed [16:0] versine_14;
  logic               negative_14;
  logic               straight_14;

  always_ff @(posedge stage_clk[14]) begin
    magnitude_14 <= sine_magnitude;
    seed_14 <= table_seed >> table_shift;
    negative_14 <= sine[15];
    straight_14 <= sine_magnitude[14:10] == 5'd0;
    versine_14 <= versine;
    chord_term_14 <= chord_term_13;
  end

  // Form k = rnd(h (1 - cos), 14), with h from the context record of stage 14
  logic signed [16:0] half_width_signed;
  logic signed [34:0] offset_sum;

  assign half_width_signed = {1'b0, half_width};
  assign offset_sum = half_width_signed * versine_14 + 35'sd8192;

  // Keep t = (|sine| * seed) >> 14 as its difference from 2^16.
  // The model's t lies within 2^16 - 508 and 2^16 + 500 for every sine of 1/16 or more, so its
  // low 10 bits give the difference, and the product is needed only modulo 2^24.
  logic [23:0]        check_product;
  logic signed [9:0]  check_term;
  logic [19:0]        seed_15;
  logic signed [18:0] offset_term_15;
  logic               negative_15;
  logic               straight_15;

  assign check_product = magnitude_14 * seed_14;

  always_ff @(posedge stage_clk[15]) begin
    check_term <= check_product[23:14];
    seed_15 <= seed_14;
    offset_term_15 <= offset_sum[32:14];
    chord_term_15 <= chord_term_14;
    negative_15 <= negative_14;
    straight_15 <= straight_14;
  end

  // Refine to r = (r0 * (2^16 - (t - 2^16))) >> 16
  logic signed [20:0] seed_signed;
  logic signed [37:0] step_sum;

  assign seed_signed = {1'b0, seed_15};
  assign step_sum = (38'(seed_signed) <<< 16) - seed_signed * check_term;

  // Form num = -(g +- k) sign(sin) for each side.
  // |g| + |k| stays below 1.6 * 2^20 for unit normals, so num fits 22 bits.
  logic signed [21:0] distance_left;
  logic signed [21:0] distance_right;

  assign distance_left = chord_term_15 + 22'(offset_term_15);
  assign distance_right = chord_term_15 - 22'(offset_term_15);

  always_ff @(posedge stage_clk[16]) begin
    reciprocal <= step_sum[35:16];
    numerator_left <= negative_15 ? distance_left : -distance_left;
    numerator_right <= negative_15 ? distance_right : -distance_right;
    straight <= straight_15;
  end

endmodule
