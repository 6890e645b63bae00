// Output link

module out_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [207:0] word_data,
  output logic [8:0]   out_free,

  output logic         out_valid,
  output logic [207:0] out_data,
  input  logic         out_credit,
  output logic         out_link_up,

  output logic         out_empty,
  output logic         link_up
);

  localparam int unsigned MACROS = 7;

  logic         credit_seen;
  logic         link_seen;
  logic         credit;
  logic         link_wait;

  logic [7:0]   credits;
  logic [7:0]   write_ptr;
  logic [7:0]   read_ptr;
  logic         send;
  logic         read_done;
  logic         capture_valid;
  logic [223:0] write_data;
  logic [223:0] write_mask;
  logic [223:0] read_data;
  logic [207:0] capture_data;

  logic         credits_clk;
  logic         free_clk;
  logic         write_ptr_clk;
  logic         read_ptr_clk;
  logic         capture_clk;
  logic         port_clk;
  logic         in_reset;

  // Open the gates of reset registers during reset. A reset that is low from
  // time zero never falls in simulation, so a register behind a closed gate
  // would never take its reset value.
  assign in_reset = ~rst_n;

  // Capture the credit port
  always_ff @(posedge clk) begin
    credit_seen <= out_credit;
  end

  // Raise the link two cycles after the core reset ends, four after the port.
  // link_seen is the link state that the rasterizer saw with each credit, so
  // that a credit sent while the link was still down is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_wait <= 1'b0;
      out_link_up <= 1'b0;
      link_seen <= 1'b0;
    end else begin
      link_wait <= 1'b1;
      out_link_up <= link_wait;
      link_seen <= out_link_up;
    end
  end

  assign link_up = out_link_up;
  assign credit = credit_seen & link_seen;

  // Send one word for each credit
  assign send = (credits != 8'd0) & ~out_free[8];

  clock_gate u_credits_gate (
    .clk        (clk),
    .enable     (credit | send | in_reset),
    .test_enable(scan_en),
    .gclk       (credits_clk)
  );

  always_ff @(posedge credits_clk or negedge rst_n) begin
    if (!rst_n)
      credits <= 8'd0;
    else
      credits <= credits + {7'd0, credit} - {7'd0, send};
  end

  // Count free entries, 256 when empty
  clock_gate u_free_gate (
    .clk        (clk),
    .enable     (word_valid | send | in_reset),
    .test_enable(scan_en),
    .gclk       (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n)
      out_free <= 9'd256;
    else
      out_free <= out_free - {8'd0, word_valid} + {8'd0, send};
  end

  // Advance the pointers
  clock_gate u_write_ptr_gate (
    .clk        (clk),
    .enable     (word_valid | in_reset),
    .test_enable(scan_en),
    .gclk       (write_ptr_clk)
  );

  always_ff @(posedge write_ptr_clk or negedge rst_n) begin
    if (!rst_n)
      write_ptr <= 8'd0;
    else
      write_ptr <= write_ptr + 8'd1;
  end

  clock_gate u_read_ptr_gate (
    .clk        (clk),
    .enable     (send | in_reset),
    .test_enable(scan_en),
    .gclk       (read_ptr_clk)
  );

  always_ff @(posedge read_ptr_clk or negedge rst_n) begin
    if (!rst_n)
      read_ptr <= 8'd0;
    else
      read_ptr <= read_ptr + 8'd1;
  end

  // Split the word over the macros, leaving the top 16 bits of the last one unused
  assign write_data = {16'd0, word_data};
  assign write_mask = {16'd0, {208{1'b1}}};

  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    sram_2p_256x32 u_sram (
      .clk       (clk),
      .write_en  (word_valid),
      .write_addr(write_ptr),
      .write_data(write_data[32*i +: 32]),
      .write_mask(write_mask[32*i +: 32]),
      .read_en   (send),
      .read_addr (read_ptr),
      .read_data (read_data[32*i +: 32])
    );
  end

  // Track the read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      capture_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_done <= send;
      capture_valid <= read_done;
      out_valid <= capture_valid;
    end
  end

  // Capture the read word at the macro edge
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(scan_en),
    .gclk       (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= read_data[207:0];
  end

  // Drive the output port
  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (capture_valid),
    .test_enable(scan_en),
    .gclk       (port_clk)
  );

  always_ff @(posedge port_clk) begin
    out_data <= capture_data;
  end

  assign out_empty = out_free[8] & ~read_done & ~capture_valid;

endmodule
