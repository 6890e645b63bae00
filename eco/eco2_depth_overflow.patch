--- a/rtl/fit_dispatch.sv
+++ b/rtl/fit_dispatch.sv
@@ -36,6 +36,7 @@
   output logic         done_valid,
   output logic [4:0]   done_tag,
   input  logic         done_path_end,
+  output logic         decide_overflow,
   output logic         active
 );
 
@@ -261,4 +262,14 @@
 
   assign active = decide_valid || return_valid || return_pop;
 
+  // Flag an emit at the depth limit that failed the test. A replay is no emit, so it sets
+  // nothing until it issues again and is emitted.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      decide_overflow <= 1'b0;
+    end else begin
+      decide_overflow <= valid_21 && at_limit_ahead && !pass_both && room_ahead;
+    end
+  end
+
 endmodule
--- a/rtl/fit_loop.sv
+++ b/rtl/fit_loop.sv
@@ -46,7 +46,8 @@
   output logic [31:0]  stat_tests,
   output logic [31:0]  stat_cycles,
   output logic [31:0]  stat_empty,
-  output logic         loop_idle
+  output logic         loop_idle,
+  output logic         overflow_set
 );
 
   localparam int SLOTS = 28;
@@ -354,6 +355,7 @@
     .done_valid(done_valid),
     .done_tag(done_tag),
     .done_path_end(done_path_end),
+    .decide_overflow(overflow_set),
     .active(decide_active)
   );
 
--- a/rtl/ring_core_side.sv
+++ b/rtl/ring_core_side.sv
@@ -9,6 +9,7 @@
   input  logic         control_req,
   input  logic         control_run,
   input  logic         control_clear,
+  input  logic         control_overflow_clear,
   output logic         control_ack,
   output logic         control_fetch,
 
@@ -21,7 +22,9 @@
   input  logic [7:0]   status,
   input  logic [31:0]  stat_tests,
   input  logic [31:0]  stat_cycles,
-  input  logic [31:0]  stat_empty
+  input  logic [31:0]  stat_empty,
+  input  logic         overflow_set,
+  output logic         overflow
 );
 
   logic live;
@@ -30,6 +33,7 @@
   logic control_taken;
   logic run;
   logic clear;
+  logic overflow_clear;
   logic snapshot_req_seen;
   logic snapshot_take;
   logic snapshot_held;
@@ -88,14 +92,25 @@
     if (!rst_n) begin
       run <= 1'b0;
       clear <= 1'b0;
+      overflow_clear <= 1'b0;
     end else begin
       run <= control_run;
       clear <= control_clear;
+      overflow_clear <= control_overflow_clear;
     end
   end
 
   assign control = {7'd0, run};
 
+  // Hold the depth-overflow flag. A set wins over a clear in the same cycle, so that an
+  // overflow decided at the edge that takes the clear, or later, stays set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      overflow <= 1'b0;
+    else
+      overflow <= overflow_set | (overflow & ~(control_taken & overflow_clear));
+  end
+
   // Hold a snapshot from the rise of the request until it falls, and
   // acknowledge one cycle after taking it
   sync_2ff u_snapshot_req_sync (
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -21,12 +21,15 @@
   input  logic [7:0]  status,
   input  logic [31:0] stat_tests,
   input  logic [31:0] stat_cycles,
-  input  logic [31:0] stat_empty
+  input  logic [31:0] stat_empty,
+  input  logic        overflow_set,
+  output logic        overflow
 );
 
   logic         control_req;
   logic         control_run;
   logic         control_clear;
+  logic         control_overflow_clear;
   logic         control_ack;
   logic         control_fetch;
   logic         snapshot_req;
@@ -48,6 +51,7 @@
     .control_req    (control_req),
     .control_run    (control_run),
     .control_clear  (control_clear),
+    .control_overflow_clear(control_overflow_clear),
     .control_ack    (control_ack),
     .control_fetch  (control_fetch),
     .snapshot_req   (snapshot_req),
@@ -64,6 +68,7 @@
     .control_req    (control_req),
     .control_run    (control_run),
     .control_clear  (control_clear),
+    .control_overflow_clear(control_overflow_clear),
     .control_ack    (control_ack),
     .control_fetch  (control_fetch),
     .snapshot_req   (snapshot_req),
@@ -74,7 +79,9 @@
     .status         (status),
     .stat_tests     (stat_tests),
     .stat_cycles    (stat_cycles),
-    .stat_empty     (stat_empty)
+    .stat_empty     (stat_empty),
+    .overflow_set   (overflow_set),
+    .overflow       (overflow)
   );
 
 endmodule
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -16,6 +16,7 @@
   output logic         control_req,
   output logic         control_run,
   output logic         control_clear,
+  output logic         control_overflow_clear,
   input  logic         control_ack,
   input  logic         control_fetch,
 
@@ -49,6 +50,7 @@
   logic         control_write;
   logic         control_pending;
   logic         clear_pending;
+  logic         overflow_clear_pending;
   logic         control_launch;
   logic         control_ack_seen;
   logic         control_fetch_seen;
@@ -226,11 +228,13 @@
     if (!rst_n) begin
       control_pending <= 1'b1;
       clear_pending <= 1'b0;
+      overflow_clear_pending <= 1'b0;
       control_launch <= 1'b0;
       control_req <= 1'b0;
     end else begin
       control_pending <= control_write | refetch | (control_pending & ~control_start);
       clear_pending <= (control_write & in_data[1]) | (clear_pending & ~control_start);
+      overflow_clear_pending <= (control_write & in_data[7]) | (overflow_clear_pending & ~control_start);
       control_launch <= control_start;
       control_req <= core_in_reset_n & (control_launch | (control_req & ~control_ack_seen));
     end
@@ -248,6 +252,7 @@
   always_ff @(posedge word_clk) begin
     control_run <= run;
     control_clear <= clear_pending;
+    control_overflow_clear <= overflow_clear_pending;
   end
 
   // Request a snapshot after a write to SNAPSHOT. A core reset drops the
--- a/rtl/stroker.sv
+++ b/rtl/stroker.sv
@@ -92,6 +92,8 @@
   logic [7:0]   control;
   logic         idle;
   logic [7:0]   status;
+  logic         overflow_set;
+  logic         overflow;
 
   // Synchronize each reset in its own domain
   reset_sync u_core_reset (
@@ -233,6 +235,7 @@
     .stat_cycles    (stat_cycles),
     .stat_empty     (stat_empty),
     .loop_idle      (loop_idle),
+    .overflow_set   (overflow_set),
     .stats_clear    (stats_clear)
   );
 
@@ -266,7 +269,7 @@
 
   // Live status for the snapshot
   assign idle = analysis_idle & loop_idle & intake_empty & out_empty;
-  assign status = {4'd0, out_empty, intake_empty, link_up, idle};
+  assign status = {overflow, 3'd0, out_empty, intake_empty, link_up, idle};
 
   // Register ring
   ring_node #(
@@ -288,7 +291,9 @@
     .status              (status),
     .stat_tests          (stat_tests),
     .stat_cycles         (stat_cycles),
-    .stat_empty          (stat_empty)
+    .stat_empty          (stat_empty),
+    .overflow_set        (overflow_set),
+    .overflow            (overflow)
   );
 
   // Scan chains are stitched in the layout
