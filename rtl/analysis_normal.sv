// End normals

module analysis_normal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [41:0] start_direction,
  input  logic [41:0] end_direction,
  output logic        room,

  output logic        normal_valid,
  output logic        normal_end,
  output logic [31:0] normal,
  output logic        busy
);

  // A direction enters only on even cycles and takes 18 steps. Each multiplier
  // serves two steps of opposite parity, so two directions never want it in the
  // same cycle. Each register is read within two steps of its write, so a value
  // that lives longer is copied along.
  localparam int STEPS = 18;

  logic [1:0]         pairs;
  logic               write_ptr;
  logic               read_ptr;
  logic               half;
  logic [83:0]        pair_0;
  logic [83:0]        pair_1;
  logic [83:0]        head;
  logic [41:0]        direction;
  logic               enter;
  logic               phase;
  logic [STEPS-1:1]   step;

  logic [19:0]        magnitude_x_d;
  logic [19:0]        magnitude_y_d;
  logic [19:0]        magnitude_x;
  logic [19:0]        magnitude_y;
  logic               sign_x;
  logic               sign_y;
  logic               end_1;
  logic [19:0]        big;
  logic [4:0]         length;
  logic [14:0]        vx_d;
  logic [14:0]        vy_d;

  // Direction state: {end, zero, sign y, sign x, vy, vx}
  logic [33:0]        carry_2;
  logic [33:0]        carry_3;
  logic [33:0]        carry_5;
  logic [33:0]        carry_7;
  logic [33:0]        carry_9;
  logic [33:0]        carry_11;
  logic [33:0]        carry_13;
  logic [33:0]        carry_15;

  logic               issue_square;
  logic [14:0]        square_in;
  logic [29:0]        square;
  logic [29:0]        square_x;
  logic [30:0]        x_5;
  logic [30:0]        x_7;
  logic [30:0]        x_9;
  logic               e31;
  logic               e30;
  logic [5:0]         m;
  logic [16:0]        seed;
  logic [16:0]        r0_6;
  logic [16:0]        r0_8;
  logic [16:0]        r0_10;

  logic               issue_root;
  logic [16:0]        root_a;
  logic [17:0]        root_b;
  logic [34:0]        root_product;
  logic [21:0]        a_9;
  logic               issue_x;
  logic [15:0]        x_part;
  logic [37:0]        x_product;
  logic [21:0]        low_11;
  logic [37:0]        y_sum;
  logic [17:0]        h;
  logic [17:0]        r1_d;
  logic [17:0]        r1_14;
  logic               issue_normal;
  logic [14:0]        normal_in;
  logic [32:0]        normal_product;
  logic [32:0]        rounded;
  logic [15:0]        scaled;
  logic [15:0]        ny_16;
  logic [15:0]        nx;

  logic               pair_0_clk;
  logic               pair_1_clk;
  logic               carry_1_clk;
  logic               carry_2_clk;
  logic               carry_3_clk;
  logic               carry_5_clk;
  logic               carry_7_clk;
  logic               carry_9_clk;
  logic               carry_11_clk;
  logic               carry_13_clk;
  logic               carry_15_clk;
  logic               square_clk;
  logic               x_5_clk;
  logic               x_7_clk;
  logic               x_9_clk;
  logic               r0_6_clk;
  logic               r0_8_clk;
  logic               r0_10_clk;
  logic               a_9_clk;
  logic               low_11_clk;
  logic               r1_14_clk;
  logic               ny_16_clk;

  // Queue the direction pairs of up to two pieces
  assign room = pairs != 2'd2;
  assign head = read_ptr ? pair_1 : pair_0;
  assign direction = half ? head[83:42] : head[41:0];
  assign enter = (pairs != 2'd0) & ~phase;
  assign busy = (pairs != 2'd0) | (|step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      half <= 1'b0;
      phase <= 1'b0;
      step <= '0;
    end else begin
      phase <= ~phase;
      pairs <= pairs + 2'(push) - 2'(enter & half);
      if (push)
        write_ptr <= ~write_ptr;
      if (enter & half)
        read_ptr <= ~read_ptr;
      if (enter)
        half <= ~half;
      step <= {step[STEPS-2:1], enter};
    end
  end

  clock_gate u_pair_0_gate (
    .clk        (clk),
    .enable     (push & ~write_ptr),
    .test_enable(scan_en),
    .gclk       (pair_0_clk)
  );

  always_ff @(posedge pair_0_clk) begin
    pair_0 <= {end_direction, start_direction};
  end

  clock_gate u_pair_1_gate (
    .clk        (clk),
    .enable     (push & write_ptr),
    .test_enable(scan_en),
    .gclk       (pair_1_clk)
  );

  always_ff @(posedge pair_1_clk) begin
    pair_1 <= {end_direction, start_direction};
  end

  // Take magnitudes and signs
  assign magnitude_x_d = direction[20] ? 20'(-direction[20:0]) : direction[19:0];
  assign magnitude_y_d = direction[41] ? 20'(-direction[41:21]) : direction[40:21];

  clock_gate u_carry_1_gate (
    .clk        (clk),
    .enable     (enter),
    .test_enable(scan_en),
    .gclk       (carry_1_clk)
  );

  always_ff @(posedge carry_1_clk) begin
    magnitude_x <= magnitude_x_d;
    magnitude_y <= magnitude_y_d;
    sign_x <= direction[20];
    sign_y <= direction[41];
    end_1 <= half;
  end

  // Scale the larger component to exactly 15 bits, truncating the magnitudes
  assign big = magnitude_x > magnitude_y ? magnitude_x : magnitude_y;

  always_comb begin
    length = 5'd0;
    for (int i = 0; i < 20; i++) begin
      if (big[i])
        length = 5'(i + 1);
    end
  end

  assign vx_d = length > 5'd15 ? 15'(magnitude_x >> (length - 5'd15)) : 15'(magnitude_x << (5'd15 - length));
  assign vy_d = length > 5'd15 ? 15'(magnitude_y >> (length - 5'd15)) : 15'(magnitude_y << (5'd15 - length));

  clock_gate u_carry_2_gate (
    .clk        (clk),
    .enable     (step[1]),
    .test_enable(scan_en),
    .gclk       (carry_2_clk)
  );

  always_ff @(posedge carry_2_clk) begin
    carry_2 <= {end_1, length == 5'd0, sign_y, sign_x, vy_d, vx_d};
  end

  // Carry the direction state along
  clock_gate u_carry_3_gate (
    .clk        (clk),
    .enable     (step[3]),
    .test_enable(scan_en),
    .gclk       (carry_3_clk)
  );

  always_ff @(posedge carry_3_clk) begin
    carry_3 <= carry_2;
  end

  clock_gate u_carry_5_gate (
    .clk        (clk),
    .enable     (step[5]),
    .test_enable(scan_en),
    .gclk       (carry_5_clk)
  );

  always_ff @(posedge carry_5_clk) begin
    carry_5 <= carry_3;
  end

  clock_gate u_carry_7_gate (
    .clk        (clk),
    .enable     (step[7]),
    .test_enable(scan_en),
    .gclk       (carry_7_clk)
  );

  always_ff @(posedge carry_7_clk) begin
    carry_7 <= carry_5;
  end

  clock_gate u_carry_9_gate (
    .clk        (clk),
    .enable     (step[9]),
    .test_enable(scan_en),
    .gclk       (carry_9_clk)
  );

  always_ff @(posedge carry_9_clk) begin
    carry_9 <= carry_7;
  end

  clock_gate u_carry_11_gate (
    .clk        (clk),
    .enable     (step[11]),
    .test_enable(scan_en),
    .gclk       (carry_11_clk)
  );

  always_ff @(posedge carry_11_clk) begin
    carry_11 <= carry_9;
  end

  clock_gate u_carry_13_gate (
    .clk        (clk),
    .enable     (step[13]),
    .test_enable(scan_en),
    .gclk       (carry_13_clk)
  );

  always_ff @(posedge carry_13_clk) begin
    carry_13 <= carry_11;
  end

  clock_gate u_carry_15_gate (
    .clk        (clk),
    .enable     (step[15]),
    .test_enable(scan_en),
    .gclk       (carry_15_clk)
  );

  always_ff @(posedge carry_15_clk) begin
    carry_15 <= carry_13;
  end

  // Square both components: x = vx^2 + vy^2
  assign issue_square = step[2] | step[3];
  assign square_in = step[2] ? carry_2[14:0] : carry_2[29:15];

  analysis_multiplier #(
    .A_WIDTH(15),
    .B_WIDTH(15)
  ) u_square (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .issue  (issue_square),
    .a      (square_in),
    .b      (square_in),
    .product(square)
  );

  clock_gate u_square_gate (
    .clk        (clk),
    .enable     (step[4]),
    .test_enable(scan_en),
    .gclk       (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_x <= square;
  end

  clock_gate u_x_5_gate (
    .clk        (clk),
    .enable     (step[5]),
    .test_enable(scan_en),
    .gclk       (x_5_clk)
  );

  always_ff @(posedge x_5_clk) begin
    x_5 <= 31'(square_x) + 31'(square);
  end

  // Look up the seed r0 near 2^31/sqrt(x), halved when x has 31 bits
  assign e31 = x_5[30];
  assign e30 = ~x_5[30] & x_5[29];
  assign m = e31 ? x_5[29:24] : e30 ? x_5[28:23] : x_5[27:22];

  analysis_normal_seed u_seed (
    .index({~e30, m}),
    .seed (seed)
  );

  clock_gate u_r0_6_gate (
    .clk        (clk),
    .enable     (step[6]),
    .test_enable(scan_en),
    .gclk       (r0_6_clk)
  );

  always_ff @(posedge r0_6_clk) begin
    r0_6 <= e31 ? seed >> 1 : seed;
  end

  clock_gate u_x_7_gate (
    .clk        (clk),
    .enable     (step[7]),
    .test_enable(scan_en),
    .gclk       (x_7_clk)
  );

  always_ff @(posedge x_7_clk) begin
    x_7 <= x_5;
  end

  clock_gate u_r0_8_gate (
    .clk        (clk),
    .enable     (step[8]),
    .test_enable(scan_en),
    .gclk       (r0_8_clk)
  );

  always_ff @(posedge r0_8_clk) begin
    r0_8 <= r0_6;
  end

  // Square the seed, then r1 = r0 (3 - x r0^2) / 2 in two multiplies of x
  assign issue_root = step[7] | step[12];
  assign root_a = step[7] ? r0_6 : r0_10;
  assign root_b = step[7] ? 18'(r0_6) : h;

  analysis_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(18)
  ) u_root (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .issue  (issue_root),
    .a      (root_a),
    .b      (root_b),
    .product(root_product)
  );

  clock_gate u_a_9_gate (
    .clk        (clk),
    .enable     (step[9]),
    .test_enable(scan_en),
    .gclk       (a_9_clk)
  );

  always_ff @(posedge a_9_clk) begin
    a_9 <= root_product[33:12];
  end

  clock_gate u_x_9_gate (
    .clk        (clk),
    .enable     (step[9]),
    .test_enable(scan_en),
    .gclk       (x_9_clk)
  );

  always_ff @(posedge x_9_clk) begin
    x_9 <= x_7;
  end

  clock_gate u_r0_10_gate (
    .clk        (clk),
    .enable     (step[10]),
    .test_enable(scan_en),
    .gclk       (r0_10_clk)
  );

  always_ff @(posedge r0_10_clk) begin
    r0_10 <= r0_8;
  end

  // Multiply x by a = r0^2 >> 12 in two halves: y = (x a) >> 34
  assign issue_x = step[9] | step[10];
  assign x_part = step[9] ? x_7[15:0] : 16'(x_9[30:16]);

  analysis_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(22)
  ) u_x (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .issue  (issue_x),
    .a      (x_part),
    .b      (step[9] ? root_product[33:12] : a_9),
    .product(x_product)
  );

  clock_gate u_low_11_gate (
    .clk        (clk),
    .enable     (step[11]),
    .test_enable(scan_en),
    .gclk       (low_11_clk)
  );

  always_ff @(posedge low_11_clk) begin
    low_11 <= x_product[37:16];
  end

  assign y_sum = x_product + 38'(low_11);
  assign h = 18'd196608 - 18'(y_sum[37:18]);

  // Scale the components by r1, rounding the magnitudes
  assign r1_d = root_product[34:17];

  clock_gate u_r1_14_gate (
    .clk        (clk),
    .enable     (step[14]),
    .test_enable(scan_en),
    .gclk       (r1_14_clk)
  );

  always_ff @(posedge r1_14_clk) begin
    r1_14 <= r1_d;
  end

  assign issue_normal = step[14] | step[15];
  assign normal_in = step[14] ? carry_13[14:0] : carry_13[29:15];

  analysis_multiplier #(
    .A_WIDTH(15),
    .B_WIDTH(18)
  ) u_scale (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .issue  (issue_normal),
    .a      (normal_in),
    .b      (step[14] ? r1_d : r1_14),
    .product(normal_product)
  );

  assign rounded = normal_product + 33'd65536;
  assign scaled = 16'(rounded[32:17]);

  clock_gate u_ny_16_gate (
    .clk        (clk),
    .enable     (step[16]),
    .test_enable(scan_en),
    .gclk       (ny_16_clk)
  );

  always_ff @(posedge ny_16_clk) begin
    ny_16 <= carry_15[30] ? 16'(-scaled) : scaled;
  end

  // Turn left: n = (-vy, vx)/|v|, and (0, 1) for no direction
  assign nx = carry_15[31] ? scaled : 16'(-scaled);
  assign normal_valid = step[17];
  assign normal_end = carry_15[33];
  assign normal = carry_15[32] ? {16'd16384, 16'd0} : {ny_16, nx};

endmodule
