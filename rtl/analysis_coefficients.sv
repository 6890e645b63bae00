// Inflection coefficients

module analysis_coefficients (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [127:0] points,
  input  logic [2:0]   index,
  output logic         free,
  output logic         busy,

  output logic         job_valid,
  input  logic         job_accept,
  output logic         none,
  output logic [2:0]   job_index,
  output logic [32:0]  job_x,
  output logic         job_x_zero,
  output logic [17:0]  job_xt,
  output logic [12:0]  job_y0,
  output logic [4:0]   job_shift,
  output logic [15:0]  job_k1_magnitude,
  output logic         job_linear,
  output logic [15:0]  job_n_linear,
  output logic [16:0]  job_d_a,
  output logic [16:0]  job_dn_a,
  output logic [4:0]   job_sd_a,
  output logic [10:0]  job_r0_a,
  output logic [16:0]  job_n_b,
  output logic         job_pre_a,
  output logic         job_pre_b
);

  logic               active;
  logic [3:0]         step;
  logic               at_end;
  logic               release_now;

  logic signed [15:0] p0x;
  logic signed [15:0] p0y;
  logic signed [15:0] p1x;
  logic signed [15:0] p1y;
  logic signed [15:0] p2x;
  logic signed [15:0] p2y;
  logic signed [15:0] p3x;
  logic signed [15:0] p3y;

  logic signed [16:0] ax;
  logic signed [16:0] ay;
  logic signed [16:0] bx;
  logic signed [16:0] by;
  logic signed [16:0] cx;
  logic signed [16:0] cy;
  logic signed [18:0] big_ax;
  logic signed [18:0] big_ay;
  logic signed [17:0] big_bx;
  logic signed [17:0] big_by;
  logic signed [18:0] big_ax_d;
  logic signed [18:0] big_ay_d;
  logic signed [17:0] big_bx_d;
  logic signed [17:0] big_by_d;

  logic               issue;
  logic signed [18:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [36:0] product;
  logic signed [36:0] held;
  logic signed [37:0] k_d;
  logic [36:0]        k_magnitude_d;
  logic signed [37:0] k0;
  logic signed [37:0] k1;
  logic signed [37:0] k2;
  logic [36:0]        magnitude;

  logic [5:0]         length;
  logic [4:0]         k_shift;
  logic signed [37:0] k_chosen;
  logic signed [37:0] k_shifted;
  logic signed [15:0] k0s;
  logic signed [15:0] k1s;
  logic signed [15:0] k2s;
  logic signed [34:0] disc;

  logic [5:0]         x_length;
  logic [32:0]        x_normal;
  logic               parity;
  logic [5:0]         m;
  logic [15:0]        k0_magnitude;
  logic [15:0]        k2_magnitude;
  logic               k0_zero;
  logic               k1_zero;
  logic               q2_nonzero;
  logic               linear_ok;

  logic               load_clk;
  logic               ab_clk;
  logic               held_clk;
  logic               k0_clk;
  logic               k2_clk;
  logic               k1_clk;
  logic               magnitude_clk;
  logic               k1s_clk;
  logic               k2s_clk;
  logic               k0s_clk;
  logic               disc_clk;

  // Track the steps
  assign at_end = active & (step == 4'd13);
  assign release_now = at_end & (job_accept | none);
  assign free = ~active | release_now;
  assign busy = active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 4'd0;
    end else if (load) begin
      active <= 1'b1;
      step <= 4'd0;
    end else if (release_now) begin
      active <= 1'b0;
    end else if (active & ~at_end) begin
      step <= step + 4'd1;
    end
  end

  // Take the control-point differences
  assign p0x = points[15:0];
  assign p0y = points[31:16];
  assign p1x = points[47:32];
  assign p1y = points[63:48];
  assign p2x = points[79:64];
  assign p2y = points[95:80];
  assign p3x = points[111:96];
  assign p3y = points[127:112];

  clock_gate u_load_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gclk       (load_clk)
  );

  always_ff @(posedge load_clk) begin
    ax <= 17'(p1x) - 17'(p0x);
    ay <= 17'(p1y) - 17'(p0y);
    bx <= 17'(p2x) - 17'(p1x);
    by <= 17'(p2y) - 17'(p1y);
    cx <= 17'(p3x) - 17'(p2x);
    cy <= 17'(p3y) - 17'(p2y);
    job_index <= index;
  end

  // Form A = a - 2b + c and B = b - a
  assign big_ax_d = 19'(ax) - (19'(bx) <<< 1) + 19'(cx);
  assign big_ay_d = 19'(ay) - (19'(by) <<< 1) + 19'(cy);
  assign big_bx_d = 18'(bx) - 18'(ax);
  assign big_by_d = 18'(by) - 18'(ay);

  clock_gate u_ab_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd0)),
    .test_enable(scan_en),
    .gclk       (ab_clk)
  );

  always_ff @(posedge ab_clk) begin
    big_ax <= big_ax_d;
    big_ay <= big_ay_d;
    big_bx <= big_bx_d;
    big_by <= big_by_d;
  end

  // Issue the cross products, then k1^2 and k2 k0
  always_comb begin
    issue = active;
    operand_a = '0;
    operand_b = '0;
    case (step)
      4'd0: begin
        operand_a = 19'(big_bx_d);
        operand_b = 18'(ay);
      end
      4'd1: begin
        operand_a = 19'(big_by);
        operand_b = 18'(ax);
      end
      4'd2: begin
        operand_a = big_ax;
        operand_b = big_by;
      end
      4'd3: begin
        operand_a = big_ay;
        operand_b = big_bx;
      end
      4'd4: begin
        operand_a = big_ax;
        operand_b = 18'(ay);
      end
      4'd5: begin
        operand_a = big_ay;
        operand_b = 18'(ax);
      end
      4'd8: begin
        operand_a = 19'(signed'(k_shifted[15:0]));
        operand_b = 18'(signed'(k_shifted[15:0]));
      end
      4'd10: begin
        operand_a = 19'(k2s);
        operand_b = 18'(signed'(k_shifted[15:0]));
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  analysis_multiplier #(
    .A_WIDTH(19),
    .B_WIDTH(18),
    .SIGNED (1'b1)
  ) u_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .issue  (issue),
    .a      (operand_a),
    .b      (operand_b),
    .product(product)
  );

  // Hold the first product of each pair
  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd2 | step == 4'd4 | step == 4'd6 | step == 4'd10)),
    .test_enable(scan_en),
    .gclk       (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= product;
  end

  // Subtract the second product: k0 = B x a, k2 = A x B, k1 = A x a
  assign k_d = 38'(held) - 38'(product);
  assign k_magnitude_d = k_d[37] ? 37'(-k_d) : 37'(k_d);

  clock_gate u_k0_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd3)),
    .test_enable(scan_en),
    .gclk       (k0_clk)
  );

  always_ff @(posedge k0_clk) begin
    k0 <= k_d;
  end

  clock_gate u_k2_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd5)),
    .test_enable(scan_en),
    .gclk       (k2_clk)
  );

  always_ff @(posedge k2_clk) begin
    k2 <= k_d;
  end

  clock_gate u_k1_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd7)),
    .test_enable(scan_en),
    .gclk       (k1_clk)
  );

  always_ff @(posedge k1_clk) begin
    k1 <= k_d;
  end

  // Collect the magnitudes for the common shift
  clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd3 | step == 4'd5 | step == 4'd7)),
    .test_enable(scan_en),
    .gclk       (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude <= (step == 4'd3 ? 37'd0 : magnitude) | k_magnitude_d;
  end

  // Shift the three coefficients right together until the largest fits 16 bits
  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 37; i++) begin
      if (magnitude[i])
        length = 6'(i + 1);
    end
  end

  assign k_shift = length > 6'd15 ? 5'(length - 6'd15) : 5'd0;

  // Shift k1, k2 and k0 in turn through one shifter
  always_comb begin
    case (step)
      4'd8: k_chosen = k1;
      4'd9: k_chosen = k2;
      default: k_chosen = k0;
    endcase
  end

  assign k_shifted = k_chosen >>> k_shift;

  clock_gate u_k1s_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd8)),
    .test_enable(scan_en),
    .gclk       (k1s_clk)
  );

  always_ff @(posedge k1s_clk) begin
    k1s <= k_shifted[15:0];
  end

  clock_gate u_k2s_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd9)),
    .test_enable(scan_en),
    .gclk       (k2s_clk)
  );

  always_ff @(posedge k2s_clk) begin
    k2s <= k_shifted[15:0];
  end

  clock_gate u_k0s_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd10)),
    .test_enable(scan_en),
    .gclk       (k0s_clk)
  );

  always_ff @(posedge k0s_clk) begin
    k0s <= k_shifted[15:0];
  end

  // Form the discriminant k1^2 - 4 k2 k0
  clock_gate u_disc_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd12)),
    .test_enable(scan_en),
    .gclk       (disc_clk)
  );

  always_ff @(posedge disc_clk) begin
    disc <= 35'(held) - (35'(product) <<< 2);
  end

  // Normalize the discriminant to 32 or 33 bits by an even shift
  assign job_x = disc[32:0];
  assign job_x_zero = disc == 35'sd0;

  always_comb begin
    x_length = 6'd0;
    for (int i = 0; i < 33; i++) begin
      if (job_x[i])
        x_length = 6'(i + 1);
    end
  end

  assign job_shift = 5'((6'd33 - x_length) >> 1);
  assign x_normal = job_x << {job_shift, 1'b0};
  assign parity = x_normal[32];
  assign job_xt = x_normal[32:15];
  assign m = parity ? x_normal[31:26] : x_normal[30:25];

  analysis_root_seed u_root_seed (
    .index({parity, m}),
    .seed (job_y0)
  );

  // Take magnitudes and signs
  assign k0_magnitude = k0s[15] ? 16'(-k0s) : 16'(k0s);
  assign job_k1_magnitude = k1s[15] ? 16'(-k1s) : 16'(k1s);
  assign k2_magnitude = k2s[15] ? 16'(-k2s) : 16'(k2s);
  assign k0_zero = k0s == 16'sd0;
  assign k1_zero = k1s == 16'sd0;
  assign job_linear = k2s == 16'sd0;

  // Set up the first quotient: -k0/k1 on a line, else q/(2 k2)
  assign job_n_linear = k0_magnitude;
  assign job_d_a = job_linear ? {1'b0, job_k1_magnitude} : {k2_magnitude, 1'b0};
  assign job_n_b = {k0_magnitude, 1'b0};

  analysis_recip_start u_start_a (
    .value     (job_d_a),
    .shift     (job_sd_a),
    .normalized(job_dn_a),
    .seed      (job_r0_a)
  );

  // Decide from the signs which roots can lie in (0, 1). With q = -(k1 + sign(k1) r),
  // q is negative exactly when k1 >= 0, unless k1 and the discriminant are both zero.
  assign q2_nonzero = ~(k1_zero & job_x_zero);
  assign linear_ok = ~k0_zero & ~k1_zero & (k0s[15] != k1s[15]) & (k0_magnitude < job_k1_magnitude);
  assign job_pre_a = job_linear ? linear_ok : q2_nonzero & (~k1s[15] == k2s[15]);
  assign job_pre_b = ~job_linear & ~k0_zero & q2_nonzero & (k0s[15] == ~k1s[15]);

  assign none = at_end & (job_linear ? ~linear_ok : disc[34] | (~job_pre_a & ~job_pre_b));
  assign job_valid = at_end & ~none;

endmodule
