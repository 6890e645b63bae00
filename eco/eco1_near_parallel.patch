diff -ruN a/rtl/fit_direction.sv b/rtl/fit_direction.sv
--- a/rtl/fit_direction.sv	2026-12-23 16:31:28.421021332 +0000
+++ b/rtl/fit_direction.sv	2026-12-23 16:31:38.923265747 +0000
@@ -8,6 +8,7 @@
   output logic         negative_x,
   output logic         negative_y,
   output logic         use_start_normal,
+  output logic [3:0]   length_code,
   output logic [41:0]  chord
 );
 
@@ -84,6 +85,9 @@
     negative_x <= direction_x[21];
     negative_y <= direction_y[21];
     use_start_normal <= direction_none;
+
+    // Keep the bit length less one, at most 15, for the midpoint normal rule
+    length_code <= shift[4] ? 4'd15 : shift[3:0];
   end
 
 endmodule
diff -ruN a/rtl/fit_dispatch.sv b/rtl/fit_dispatch.sv
--- a/rtl/fit_dispatch.sv	2026-12-23 16:31:28.421066988 +0000
+++ b/rtl/fit_dispatch.sv	2026-12-23 16:31:28.433526645 +0000
@@ -9,6 +9,7 @@
   input  logic [3:0]   count_20,
   input  logic         valid_21,
   input  logic         pass_both,
+  input  logic         near_parallel,
   input  logic [191:0] quads,
   input  logic [159:0] curve,
   input  logic [31:0]  start_normal,
@@ -91,7 +92,8 @@
   logic [7:0] decide_stack_address;
   logic [3:0] decide_count;
 
-  assign accept = pass_both || at_limit_ahead;
+  // Split a near-parallel sub-curve that passes, except at the depth limit
+  assign accept = (pass_both && !near_parallel) || at_limit_ahead;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/fit_error.sv b/rtl/fit_error.sv
--- a/rtl/fit_error.sv	2026-12-23 16:31:28.421119236 +0000
+++ b/rtl/fit_error.sv	2026-12-23 16:31:28.434163590 +0000
@@ -12,6 +12,7 @@
   input  logic signed [19:0] offset_base_y,
   input  logic [127:0]       end_quads,
   input  logic [15:0]        tolerance,
+  input  logic               near_parallel,
   output logic               pass_both,
   output logic [191:0]       quads
 );
@@ -77,11 +78,16 @@
   assign left_fail = over_limit(error_left_x, error_left_y, limit) || over_limit(error_left_y, error_left_x, limit);
   assign right_fail = over_limit(error_right_x, error_right_y, limit) || over_limit(error_right_y, error_right_x, limit);
 
+  // Emit a near-parallel sub-curve as a line, with each side's start point as its control point
+  logic [63:0] control_emitted;
+
+  assign control_emitted = near_parallel ? {end_quads_20[95:64], end_quads_20[31:0]} : control_quads;
+
   // Assemble both quads, left side first, each as start, control and end point
   always_ff @(posedge stage_clk[21]) begin
     pass_both <= !left_fail && !right_fail;
-    quads <= {end_quads_20[127:96], control_quads[63:32], end_quads_20[95:64],
-              end_quads_20[63:32], control_quads[31:0], end_quads_20[31:0]};
+    quads <= {end_quads_20[127:96], control_emitted[63:32], end_quads_20[95:64],
+              end_quads_20[63:32], control_emitted[31:0], end_quads_20[31:0]};
   end
 
 endmodule
diff -ruN a/rtl/fit_loop.sv b/rtl/fit_loop.sv
--- a/rtl/fit_loop.sv	2026-12-23 16:31:28.421161265 +0000
+++ b/rtl/fit_loop.sv	2026-12-23 16:31:45.476155383 +0000
@@ -199,6 +199,7 @@
   logic        negative_x;
   logic        negative_y;
   logic        use_start_normal;
+  logic [3:0]  length_code;
   logic [41:0] chord;
 
   fit_direction u_direction (
@@ -209,10 +210,14 @@
     .negative_x(negative_x),
     .negative_y(negative_y),
     .use_start_normal(use_start_normal),
+    .length_code(length_code),
     .chord(chord)
   );
 
