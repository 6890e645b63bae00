// Sine, cosine and the control-point terms

module fit_sine (
  input  logic [12:6]  stage_clk,
  input  logic [31:0]  start_normal,
  input  logic [31:0]  end_normal,
  input  logic [159:0] curve,
  input  logic [31:0]  end_normal_late,
  input  logic [15:0]  half_width,
  output logic [19:0]  reciprocal,
  output logic [18:0]  offset_term,
  output logic [21:0]  chord_term,
  output logic         sine_negative,
  output logic         straight
);

  logic [24:0] sine_low;
  logic [24:0] sine_high;
  logic [24:0] cosine_low;
  logic [24:0] cosine_high;
  logic [32:0] sine_sum;
  logic [32:0] cosine_sum;
  logic [15:0] sine;
  logic [15:0] cosine;
  logic [15:0] sine_negated;
  logic [14:0] sine_magnitude;
  logic [5:0]  table_index;
  logic [2:0]  table_shift;
  logic [19:0] table_seed;
  logic [14:0] stage8_magnitude;
  logic [19:0] stage8_seed;
  logic [16:0] stage8_versine;
  logic [23:0] check_low;
  logic [13:0] check_high;
  logic [19:0] stage9_seed;
  logic [16:0] stage9_versine;
  logic [23:0] check_product;
  logic [9:0]  correction;
  logic [19:0] stage10_seed;
  logic [16:0] stage10_versine;
  logic [20:0] chord_x;
  logic [20:0] chord_y;
  logic [19:0] step_low;
  logic [19:0] step_high;
  logic [19:0] stage11_seed;
  logic [25:0] versine_low;
  logic [23:0] versine_high;
  logic [29:0] chord_low;
  logic [29:0] chord_high;
  logic [36:0] step_sum;
  logic [32:0] versine_sum;
  logic [36:0] chord_sum;
  logic [1:0]  flags [8:11];

  // Form the partial products of N0 x N3 and N0 . N3
  fit_partial_dot #(
    .A_WIDTH(16), .B_WIDTH(16), .LOW_WIDTH(8), .LOW_OUT(25), .HIGH_OUT(25), .SUBTRACT(1'b1)
  ) u_sine (
    .clk(stage_clk[6]),
    .a0(start_normal[15:0]), .b0(end_normal[31:16]),
    .a1(start_normal[31:16]), .b1(end_normal[15:0]),
    .low(sine_low), .high(sine_high)
  );

  fit_partial_dot #(
    .A_WIDTH(16), .B_WIDTH(16), .LOW_WIDTH(8), .LOW_OUT(25), .HIGH_OUT(25), .SUBTRACT(1'b0)
  ) u_cosine (
    .clk(stage_clk[6]),
    .a0(start_normal[15:0]), .b0(end_normal[15:0]),
    .a1(start_normal[31:16]), .b1(end_normal[31:16]),
    .low(cosine_low), .high(cosine_high)
  );

  // Round both to 14 fraction bits
  assign sine_sum = 33'(signed'(sine_low)) + {sine_high, 8'd0} + 33'd8192;
  assign cosine_sum = 33'(signed'(cosine_low)) + {cosine_high, 8'd0} + 33'd8192;

  always_ff @(posedge stage_clk[7]) begin
    sine <= sine_sum[29:14];
    cosine <= cosine_sum[29:14];
  end

  // Look up the reciprocal seed of |sine|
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

  always_ff @(posedge stage_clk[8]) begin
    stage8_magnitude <= sine_magnitude;
    stage8_seed <= table_seed >> table_shift;
    stage8_versine <= 17'sd16384 - 17'(signed'(cosine));
  end

  // Multiply |sine| by the seed, modulo 2^24
  fit_partial_product #(
    .A_WIDTH(15), .A_SIGNED(1'b0), .B_WIDTH(20), .B_SIGNED(1'b0),
    .LOW_WIDTH(10), .LOW_OUT(24), .HIGH_OUT(14)
  ) u_check (
    .clk(stage_clk[9]), .a(stage8_magnitude), .b(stage8_seed),
    .low(check_low), .high(check_high)
  );

  always_ff @(posedge stage_clk[9]) begin
    stage9_seed <= stage8_seed;
    stage9_versine <= stage8_versine;
  end

  // Keep t = product >> 14 as the difference 2^16 - t.
  // The model's t lies within 2^16 - 508 and 2^16 + 500 for every sine of 1/16 or more, so its
  // low 10 bits give the difference.
  assign check_product = check_low + {check_high, 10'd0};

  always_ff @(posedge stage_clk[10]) begin
    correction <= -check_product[23:14];
    stage10_seed <= stage9_seed;
    stage10_versine <= stage9_versine;
    chord_x <= 21'(signed'(curve[139:120])) - 21'(signed'(curve[19:0]));
    chord_y <= 21'(signed'(curve[159:140])) - 21'(signed'(curve[39:20]));
  end

  // Form the Newton step, h * (1 - cos) and chord . N3
  fit_partial_product #(
    .A_WIDTH(10), .A_SIGNED(1'b1), .B_WIDTH(20), .B_SIGNED(1'b0),
    .LOW_WIDTH(10), .LOW_OUT(20), .HIGH_OUT(20)
  ) u_step (
    .clk(stage_clk[11]), .a(correction), .b(stage10_seed),
    .low(step_low), .high(step_high)
  );

  fit_partial_product #(
    .A_WIDTH(16), .A_SIGNED(1'b0), .B_WIDTH(17), .B_SIGNED(1'b1),
    .LOW_WIDTH(9), .LOW_OUT(26), .HIGH_OUT(24)
  ) u_versine (
    .clk(stage_clk[11]), .a(half_width), .b(stage10_versine),
    .low(versine_low), .high(versine_high)
  );

  fit_partial_dot #(
    .A_WIDTH(21), .B_WIDTH(16), .LOW_WIDTH(8), .LOW_OUT(30), .HIGH_OUT(30), .SUBTRACT(1'b0)
  ) u_chord (
    .clk(stage_clk[11]),
    .a0(chord_x), .b0(end_normal_late[15:0]),
    .a1(chord_y), .b1(end_normal_late[31:16]),
    .low(chord_low), .high(chord_high)
  );

  always_ff @(posedge stage_clk[11]) begin
    stage11_seed <= stage10_seed;
  end

  // Sum the three
  assign step_sum = {1'b0, stage11_seed, 16'd0} + 37'(signed'(step_low)) + {{7{step_high[19]}}, step_high, 10'd0};
  assign versine_sum = 33'(signed'(versine_low)) + {versine_high, 9'd0} + 33'd8192;
  assign chord_sum = 37'(signed'(chord_low)) + {chord_high[28:0], 8'd0} + 37'd8192;

  always_ff @(posedge stage_clk[12]) begin
    reciprocal <= step_sum[35:16];
    offset_term <= versine_sum[32:14];
    chord_term <= chord_sum[35:14];
    sine_negative <= flags[11][0];
    straight <= flags[11][1];
  end

  // Carry the straight flag and the sign of the sine
  fit_register #(.WIDTH(2)) u_flags_8 (
    .clk(stage_clk[8]),
    .d({sine_magnitude[14:10] == 5'd0, sine[15]}),
    .q(flags[8])
  );

  generate
    for (genvar s = 9; s <= 11; s++) begin : gen_flags
      fit_register #(.WIDTH(2)) u_flags (.clk(stage_clk[s]), .d(flags[s-1]), .q(flags[s]));
    end
  endgenerate

endmodule
