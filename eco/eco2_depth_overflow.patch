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
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,6 +25,14 @@
 ``+seed=N``        seed of the random stimulus (default 1)
 ``+period_ns=T``   ``clk`` period in ns (default 7.14)
 ``+watchdog=N``    ``clk`` cycles before the run is failed (default per run)
+``+quiet=LIST``    cases, separated by commas, that must leave the
+                   depth-overflow flag clear (flag run)
+``+flag_case=C``   case of the path that overflows at the depth limit (flag
+                   run, default depth)
+``+flag_path=N``   that path within the case (default 2)
+``+once_case=C``   case of a path that overflows exactly once (flag run,
+                   default mixed)
+``+once_path=N``   that path within the case (default 60)
 =================  ==========================================================
 
 ``ring_clk`` runs at 50 ns. Each of its half periods moves by up to 0.2 ns
@@ -88,6 +96,17 @@
 mixed           The mixed case with random intake gaps, a random rasterizer
                 depth, random freeing and credit return, and no-operation words.
                 Runs with seeds 1 and 2.
+flag            The depth-overflow flag, read through snapshots. The cases
+                named with ``+quiet`` must leave it clear. The overflowing path
+                must set it, and it must hold through later snapshots, a
+                CONTROL write with bit 7 at 0 and a CLEAR, until CONTROL bit 7
+                clears it. A path that overflows once is sent at each ``clk``
+                cycle of a ring period, and each overflow must set the flag.
+                Then a clear is written in the ring period of the
+                path's last overflow, with the path moved later by one ``clk``
+                cycle at a time, and the flag may only change from clear to
+                set along the sweep. Last, a ring reset alone keeps the flag,
+                while a core reset alone and both resets clear it.
 ==============  =====================================================================
 
 The node raises the snapshot request two ``ring_clk`` cycles after the data
@@ -162,6 +181,8 @@
 output word, and EMPTY must not exceed the cycles since the counters started.
 STATUS must read link up, both buffers empty and idle once everything has
 arrived, and never idle while a buffer holds words or a piece is still running.
+STATUS bit 7, the depth-overflow flag, is checked where the bench knows its
+value: clear after a core reset and after cases named free of overflows.
 
 The rasterizer model counts the credits that the stroker has taken since
 ``out_link_up`` last rose. A word sent without a credit, a word that finds the
diff -ruN a/tb/stroker_tb.sv b/tb/stroker_tb.sv
--- a/tb/stroker_tb.sv
+++ b/tb/stroker_tb.sv
@@ -304,6 +304,7 @@
   task automatic read_case(input string name);
     string stem = {"tests/cases/b_", name};
     case_name = name;
+    case_quiet = 0;
     foreach (case_meta[i]) case_meta[i] = '0;
     if (!file_exists({stem, ".meta.hex"}) || !file_exists({stem, ".in.hex"}) || !file_exists({stem, ".exp.hex"}) ||
         !file_exists({stem, ".piece.hex"})) begin
@@ -665,11 +666,15 @@
     end
   endfunction
 
-  // Expect and send the first paths of the loaded case
+  // Expect and send the first paths of the loaded case. The depth-overflow flag is known to stay as it was
+  // only for a case named as free of overflows, since the case files do not tell.
   longint sent_tests = 0;
+  int flag_expected = 0;
+  bit case_quiet = 0;
 
   function automatic void start_case(input int paths, input int noop_percent);
     if (paths < 0 || paths > case_path_count) paths = case_path_count;
+    if (!case_quiet && flag_expected == 0) flag_expected = -1;
     sb_expect(paths, paths_since_reset % 32);
     queue_paths(paths, noop_percent);
     paths_since_reset += paths;
@@ -962,8 +967,10 @@
   endtask
 
   task automatic check_drained_status(input string where);
