diff -ruN a/rtl/fit_dispatch.sv b/rtl/fit_dispatch.sv
--- a/rtl/fit_dispatch.sv	2026-12-23 09:23:21.454373964 +0000
+++ b/rtl/fit_dispatch.sv	2026-12-23 09:23:50.079209695 +0000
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
--- a/rtl/fit_error.sv	2026-12-23 09:23:21.454415602 +0000
+++ b/rtl/fit_error.sv	2026-12-23 09:23:50.078862674 +0000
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
--- a/rtl/fit_loop.sv	2026-12-23 09:23:21.454448413 +0000
+++ b/rtl/fit_loop.sv	2026-12-23 09:23:50.079527080 +0000
@@ -229,6 +229,7 @@
   logic [21:0] numerator_left;
   logic [21:0] numerator_right;
   logic        straight;
+  logic        near_parallel_14;
 
   fit_sine u_sine (
     .stage_clk(stage_clk[16:11]),
@@ -240,9 +241,19 @@
     .reciprocal(reciprocal),
     .numerator_left(numerator_left),
     .numerator_right(numerator_right),
-    .straight(straight)
+    .straight(straight),
+    .near_parallel(near_parallel_14)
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
@@ -294,6 +305,7 @@
     .offset_base_y(offset_base_y),
     .end_quads(end_quads),
     .tolerance(tolerance[20]),
+    .near_parallel(near_parallel[20]),
     .pass_both(pass_both),
     .quads(quads)
   );
@@ -315,6 +327,7 @@
     .count_20(count[20]),
     .valid_21(valid[21]),
     .pass_both(pass_both),
+    .near_parallel(near_parallel[21]),
     .quads(quads),
     .curve(curve[21]),
     .start_normal(start_normal[21]),
diff -ruN a/rtl/fit_sine.sv b/rtl/fit_sine.sv
--- a/rtl/fit_sine.sv	2026-12-23 09:23:21.455077834 +0000
+++ b/rtl/fit_sine.sv	2026-12-23 09:24:16.458317639 +0000
@@ -10,7 +10,8 @@
   output logic [19:0]  reciprocal,
   output logic [21:0]  numerator_left,
   output logic [21:0]  numerator_right,
-  output logic         straight
+  output logic         straight,
+  output logic         near_parallel
 );
 
   // Form g = rnd(chord . N3, 14) early and carry it, which is narrower than carrying the chord
@@ -129,6 +130,9 @@
     chord_term_14 <= chord_term_13;
   end
 
+  // Flag a sine below 1/64 for the loop to carry to decide
+  assign near_parallel = straight_14 && magnitude_14[9:8] == 2'd0;
+
   // Form k = rnd(h (1 - cos), 14), with h from the context record of stage 14
   logic signed [16:0] half_width_signed;
   logic signed [34:0] offset_sum;
