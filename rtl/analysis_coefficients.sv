// Inflection coefficients

module analysis_coefficients (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [127:0] points,
  output logic         issued,
  input  logic         taken,
  input  logic [1:0]   taken_index,
  output logic         idle,

  output logic         job_valid,
  input  logic         job_accept,
  output logic         none,
  output logic [1:0]   job_index,
  output logic [32:0]  job_x,
  output logic [15:0]  job_k0,
  output logic [15:0]  job_k1,
  output logic [15:0]  job_k2,
  output logic         job_pre_a,
  output logic         job_pre_b
);

  logic               active;
  logic [3:0]         step;
  logic               have_index;
  logic               at_end;
  logic               finish;

  logic signed [16:0] ax;
  logic signed [16:0] ay;
  logic signed [16:0] bx;
  logic signed [16:0] by;
  logic signed [16:0] cx;
  logic signed [16:0] cy;

  logic               load;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [33:0] product;
  logic signed [33:0] held;
  logic signed [33:0] cross_product;
  logic signed [35:0] k0;
  logic signed [35:0] k1;
  logic signed [35:0] k2;
  logic signed [35:0] k1_d;
  logic signed [35:0] k2_d;
  logic signed [35:0] chosen;
  logic signed [35:0] fresh;
  logic [35:0]        magnitude;
  logic [5:0]         length;
  logic [4:0]         shift;
  logic signed [35:0] shifted;
  logic signed [34:0] disc;
  logic               linear;
  logic               linear_ok;
  logic               q_zero;
  logic [15:0]        k0_magnitude;
  logic [15:0]        k1_magnitude;

  logic               index_clk;
  logic               held_clk;
  logic               k0_clk;
  logic               k_clk;
  logic               magnitude_clk;
  logic               k1s_clk;
  logic               k2s_clk;
  logic               k0s_clk;
  logic               disc_clk;

  // Track the steps. The cubic stays at the intake head until its six cross
  // products are issued, so its points are read there and never copied. The
  // first product is issued in the cycle the cubic is seen.
  assign at_end = active & (step == 4'd14);
  assign finish = at_end & have_index & (job_accept | none);
  assign issued = active & (step >= 4'd5) & ~have_index;
  assign idle = ~active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 4'd0;
      have_index <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      step <= 4'd1;
      have_index <= 1'b0;
    end else begin
      if (finish)
        active <= 1'b0;
      else if (active & ~at_end)
        step <= step + 4'd1;
      if (taken)
        have_index <= 1'b1;
    end
  end

  clock_gate u_index_gate (
    .clk        (clk),
    .enable     (taken),
    .test_enable(scan_en),
    .gclk       (index_clk)
  );

  always_ff @(posedge index_clk) begin
    job_index <= taken_index;
  end

  // Take the control-point differences of the head segment
  assign ax = 17'(signed'(points[47:32])) - 17'(signed'(points[15:0]));
  assign ay = 17'(signed'(points[63:48])) - 17'(signed'(points[31:16]));
  assign bx = 17'(signed'(points[79:64])) - 17'(signed'(points[47:32]));
  assign by = 17'(signed'(points[95:80])) - 17'(signed'(points[63:48]));
  assign cx = 17'(signed'(points[111:96])) - 17'(signed'(points[79:64]));
  assign cy = 17'(signed'(points[127:112])) - 17'(signed'(points[95:80]));

  // Issue b x a, c x a and c x b as pairs of products, then k1^2 and k2 k0
  always_comb begin
    load = active | start;
    operand_a = bx;
    operand_b = ay;
    case (start ? 4'd0 : step)
      4'd0: begin
        operand_a = bx;
        operand_b = ay;
      end
      4'd1: begin
        operand_a = by;
        operand_b = ax;
      end
      4'd2: begin
        operand_a = cx;
        operand_b = ay;
      end
      4'd3: begin
        operand_a = cy;
        operand_b = ax;
      end
      4'd4: begin
        operand_a = cx;
        operand_b = by;
      end
      4'd5: begin
        operand_a = cy;
        operand_b = bx;
      end
      4'd9: begin
        operand_a = 17'(signed'(shifted[15:0]));
        operand_b = 17'(signed'(shifted[15:0]));
      end
      4'd11: begin
        operand_a = 17'(signed'(job_k2));
        operand_b = 17'(signed'(shifted[15:0]));
      end
      default: begin
        load = 1'b0;
      end
    endcase
  end

  analysis_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(17),
    .SIGNED (1'b1)
  ) u_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load_a (load),
    .load_b (load),
    .a      (operand_a),
    .b      (operand_b),
    .a_held (),
    .b_held (),
    .product(product)
  );

  // Hold the first product of each pair
  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd2 | step == 4'd4 | step == 4'd6 | step == 4'd11)),
    .test_enable(scan_en),
    .gclk       (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= product;
  end

  // Combine the pairs into k0 = b x a, k1 = c x a - 2 k0 and k2 = k0 - c x a + c x b
  assign cross_product = held - product;
  assign k1_d = 36'(cross_product) - (k0 <<< 1);
  assign k2_d = step == 4'd5 ? k0 - 36'(cross_product) : k2 + 36'(cross_product);

  clock_gate u_k0_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd3)),
    .test_enable(scan_en),
    .gclk       (k0_clk)
  );

  always_ff @(posedge k0_clk) begin
    k0 <= 36'(cross_product);
  end

  clock_gate u_k_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd5 | step == 4'd7)),
    .test_enable(scan_en),
    .gclk       (k_clk)
  );

  always_ff @(posedge k_clk) begin
    if (step == 4'd5)
      k1 <= k1_d;
    k2 <= k2_d;
  end

  // Collect the magnitudes of k0, k1 and k2 for their common shift
  assign fresh = step == 4'd4 ? k0 : step == 4'd6 ? k1 : k2;

  // Shift k1, k2 and k0 in turn through one shifter
  always_comb begin
    case (step)
      4'd9: chosen = k1;
      4'd10: chosen = k2;
      default: chosen = k0;
    endcase
  end

  clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd4 | step == 4'd6 | step == 4'd8)),
    .test_enable(scan_en),
    .gclk       (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude <= (step == 4'd4 ? 36'd0 : magnitude) | (fresh[35] ? 36'(-fresh) : 36'(fresh));
  end

  // Find the shift that makes the largest fit 16 bits
  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 36; i++) begin
      if (magnitude[i])
        length = 6'(i + 1);
    end
  end

  assign shift = length > 6'd15 ? 5'(length - 6'd15) : 5'd0;
  assign shifted = chosen >>> shift;

  clock_gate u_k1s_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd9)),
    .test_enable(scan_en),
    .gclk       (k1s_clk)
  );

  always_ff @(posedge k1s_clk) begin
    job_k1 <= shifted[15:0];
  end

  clock_gate u_k2s_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd10)),
    .test_enable(scan_en),
    .gclk       (k2s_clk)
  );

  always_ff @(posedge k2s_clk) begin
    job_k2 <= shifted[15:0];
  end

  clock_gate u_k0s_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd11)),
    .test_enable(scan_en),
    .gclk       (k0s_clk)
  );

  always_ff @(posedge k0s_clk) begin
    job_k0 <= shifted[15:0];
  end

  // Form the discriminant k1^2 - 4 k2 k0
  clock_gate u_disc_gate (
    .clk        (clk),
    .enable     (active & (step == 4'd13)),
    .test_enable(scan_en),
    .gclk       (disc_clk)
  );

  always_ff @(posedge disc_clk) begin
    disc <= 35'(held) - (35'(product) <<< 2);
  end

  assign job_x = disc[32:0];

  // Decide from the signs which roots can lie in (0, 1). With q = -(k1 + sign(k1) r),
  // q is negative exactly when k1 >= 0, unless k1 and the discriminant are both zero.
  assign k0_magnitude = job_k0[15] ? 16'(-job_k0) : job_k0;
  assign k1_magnitude = job_k1[15] ? 16'(-job_k1) : job_k1;
  assign linear = job_k2 == 16'd0;
  assign q_zero = (job_k1 == 16'd0) & (disc == 35'd0);
  assign linear_ok = (job_k0 != 16'd0) & (job_k1 != 16'd0) & (job_k0[15] != job_k1[15]) & (k0_magnitude < k1_magnitude);
  assign job_pre_a = linear ? linear_ok : ~q_zero & (~job_k1[15] == job_k2[15]);
  assign job_pre_b = ~linear & (job_k0 != 16'd0) & ~q_zero & (job_k0[15] == ~job_k1[15]);

  assign none = at_end & have_index & (linear ? ~linear_ok : disc[34] | (~job_pre_a & ~job_pre_b));
  assign job_valid = at_end & have_index & ~none;

endmodule