-  // Normalize it, stages 12 to 16
+  // Normalize it, stages 12 to 16, or keep N0 by the sine from stage 13
+  logic [14:0] sine_magnitude;
+  logic        cosine_positive;
+
   fit_normal u_normal (
     .stage_clk(stage_clk[16:12]),
     .magnitude_x(magnitude_x),
@@ -220,6 +225,10 @@
     .negative_x(negative_x),
     .negative_y(negative_y),
     .use_start_normal(use_start_normal),
+    .length_code(length_code),
+    .sine_magnitude(sine_magnitude),
+    .cosine_positive(cosine_positive),
+    .start_normal_early(start_normal[13]),
     .start_normal(start_normal[15]),
     .normal(mid_normal[16])
   );
@@ -229,6 +238,7 @@
   logic [21:0] numerator_left;
   logic [21:0] numerator_right;
   logic        straight;
+  logic        near_parallel_14;
 
   fit_sine u_sine (
     .stage_clk(stage_clk[16:11]),
@@ -240,9 +250,21 @@
     .reciprocal(reciprocal),
     .numerator_left(numerator_left),
     .numerator_right(numerator_right),
-    .straight(straight)
+    .straight(straight),
+    .near_parallel(near_parallel_14),
+    .sine_magnitude(sine_magnitude),
+    .cosine_positive(cosine_positive)
   );
 
+  // Carry the near-parallel flag from stage 15 to decide on the free-running clock.
+  // Every reader takes it only where its stage holds a valid sub-curve, so it needs no stage gate, and the
+  // flops can be spares that already sit on a clock leaf beside decide.
+  logic [21:15] near_parallel;
+
+  always_ff @(posedge clk) begin
+    near_parallel <= {near_parallel[20:15], near_parallel_14};
+  end
+
   // Find the control points, stages 17 to 19
   logic signed [22:0] ctl_sel_left_x;
   logic signed [22:0] ctl_sel_left_y;
@@ -294,6 +316,7 @@
     .offset_base_y(offset_base_y),
     .end_quads(end_quads),
     .tolerance(tolerance[20]),
+    .near_parallel(near_parallel[20]),
     .pass_both(pass_both),
     .quads(quads)
   );
@@ -315,6 +338,7 @@
     .count_20(count[20]),
     .valid_21(valid[21]),
     .pass_both(pass_both),
+    .near_parallel(near_parallel[21]),
     .quads(quads),
     .curve(curve[21]),
     .start_normal(start_normal[21]),
diff -ruN a/rtl/fit_normal.sv b/rtl/fit_normal.sv
--- a/rtl/fit_normal.sv	2026-12-23 16:31:28.421209796 +0000
+++ b/rtl/fit_normal.sv	2026-12-23 16:31:45.475485386 +0000
@@ -7,6 +7,10 @@
   input  logic         negative_x,
   input  logic         negative_y,
   input  logic         use_start_normal,
+  input  logic [3:0]   length_code,
+  input  logic [14:0]  sine_magnitude,
+  input  logic         cosine_positive,
+  input  logic [31:0]  start_normal_early,
   input  logic [31:0]  start_normal,
   output logic [31:0]  normal
 );
@@ -26,6 +30,13 @@
     end
   endgenerate
 
+  // Carry the length code of the direction to stage 13
+  logic [3:0] length_code_12;
+  logic [3:0] length_code_13;
+
+  fit_register #(.WIDTH(4)) u_length_12 (.clk(stage_clk[12]), .d(length_code), .q(length_code_12));
+  fit_register #(.WIDTH(4)) u_length_13 (.clk(stage_clk[13]), .d(length_code_12), .q(length_code_13));
+
   // Sum the squares, within 2^28 to 2^31
   logic [30:0] square_sum;
   logic [30:0] length_square;
@@ -80,6 +91,33 @@
     seed_14 <= seed_13;
   end
 
