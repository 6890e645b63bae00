// Inflection roots

module analysis_roots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        job_valid,
  output logic        job_accept,
  input  logic [1:0]  job_index,
  input  logic [32:0] job_x,
  input  logic [15:0] job_k0,
  input  logic [15:0] job_k1,
  input  logic [15:0] job_k2,
  input  logic        job_pre_a,
  input  logic        job_pre_b,

  output logic        found,
  output logic [1:0]  found_index,
  output logic [1:0]  found_count,
  output logic [15:0] found_t1,
  output logic        found_u,
  output logic [15:0] found_u_value,
  output logic        busy
);

  // A job runs a fixed schedule of 25 steps, and a new one starts 16 or more
  // steps after the last. The steps at which each multiplier of the pair, the
  // reciprocal start and the quotient correction are used span less than 16,
  // so two jobs never want one of them at once, and every register below is
  // read within 16 steps of its write. The job's x and k values are read from
  // the coefficient registers, which the next cubic overwrites from the end of
  // step 10 on (k1 first), so they are read there up to step 10 only.
  localparam int STEPS = 25;

  logic [STEPS-1:1] step;
  logic [STEPS-1:0] at;

  logic [1:0]  index;
  logic [1:0]  index_late;
  logic        linear;
  logic        pre_a;
  logic        pre_b;
  logic [15:0] k0_magnitude;
  logic [15:0] k1_magnitude;
  logic [15:0] k2_magnitude;

  logic [5:0]  x_length;
  logic [4:0]  shift;
  logic [32:0] x_normal;
  logic        parity;
  logic [5:0]  mantissa;
  logic [17:0] xt;
  logic [12:0] y0;

  logic        load_1a;
  logic        load_1b;
  logic [17:0] operand_1a;
  logic [17:0] operand_1b;
  logic [35:0] product_1;
  logic [17:0] held_1a;
  logic [17:0] held_1b;
  logic        load_2a;
  logic        load_2b;
  logic [17:0] operand_2a;
  logic [17:0] operand_2b;
  logic [35:0] product_2;
  logic [17:0] held_2a;
  logic [17:0] held_2b;

  logic [17:0] p;
  logic [18:0] z;
  logic [17:0] h;
  logic [35:0] r_scaled;
  logic [16:0] r_estimate;
  logic [19:0] root_rem;
  logic [1:0]  root_fix;
  logic [16:0] q;

  logic [16:0] numerator;
  logic [16:0] start_value;
  logic [4:0]  start_shift;
  logic [16:0] start_normalized;
  logic [10:0] start_seed;
  logic [16:0] d_a;
  logic [16:0] d_a_kept;
  logic [4:0]  shift_a;
  logic [10:0] seed_a;
  logic [17:0] e_a;
  logic [16:0] n_a;
  logic [16:0] n_b;
  logic [4:0]  shift_b;
  logic [17:0] e_b;
  logic        valid_a;
  logic        valid_b;

  logic [16:0] quotient_d;
  logic [17:0] quotient_q;
  logic [19:0] quotient_rem;
  logic [1:0]  quotient_fix;
  logic [17:0] quotient;
  logic        in_range;

  logic [15:0] t_a;
  logic        found_a;
  logic        found_b;
  logic        a_first;
  logic [15:0] t_b;
  logic [15:0] t_low;
  logic [15:0] t_high;
  logic [15:0] gap;
  logic [1:0]  count;
  logic [15:0] n_u;
  logic [16:0] d_u;
  logic [4:0]  shift_u;
  logic [17:0] e_u;
  logic        two;

  logic        job_clk;
  logic        p_clk;
  logic        a_start_clk;
  logic        e_a_clk;
  logic        q_clk;
  logic        mid_clk;
  logic        n_b_clk;
  logic        e_b_clk;
  logic        t_a_clk;
  logic        late_clk;
  logic        shift_u_clk;
  logic        e_u_clk;

  // Accept a job once the last one is 16 steps on
  assign job_accept = job_valid & ~|step[15:1];
  assign at = {step, job_accept};
  assign busy = |step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step <= '0;
    else
      step <= at[STEPS-2:0];
  end

  // Keep the job's index and flags. Its x and k stay in the coefficient registers.
  assign k0_magnitude = job_k0[15] ? 16'(-job_k0) : job_k0;
  assign k1_magnitude = job_k1[15] ? 16'(-job_k1) : job_k1;
  assign k2_magnitude = job_k2[15] ? 16'(-job_k2) : job_k2;

  clock_gate u_job_gate (
    .clk        (clk),
    .enable     (job_accept),
    .test_enable(scan_en),
    .gclk       (job_clk)
  );

  always_ff @(posedge job_clk) begin
    index <= job_index;
    linear <= job_k2 == 16'd0;
    pre_a <= job_pre_a;
    pre_b <= job_pre_b;
  end

  // Normalize x to 32 or 33 bits by an even shift and look up the root seed
  always_comb begin
    x_length = 6'd0;
    for (int i = 0; i < 33; i++) begin
      if (job_x[i])
        x_length = 6'(i + 1);
    end
  end

  assign shift = 5'((6'd33 - x_length) >> 1);
  assign x_normal = job_x << {shift, 1'b0};
  assign parity = x_normal[32];
  assign xt = x_normal[32:15];
  assign mantissa = parity ? x_normal[31:26] : x_normal[30:25];

  analysis_root_seed u_root_seed (
    .index({parity, mantissa}),
    .seed (y0)
  );

  // Issue the first multiplier of the pair: the square root, then quotient a
  always_comb begin
    load_1a = 1'b1;
    load_1b = 1'b1;
    operand_1a = 18'(y0);
    operand_1b = 18'(y0);
    case (1'b1)
      at[0]: begin
        operand_1a = 18'(y0);
        operand_1b = 18'(y0);
      end
      at[1]: begin
        operand_1a = xt;
        load_1b = 1'b0;
      end
      at[2]: begin
        load_1a = 1'b0;
        operand_1b = product_1[24:7];
      end
      at[3]: begin
        operand_1a = 18'(start_normalized);
        operand_1b = 18'(start_seed);
      end
      at[4]: begin
        operand_1a = p;
        operand_1b = h;
      end
      at[6]: begin
        operand_1a = 18'(r_estimate);
        operand_1b = 18'(r_estimate);
      end
      at[9]: begin
        operand_1a = 18'(numerator);
        operand_1b = 18'(seed_a);
      end
      at[11]: begin
        operand_1a = product_1[27:10];
        operand_1b = e_a;
      end
      at[13]: begin
        operand_1a = product_1[35:18];
        operand_1b = 18'(d_a_kept);
      end
      default: begin
        load_1a = 1'b0;
        load_1b = 1'b0;
      end
    endcase
  end

  analysis_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(18)
  ) u_multiplier_1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load_a (load_1a),
    .load_b (load_1b),
    .a      (operand_1a),
    .b      (operand_1b),
    .a_held (held_1a),
    .b_held (held_1b),
    .product(product_1)
  );

  // Issue the second multiplier of the pair: quotient b, then u
  always_comb begin
    load_2a = 1'b1;
    load_2b = 1'b1;
    operand_2a = 18'(start_normalized);
    operand_2b = 18'(start_seed);
    case (1'b1)
      at[9]: begin
        operand_2a = 18'(start_normalized);
        operand_2b = 18'(start_seed);
      end
      at[10]: begin
        operand_2a = 18'(numerator);
        load_2b = 1'b0;
      end
      at[12]: begin
        operand_2a = product_2[27:10];
        operand_2b = e_b;
      end
      at[14]: begin
        operand_2a = product_2[35:18];
        operand_2b = 18'(q);
      end
      at[17] & two: begin
        operand_2a = 18'(start_normalized);
        operand_2b = 18'(start_seed);
      end
      at[18] & two: begin
        operand_2a = 18'(numerator);
        load_2b = 1'b0;
      end
      at[20] & two: begin
        operand_2a = product_2[27:10];
        operand_2b = e_u;
      end
      at[22] & two: begin
        operand_2a = product_2[35:18];
        operand_2b = 18'(d_u);
      end
      default: begin
        load_2a = 1'b0;
        load_2b = 1'b0;
      end
    endcase
  end

  analysis_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(18)
  ) u_multiplier_2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load_a (load_2a),
    .load_b (load_2b),
    .a      (operand_2a),
    .b      (operand_2b),
    .a_held (held_2a),
    .b_held (held_2b),
    .product(product_2)
  );

  // Square root of the discriminant: p = x y0, z = x y0^2, r = p (3 - z)/2
  clock_gate u_p_gate (
    .clk        (clk),
    .enable     (at[3]),
    .test_enable(scan_en),
    .gclk       (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p <= product_1[29:12];
  end

  assign z = product_1[35:17] + 19'd1;
  assign h = 18'((19'd393216 - z) >> 1);

  // Bias the estimate down by half an LSB, so that it never exceeds the root
  assign r_scaled = product_1 - 36'd131072;
  assign r_estimate = job_x == 33'd0 ? 17'd0 : 17'(r_scaled[35:18] >> shift);

  // Correct the root by remainder, by 0 to 3, and form |q| = |k1| + r. The
  // estimate never exceeds the root and falls short by at most 3, so the
  // remainder lies below 6r + 10 and its low 20 bits give it.
  assign root_rem = job_x[19:0] - product_1[19:0];

  always_comb begin
    root_fix = 2'd0;
    if (root_rem >= 20'({held_1a[16:0], 1'b1}))
      root_fix = 2'd1;
    if (root_rem >= 20'({held_1a[16:0], 2'b00}) + 20'd4)
      root_fix = 2'd2;
    if (root_rem >= 20'({held_1a[16:0], 2'b00}) + 20'({held_1a[16:0], 1'b0}) + 20'd9)
      root_fix = 2'd3;
  end

  clock_gate u_q_gate (
    .clk        (clk),
    .enable     (at[8]),
    .test_enable(scan_en),
    .gclk       (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q <= 17'(k1_magnitude) + held_1a[16:0] + 17'(root_fix);
  end

  // Normalize each denominator for its reciprocal seed: d_a at step 3, q at 9, d_u at 17
  assign d_a = linear ? {1'b0, k1_magnitude} : {k2_magnitude, 1'b0};
  assign start_value = at[3] ? d_a : at[9] ? q : d_u;

  analysis_recip_start u_start (
    .value     (start_value),
    .shift     (start_shift),
    .normalized(start_normalized),
    .seed      (start_seed)
  );

  // Scale each numerator by its denominator's shift: a at step 9, b at 10, u at 18
  always_comb begin
    if (at[9])
      numerator = (linear ? {1'b0, k0_magnitude} : q) << shift_a;
    else if (at[10])
      numerator = {k0_magnitude, 1'b0} << shift_b;
    else
      numerator = 17'(n_u) << shift_u;
  end

  clock_gate u_a_start_gate (
    .clk        (clk),
    .enable     (at[3]),
    .test_enable(scan_en),
    .gclk       (a_start_clk)
  );

  always_ff @(posedge a_start_clk) begin
    d_a_kept <= d_a;
    shift_a <= start_shift;
    seed_a <= start_seed;
  end

  // Keep 2 - d r0 of quotient a
  clock_gate u_e_a_gate (
    .clk        (clk),
    .enable     (at[5]),
    .test_enable(scan_en),
    .gclk       (e_a_clk)
  );

  always_ff @(posedge e_a_clk) begin
    e_a <= ~product_1[27:10];
  end

  // Set up both quotients of the roots at step 9
  clock_gate u_mid_gate (
    .clk        (clk),
    .enable     (at[9]),
    .test_enable(scan_en),
    .gclk       (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    n_a <= linear ? {1'b0, k0_magnitude} : q;
    shift_b <= start_shift;
    valid_a <= pre_a & (linear | (q < d_a_kept));
    valid_b <= pre_b & ({k0_magnitude, 1'b0} < q);
    index_late <= index;
  end

  clock_gate u_n_b_gate (
    .clk        (clk),
    .enable     (at[10]),
    .test_enable(scan_en),
    .gclk       (n_b_clk)
  );

  always_ff @(posedge n_b_clk) begin
    n_b <= {k0_magnitude, 1'b0};
  end

  clock_gate u_e_b_gate (
    .clk        (clk),
    .enable     (at[11] | (at[19] & two)),
    .test_enable(scan_en),
    .gclk       (e_b_clk)
  );

  always_ff @(posedge e_b_clk) begin
    e_b <= ~product_2[27:10];
  end

  assign e_u = e_b;

  // Correct a quotient by remainder, by 0 to 3: a at step 15, b at 16, u at 24.
  // The remainder lies below 4d, so its low 20 bits give it.
  always_comb begin
    quotient_d = held_1b[16:0];
    quotient_q = held_1a;
    quotient_rem = {n_a[3:0], 16'd0} - product_1[19:0];
    if (at[16]) begin
      quotient_d = held_2b[16:0];
      quotient_q = held_2a;
      quotient_rem = {n_b[3:0], 16'd0} - product_2[19:0];
    end
    if (at[24]) begin
      quotient_d = held_2b[16:0];
      quotient_q = held_2a;
      quotient_rem = {n_u[3:0], 16'd0} - product_2[19:0];
    end
  end

  always_comb begin
    quotient_fix = 2'd0;
    if (quotient_rem >= 20'(quotient_d))
      quotient_fix = 2'd1;
    if (quotient_rem >= 20'({quotient_d, 1'b0}))
      quotient_fix = 2'd2;
    if (quotient_rem >= 20'({quotient_d, 1'b0}) + 20'(quotient_d))
      quotient_fix = 2'd3;
  end

  assign quotient = quotient_q + 18'(quotient_fix);
  assign in_range = (quotient >= 18'd256) & (quotient <= 18'd65280);

  clock_gate u_t_a_gate (
    .clk        (clk),
    .enable     (at[15]),
    .test_enable(scan_en),
    .gclk       (t_a_clk)
  );

  always_ff @(posedge t_a_clk) begin
    t_a <= quotient[15:0];
    found_a <= valid_a & in_range;
  end

  // Sort the roots at step 16, and drop a second root within 2^-8 of the first
  assign t_b = quotient[15:0];
  assign found_b = valid_b & in_range;
  assign a_first = t_a <= t_b;
  assign t_low = a_first ? t_a : t_b;
  assign t_high = a_first ? t_b : t_a;
  assign gap = t_high - t_low;

  always_comb begin
    if (found_a & found_b) begin
      found_t1 = t_low;
      count = gap < 16'd256 ? 2'd1 : 2'd2;
    end else begin
      found_t1 = found_a ? t_a : t_b;
      count = {1'b0, found_a | found_b};
    end
  end

  clock_gate u_late_gate (
    .clk        (clk),
    .enable     (at[16]),
    .test_enable(scan_en),
    .gclk       (late_clk)
  );

  always_ff @(posedge late_clk) begin
    two <= count == 2'd2;
    n_u <= gap;
    d_u <= 17'd65536 - 17'(t_low);
  end

  // Second split parameter u = (t2 - t1)/(1 - t1)
  clock_gate u_shift_u_gate (
    .clk        (clk),
    .enable     (at[17] & two),
    .test_enable(scan_en),
    .gclk       (shift_u_clk)
  );

  always_ff @(posedge shift_u_clk) begin
    shift_u <= start_shift;
  end

  // Report t1 and the count at step 16, and u at step 24
  assign found = at[16];
  assign found_index = index_late;
  assign found_count = count;
  assign found_u = at[24] & two;
  assign found_u_value = quotient[15:0];

endmodule
