// Segment intake

module seg_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [159:0] seg_data,

  output logic         word_valid,
  output logic [159:0] word_data,
  input  logic         word_take,

  output logic         intake_empty
);

  localparam int unsigned DEPTH = 256;
  localparam int unsigned MACROS = 5;

  logic         port_valid;
  logic [159:0] port_data;
  logic         ready_seen;
  logic         accept;

  logic [7:0]   write_ptr;
  logic [7:0]   read_ptr;
  logic [8:0]   stored;
  logic [8:0]   used;
  logic [8:0]   used_next;
  logic [9:0]   reserved;
  logic         ready_next;

  logic         issue;
  logic         held;
  logic         move;
  logic         head_valid;
  logic         take;
  logic [159:0] read_data;

  logic         write_ptr_clk;
  logic         read_ptr_clk;
  logic         stored_clk;
  logic         used_clk;
  logic         head_clk;
  logic         in_reset;

  // Open the gates of reset registers during reset. A reset that is low from
  // time zero never falls in simulation, so a register behind a closed gate
  // would never take its reset value.
  assign in_reset = ~rst_n;

  // Capture the port
  always_ff @(posedge clk) begin
    port_valid <= seg_valid;
    port_data <= seg_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_seen <= 1'b0;
    else
      ready_seen <= seg_ready;
  end

  assign accept = port_valid & ready_seen;

  // Count words from acceptance to take
  assign used_next = used + {8'd0, accept} - {8'd0, take};

  // Keep room for the word that may arrive at this edge and at the next one,
  // because the front end only sees seg_ready fall one cycle after it is lowered.
  assign reserved = {1'b0, used_next} + {9'd0, seg_ready};
  assign ready_next = reserved < 10'(DEPTH);

  clock_gate u_used_gate (
    .clk        (clk),
    .enable     (accept | take | in_reset),
    .test_enable(scan_en),
    .gclk       (used_clk)
  );

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n)
      used <= 9'd0;
    else
      used <= used_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      seg_ready <= 1'b0;
    else
      seg_ready <= ready_next;
  end

  assign intake_empty = used == 9'd0;

  // Advance the write pointer
  clock_gate u_write_ptr_gate (
    .clk        (clk),
    .enable     (accept | in_reset),
    .test_enable(scan_en),
    .gclk       (write_ptr_clk)
  );

  always_ff @(posedge write_ptr_clk or negedge rst_n) begin
    if (!rst_n)
      write_ptr <= 8'd0;
    else
      write_ptr <= write_ptr + 8'd1;
  end

  // Read while the output word or the macro output is free. The macro output
  // holds its word until the next read, so it serves as a second slot.
  assign issue = (stored != 9'd0) & (~held | ~head_valid);
  assign take = word_take & head_valid;
  assign move = held & (~head_valid | word_take);

  clock_gate u_read_ptr_gate (
    .clk        (clk),
    .enable     (issue | in_reset),
    .test_enable(scan_en),
    .gclk       (read_ptr_clk)
  );

  always_ff @(posedge read_ptr_clk or negedge rst_n) begin
    if (!rst_n)
      read_ptr <= 8'd0;
    else
      read_ptr <= read_ptr + 8'd1;
  end

  // Count words held in the macros
  clock_gate u_stored_gate (
    .clk        (clk),
    .enable     (accept | issue | in_reset),
    .test_enable(scan_en),
    .gclk       (stored_clk)
  );

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n)
      stored <= 9'd0;
    else
      stored <= stored + {8'd0, accept} - {8'd0, issue};
  end

  // Split the word over the macros
  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    sram_2p_256x32 u_sram (
      .clk       (clk),
      .write_en  (accept),
      .write_addr(write_ptr),
      .write_data(port_data[32*i +: 32]),
      .write_mask({32{1'b1}}),
      .read_en   (issue),
      .read_addr (read_ptr),
      .read_data (read_data[32*i +: 32])
    );
  end

  // Track the word in the macro output and the output word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      held <= issue | (held & ~move);
      head_valid <= move | (head_valid & ~take);
    end
  end

  // Capture the read word at the macro edge
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (move),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk) begin
    word_data <= read_data;
  end

  assign word_valid = head_valid;

endmodule