+  // Keep N0 as the midpoint normal of a near-parallel sub-curve while bitlen(|sin|) + bitlen(d) <= 15.
+  // The rounding of the halves turns a short direction by more than the sine, so N0 is the better
+  // estimate there. Beyond 6 bits the direction must also point forward, so that a loop keeps its own normal.
+  logic signed [15:0] early_x;
+  logic signed [15:0] early_y;
+  logic               aligned;
+  logic               sine_fits;
+  logic               direction_short;
+  logic               along_x;
+  logic               forward;
+  logic               keep_start_14;
+
+  assign early_x = start_normal_early[15:0];
+  assign early_y = start_normal_early[31:16];
+  assign aligned = sine_magnitude < 15'd256 && cosine_positive;
+  assign sine_fits = length_code_13 != 4'd15 && (sine_magnitude >> (4'd14 - length_code_13)) == 15'd0;
+  assign direction_short = length_code_13 <= 4'd5;
+
+  // Judge forward on the larger axis of the tangent. N0.x is never 0 where |N0.y| is below 1/2, so its
+  // sign bit stands for N0.x > 0.
+  assign along_x = early_y[15:13] != 3'b000 && early_y[15:13] != 3'b111;
+  assign forward = along_x ? carried[13][30] == early_y[15] : carried[13][31] == !early_x[15];
+
+  always_ff @(posedge stage_clk[14]) begin
+    keep_start_14 <= aligned && sine_fits && (direction_short || forward);
+  end
+
   // Refine to r1 = (r0 * (2^17 - (y - 2^16))) >> 17
   logic signed [17:0] seed_signed;
   logic signed [35:0] refined_sum;
@@ -96,7 +134,7 @@
     refined <= refined_sum[33:17];
     turned_x <= carried[14][31] ? 16'(carried[14][29:15]) : -16'(carried[14][29:15]);
     turned_y <= carried[14][30] ? -16'(carried[14][14:0]) : 16'(carried[14][14:0]);
-    use_start_15 <= carried[14][32];
+    use_start_15 <= carried[14][32] || keep_start_14;
   end
 
   // Round each product to 14 fraction bits, half away from zero.
diff -ruN a/rtl/fit_sine.sv b/rtl/fit_sine.sv
--- a/rtl/fit_sine.sv	2026-12-23 16:31:28.421430420 +0000
+++ b/rtl/fit_sine.sv	2026-12-23 16:31:45.475002691 +0000
@@ -10,7 +10,10 @@
   output logic [19:0]  reciprocal,
   output logic [21:0]  numerator_left,
   output logic [21:0]  numerator_right,
-  output logic         straight
+  output logic         straight,
+  output logic         near_parallel,
+  output logic [14:0]  sine_magnitude,
+  output logic         cosine_positive
 );
 
   // Form g = rnd(chord . N3, 14) early and carry it, which is narrower than carrying the chord
@@ -80,9 +83,11 @@
     chord_term_13 <= chord_term_12;
   end
 
+  // Flag a positive cosine, 1 - cos below 1.0, for the midpoint normal rule
+  assign cosine_positive = versine < 17'sd16384;
+
   // Look up the reciprocal seed of |sine|
   logic [15:0] sine_negated;
-  logic [14:0] sine_magnitude;
   logic [5:0]  table_index;
   logic [2:0]  table_shift;
   logic [19:0] table_seed;
@@ -129,6 +134,9 @@
     chord_term_14 <= chord_term_13;
   end
 
+  // Flag a sine below 1/64 for the loop to carry to decide
+  assign near_parallel = straight_14 && magnitude_14[9:8] == 2'd0;
+
   // Form k = rnd(h (1 - cos), 14), with h from the context record of stage 14
   logic signed [16:0] half_width_signed;
   logic signed [34:0] offset_sum;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -126,6 +126,22 @@
                    until every entry has been read
 =================  ==========================================================
 
+B stepping
+----------
+
+The B stepping's testbench is this one with the stepping's changes applied. It
+reads the expected output of the B stepping, ``tests/cases/b_NAME``, for every
+case ``NAME``, which ``python3 -m stroker_model.cases --stepping B`` writes.
+Only the arcs case gives the same words in both steppings. A straight tick
+takes 511 tests and leaves as 256 lines in the B stepping. The runs core_reset,
+resets and ring therefore take their short cases from the cusp case instead of
+the ticks case.
+
+After the nearpar case, the shapes run checks each cubic with the end tangents
+(64, 0) and (64, 0.75) px. Its sine is below 1/64, so it must take 511 tests
+and leave as 256 lines, each with the start point as the control point on both
+sides.
+
 Checks in every run
 -------------------
 
diff -ruN a/tb/stroker_tb.sv b/tb/stroker_tb.sv
--- a/tb/stroker_tb.sv
+++ b/tb/stroker_tb.sv
@@ -300,9 +300,9 @@
     return 1;
   endfunction
 
-  // Read the four files of a case into the case arrays
+  // Read the four files of a case into the case arrays, from the B stepping's expected output
   task automatic read_case(input string name);
