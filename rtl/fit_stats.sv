// Loop statistics counters

module fit_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stats_clear,
  input  logic        issue_valid,
  input  logic        empty_issue,
  input  logic        decide_valid,
  input  logic        decide_replay,
  output logic [31:0] stat_tests,
  output logic [31:0] stat_cycles,
  output logic [31:0] stat_empty
);

  localparam logic [31:0] FULL = 32'hffff_ffff;

  logic        started;
  logic        first_issue;
  logic [31:0] elapsed;
  logic [31:0] empty_running;
  logic        count_test;
  logic        count_empty;
  logic        elapsed_clk;
  logic        tests_clk;
  logic        snapshot_clk;
  logic        running_clk;

  assign first_issue = issue_valid && !started;
  assign count_test = decide_valid && !decide_replay && (stat_tests != FULL);
  assign count_empty = started && empty_issue && (empty_running != FULL);

  // Start at the first issue after reset or clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (stats_clear) begin
      started <= 1'b0;
    end else if (issue_valid) begin
      started <= 1'b1;
    end
  end

  // Count cycles from the first issue, which counts as one.
  // Every gate below also opens in reset, so each count adds its condition rather than testing it,
  // which keeps the first edge after reset from counting.
  clock_gate u_elapsed_gate (.clk(clk), .enable(stats_clear || started || first_issue || !rst_n), .test_enable(scan_en), .gclk(elapsed_clk));

  always_ff @(posedge elapsed_clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 32'd0;
    end else if (stats_clear) begin
      elapsed <= 32'd0;
    end else if (first_issue) begin
      elapsed <= 32'd1;
    end else begin
      elapsed <= elapsed + 32'(started && elapsed != FULL);
    end
  end

  // Count empty issue cycles as they happen
  clock_gate u_running_gate (.clk(clk), .enable(stats_clear || count_empty || !rst_n), .test_enable(scan_en), .gclk(running_clk));

  always_ff @(posedge running_clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_running <= 32'd0;
    end else if (stats_clear) begin
      empty_running <= 32'd0;
    end else begin
      empty_running <= empty_running + 32'(count_empty);
    end
  end

  // Count decisions, replays aside
  clock_gate u_tests_gate (.clk(clk), .enable(stats_clear || count_test || !rst_n), .test_enable(scan_en), .gclk(tests_clk));

  always_ff @(posedge tests_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_tests <= 32'd0;
    end else if (stats_clear) begin
      stat_tests <= 32'd0;
    end else begin
      stat_tests <= stat_tests + 32'(count_test);
    end
  end

  // Hold the cycle and empty counts of the last decision
  clock_gate u_snapshot_gate (.clk(clk), .enable(stats_clear || decide_valid || !rst_n), .test_enable(scan_en), .gclk(snapshot_clk));

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_cycles <= 32'd0;
      stat_empty <= 32'd0;
    end else if (stats_clear) begin
      stat_cycles <= 32'd0;
      stat_empty <= 32'd0;
    end else begin
      stat_cycles <= elapsed;
      stat_empty <= empty_running;
    end
  end

endmodule
