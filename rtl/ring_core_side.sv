// Ring crossings, core side

module ring_core_side (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ring_in_reset_n,

  input  logic         control_req,
  input  logic         control_run,
  input  logic         control_clear,
  output logic         control_ack,
  output logic         control_fetch,

  input  logic         snapshot_req,
  output logic         snapshot_ack,
  output logic [103:0] snapshot_data,

  output logic [7:0]   control,
  output logic         stats_clear,
  input  logic [7:0]   status,
  input  logic [31:0]  stat_tests,
  input  logic [31:0]  stat_cycles,
  input  logic [31:0]  stat_empty
);

  logic live;
  logic control_req_seen;
  logic control_take;
  logic control_taken;
  logic run;
  logic clear;
  logic snapshot_req_seen;
  logic snapshot_take;
  logic snapshot_held;

  logic control_clk;
  logic snapshot_clk;
  logic in_reset;

  // Open the gates of reset registers during reset. A reset that is low from
  // time zero never falls in simulation, so a register behind a closed gate
  // would never take its reset value.
  assign in_reset = ~rst_n;

  // Take nothing while in reset, so that a held snapshot stays as it was for
  // a ring that has not yet seen the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  // Take the control word on the rise of the request
  sync_2ff u_control_req_sync (
    .clk(clk),
    .d  (control_req),
    .q  (control_req_seen)
  );

  assign control_take = live & ring_in_reset_n & control_req_seen & ~control_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_ack <= 1'b0;
      control_fetch <= 1'b1;
      control_taken <= 1'b0;
      stats_clear <= 1'b0;
    end else begin
      control_ack <= ring_in_reset_n & control_req_seen & (control_ack | live);
      control_fetch <= control_fetch & ~control_take;
      control_taken <= control_take;
      stats_clear <= control_taken & clear;
    end
  end

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_take | in_reset),
    .test_enable(scan_en),
    .gclk       (control_clk)
  );

  // Hold the intake from a core reset until the control word fetched again
  // arrives, so that a RUN of 0 written before the reset still holds
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      clear <= 1'b0;
    end else begin
      run <= control_run;
      clear <= control_clear;
    end
  end

  assign control = {7'd0, run};

  // Hold a snapshot from the rise of the request until it falls, and
  // acknowledge one cycle after taking it
  sync_2ff u_snapshot_req_sync (
    .clk(clk),
    .d  (snapshot_req),
    .q  (snapshot_req_seen)
  );

  assign snapshot_take = live & ring_in_reset_n & snapshot_req_seen & ~snapshot_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_held <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_held <= ring_in_reset_n & snapshot_req_seen & (snapshot_held | live);
      snapshot_ack <= ring_in_reset_n & snapshot_held;
    end
  end

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_take),
    .test_enable(scan_en),
    .gclk       (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_data <= {stat_empty, stat_cycles, stat_tests, status};
  end

endmodule