-    string stem = {"tests/cases/", name};
+    string stem = {"tests/cases/b_", name};
     case_name = name;
     foreach (case_meta[i]) case_meta[i] = '0;
     if (!file_exists({stem, ".meta.hex"}) || !file_exists({stem, ".in.hex"}) || !file_exists({stem, ".exp.hex"}) ||
@@ -1138,6 +1138,37 @@
     print_throughput("arcs_tests_per_cycle");
   endtask
 
+  function automatic bit is_line(input logic [207:0] word);
+    return word[47:32] == word[15:0] && word[63:48] == word[31:16] && word[143:128] == word[111:96] &&
+           word[159:144] == word[127:112];
+  endfunction
+
+  // Check the near-parallel cubics of the nearpar case, whose received words have matched the case files. With
+  // the end tangents (64, 0) and (64, 0.75) px the sine is below 1/64, so the piece is split to the depth limit and
+  // leaves as 256 lines whose control point is the start point.
+  function automatic void check_near_parallel();
+    int path = 0;
+    int found = 0;
+    for (int i = 0; i < case_in_count; i++) begin
+      logic [159:0] word = case_in[i];
+      int piece = path_first_piece[path];
+      bit lines = 1;
+      if (word[159:157] > 3'd1) continue;
+      if (word[159:157] == 3'd1 && word[47:32] - word[15:0] == 16'd1024 && word[63:48] == word[31:16] &&
+          word[111:96] - word[79:64] == 16'd1024 && word[127:112] - word[95:80] == 16'd12 &&
+          path_first_piece[path + 1] == piece + 1) begin
+        found++;
+        for (int k = 0; k < piece_words(piece); k++) lines &= is_line(case_exp[piece_first[piece] + k]);
+        if (piece_tests(piece) != 511 || piece_words(piece) != 256 || !lines)
+          fail($sformatf("nearpar path %0d with tangents (64, 0) and (64, 0.75): %0d tests, %0d words, %s", path,
+                         piece_tests(piece), piece_words(piece), lines ? "all lines" : "not all lines"));
+      end
+      if (word[156]) path++;
+    end
+    note($sformatf("nearpar: %0d cubics with tangents (64, 0) and (64, 0.75) checked", found));
+    if (found == 0) fail("nearpar holds no cubic with the tangents (64, 0) and (64, 0.75)");
+  endfunction
+
   task automatic test_shapes();
     string names [8] = '{"precision", "ticks", "cusp", "nearpar", "nearstraight", "saturate", "depth", "corners"};
     raster_steady();
@@ -1164,6 +1195,7 @@
       end else begin
         run_paths(-1, 0, 1);
       end
+      if (names[i] == "nearpar") check_near_parallel();
       note($sformatf("%s: TESTS %0d, CYCLES %0d", names[i], snap_tests, snap_cycles));
     end
   endtask
@@ -1376,7 +1408,7 @@
     note("core reset with RUN at 0, then a case from the first cycle");
     ring_write(REG_CONTROL, 8'h00);
     wait_ring(10);
-    load_case("ticks");
+    load_case("cusp");
     received_before = raster_received;
     taken_before = intake_taken;
     assert_resets(1, 0, PLACE_RANDOM, clk_period);
@@ -1494,7 +1526,7 @@
     end
 
     // Ring reset in each cycle of a ring frame, core reset in each cycle too
-    load_case("ticks");
+    load_case("cusp");
     for (int kind = 0; kind < 3; kind++) begin
       bit core = kind != 1;
       bit ring = kind != 0;
@@ -1713,7 +1745,7 @@
 
     note("RUN cleared holds the intake");
     raster_steady();
-    load_case("ticks");
+    load_case("cusp");
     ring_write(REG_CONTROL, 8'h00);
     wait_ring(10);
     start_case(4, 0);
@@ -1763,7 +1795,7 @@
     // The node raises the request two ring cycles after the data byte, and the core takes the snapshot at the
     // fourth clk edge after that at the latest.
     note("a snapshot keeps the state of the moment the core took it");
-    load_case("ticks");
+    load_case("cusp");
     for (int delay = 6; delay < 10; delay++) begin
       bit arrived;
       logic [31:0] tests_before;
@@ -1799,7 +1831,7 @@
     take_snapshot();
     if (snap_tests != 0 || snap_cycles != 0)
       fail($sformatf("after CLEAR TESTS reads %0d and CYCLES %0d", snap_tests, snap_cycles));
-    load_case("ticks");
+    load_case("cusp");
     run_paths(6, 0, 1);
 
     // Check that CLEAR acts once, and a later CONTROL write keeps the counters
