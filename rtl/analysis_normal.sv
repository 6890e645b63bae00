// End normals

module analysis_normal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [3:0]  push_target,
  input  logic [31:0] push_direction,
  output logic        room,

  output logic        normal_valid,
  output logic [3:0]  normal_target,
  output logic [31:0] normal,
  output logic        busy
);

  // Two directions start in every frame of five cycles, one at cycle 0 (slot A)
  // and one at cycle 2 (slot B). The squarer, the x multiplier and the scale
  // multiplier each serve every cycle of the frame at most once, so the fixed
  // schedule below never asks a unit for two products at once. Slot A forms its
  // Newton product on the x multiplier and slot B on the scale multiplier.
  // A direction is {sign y, sign x, |vy|, |vx|}, scaled so that the larger
  // magnitude has exactly 15 bits, or zero for no direction. Below, k counts
  // the cycles since a direction started.
  localparam int LAST = 12;
  localparam int DEPTH = 8;

  logic [35:0]        entry [DEPTH];
  logic [3:0]         write_ptr;
  logic [3:0]         start_ptr;
  logic [3:0]         read_ptr;
  logic [3:0]         port_ptr;
  logic [3:0]         used;
  logic [35:0]        port;
  logic [2:0]         frame;
  logic               start_slot;
  logic               start;
  logic [LAST:1]      started;
  logic               slot_a;
  logic               pop;

  logic               square_load;
  logic [14:0]        square_in;
  logic [14:0]        square_in_d;
  logic [29:0]        square;
  logic [14:0]        other;
  logic [29:0]        square_kept;
  logic [30:0]        length_square;
  logic               length_31;
  logic               length_30;
  logic [5:0]         mantissa;
  logic [16:0]        seed;
  logic [16:0]        root;
  logic [21:0]        root_square;
  logic [14:0]        high_half;
  logic [16:0]        root_a;
  logic [16:0]        root_a_late;
  logic [16:0]        root_b;

  logic               x_load_a;
  logic               x_load_b;
  logic [15:0]        x_in_a;
  logic [21:0]        x_in_b;
  logic [37:0]        x_product;
  logic [21:0]        low_kept;
  logic [27:0]        middle;
  logic [9:0]         correction;
  logic [8:0]         correction_magnitude;
  logic [9:0]         correction_kept;
  logic               negative_a;
  logic               negative_b;

  logic               scale_load_a;
  logic               scale_load_b;
  logic [14:0]        scale_in_a;
  logic [16:0]        scale_in_b;
  logic [31:0]        scale_product;
  logic [16:0]        refined_a;
  logic [16:0]        refined_b;
  logic [16:0]        refined_kept;
  logic [14:0]        other_late;
  logic [6:0]         info_a;
  logic [6:0]         info_b;
  logic [6:0]         info;
  logic [15:0]        rounded;
  logic [15:0]        normal_y_kept;
  logic [15:0]        normal_x;

  logic               entry_clk [DEPTH];
  logic               square_in_clk;
  logic               other_clk;
  logic               square_kept_clk;
  logic               high_half_clk;
  logic               root_a_clk;
  logic               root_a_late_clk;
  logic               root_b_clk;
  logic               low_kept_clk;
  logic               correction_kept_clk;
  logic               refined_kept_clk;
  logic               negative_b_clk;
  logic               other_late_clk;
  logic               info_a_clk;
  logic               info_b_clk;
  logic               normal_y_clk;

  // Queue the directions. Each stays until its scale products are issued.
  assign used = write_ptr - read_ptr;
  // Leave a place for the direction that the split is scaling
  assign room = used < 4'(DEPTH - 1) | (used == 4'(DEPTH - 1)) & ~push;
  assign start_slot = (frame == 3'd0) | (frame == 3'd2);
  assign start = start_slot & (write_ptr != start_ptr);
  assign pop = started[9];
  assign busy = (write_ptr != read_ptr) | (|started);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      start_ptr <= 4'd0;
      read_ptr <= 4'd0;
      frame <= 3'd0;
      started <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 4'd1;
      if (start)
        start_ptr <= start_ptr + 4'd1;
      if (pop)
        read_ptr <= read_ptr + 4'd1;
      frame <= frame == 3'd4 ? 3'd0 : frame + 3'd1;
      started <= {started[LAST-1:1], start};
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [35:0] entry_q;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push & (write_ptr[2:0] == 3'(k))),
      .test_enable(scan_en),
      .gclk       (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      entry_q <= {push_target, push_direction};
    end

    assign entry[k] = entry_q;
  end

  // Read a new direction at the start of a slot, and the oldest one nine cycles on
  assign port_ptr = start_slot ? start_ptr : read_ptr;
  assign port = entry[port_ptr[2:0]];
  assign slot_a = frame == 3'd0;

  // Square both magnitudes: vx^2 at k = 0, vy^2 at k = 1
  assign square_load = start | started[1];
  assign square_in_d = start ? port[14:0] : other;

  clock_gate u_square_in_gate (
    .clk        (clk),
    .enable     (square_load),
    .test_enable(scan_en),
    .gclk       (square_in_clk)
  );

  always_ff @(posedge square_in_clk) begin
    square_in <= square_in_d;
  end

  clock_gate u_other_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gclk       (other_clk)
  );

  always_ff @(posedge other_clk) begin
    other <= port[29:15];
  end

  always_ff @(posedge clk) begin
    square <= square_in * square_in;
  end

  clock_gate u_square_kept_gate (
    .clk        (clk),
    .enable     (started[2]),
    .test_enable(scan_en),
    .gclk       (square_kept_clk)
  );

  always_ff @(posedge square_kept_clk) begin
    square_kept <= square;
  end

  // Look up the seed and its square from x = vx^2 + vy^2 at k = 3
  assign length_square = 31'(square_kept) + 31'(square);
  assign length_31 = length_square[30];
  assign length_30 = ~length_square[30] & length_square[29];
  assign mantissa = length_31 ? length_square[29:24] : length_30 ? length_square[28:23] : length_square[27:22];

  analysis_normal_seed u_seed (
    .index({~length_30, mantissa}),
    .seed (seed)
  );

  analysis_normal_square u_square (
    .index({length_31, length_30, mantissa}),
    .square(root_square)
  );

  assign root = length_31 ? seed >> 1 : seed;

  clock_gate u_high_half_gate (
    .clk        (clk),
    .enable     (started[3]),
    .test_enable(scan_en),
    .gclk       (high_half_clk)
  );

  always_ff @(posedge high_half_clk) begin
    high_half <= length_square[30:16];
  end

  clock_gate u_root_a_gate (
    .clk        (clk),
    .enable     (started[3] & (frame == 3'd3)),
    .test_enable(scan_en),
    .gclk       (root_a_clk)
  );

  always_ff @(posedge root_a_clk) begin
    root_a <= root;
  end

  clock_gate u_root_b_gate (
    .clk        (clk),
    .enable     (started[3] & (frame == 3'd0)),
    .test_enable(scan_en),
    .gclk       (root_b_clk)
  );

  always_ff @(posedge root_b_clk) begin
    root_b <= root;
  end

  // Multiply x by the seed square in two halves at k = 3 and 4, modulo 2^44,
  // then slot A's seed by its correction at k = 7
  assign x_load_a = started[3] | started[4] | (started[7] & (frame == 3'd2));
  assign x_load_b = started[3] | (started[7] & (frame == 3'd2));
  assign x_in_a = started[3] ? length_square[15:0] : started[4] ? 16'(high_half) : 16'(correction_kept[9] ? 9'(-correction_kept) : correction_kept[8:0]);
  assign x_in_b = started[3] ? root_square : 22'(root_a);

  analysis_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(22)
  ) u_x (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load_a (x_load_a),
    .load_b (x_load_b),
    .a      (x_in_a),
    .b      (x_in_b),
    .a_held (),
    .b_held (),
    .product(x_product)
  );

  clock_gate u_low_kept_gate (
    .clk        (clk),
    .enable     (started[5]),
    .test_enable(scan_en),
    .gclk       (low_kept_clk)
  );

  always_ff @(posedge low_kept_clk) begin
    low_kept <= x_product[37:16];
  end

  // Keep the correction 2^16 - y from the low 10 bits of y = (x a) >> 34 at k = 6.
  // The model's y lies within 2^16 - 510 and 2^16 + 508, so they fix it.
  assign middle = x_product[27:0] + 28'(low_kept);
  assign correction = -middle[27:18];
  assign correction_magnitude = correction[9] ? 9'(-correction) : correction[8:0];

  clock_gate u_correction_kept_gate (
    .clk        (clk),
    .enable     (started[6] & (frame == 3'd1)),
    .test_enable(scan_en),
    .gclk       (correction_kept_clk)
  );

  always_ff @(posedge correction_kept_clk) begin
    correction_kept <= correction;
  end

  clock_gate u_root_a_late_gate (
    .clk        (clk),
    .enable     (started[7] & (frame == 3'd2)),
    .test_enable(scan_en),
    .gclk       (root_a_late_clk)
  );

  always_ff @(posedge root_a_late_clk) begin
    root_a_late <= root_a;
    negative_a <= correction_kept[9];
  end

  clock_gate u_negative_b_gate (
    .clk        (clk),
    .enable     (started[6] & (frame == 3'd3)),
    .test_enable(scan_en),
    .gclk       (negative_b_clk)
  );

  always_ff @(posedge negative_b_clk) begin
    negative_b <= correction[9];
  end

  // Refine r1 = r0 + floor(r0 c / 2^17): slot A at k = 9 from the x multiplier,
  // slot B at k = 8 from the scale multiplier
  function automatic logic [16:0] refine(input logic [16:0] seed_value, input logic [25:0] step, input logic negative);
    logic [8:0] whole;
    logic       part;
    whole = step[25:17];
    part = step[16:0] != 17'd0;
    refine = negative ? seed_value - 17'(whole) - 17'(part) : seed_value + 17'(whole);
  endfunction

  assign refined_a = refine(root_a_late, x_product[25:0], negative_a);
  assign refined_b = refine(root_b, scale_product[25:0], negative_b);

  clock_gate u_refined_kept_gate (
    .clk        (clk),
    .enable     (started[8] & (frame == 3'd0)),
    .test_enable(scan_en),
    .gclk       (refined_kept_clk)
  );

  always_ff @(posedge refined_kept_clk) begin
    refined_kept <= refined_b;
  end

  // Issue slot B's correction product at k = 6, then vx r1 and vy r1 at k = 9 and 10
  assign scale_load_a = (started[6] & (frame == 3'd3)) | started[9] | started[10];
  assign scale_load_b = (started[6] & (frame == 3'd3)) | started[9];
  assign scale_in_a = started[9] ? port[14:0] : started[10] ? other_late : 15'(correction_magnitude);
  assign scale_in_b = started[9] ? (frame == 3'd4 ? refined_a : refined_kept) : root_b;

  analysis_multiplier #(
    .A_WIDTH(15),
    .B_WIDTH(17)
  ) u_scale (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load_a (scale_load_a),
    .load_b (scale_load_b),
    .a      (scale_in_a),
    .b      (scale_in_b),
    .a_held (),
    .b_held (),
    .product(scale_product)
  );

  clock_gate u_other_late_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gclk       (other_late_clk)
  );

  always_ff @(posedge other_late_clk) begin
    other_late <= port[29:15];
  end

  // Keep the target, the signs and the zero flag of each slot until its result
  clock_gate u_info_a_gate (
    .clk        (clk),
    .enable     (pop & (frame == 3'd4)),
    .test_enable(scan_en),
    .gclk       (info_a_clk)
  );

  always_ff @(posedge info_a_clk) begin
    info_a <= {port[35:30], port[29:0] == 30'd0};
  end

  clock_gate u_info_b_gate (
    .clk        (clk),
    .enable     (pop & (frame == 3'd1)),
    .test_enable(scan_en),
    .gclk       (info_b_clk)
  );

  always_ff @(posedge info_b_clk) begin
    info_b <= {port[35:30], port[29:0] == 30'd0};
  end

  assign info = frame == 3'd2 ? info_a : info_b;

  // Round the magnitudes to 14 fraction bits and turn left: n = (-vy, vx)/|v|
  assign rounded = 16'((17'(scale_product[31:16]) + 17'd1) >> 1);

  clock_gate u_normal_y_gate (
    .clk        (clk),
    .enable     (started[11]),
    .test_enable(scan_en),
    .gclk       (normal_y_clk)
  );

  always_ff @(posedge normal_y_clk) begin
    normal_y_kept <= (frame == 3'd1 ? info_a[1] : info_b[1]) ? -rounded : rounded;
  end

  assign normal_x = info[2] ? rounded : -rounded;
  assign normal_valid = started[LAST];
  assign normal_target = info[6:3];
  assign normal = info[0] ? {16'd16384, 16'd0} : {normal_y_kept, normal_x};

endmodule
