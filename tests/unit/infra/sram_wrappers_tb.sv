// SRAM wrapper unit test

`timescale 1ns / 1ps

module sram_wrappers_tb;

  logic clk = 1'b0;

  logic        write_en = 1'b0;
  logic [7:0]  write_addr = '0;
  logic [31:0] write_data = '0;
  logic [31:0] write_mask = '0;
  logic        read_en = 1'b0;
  logic [7:0]  read_addr = '0;
  logic [31:0] read_data;

  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;

  logic [31:0] two_port_model [256];
  logic [63:0] one_port_model [256];

  int passed = 0;
  int failed = 0;

  always #3.57 clk = ~clk;

  sram_2p_256x32 u_two_port (
    .clk       (clk),
    .write_en  (write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_en   (read_en),
    .read_addr (read_addr),
    .read_data (read_data)
  );

  sram_1p_256x64 u_one_port (
    .clk  (clk),
    .en   (en),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Fill both memories, then read each word back the cycle after its read
  task automatic test_fill_and_read();
    $display("test: write every word, read it back after one cycle");
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      write_en = 1'b1;
      write_addr = 8'(a);
      write_data = $urandom;
      write_mask = '1;
      two_port_model[a] = write_data;
      en = 1'b1;
      we = 1'b1;
      addr = 8'(a);
      wdata = {$urandom, $urandom};
      one_port_model[a] = wdata;
    end
    @(negedge clk);
    write_en = 1'b0;
    en = 1'b0;
    we = 1'b0;
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      read_en = 1'b1;
      read_addr = 8'(a);
      en = 1'b1;
      addr = 8'(a);
      @(negedge clk);
      read_en = 1'b0;
      en = 1'b0;
      check(read_data === two_port_model[a], $sformatf("two-port word %0d", a));
      check(rdata === one_port_model[a], $sformatf("single-port word %0d", a));
    end
  endtask

  // Masked writes, a read beside a write, and outputs that hold between reads
  task automatic test_mask_and_hold();
    $display("test: write mask, read beside a write, output hold");
    @(negedge clk);
    write_en = 1'b1;
    write_addr = 8'd10;
    write_data = 32'hFFFF_FFFF;
    write_mask = 32'h0000_FFFF;
    two_port_model[10] = (two_port_model[10] & 32'hFFFF_0000) | 32'h0000_FFFF;
    read_en = 1'b1;
    read_addr = 8'd11;
    @(negedge clk);
    write_en = 1'b0;
    read_en = 1'b0;
    check(read_data === two_port_model[11], "read of one address while another is written");
    repeat (3) @(negedge clk);
    check(read_data === two_port_model[11], "two-port output holds without a read");
    read_en = 1'b1;
    read_addr = 8'd10;
    @(negedge clk);
    read_en = 1'b0;
    check(read_data === two_port_model[10], "masked write keeps the unmasked bits");

    en = 1'b1;
    addr = 8'd20;
    @(negedge clk);
    check(rdata === one_port_model[20], "single-port read");
    we = 1'b1;
    addr = 8'd21;
    wdata = 64'h0123_4567_89AB_CDEF;
    one_port_model[21] = wdata;
    @(negedge clk);
    en = 1'b0;
    we = 1'b0;
    check(rdata === one_port_model[20], "single-port output holds across a write");
    en = 1'b1;
    addr = 8'd21;
    @(negedge clk);
    en = 1'b0;
    check(rdata === 64'h0123_4567_89AB_CDEF, "single-port read of the written word");
  endtask

  initial begin
    #1;
    test_fill_and_read();
    test_mask_and_hold();
    $display("sram_wrappers: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("sram_wrappers unit test failed");
    $finish;
  end

endmodule
