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
@@ -365,6 +366,7 @@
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
@@ -88,6 +96,14 @@
 mixed           The mixed case with random intake gaps, a random rasterizer
                 depth, random freeing and credit return, and no-operation words.
                 Runs with seeds 1 and 2.
+flag            The depth-overflow flag, read through snapshots. The cases
+                named with ``+quiet`` must leave it clear. The overflowing path
+                must set it, and it must hold through later snapshots, a
+                CONTROL write with bit 7 at 0 and a CLEAR, until CONTROL bit 7
+                clears it. Then the path that overflows once runs in trials
+                that place snapshots and clears at its overflow, as described
+                under Depth-overflow flag below. Last, a ring reset alone keeps
+                the flag, while a core reset alone and both resets clear it.
 ==============  =====================================================================
 
 The node raises the snapshot request two ``ring_clk`` cycles after the data
@@ -142,6 +158,65 @@
 and leave as 256 lines, each with the start point as the control point on both
 sides.
 
+Depth-overflow flag
+-------------------
+
+The flag run measures where each overflow and each clear take effect, because
+neither keeps a fixed place against a ``clk`` edge counted from the intake. The
+loop's schedules run freely, so the overflow of the same path can come a few
+cycles earlier or later, and the jitter of ``ring_clk`` moves the edge at which
+the core takes a clear. The trials run the path that overflows once. Each trial
+starts with a core reset alone, which restarts the schedules, and sends the
+path 64 ``clk`` cycles after the release. Call E the rising edge of ``clk`` at
+which the testbench sees the path's first word on ``out_valid``, and D the edge
+that decides the overflow. The path is a single piece, so D follows E by the
+same number of edges in every trial.
+
+The testbench counts the edge at which the core takes a snapshot or a clear
+from the ``ring_clk`` edge that samples the data byte of the write. When a
+``clk`` edge lies within 0.1 ns of the request, the synchronizer can add an
+edge, and such a result is not used.
+
+====================  =========================================================
+Write                 Edge at which the core takes it
+====================  =========================================================
+SNAPSHOT              third rising edge of ``clk`` after the request, which
+                      rises at the second ``ring_clk`` edge
+CONTROL with bit 7    third rising edge of ``clk`` after the request, which
+                      rises at the third ``ring_clk`` edge, since the node
+                      loads the control word one edge ahead of it
+====================  =========================================================
+
+D cannot be seen at the ports, so the snapshots fix it by check 8 of the
+Checks table in Stroker interface (Depth-overflow flag, B stepping), and the
+clears are then judged by checks 10 and 11 against it.
+
+==============================  ===============================================
+Trials                          Expected
+==============================  ===============================================
+snapshots                       The first trial polls until the flag shows.
+                                Later trials place one snapshot each, until a
+                                snapshot that shows the flag and one that does
+                                not were taken at adjacent edges. The
+                                earlier edge is D+1. No snapshot may
+                                disagree with that D.
+clears                          A clear taken at D leaves the flag set, and one
+                                taken at D+1 clears it. Both must occur, and
+                                every clear is judged by the rule that an
+                                overflow decided at the take edge or later
+                                stays set.
+trials without a clear          The flag is set at the end. Across these
+                                trials D falls at each of the first seven
+                                ``clk`` edges after a rising edge of
+                                ``ring_clk``.
+==============================  ===============================================
+
+The testbench aims each trial. It releases the core reset at the ``clk`` edge
+that puts D where a trial is still missing, as forecast from the clock
+generators, and starts the write so that its request rises at the ``ring_clk``
+edge just before or just after D. The run fails if 40 trials do not cover the
+table.
+
 Checks in every run
 -------------------
 
