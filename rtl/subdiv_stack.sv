// Subdivision stack

module subdiv_stack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stack_req_valid,
  input  logic         stack_req_write,
  input  logic [7:0]   stack_req_addr,
  input  logic [255:0] stack_req_wdata,
  output logic [255:0] stack_rdata
);

  logic [255:0] macro_rdata;
  logic         read_pending;
  logic         capture_clk;

  // Access one whole word across the four macros
  generate
    for (genvar i = 0; i < 4; i++) begin : gen_macro
      sram_1p_256x64 u_sram (
        .clk(clk),
        .en(stack_req_valid),
        .we(stack_req_write),
        .addr(stack_req_addr),
        .wdata(stack_req_wdata[64*i +: 64]),
        .rdata(macro_rdata[64*i +: 64])
      );
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= stack_req_valid && !stack_req_write;
    end
  end

  // Capture the read data at the macro edge
  clock_gate u_capture_gate (.clk(clk), .enable(read_pending), .test_enable(scan_en), .gclk(capture_clk));

  always_ff @(posedge capture_clk) begin
    stack_rdata <= macro_rdata;
  end

endmodule
