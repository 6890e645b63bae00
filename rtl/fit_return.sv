// Return path to the issue stage

module fit_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         return_valid,
  input  logic         return_pop,
  input  logic [227:0] return_data,
  input  logic [255:0] stack_rdata,
  output logic         returned_valid,
  output logic [227:0] returned_data,
  output logic         active
);

  logic         valid_24;
  logic         pop_24;
  logic         valid_25;
  logic         pop_25;
  logic [227:0] data_24;
  logic [227:0] data_25;
  logic         clk_24;
  logic         clk_25;
  logic         clk_26;
  logic         clk_27;
  logic         valid_26;
  logic [227:0] data_26;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_24 <= 1'b0;
      pop_24 <= 1'b0;
      valid_25 <= 1'b0;
      pop_25 <= 1'b0;
      valid_26 <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      valid_24 <= return_valid;
      pop_24 <= return_pop;
      valid_25 <= valid_24;
      pop_25 <= pop_24;
      valid_26 <= valid_25 || pop_25;
      returned_valid <= valid_26;
    end
  end

  // Wait for the stack read.
  // Each register also loads in the cycle after its slot is used and throughout reset, so that it
  // holds zero in every empty slot. The zeros reach the last register five cycles into a reset,
  // within the minimum reset length.
  clock_gate u_gate_24 (.clk(clk), .enable(return_valid || valid_24 || !rst_n), .test_enable(scan_en), .gclk(clk_24));
  clock_gate u_gate_25 (.clk(clk), .enable(valid_24 || valid_25 || !rst_n), .test_enable(scan_en), .gclk(clk_25));

  always_ff @(posedge clk_24) begin
    data_24 <= return_data;
  end

  always_ff @(posedge clk_25) begin
    data_25 <= data_24;
  end

  // Take a popped entry from the capture register, else the returned sub-curve
  clock_gate u_gate_26 (.clk(clk), .enable(valid_25 || pop_25 || valid_26 || !rst_n), .test_enable(scan_en), .gclk(clk_26));

  always_ff @(posedge clk_26) begin
    data_26 <= ({228{pop_25}} & stack_rdata[227:0]) | data_25;
  end

  // Hold for the issue select
  clock_gate u_gate_27 (.clk(clk), .enable(valid_26 || returned_valid || !rst_n), .test_enable(scan_en), .gclk(clk_27));

  always_ff @(posedge clk_27) begin
    returned_data <= data_26;
  end

  assign active = valid_24 || pop_24 || valid_25 || pop_25 || valid_26 || returned_valid;

endmodule