-    if (snap_status[3:1] != 3'b111 || snap_status[7] || !snap_status[0])
+    if (snap_status[3:1] != 3'b111 || !snap_status[0])
       fail($sformatf("%s: STATUS reads %h with the design drained and the link up", where, snap_status));
+    if (flag_expected >= 0 && snap_status[7] != flag_expected[0])
+      fail($sformatf("%s: STATUS reads %h, depth-overflow flag expected %0d", where, snap_status, flag_expected));
   endtask
 
   // Wait until a frame sent next arrives at the third edge after the ring reset or later
@@ -1041,6 +1048,7 @@
       release_clk = clk_cycle;
       counters_clk = clk_cycle;
       first_transfer_clk = -1;
+      flag_expected = 0;
       core_in_reset = 0;
     end
     if (ring_in_reset) begin
@@ -1954,6 +1962,222 @@
     run_paths(paths_for_words(800), 25, 1);
   endtask
 
+  // Keep one path of a case, led by the path parameters word in force at its start
+  task automatic extract_path(input string name, input int path);
+    logic [159:0] words [$];
+    logic [159:0] parameters = {3'd2, 157'd0};
+    int first;
+    int last;
+    int index = 0;
+    load_case(name);
+    if (path >= case_path_count) begin
+      fail($sformatf("case %s has no path %0d", name, path));
+      return;
+    end
+    for (int i = 0; i < case_in_count && index <= path; i++) begin
+      if (case_in[i][159:157] > 3'd2) continue;
+      if (index == path && (words.size() > 0 || case_in[i][159:157] != 3'd2)) words.push_back(case_in[i]);
+      else if (case_in[i][159:157] == 3'd2) parameters = case_in[i];
+      if (case_in[i][159:157] != 3'd2 && case_in[i][156]) index++;
+    end
+    first = path_first_piece[path];
+    last = path_first_piece[path + 1];
+    case_name = $sformatf("%s path %0d", name, path);
+    case_in[0] = parameters;
+    foreach (words[i]) case_in[i + 1] = words[i];
+    case_in_count = words.size() + 1;
+    case_exp_count = 0;
+    for (int i = first; i < last; i++) begin
+      int start = piece_first[i];
+      case_piece[i - first] = {case_piece[i][63:32], 16'd0, case_piece[i][15:0]};
+      for (int k = 0; k < piece_words(i - first); k++) begin
+        logic [207:0] word = case_exp[start + k];
+        word[201:197] = 5'd0;
+        case_exp[case_exp_count] = word;
+        case_exp_count++;
+      end
+    end
+    case_piece_count = last - first;
+    case_path_count = 1;
+    case_tests = 0;
+    for (int i = 0; i < case_piece_count; i++) case_tests += piece_tests(i);
+    index_case();
+  endtask
+
+  // Read the depth-overflow flag through a snapshot
+  task automatic expect_flag(input bit value, input string where);
+    take_snapshot();
+    if (snap_status[7] != value)
+      fail($sformatf("%s: STATUS reads %h, depth-overflow flag expected %0d", where, snap_status, value));
+  endtask
+
+  task automatic clear_flag();
+    ring_write(REG_CONTROL, 8'h81);
+    wait_ring(10);
+    expect_register(REG_CONTROL, 8'h01, "CONTROL after a write of 81");
+    flag_expected = 0;
+  endtask
+
+  // Send the loaded path a given number of clk cycles after a ring_clk edge, and wait for all of it
+  longint path_cycles = 0;
+
+  task automatic run_after_ring_edge(input int cycles);
+    longint start;
+    @(posedge ring_clk);
+    wait_clk(cycles);
+    start = clk_cycle;
+    start_case(-1, 0);
+    sb_wait_done(timeout_for(sent_tests));
+    path_cycles = last_word_clk - start;
+    wait_clk(50);
+  endtask
+
+  // Send the loaded path and write CONTROL bit 7, from the same ring_clk edge, the path delayed by some clk cycles
+  // and the write by some ring_clk cycles. Return the flag once everything has arrived.
+  task automatic race_clear(input int ring_cycles, input int clk_cycles, output bit value);
+    @(posedge ring_clk);
+    fork
+      begin
+        wait_clk(clk_cycles);
+        start_case(-1, 0);
+        sb_wait_done(timeout_for(sent_tests));
+      end
+      begin
+        wait_ring(ring_cycles);
+        ring_write(REG_CONTROL, 8'h81);
+      end
+    join
+    wait_clk(50);
+    take_snapshot();
+    value = snap_status[7];
+  endtask
+
+  task automatic test_flag();
+    string quiet [$];
+    string list = "";
+    string overflow_case = "depth";
+    string once_case = "mixed";
+    string outcome = "";
+    int overflow_path = 2;
+    int once_path = 60;
+    int start = 0;
+    int low = 0;
+    int high;
+    int sets = 0;
+    bit value;
+    bit previous = 0;
+    void'($value$plusargs("quiet=%s", list));
+    void'($value$plusargs("flag_case=%s", overflow_case));
+    void'($value$plusargs("flag_path=%d", overflow_path));
+    void'($value$plusargs("once_case=%s", once_case));
+    void'($value$plusargs("once_path=%d", once_path));
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        if (i > start) quiet.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    raster_steady();
+    read_register(REG_CONTEXTS, contexts);
+    expect_flag(0, "after both resets");
+
+    // Check that cases free of overflows leave the flag clear
+    if (quiet.size() == 0) fail("no case free of overflows is named with +quiet");
+    foreach (quiet[i]) begin
+      note($sformatf("case %s must leave the flag clear", quiet[i]));
+      load_case(quiet[i]);
+      case_quiet = 1;
+      run_paths(-1, 0, 1);
+      if (snap_status[7]) fail($sformatf("case %s set the depth-overflow flag", quiet[i]));
+    end
+
+    // Set the flag with a genuine overflow, and check that it holds until CONTROL bit 7 clears it
+    note($sformatf("path %0d of case %s overflows at the depth limit", overflow_path, overflow_case));
+    extract_path(overflow_case, overflow_path);
+    run_after_ring_edge(0);
+    flag_expected = 1;
+    expect_flag(1, "after an overflow");
+    for (int i = 0; i < 3; i++) expect_flag(1, "in a later snapshot");
+    ring_write(REG_CONTROL, 8'h01);
+    wait_ring(10);
+    expect_flag(1, "after CONTROL written with bit 7 at 0");
+    ring_write(REG_CONTROL, 8'h03);
+    wait_ring(10);
+    tests_expected = 0;
+    counters_clk = clk_cycle;
+    first_transfer_clk = -1;
+    expect_flag(1, "after CLEAR");
+    clear_flag();
+    expect_flag(0, "after CONTROL bit 7");
+
+    // Place a single overflow at each clk cycle of a ring period, which is seven clk cycles long
+    note($sformatf("path %0d of case %s overflows once, at each clk cycle of a ring period", once_path, once_case));
+    extract_path(once_case, once_path);
+    for (int cycle = 0; cycle < 8; cycle++) begin
+      run_after_ring_edge(cycle);
+      expect_flag(1, $sformatf("after an overflow %0d clk cycles into a ring period", cycle));
+      clear_flag();
+      expect_flag(0, $sformatf("after clearing an overflow %0d clk cycles into a ring period", cycle));
+    end
+
+    // Find the ring cycle from which a clear written with the path comes after its last overflow
+    note("a clear and the last overflow in the same ring period");
+    extract_path(overflow_case, overflow_path);
+    run_after_ring_edge(0);
+    clear_flag();
+    high = int'(path_cycles / 7) + 10;
+    race_clear(low, 0, value);
+    if (!value) fail("a clear written with the overflowing path left the flag clear");
+    clear_flag();
+    race_clear(high, 0, value);
+    if (value) fail("a clear written after the overflowing path had ended left the flag set");
+    while (high - low > 1) begin
+      int middle = (low + high) / 2;
+      race_clear(middle, 0, value);
+      if (value) low = middle;
+      else high = middle;
+      clear_flag();
+    end
+
+    // Write the clear one ring cycle later still, and move the path one clk cycle at a time until its last overflow
+    // comes after the clear. The flag must stay set once an overflow is at or after the edge that takes the clear,
+    // so it may change only from clear to set.
+    for (int cycle = 0; cycle < 32 && sets < 3; cycle++) begin
+      race_clear(high + 1, cycle, value);
+      outcome = {outcome, value ? "1" : "0"};
+      if (previous && !value)
+        fail($sformatf("the flag was set with the path %0d clk cycles late and clear with %0d", cycle - 1, cycle));
+      sets = value ? sets + 1 : 0;
+      previous = value;
+      clear_flag();
+    end
+    note($sformatf("clear written %0d ring cycles after the path, flag %s as the path moves by a clk cycle", high + 1,
+                   outcome));
+    if (outcome[0] != "0" || sets < 3) fail("the sweep did not cross from a cleared overflow to one that stays set");
+
+    // Check the flag through each reset: the ring reset alone keeps it, a core reset clears it
+    note("flag and resets");
+    run_after_ring_edge(0);
+    flag_expected = 1;
+    expect_flag(1, "before a ring reset");
+    reset_pulse(0, 1, PLACE_RANDOM, 1);
+    early_ring_read();
+    expect_register(REG_STATUS, 8'h00, "STATUS after a ring reset");
+    expect_flag(1, "in the first snapshot after a ring reset");
+    reset_pulse(1, 0, PLACE_RANDOM, 1);
+    wait_link_up();
+    wait_ring(4);
+    expect_flag(0, "after a core reset");
+    extract_path(overflow_case, overflow_path);
+    run_after_ring_edge(0);
+    expect_flag(1, "before both resets");
+    reset_pulse(1, 1, PLACE_RANDOM, 0);
+    early_ring_read();
+    wait_link_up();
+    wait_ring(4);
+    expect_flag(0, "after both resets");
+  endtask
+
   task automatic test_mixed();
     note($sformatf("random paths, gaps and credits, seed %0d", seed));
     raster_drain = DRAIN_RANDOM;
@@ -2015,6 +2239,7 @@
       "ring": test_ring();
       "fifos": test_fifos();
       "mixed": test_mixed();
+      "flag": test_flag();
       default: fail($sformatf("no run is named %s", test_name));
     endcase
 
