// Register ring node

module ring_node #(
  parameter int unsigned CONTEXTS = 28
) (
  input  logic        ring_clk,
  input  logic        ring_rst_sync_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_in_reset_ring_n,
  input  logic        ring_in_reset_core_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic [7:0]  control,
  output logic        stats_clear,
  input  logic [7:0]  status,
  input  logic [31:0] stat_tests,
  input  logic [31:0] stat_cycles,
  input  logic [31:0] stat_empty
);

  logic         control_req;
  logic         control_run;
  logic         control_clear;
  logic         control_ack;
  logic         control_fetch;
  logic         snapshot_req;
  logic         snapshot_ack;
  logic [103:0] snapshot_data;

  // Frames, registers and the ring half of the crossings
  ring_registers #(
    .CONTEXTS(CONTEXTS)
  ) u_ring_side (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .scan_en        (scan_en),
    .core_in_reset_n(core_in_reset_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .control_req    (control_req),
    .control_run    (control_run),
    .control_clear  (control_clear),
    .control_ack    (control_ack),
    .control_fetch  (control_fetch),
    .snapshot_req   (snapshot_req),
    .snapshot_ack   (snapshot_ack),
    .snapshot_data  (snapshot_data)
  );

  // Core half of the crossings
  ring_core_side u_core_side (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ring_in_reset_n(ring_in_reset_core_n),
    .control_req    (control_req),
    .control_run    (control_run),
    .control_clear  (control_clear),
    .control_ack    (control_ack),
    .control_fetch  (control_fetch),
    .snapshot_req   (snapshot_req),
    .snapshot_ack   (snapshot_ack),
    .snapshot_data  (snapshot_data),
    .control        (control),
    .stats_clear    (stats_clear),
    .status         (status),
    .stat_tests     (stat_tests),
    .stat_cycles    (stat_cycles),
    .stat_empty     (stat_empty)
  );

endmodule
