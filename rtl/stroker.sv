// Bezier offset stroker

module stroker #(
  parameter int unsigned CONTEXTS = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [159:0] seg_data,

  output logic         out_valid,
  output logic [207:0] out_data,
  input  logic         out_credit,
  output logic         out_link_up,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  initial assert (CONTEXTS >= 24 && CONTEXTS <= 28);

  logic         core_rst_n;
  logic         ring_rst_sync_n;
  logic         core_in_reset_ring_n;
  logic         ring_in_reset_core_n;

  logic         intake_word_valid;
  logic [159:0] intake_word_data;
  logic         intake_word_take;
  logic         intake_empty;

  logic         piece_valid;
  logic [261:0] piece;
  logic         piece_take;
  logic         piece_pushed;
  logic [4:0]   pushed_tag;
  logic         pushed_last;
  logic         path_open;
  logic [4:0]   open_tag;
  logic [31:0]  tag_free;
  logic         analysis_idle;

  logic [4:0]   rd_ctx;
  logic         rd_busy;
  logic [3:0]   rd_count;
  logic [15:0]  rd_half_width;
  logic [15:0]  rd_tolerance;
  logic [4:0]   rd_tag;
  logic         rd_last;
  logic         load_valid;
  logic [4:0]   load_ctx;
  logic [15:0]  load_half_width;
  logic [15:0]  load_tolerance;
  logic [4:0]   load_tag;
  logic         load_last;
  logic         upd_valid;
  logic [4:0]   upd_ctx;
  logic         upd_busy;
  logic [3:0]   upd_count;
  logic         done_valid;
  logic [4:0]   done_tag;
  logic         done_path_end;

  logic         stack_req_valid;
  logic         stack_req_write;
  logic [7:0]   stack_req_addr;
  logic [255:0] stack_req_wdata;
  logic [255:0] stack_rdata;

  logic         loop_word_valid;
  logic [207:0] loop_word_data;
  logic [8:0]   out_free;
  logic         out_empty;
  logic         link_up;

  logic [31:0]  stat_tests;
  logic [31:0]  stat_cycles;
  logic [31:0]  stat_empty;
  logic         loop_idle;
  logic         stats_clear;
  logic [7:0]   control;
  logic         idle;
  logic [7:0]   status;

  // Synchronize each reset in its own domain
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_rst_sync_n)
  );

  // Carry each reset into the other domain, to clear that domain's half of the crossings
  sync_2ff u_core_reset_to_ring (
    .clk(ring_clk),
    .d  (rst_n),
    .q  (core_in_reset_ring_n)
  );

  sync_2ff u_ring_reset_to_core (
    .clk(clk),
    .d  (ring_rst_n),
    .q  (ring_in_reset_core_n)
  );

  // Intake
  seg_intake u_intake (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .seg_data    (seg_data),
    .word_valid  (intake_word_valid),
    .word_data   (intake_word_data),
    .word_take   (intake_word_take),
    .intake_empty(intake_empty)
  );

  // Curve analysis
  curve_analysis u_analysis (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .word_valid   (intake_word_valid),
    .word_data    (intake_word_data),
    .word_take    (intake_word_take),
    .run          (control[0]),
    .piece_valid  (piece_valid),
    .piece        (piece),
    .piece_take   (piece_take),
    .piece_pushed (piece_pushed),
    .pushed_tag   (pushed_tag),
    .pushed_last  (pushed_last),
    .path_open    (path_open),
    .open_tag     (open_tag),
    .tag_free     (tag_free),
    .analysis_idle(analysis_idle)
  );

  // Context records and path tags
  context_table #(
    .CONTEXTS(CONTEXTS)
  ) u_contexts (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rd_ctx         (rd_ctx),
    .rd_busy        (rd_busy),
    .rd_count       (rd_count),
    .rd_half_width  (rd_half_width),
    .rd_tolerance   (rd_tolerance),
    .rd_tag         (rd_tag),
    .rd_last        (rd_last),
    .load_valid     (load_valid),
    .load_ctx       (load_ctx),
    .load_half_width(load_half_width),
    .load_tolerance (load_tolerance),
    .load_tag       (load_tag),
    .load_last      (load_last),
    .upd_valid      (upd_valid),
    .upd_ctx        (upd_ctx),
    .upd_busy       (upd_busy),
    .upd_count      (upd_count),
    .piece_pushed   (piece_pushed),
    .pushed_tag     (pushed_tag),
    .pushed_last    (pushed_last),
    .path_open      (path_open),
    .open_tag       (open_tag),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .done_path_end  (done_path_end),
    .tag_free       (tag_free)
  );

  // Fit-and-test loop
  fit_loop #(
    .CONTEXTS(CONTEXTS)
  ) u_loop (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .piece_valid    (piece_valid),
    .piece          (piece),
    .piece_take     (piece_take),
    .stack_req_valid(stack_req_valid),
    .stack_req_write(stack_req_write),
    .stack_req_addr (stack_req_addr),
    .stack_req_wdata(stack_req_wdata),
    .stack_rdata    (stack_rdata),
    .word_valid     (loop_word_valid),
    .word_data      (loop_word_data),
    .out_free       (out_free),
    .rd_ctx         (rd_ctx),
    .rd_busy        (rd_busy),
    .rd_count       (rd_count),
    .rd_half_width  (rd_half_width),
    .rd_tolerance   (rd_tolerance),
    .rd_tag         (rd_tag),
    .rd_last        (rd_last),
    .load_valid     (load_valid),
    .load_ctx       (load_ctx),
    .load_half_width(load_half_width),
    .load_tolerance (load_tolerance),
    .load_tag       (load_tag),
    .load_last      (load_last),
    .upd_valid      (upd_valid),
    .upd_ctx        (upd_ctx),
    .upd_busy       (upd_busy),
    .upd_count      (upd_count),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .done_path_end  (done_path_end),
    .stat_tests     (stat_tests),
    .stat_cycles    (stat_cycles),
    .stat_empty     (stat_empty),
    .loop_idle      (loop_idle),
    .stats_clear    (stats_clear)
  );

  // Subdivision stack
  subdiv_stack u_stack (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .stack_req_valid(stack_req_valid),
    .stack_req_write(stack_req_write),
    .stack_req_addr (stack_req_addr),
    .stack_req_wdata(stack_req_wdata),
    .stack_rdata    (stack_rdata)
  );

  // Output link
  out_link u_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .word_valid (loop_word_valid),
    .word_data  (loop_word_data),
    .out_free   (out_free),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_credit (out_credit),
    .out_link_up(out_link_up),
    .out_empty  (out_empty),
    .link_up    (link_up)
  );

  // Live status for the snapshot
  assign idle = analysis_idle & loop_idle & intake_empty & out_empty;
  assign status = {4'd0, out_empty, intake_empty, link_up, idle};

  // Register ring
  ring_node #(
    .CONTEXTS(CONTEXTS)
  ) u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_sync_n     (ring_rst_sync_n),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .core_in_reset_ring_n(core_in_reset_ring_n),
    .ring_in_reset_core_n(ring_in_reset_core_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .control             (control),
    .stats_clear         (stats_clear),
    .status              (status),
    .stat_tests          (stat_tests),
    .stat_cycles         (stat_cycles),
    .stat_empty          (stat_empty)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
