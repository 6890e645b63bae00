// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Sample the reset port like data, with no asynchronous clear, so that the
  // output changes only after a clock edge and assertion is timed like release.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // Take the port directly in test mode
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
