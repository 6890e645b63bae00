// Hold the context records and path tags

module context_table #(
  parameter int CONTEXTS = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  rd_ctx,
  output logic        rd_busy,
  output logic [3:0]  rd_count,
  output logic [15:0] rd_half_width,
  output logic [15:0] rd_tolerance,
  output logic [4:0]  rd_tag,
  output logic        rd_last,

  input  logic        load_valid,
  input  logic [4:0]  load_ctx,
  input  logic [15:0] load_half_width,
  input  logic [15:0] load_tolerance,
  input  logic [4:0]  load_tag,
  input  logic        load_last,

  input  logic        upd_valid,
  input  logic [4:0]  upd_ctx,
  input  logic        upd_busy,
  input  logic [3:0]  upd_count,

  input  logic        piece_pushed,
  input  logic [4:0]  pushed_tag,
  input  logic        pushed_last,
  input  logic        path_open,
  input  logic [4:0]  open_tag,
  input  logic        done_valid,
  input  logic [4:0]  done_tag,
  output logic        done_path_end,
  output logic [31:0] tag_free
);

  initial assert (CONTEXTS >= 24 && CONTEXTS <= 28);

  // Hold the context records
  logic        busy [CONTEXTS];
  logic [3:0]  count [CONTEXTS];
  logic [15:0] half_width [CONTEXTS];
  logic [15:0] tolerance [CONTEXTS];
  logic [4:0]  tag [CONTEXTS];
  logic        last [CONTEXTS];

  generate
    for (genvar c = 0; c < CONTEXTS; c++) begin : gen_context
      logic load_here;
      logic update_here;
      logic path_clk;
      logic state_clk;

      assign load_here = load_valid && (load_ctx == 5'(c));
      assign update_here = upd_valid && (upd_ctx == 5'(c));

      // Load the path parameters with a piece
      clock_gate u_path_gate (.clk(clk), .enable(load_here), .test_enable(scan_en), .gclk(path_clk));

      fit_register #(.WIDTH(38)) u_path (
        .clk(path_clk),
        .d({load_last, load_tag, load_tolerance, load_half_width}),
        .q({last[c], tag[c], tolerance[c], half_width[c]})
      );

      // Update the busy flag and stack count.
      // The gate also opens in reset, so the update port is tested here as well.
      clock_gate u_state_gate (.clk(clk), .enable(load_here || update_here || !rst_n), .test_enable(scan_en), .gclk(state_clk));

      logic       busy_state;
      logic [3:0] count_state;

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          busy_state <= 1'b0;
          count_state <= 4'd0;
        end else if (load_here) begin
          busy_state <= 1'b1;
          count_state <= 4'd0;
        end else if (update_here) begin
          busy_state <= upd_busy;
          count_state <= upd_count;
        end
      end

      assign busy[c] = busy_state;
      assign count[c] = count_state;
    end
  endgenerate

  // Read a record, slots without a context read as idle
  always_comb begin
    if (rd_ctx < 5'(CONTEXTS)) begin
      rd_busy = busy[rd_ctx];
      rd_count = count[rd_ctx];
      rd_half_width = half_width[rd_ctx];
      rd_tolerance = tolerance[rd_ctx];
      rd_tag = tag[rd_ctx];
      rd_last = last[rd_ctx];
    end else begin
      rd_busy = 1'b0;
      rd_count = 4'd0;
      rd_half_width = 16'd0;
      rd_tolerance = 16'd0;
      rd_tag = 5'd0;
      rd_last = 1'b0;
    end
  end

  // Count open pieces of each path tag
  logic [5:0] pending [32];
  logic       closed [32];

  generate
    for (genvar t = 0; t < 32; t++) begin : gen_tag
      logic increment;
      logic decrement;
      logic close;
      logic open;
      logic tag_clk;

      assign increment = piece_pushed && (pushed_tag == 5'(t));
      assign decrement = done_valid && (done_tag == 5'(t));
      assign close = increment && pushed_last;
      assign open = path_open && (open_tag == 5'(t));

      clock_gate u_tag_gate (.clk(clk), .enable(increment || decrement || open || !rst_n), .test_enable(scan_en), .gclk(tag_clk));

      logic [5:0] pending_state;
      logic       closed_state;

      always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
          pending_state <= 6'd0;
        end else if (increment && !decrement) begin
          pending_state <= pending_state + 6'd1;
        end else if (decrement && !increment) begin
          pending_state <= pending_state - 6'd1;
        end
      end

      // Close the path with its last piece, even in the cycle that opens it
      always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
          closed_state <= 1'b1;
        end else if (close) begin
          closed_state <= 1'b1;
        end else if (open) begin
          closed_state <= 1'b0;
        end
      end

      assign pending[t] = pending_state;
      assign closed[t] = closed_state;
      assign tag_free[t] = closed_state && (pending_state == 6'd0);
    end
  endgenerate

  assign done_path_end = closed[done_tag] && (pending[done_tag] == 6'd1);

endmodule
