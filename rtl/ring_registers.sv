// Ring frames and registers

module ring_registers #(
  parameter int unsigned CONTEXTS = 28
) (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_in_reset_n,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  output logic         control_req,
  output logic         control_run,
  output logic         control_clear,
  input  logic         control_ack,
  input  logic         control_fetch,

  output logic         snapshot_req,
  input  logic         snapshot_ack,
  input  logic [103:0] snapshot_data
);

  localparam logic [7:0] ADDR_CONTEXTS = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h03;

  logic         in_valid;
  logic [7:0]   in_data;
  logic         aligned;
  logic [1:0]   position;
  logic         forward;
  logic         header;
  logic         address;
  logic         data_byte;
  logic         frame_take;
  logic         frame_write;
  logic [7:0]   frame_addr;
  logic         read_taken;
  logic         write_taken;
  logic [7:0]   read_value;
  logic [7:0]   out_next;

  logic         run;
  logic         control_write;
  logic         control_pending;
  logic         clear_pending;
  logic         control_launch;
  logic         control_ack_seen;
  logic         control_fetch_seen;
  logic         control_idle;
  logic         control_start;
  logic         refetch;

  logic         snapshot_write;
  logic         snapshot_pending;
  logic         snapshot_ack_seen;
  logic         snapshot_start;
  logic         snapshot_arrive;
  logic         snapshot_busy;
  logic [103:0] snapshot;

  logic         header_clk;
  logic         address_clk;
  logic         out_clk;
  logic         run_clk;
  logic         word_clk;
  logic         snapshot_clk;
  logic         in_reset;

  // Open the gates of reset registers during reset. A reset that is low from
  // time zero never falls in simulation, so a register behind a closed gate
  // would never take its reset value.
  assign in_reset = ~rst_n;

  // Capture the ring port
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // Track the byte position in the frame. After reset, bytes are dropped up
  // to the first idle cycle, so that the tail of a frame cut by the reset is
  // never read as a header.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      position <= 2'd0;
    end else begin
      aligned <= aligned | ~in_valid;
      if (!in_valid)
        position <= 2'd0;
      else if (position != 2'd3)
        position <= position + 2'd1;
    end
  end

  assign forward = in_valid & aligned;
  assign header = forward & (position == 2'd0);
  assign address = forward & (position == 2'd1);
  assign data_byte = forward & (position == 2'd2);

  // Keep the header and address of the frame
  clock_gate u_header_gate (
    .clk        (ring_clk),
    .enable     (header),
    .test_enable(scan_en),
    .gclk       (header_clk)
  );

  always_ff @(posedge header_clk) begin
    frame_take <= in_data[6:0] == 7'd0;
    frame_write <= in_data[7];
  end

  clock_gate u_address_gate (
    .clk        (ring_clk),
    .enable     (address),
    .test_enable(scan_en),
    .gclk       (address_clk)
  );

  always_ff @(posedge address_clk) begin
    frame_addr <= in_data;
  end

  assign read_taken = data_byte & frame_take & ~frame_write;
  assign write_taken = data_byte & frame_take & frame_write;
  assign control_write = write_taken & (frame_addr == ADDR_CONTROL);
  assign snapshot_write = write_taken & (frame_addr == ADDR_SNAPSHOT);

  // Read a register
  always_comb begin
    case (frame_addr)
      ADDR_CONTEXTS: read_value = 8'(CONTEXTS);
      ADDR_CONTROL:  read_value = {7'd0, run};
      ADDR_STATUS:   read_value = snapshot[7:0];
      ADDR_SNAPSHOT: read_value = {7'd0, snapshot_busy};
      8'h04:         read_value = snapshot[15:8];
      8'h05:         read_value = snapshot[23:16];
      8'h06:         read_value = snapshot[31:24];
      8'h07:         read_value = snapshot[39:32];
      8'h08:         read_value = snapshot[47:40];
      8'h09:         read_value = snapshot[55:48];
      8'h0A:         read_value = snapshot[63:56];
      8'h0B:         read_value = snapshot[71:64];
      8'h0C:         read_value = snapshot[79:72];
      8'h0D:         read_value = snapshot[87:80];
      8'h0E:         read_value = snapshot[95:88];
      8'h0F:         read_value = snapshot[103:96];
      default:       read_value = 8'd0;
    endcase
  end

  // Pass each byte on, with the hop count less one in the header and the
  // register value in place of the data byte of a read taken here
  always_comb begin
    if (header)
      out_next = {in_data[7], in_data[6:0] - 7'd1};
    else if (read_taken)
      out_next = read_value;
    else
      out_next = in_data;
  end

  clock_gate u_out_gate (
    .clk        (ring_clk),
    .enable     (forward | in_reset),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n)
      ring_out_data <= 8'd0;
    else
      ring_out_data <= out_next;
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= forward;
  end

  // Write CONTROL
  clock_gate u_run_gate (
    .clk        (ring_clk),
    .enable     (control_write | in_reset),
    .test_enable(scan_en),
    .gclk       (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n)
      run <= 1'b1;
    else
      run <= in_data[0];
  end

  // Send the control word to the core after a write, after a ring reset and
  // whenever the core asks for it. Writes that meet a transfer in progress are
  // merged into one more transfer of the latest word.
  sync_2ff u_control_ack_sync (
    .clk(ring_clk),
    .d  (control_ack),
    .q  (control_ack_seen)
  );

  sync_2ff u_control_fetch_sync (
    .clk(ring_clk),
    .d  (control_fetch),
    .q  (control_fetch_seen)
  );

  assign control_idle = ~control_launch & ~control_req & ~control_ack_seen;
  assign control_start = control_idle & control_pending & core_in_reset_n;
  assign refetch = control_idle & ~control_pending & control_fetch_seen & core_in_reset_n;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_pending <= 1'b1;
      clear_pending <= 1'b0;
      control_launch <= 1'b0;
      control_req <= 1'b0;
    end else begin
      control_pending <= control_write | refetch | (control_pending & ~control_start);
      clear_pending <= (control_write & in_data[1]) | (clear_pending & ~control_start);
      control_launch <= control_start;
      control_req <= core_in_reset_n & (control_launch | (control_req & ~control_ack_seen));
    end
  end

  // Load the word one cycle ahead of the request, and hold it until the
  // acknowledge has fallen again
  clock_gate u_word_gate (
    .clk        (ring_clk),
    .enable     (control_start),
    .test_enable(scan_en),
    .gclk       (word_clk)
  );

  always_ff @(posedge word_clk) begin
    control_run <= run;
    control_clear <= clear_pending;
  end

  // Request a snapshot after a write to SNAPSHOT. A core reset drops the
  // request and any write that comes while it lasts.
  sync_2ff u_snapshot_ack_sync (
    .clk(ring_clk),
    .d  (snapshot_ack),
    .q  (snapshot_ack_seen)
  );

  assign snapshot_start = snapshot_pending & ~snapshot_req & ~snapshot_ack_seen & core_in_reset_n;
  assign snapshot_arrive = snapshot_req & snapshot_ack_seen & core_in_reset_n;
  assign snapshot_busy = snapshot_pending | snapshot_req;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_req <= 1'b0;
    end else begin
      snapshot_pending <= core_in_reset_n & (snapshot_write | (snapshot_pending & ~snapshot_start));
      snapshot_req <= core_in_reset_n & (snapshot_start | (snapshot_req & ~snapshot_ack_seen));
    end
  end

  // Take the snapshot while the core holds it
  clock_gate u_snapshot_gate (
    .clk        (ring_clk),
    .enable     (snapshot_arrive | in_reset),
    .test_enable(scan_en),
    .gclk       (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n)
      snapshot <= 104'd0;
    else
      snapshot <= snapshot_data;
  end

endmodule
