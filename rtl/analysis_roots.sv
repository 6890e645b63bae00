// Inflection roots

module analysis_roots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        job_valid,
  output logic        job_accept,
  input  logic [2:0]  job_index,
  input  logic [32:0] job_x,
  input  logic        job_x_zero,
  input  logic [17:0] job_xt,
  input  logic [12:0] job_y0,
  input  logic [4:0]  job_shift,
  input  logic [15:0] job_k1_magnitude,
  input  logic        job_linear,
  input  logic [15:0] job_n_linear,
  input  logic [16:0] job_d_a,
  input  logic [16:0] job_dn_a,
  input  logic [4:0]  job_sd_a,
  input  logic [10:0] job_r0_a,
  input  logic [16:0] job_n_b,
  input  logic        job_pre_a,
  input  logic        job_pre_b,

  output logic        result_valid,
  output logic [2:0]  result_index,
  output logic [1:0]  result_count,
  output logic [15:0] result_t1,
  output logic [15:0] result_u,
  output logic        busy
);

  // A job runs a fixed schedule of 27 steps, and a new job starts at least 16
  // steps after the last one. The steps at which each multiplier of the pair is
  // issued span less than 16, so two jobs in flight never want the same
  // multiplier, and every register below is read within 16 steps of its write.
  localparam int STEPS = 27;

  logic [STEPS-1:0] step;

  logic [32:0] x;
  logic        x_zero;
  logic [17:0] xt;
  logic [12:0] y0;
  logic [4:0]  shift;
  logic [15:0] k1_magnitude;
  logic        linear;
  logic [15:0] n_linear;
  logic [16:0] d_a;
  logic [16:0] dn_a;
  logic [4:0]  sd_a;
  logic [10:0] r0_a;
  logic [16:0] n_b;
  logic        pre_a;
  logic        pre_b;
  logic [2:0]  index;

  logic        issue_1;
  logic [17:0] operand_1a;
  logic [17:0] operand_1b;
  logic [35:0] product_1;
  logic        issue_2;
  logic [17:0] operand_2a;
  logic [17:0] operand_2b;
  logic [35:0] product_2;

  logic [17:0] p;
  logic [18:0] z;
  logic [17:0] h;
  logic [17:0] e_a;
  logic [35:0] r_scaled;
  logic [17:0] r_full;
  logic [16:0] r_estimate;
  logic [16:0] r;
  logic [16:0] q_sum;
  logic [35:0] root_rem;
  logic [1:0]  root_fix;
  logic [16:0] q2;

  logic [16:0] n_a;
  logic [16:0] nn_a;
  logic [16:0] n_a_kept;
  logic        valid_a;
  logic [4:0]  sd_b;
  logic [16:0] dn_b_d;
  logic [10:0] r0_b_d;
  logic [16:0] dn_b;
  logic [10:0] r0_b;
  logic [16:0] nn_b;
  logic [16:0] n_b_kept;
  logic        valid_b;
  logic [2:0]  index_mid;

  logic [17:0] q_a;
  logic [17:0] q_b;
  logic [16:0] quotient_n;
  logic [16:0] quotient_d;
  logic [17:0] quotient_q;
  logic [35:0] quotient_product;
  logic [37:0] quotient_rem;
  logic [1:0]  quotient_fix;
  logic [18:0] quotient;
  logic        in_range;

  logic [15:0] t_a;
  logic        found_a;
  logic [15:0] t_b;
  logic        found_b;
  logic        a_first;
  logic [15:0] t_low;
  logic [15:0] t_high;
  logic [15:0] gap;
  logic [15:0] t1;
  logic [1:0]  count;
  logic [15:0] n_u;
  logic [16:0] d_u;
  logic [2:0]  index_late;

  logic [4:0]  sd_u;
  logic [16:0] dn_u_d;
  logic [10:0] r0_u_d;
  logic [16:0] dn_u;
  logic [10:0] r0_u;
  logic [16:0] nn_u;
  logic [17:0] a_u;
  logic [17:0] q_u;

  logic job_clk;
  logic p_clk;
  logic e_a_clk;
  logic r_clk;
  logic q_sum_clk;
  logic q2_clk;
  logic mid_clk;
  logic q_a_clk;
  logic q_b_clk;
  logic t_a_clk;
  logic t_b_clk;
  logic sort_clk;
  logic u_start_clk;
  logic a_u_clk;
  logic q_u_clk;

  // Accept a job once the last one is 16 steps on
  assign job_accept = job_valid & ~|step[14:0];
  assign busy = |step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step <= '0;
    else
      step <= {step[STEPS-2:0], job_accept};
  end

  clock_gate u_job_gate (
    .clk        (clk),
    .enable     (job_accept),
    .test_enable(scan_en),
    .gclk       (job_clk)
  );

  always_ff @(posedge job_clk) begin
    x <= job_x;
    x_zero <= job_x_zero;
    xt <= job_xt;
    y0 <= job_y0;
    shift <= job_shift;
    k1_magnitude <= job_k1_magnitude;
    linear <= job_linear;
    n_linear <= job_n_linear;
    d_a <= job_d_a;
    dn_a <= job_dn_a;
    sd_a <= job_sd_a;
    r0_a <= job_r0_a;
    n_b <= job_n_b;
    pre_a <= job_pre_a;
    pre_b <= job_pre_b;
    index <= job_index;
  end

  // Issue the first multiplier of the pair
  always_comb begin
    issue_1 = 1'b1;
    operand_1a = '0;
    operand_1b = '0;
    case (1'b1)
      step[0]: begin
        operand_1a = 18'(y0);
        operand_1b = 18'(y0);
      end
      step[1]: begin
        operand_1a = xt;
        operand_1b = 18'(y0);
      end
      step[2]: begin
        operand_1a = xt;
        operand_1b = product_1[24:7];
      end
      step[3]: begin
        operand_1a = 18'(dn_a);
        operand_1b = 18'(r0_a);
      end
      step[4]: begin
        operand_1a = p;
        operand_1b = h;
      end
      step[6]: begin
        operand_1a = 18'(r_estimate);
        operand_1b = 18'(r_estimate);
      end
      step[9]: begin
        operand_1a = 18'(nn_a);
        operand_1b = 18'(r0_a);
      end
      step[10]: begin
        operand_1a = 18'(nn_b);
        operand_1b = 18'(r0_b);
      end
      step[11]: begin
        operand_1a = product_1[27:10];
        operand_1b = e_a;
      end
      step[12]: begin
        operand_1a = product_1[27:10];
        operand_1b = ~product_2[27:10];
      end
      step[13]: begin
        operand_1a = product_1[35:18];
        operand_1b = 18'(d_a);
      end
      step[14]: begin
        operand_1a = product_1[35:18];
        operand_1b = 18'(q2);
      end
      default: begin
        issue_1 = 1'b0;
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
    .issue  (issue_1),
    .a      (operand_1a),
    .b      (operand_1b),
    .product(product_1)
  );

  // Issue the second multiplier of the pair
  always_comb begin
    issue_2 = 1'b1;
    operand_2a = '0;
    operand_2b = '0;
    case (1'b1)
      step[10]: begin
        operand_2a = 18'(dn_b);
        operand_2b = 18'(r0_b);
      end
      step[19] & (count == 2'd2): begin
        operand_2a = 18'(nn_u);
        operand_2b = 18'(r0_u);
      end
      step[20] & (count == 2'd2): begin
        operand_2a = 18'(dn_u);
        operand_2b = 18'(r0_u);
      end
      step[22] & (count == 2'd2): begin
        operand_2a = a_u;
        operand_2b = ~product_2[27:10];
      end
      step[24] & (count == 2'd2): begin
        operand_2a = product_2[35:18];
        operand_2b = 18'(d_u);
      end
      default: begin
        issue_2 = 1'b0;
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
    .issue  (issue_2),
    .a      (operand_2a),
    .b      (operand_2b),
    .product(product_2)
  );

  // Square root of the discriminant: p = x y0, z = x y0^2, r = p (3 - z)/2
  clock_gate u_p_gate (
    .clk        (clk),
    .enable     (step[3]),
    .test_enable(scan_en),
    .gclk       (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p <= product_1[29:12];
  end

  assign z = product_1[35:17] + 19'd1;
  assign h = 18'((19'd393216 - z) >> 1);

  // Keep 2 - d r0 of the first quotient
  clock_gate u_e_a_gate (
    .clk        (clk),
    .enable     (step[5]),
    .test_enable(scan_en),
    .gclk       (e_a_clk)
  );

  always_ff @(posedge e_a_clk) begin
    e_a <= ~product_1[27:10];
  end

  // Bias the estimate down by half an LSB, so that it never exceeds the root
  assign r_scaled = product_1 - 36'd131072;
  assign r_full = r_scaled[35:18];
  assign r_estimate = x_zero ? 17'd0 : 17'(r_full >> shift);

  clock_gate u_r_gate (
    .clk        (clk),
    .enable     (step[6]),
    .test_enable(scan_en),
    .gclk       (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r <= r_estimate;
  end

  clock_gate u_q_sum_gate (
    .clk        (clk),
    .enable     (step[7]),
    .test_enable(scan_en),
    .gclk       (q_sum_clk)
  );

  always_ff @(posedge q_sum_clk) begin
    q_sum <= 17'(k1_magnitude) + r;
  end

  // Correct the root by remainder, by 0 to 3, and form |q| = |k1| + r. The
  // estimate never exceeds the root, so the remainder is never negative.
  assign root_rem = 36'(x) - 36'(product_1[33:0]);

  always_comb begin
    root_fix = 2'd0;
    if (root_rem >= 36'({r, 1'b1}))
      root_fix = 2'd1;
    if (root_rem >= 36'({r, 2'b00}) + 36'd4)
      root_fix = 2'd2;
    if (root_rem >= 36'({r, 2'b00}) + 36'({r, 1'b0}) + 36'd9)
      root_fix = 2'd3;
  end

  clock_gate u_q2_gate (
    .clk        (clk),
    .enable     (step[8]),
    .test_enable(scan_en),
    .gclk       (q2_clk)
  );

  always_ff @(posedge q2_clk) begin
    q2 <= q_sum + 17'(root_fix);
  end

  // Set up both quotients of the roots
  assign n_a = linear ? 17'(n_linear) : q2;
  assign nn_a = n_a << sd_a;

  analysis_recip_start u_start_b (
    .value     (q2),
    .shift     (sd_b),
    .normalized(dn_b_d),
    .seed      (r0_b_d)
  );

  clock_gate u_mid_gate (
    .clk        (clk),
    .enable     (step[9]),
    .test_enable(scan_en),
    .gclk       (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    n_a_kept <= n_a;
    valid_a <= pre_a & (linear | (q2 < d_a));
    dn_b <= dn_b_d;
    r0_b <= r0_b_d;
    nn_b <= n_b << sd_b;
    n_b_kept <= n_b;
    valid_b <= pre_b & (n_b < q2);
    index_mid <= index;
  end

  // Keep the quotient estimates
  clock_gate u_q_a_gate (
    .clk        (clk),
    .enable     (step[13]),
    .test_enable(scan_en),
    .gclk       (q_a_clk)
  );

  always_ff @(posedge q_a_clk) begin
    q_a <= product_1[35:18];
  end

  clock_gate u_q_b_gate (
    .clk        (clk),
    .enable     (step[14]),
    .test_enable(scan_en),
    .gclk       (q_b_clk)
  );

  always_ff @(posedge q_b_clk) begin
    q_b <= product_1[35:18];
  end

  // Correct a quotient by remainder, by 0 to 3
  always_comb begin
    quotient_n = n_a_kept;
    quotient_d = d_a;
    quotient_q = q_a;
    quotient_product = product_1;
    if (step[16]) begin
      quotient_n = n_b_kept;
      quotient_d = q2;
      quotient_q = q_b;
    end
    if (step[26]) begin
      quotient_n = 17'(n_u);
      quotient_d = d_u;
      quotient_q = q_u;
      quotient_product = product_2;
    end
  end

  assign quotient_rem = {5'd0, quotient_n, 16'd0} - 38'(quotient_product);

  always_comb begin
    quotient_fix = 2'd0;
    if (quotient_rem >= 38'(quotient_d))
      quotient_fix = 2'd1;
    if (quotient_rem >= 38'({quotient_d, 1'b0}))
      quotient_fix = 2'd2;
    if (quotient_rem >= 38'({quotient_d, 1'b0}) + 38'(quotient_d))
      quotient_fix = 2'd3;
  end

  assign quotient = 19'(quotient_q) + 19'(quotient_fix);
  assign in_range = (quotient >= 19'd256) & (quotient <= 19'd65280);

  clock_gate u_t_a_gate (
    .clk        (clk),
    .enable     (step[15]),
    .test_enable(scan_en),
    .gclk       (t_a_clk)
  );

  always_ff @(posedge t_a_clk) begin
    t_a <= quotient[15:0];
    found_a <= valid_a & in_range;
  end

  clock_gate u_t_b_gate (
    .clk        (clk),
    .enable     (step[16]),
    .test_enable(scan_en),
    .gclk       (t_b_clk)
  );

  always_ff @(posedge t_b_clk) begin
    t_b <= quotient[15:0];
    found_b <= valid_b & in_range;
  end

  // Sort the roots, and drop a second root within 2^-8 of the first
  assign a_first = t_a <= t_b;
  assign t_low = a_first ? t_a : t_b;
  assign t_high = a_first ? t_b : t_a;
  assign gap = t_high - t_low;

  clock_gate u_sort_gate (
    .clk        (clk),
    .enable     (step[17]),
    .test_enable(scan_en),
    .gclk       (sort_clk)
  );

  always_ff @(posedge sort_clk) begin
    if (found_a & found_b) begin
      t1 <= t_low;
      count <= gap < 16'd256 ? 2'd1 : 2'd2;
    end else begin
      t1 <= found_a ? t_a : t_b;
      count <= {1'b0, found_a | found_b};
    end
    n_u <= gap;
    d_u <= 17'd65536 - 17'(t_low);
    index_late <= index_mid;
  end

  // Second split parameter u = (t2 - t1)/(1 - t1)
  analysis_recip_start u_start_u (
    .value     (d_u),
    .shift     (sd_u),
    .normalized(dn_u_d),
    .seed      (r0_u_d)
  );

  clock_gate u_u_start_gate (
    .clk        (clk),
    .enable     (step[18] & (count == 2'd2)),
    .test_enable(scan_en),
    .gclk       (u_start_clk)
  );

  always_ff @(posedge u_start_clk) begin
    dn_u <= dn_u_d;
    r0_u <= r0_u_d;
    nn_u <= 17'(n_u) << sd_u;
  end

  clock_gate u_a_u_gate (
    .clk        (clk),
    .enable     (step[21] & (count == 2'd2)),
    .test_enable(scan_en),
    .gclk       (a_u_clk)
  );

  always_ff @(posedge a_u_clk) begin
    a_u <= product_2[27:10];
  end

  clock_gate u_q_u_gate (
    .clk        (clk),
    .enable     (step[24] & (count == 2'd2)),
    .test_enable(scan_en),
    .gclk       (q_u_clk)
  );

  always_ff @(posedge q_u_clk) begin
    q_u <= product_2[35:18];
  end

  // Report the roots of a job with fewer than two at once
  assign result_valid = (step[18] & (count != 2'd2)) | (step[26] & (count == 2'd2));
  assign result_index = index_late;
  assign result_count = count;
  assign result_t1 = t1;
  assign result_u = quotient[15:0];

endmodule