@@ -162,6 +237,8 @@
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
@@ -1954,6 +1962,462 @@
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
+  // Send the loaded path and wait for all of it
+  task automatic run_loaded_path();
+    start_case(-1, 0);
+    sb_wait_done(timeout_for(sent_tests));
+    wait_clk(50);
+  endtask
+
+  // Edges of the two crossings. The node raises the snapshot request at the second ring_clk edge after the edge
+  // that samples the data byte of a SNAPSHOT write, and the control request at the third after that of a CONTROL
+  // write, since it loads the word one edge ahead. The core takes either at the third clk edge after the request.
+  localparam int SNAPSHOT_REQUEST_EDGES = 2;
+  localparam int CONTROL_REQUEST_EDGES = 3;
+  localparam int TAKE_EDGES = 3;
+
+  // A clk edge this close to the request leaves the take edge open by one, so such a trial is not judged
+  localparam real EDGE_GUARD_NS = 0.1;
+
+  localparam int RING_HISTORY = 1 << 16;
+  localparam int CLK_HISTORY = 1 << 19;
+  longint ring_edge_clk [0:RING_HISTORY-1];
+  bit ring_edge_close [0:RING_HISTORY-1];
+  byte clk_ring_phase [0:CLK_HISTORY-1];
+  longint ring_period_start = 0;
+
+  // Record the clk edges before each ring_clk edge, and the place of each clk edge in its ring period
+  always @(posedge ring_clk) begin
+    ring_edge_clk[ring_cycle % RING_HISTORY] = clk_cycle;
+    ring_edge_close[ring_cycle % RING_HISTORY] = $realtime - clk_rise_time < EDGE_GUARD_NS ||
+                                                 next_clk_rise - $realtime < EDGE_GUARD_NS;
+    ring_period_start = clk_cycle;
+  end
+
+  always @(posedge clk) clk_ring_phase[clk_cycle % CLK_HISTORY] = byte'(clk_cycle - ring_period_start - 1);
+
+  // Forecast edge times. clk has no jitter, and that of ring_clk averages zero.
+  function automatic realtime clk_edge_time(input longint index);
+    return clk_rise_time + real'(index - clk_cycle) * clk_period;
+  endfunction
+
+  function automatic realtime ring_edge_time(input longint index);
+    return next_ring_rise + real'(index - ring_cycle - 1) * ring_period;
+  endfunction
+
+  function automatic longint take_forecast(input longint ring_edge);
+    return clk_cycle + longint'($ceil((ring_edge_time(ring_edge) - clk_rise_time) / clk_period)) - 1 + TAKE_EDGES;
+  endfunction
+
+  // Forecast how far a clk edge lies into its ring period, in clk periods
+  function automatic real ring_place(input longint index);
+    realtime at = clk_edge_time(index) - next_ring_rise;
+    return (at - $floor(at / ring_period) * ring_period) / clk_period;
+  endfunction
+
+  // Take a snapshot and read STATUS alone. Return the edge at which the core took it, and whether a clk edge came
+  // close to the request.
+  task automatic snapshot_flag(output longint take, output bit close, output bit value);
+    longint request;
+    bit arrived;
+    logic [7:0] status;
+    ring_write(REG_SNAPSHOT, 8'h01);
+    request = ring_cycle + SNAPSHOT_REQUEST_EDGES;
+    wait_ring(1);
+    wait_snapshot(arrived);
+    if (!arrived) fail("SNAPSHOT still reads 1 after 40 polls");
+    read_register(REG_STATUS, status);
+    take = ring_edge_clk[request % RING_HISTORY] + TAKE_EDGES;
+    close = ring_edge_close[request % RING_HISTORY];
+    value = status[7];
+  endtask
+
+  // Write CONTROL bit 7 and return the edge at which the core takes the clear
+  task automatic clear_flag_at(output longint take, output bit close);
+    longint request;
+    ring_write(REG_CONTROL, 8'h81);
+    request = ring_cycle + CONTROL_REQUEST_EDGES;
+    wait_ring(CONTROL_REQUEST_EDGES + 1);
+    take = ring_edge_clk[request % RING_HISTORY] + TAKE_EDGES;
+    close = ring_edge_close[request % RING_HISTORY];
+  endtask
+
+  // Results of the flag trials, in clk edges from the edge at which the path's first word is seen (E). The
+  // overflow is decided at E + lead, where lead is the same in every trial, since the path is a single piece.
+  localparam longint UNBOUNDED = 64'sd1 << 40;
+  localparam int TRIAL_START_EDGES = 64;
+  localparam int TRIAL_LIMIT = 40;
+  longint lead_low = -UNBOUNDED;
+  longint lead_high = UNBOUNDED;
+  longint first_word_delay = 0;
+  longint path_first_word = -1;
+  longint clear_offsets [$];
+  bit clear_values [$];
+  longint kept_first_words [$];
+  bit race_at_take = 0;
+  bit race_before_take = 0;
+  bit phase_seen [0:31];
+  int clears_unjudged = 0;
+  bit trials_stopped = 0;
+
+  always @(posedge clk) if (judge && out_valid && path_first_word < 0) path_first_word = clk_cycle;
+
+  function automatic string edge_name(input string base, input longint offset);
+    return $sformatf("%s%s%0d", base, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // Bound the lead with a snapshot, which shows the overflow if the core took it at edge D+2 or later
+  function automatic void bound_lead(input longint offset, input bit value);
+    if (value && offset - 2 < lead_high) lead_high = offset - 2;
+    if (!value && offset - 1 > lead_low) lead_low = offset - 1;
+  endfunction
+
+  function automatic bit lead_pinned();
+    return lead_low == lead_high;
+  endfunction
+
+  // Collect what the trials have covered once the lead is known
+  function automatic void cover_trials();
+    race_at_take = 0;
+    race_before_take = 0;
+    foreach (phase_seen[p]) phase_seen[p] = 0;
+    if (!lead_pinned()) return;
+    foreach (clear_offsets[i]) begin
+      if (clear_offsets[i] == lead_low) race_at_take = 1;
+      if (clear_offsets[i] == lead_low + 1) race_before_take = 1;
+    end
+    foreach (kept_first_words[i]) phase_seen[clk_ring_phase[(kept_first_words[i] + lead_low) % CLK_HISTORY] & 31] = 1;
+  endfunction
+
+  function automatic int ring_places();
+    return int'($floor(ring_period / clk_period));
+  endfunction
+
+  function automatic bit phases_covered();
+    for (int p = 0; p < ring_places(); p++) if (!phase_seen[p]) return 0;
+    return 1;
+  endfunction
+
+  // Reset the core alone and release it just after the clk edge that puts edge E + lead at a place in the ring
+  // period. The first word follows the release by a fixed delay, because the loop's schedules restart with it.
+  task automatic core_reset_aimed(input longint lead, input int place);
+    longint release_edge;
+    real best = 1.0e9;
+    assert_resets(1, 0, PLACE_RANDOM, clk_period);
+    wait (clk_cycle >= reset_start_clk + RESET_CLK_CYCLES && ring_cycle >= reset_start_ring + RESET_RING_CYCLES);
+    if ($realtime < reset_start + RESET_RING_CYCLES * ring_period) #(reset_start + RESET_RING_CYCLES * ring_period - $realtime);
+    if ($realtime < reset_start + RESET_CLK_CYCLES * clk_period) #(reset_start + RESET_CLK_CYCLES * clk_period - $realtime);
+    @(posedge clk);
+    release_edge = clk_cycle + 1;
+    if (place >= 0) begin
+      for (longint candidate = clk_cycle + 1; candidate <= clk_cycle + 8; candidate++) begin
+        real miss = ring_place(candidate + first_word_delay + lead) - (real'(place) + 0.5);
+        if (miss < 0.0) miss = -miss;
+        if (miss < best) begin
+          best = miss;
+          release_edge = candidate;
+        end
+      end
+    end
+    while (clk_cycle < release_edge) @(posedge clk);
+    #(0.5);
+    release_resets(1);
+    wait_link_up();
+  endtask
+
+  // Run the loaded path once from a core reset. Aim a snapshot or a clear at the ring_clk edge just before or just
+  // after the overflow's expected edge, whichever is still needed, and read the flag after both.
+  task automatic flag_trial(input int trial);
+    longint release_edge;
+    longint first_word;
+    longint aim;
+    longint take;
+    longint request;
+    longint clear_take;
+    bit close;
+    bit clear_close = 0;
+    bit value;
+    bit cleared = 0;
+    longint best_miss = 0;
+    bit bounded = lead_high != UNBOUNDED;
+    longint guess = lead_pinned() ? lead_low : bounded ? (lead_low + lead_high) / 2 : 0;
+    int place = -1;
+    string report;
+
+    // Choose the place of the aimed edge in the ring period
+    if (!bounded) place = -1;
+    else if (!lead_pinned()) place = 0;
+    else if (!race_at_take) place = 2;
+    else if (!race_before_take) place = 1;
+    else for (int p = ring_places() - 1; p >= 0; p--) if (!phase_seen[p]) place = p;
+
+    core_reset_aimed(guess, place);
+    release_edge = core_release_edge;
+    while (clk_cycle < release_edge + TRIAL_START_EDGES) @(posedge clk);
+    path_first_word = -1;
+    start_case(-1, 0);
+    while (path_first_word < 0 && clk_cycle < release_edge + timeout_for(sent_tests)) @(posedge clk);
+    if (path_first_word < 0) begin
+      fail($sformatf("trial %0d: no word of %s arrived", trial, case_name));
+      trials_stopped = 1;
+      return;
+    end
+    first_word = path_first_word;
+    first_word_delay = first_word - release_edge;
+    if (lead_low == -UNBOUNDED) lead_low = release_edge + TRIAL_START_EDGES - first_word;
+    report = $sformatf("trial %0d: first word %0d edges after the reset", trial, first_word_delay);
+
+    // Poll the flag until it shows, as long as nothing bounds the lead
+    if (!bounded) begin
+      bit finished = 0;
+      value = 0;
+      while (!value && !finished) begin
+        finished = sb_done() || clk_cycle >= first_word + timeout_for(sent_tests);
+        snapshot_flag(take, close, value);
+        if (!close) bound_lead(take - first_word, value);
+      end
+      if (!value) begin
+        fail($sformatf("trial %0d: %s left the depth-overflow flag clear", trial, case_name));
+        trials_stopped = 1;
+        return;
+      end
+      kept_first_words.push_back(first_word);
+      note($sformatf("%s, flag first shown by a snapshot at %s, overflow between %s and %s", report,
+                     edge_name("E", take - first_word), edge_name("E", lead_low), edge_name("E", lead_high)));
+      return;
+    end
+
+    // Step to the ring_clk edge seven before the last one ahead of the aimed edge, then pick the request edge
+    aim = first_word + guess;
+    while (ring_edge_time(ring_cycle + 8) < clk_edge_time(aim)) @(posedge ring_clk);
+    request = -1;
+    if (!lead_pinned()) begin
+      for (longint candidate = ring_cycle + 7; candidate <= ring_cycle + 8; candidate++) begin
+        longint offset = take_forecast(candidate) - first_word - 2;
+        longint miss = offset > guess ? offset - guess : guess - offset;
+        if (offset >= lead_low && offset < lead_high && (request < 0 || miss < best_miss)) begin
+          request = candidate;
+          best_miss = miss;
+        end
+      end
+      if (request < 0) request = ring_cycle + 7;
+      repeat (request - SNAPSHOT_REQUEST_EDGES - 4 - ring_cycle) @(posedge ring_clk);
+      snapshot_flag(take, close, value);
+      report = $sformatf("%s, snapshot at %s shows %0d", report, edge_name("E", take - first_word), value);
+      if (!close) bound_lead(take - first_word, value);
+      else report = {report, " with the request close to a clk edge"};
+    end else begin
+      for (longint candidate = ring_cycle + 7; candidate <= ring_cycle + 8; candidate++) begin
+        longint offset = take_forecast(candidate) - first_word;
+        if ((offset == lead_low && !race_at_take) || (offset == lead_low + 1 && !race_before_take)) request = candidate;
+      end
+      if (request >= 0) begin
+        repeat (request - CONTROL_REQUEST_EDGES - 4 - ring_cycle) @(posedge ring_clk);
+        clear_flag_at(clear_take, clear_close);
+        cleared = 1;
+        report = $sformatf("%s, clear taken at %s", report, edge_name("D", clear_take - first_word - lead_low));
+        if (clear_close) report = {report, " with the request close to a clk edge"};
+      end
+    end
+
+    // Read the flag once the overflow and any clear are past
+    while (clk_cycle < first_word + lead_high + 1) @(posedge clk);
+    snapshot_flag(take, close, value);
+    report = $sformatf("%s, flag %0d at the end", report, value);
+    if (cleared) begin
+      if (!clear_close) begin
+        clear_offsets.push_back(clear_take - first_word);
+        clear_values.push_back(value);
+      end else begin
+        clears_unjudged++;
+      end
+    end else begin
+      if (!value) fail($sformatf("trial %0d: the overflow of %s did not set the flag", trial, case_name));
+      if (!close) bound_lead(take - first_word, value);
+      kept_first_words.push_back(first_word);
+    end
+    if (lead_pinned()) report = $sformatf("%s, overflow %0d edges into a ring period", report,
+                                          clk_ring_phase[(first_word + lead_low) % CLK_HISTORY]);
+    note(report);
+  endtask
+
+  // Check the trials against the rules for the flag
+  task automatic judge_trials();
+    string results = "";
+    if (lead_low > lead_high) begin
+      fail($sformatf("snapshots disagree on the overflow's edge: not shown up to %s, shown from %s",
+                     edge_name("E", lead_low + 1), edge_name("E", lead_high + 2)));
+      return;
+    end
+    if (!lead_pinned()) begin
+      fail($sformatf("the snapshots left the overflow's edge between %s and %s", edge_name("E", lead_low),
+                     edge_name("E", lead_high)));
+      return;
+    end
+    foreach (clear_offsets[i]) begin
+      bit expected = lead_low >= clear_offsets[i];
+      longint distance = lead_low - clear_offsets[i];
+      results = $sformatf("%s %s:%0d", results, edge_name("D", -distance), clear_values[i]);
+      if (clear_values[i] != expected)
+        fail($sformatf("overflow decided at edge %s of the clear's take: flag %0d, expected %0d", edge_name("T", distance),
+                       clear_values[i], expected));
+    end
+    if (!race_at_take) fail("no clear was taken at the edge that decided the overflow");
+    if (!race_before_take) fail("no clear was taken at the edge after the one that decided the overflow");
+    for (int p = 0; p < ring_places(); p++)
+      if (!phase_seen[p]) fail($sformatf("no overflow without a clear came %0d clk edges into a ring period", p));
+    note($sformatf("overflow decided at %s and first shown by a snapshot taken at D+2, flag after clears taken at%s",
+                   edge_name("E", lead_low), results));
+    if (clears_unjudged > 0) note($sformatf("%0d clears with the request close to a clk edge not judged", clears_unjudged));
+  endtask
+
+  task automatic test_flag();
+    string quiet [$];
+    string list = "";
+    string overflow_case = "depth";
+    string once_case = "mixed";
+    int overflow_path = 2;
+    int once_path = 60;
+    int start = 0;
+    int trial = 0;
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
+    run_loaded_path();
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
+    // Find the overflow's edge with snapshots, race clears against it, and place it at each clk edge of a ring period
+    note($sformatf("path %0d of case %s overflows once: snapshots, clears and places in a ring period", once_path,
+                   once_case));
+    extract_path(once_case, once_path);
+    do begin
+      flag_trial(trial);
+      cover_trials();
+      trial++;
+    end while (trial < TRIAL_LIMIT && !trials_stopped && lead_low <= lead_high &&
+               !(lead_pinned() && race_at_take && race_before_take && phases_covered()));
+    if (!trials_stopped) judge_trials();
+    reset_pulse(1, 0, PLACE_RANDOM, 1);
+    wait_link_up();
+    wait_ring(4);
+
+    // Check the flag through each reset: the ring reset alone keeps it, a core reset clears it
+    note("flag and resets");
+    extract_path(overflow_case, overflow_path);
+    run_loaded_path();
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
+    run_loaded_path();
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
@@ -2015,6 +2479,7 @@
       "ring": test_ring();
       "fifos": test_fifos();
       "mixed": test_mixed();
+      "flag": test_flag();
       default: fail($sformatf("no run is named %s", test_name));
     endcase
 
