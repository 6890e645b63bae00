// Fit loop unit testbench

`timescale 1ns / 1ps

module fit_loop_tb #(
  parameter int CONTEXTS = 28
);

  localparam int MAX_PIECES = 4096;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_PATHS = 1024;
  localparam int FIFO_DEPTH = 256;

  // Vectors
  logic [319:0] piece_table [MAX_PIECES];
  logic [191:0] word_table [MAX_WORDS];
  logic [23:0]  path_words [MAX_PATHS];
  logic [31:0]  totals [4];

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.57 clk = !clk;

  // Loop, context table and stack
  logic         piece_valid;
  logic [261:0] piece;
  logic         piece_take;
  logic [4:0]   rd_ctx;
  logic         rd_busy;
  logic [3:0]   rd_count;
  logic [15:0]  rd_half_width;
  logic [15:0]  rd_tolerance;
  logic [4:0]   rd_tag;
  logic         rd_last;
  logic         load_valid;
  logic [4:0]   load_ctx;
  logic [15:0]  load_half_width;
  logic [15:0]  load_tolerance;
  logic [4:0]   load_tag;
  logic         load_last;
  logic         upd_valid;
  logic [4:0]   upd_ctx;
  logic         upd_busy;
  logic [3:0]   upd_count;
  logic         done_valid;
  logic [4:0]   done_tag;
  logic         done_path_end;
  logic         piece_pushed;
  logic [4:0]   pushed_tag;
  logic         pushed_last;
  logic         path_open;
  logic [4:0]   open_tag;
  logic [31:0]  tag_free;
  logic         stack_req_valid;
  logic         stack_req_write;
  logic [7:0]   stack_req_addr;
  logic [255:0] stack_req_wdata;
  logic [255:0] stack_rdata;
  logic         word_valid;
  logic [207:0] word_data;
  logic [8:0]   out_free;
  logic         stats_clear;
  logic [31:0]  stat_tests;
  logic [31:0]  stat_cycles;
  logic [31:0]  stat_empty;
  logic         loop_idle;

  fit_loop #(.CONTEXTS(CONTEXTS)) dut (.*);

  context_table #(.CONTEXTS(CONTEXTS)) u_contexts (
    .clk, .rst_n, .scan_en(1'b0),
    .rd_ctx, .rd_busy, .rd_count, .rd_half_width, .rd_tolerance, .rd_tag, .rd_last,
    .load_valid, .load_ctx, .load_half_width, .load_tolerance, .load_tag, .load_last,
    .upd_valid, .upd_ctx, .upd_busy, .upd_count,
    .piece_pushed, .pushed_tag, .pushed_last, .path_open, .open_tag,
    .done_valid, .done_tag, .done_path_end, .tag_free
  );

  subdiv_stack u_stack (
    .clk, .rst_n, .scan_en(1'b0),
    .stack_req_valid, .stack_req_write, .stack_req_addr, .stack_req_wdata, .stack_rdata
  );

  logic scan_en = 1'b0;

  // Piece queue, output buffer and checker state
  int queue [8];
  int queue_count;
  int next_piece;
  int opened_path;
  int context_piece [32];
  int context_word [32];
  int path_received [MAX_PATHS];
  int pieces;
  int words_expected;
  int paths;
  int tests_expected;
  int words_seen;
  int pieces_done;
  int paths_done;
  int errors;
  int occupancy;
  int most_occupied;
  int cycle;
  int first_take;
  int last_word;
  int replays;
  int stall_start;
  int stall_end;
  int hold_start;
  int hold_end;
  int sparse_start;
  int sparse_end;

  function automatic int piece_path(int index);
    return int'(piece_table[index][319:304]);
  endfunction

  function automatic int piece_words(int index);
    return int'(piece_table[index][303:288]);
  endfunction

  function automatic int piece_first(int index);
    return int'(piece_table[index][287:264]);
  endfunction

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/fit_loop/vectors";
    end
    $readmemh({folder, "/pieces.hex"}, piece_table);
    $readmemh({folder, "/words.hex"}, word_table);
    $readmemh({folder, "/paths.hex"}, path_words);
    $readmemh({folder, "/totals.hex"}, totals);
    pieces = int'(totals[0]);
    words_expected = int'(totals[1]);
    paths = int'(totals[2]);
    tests_expected = int'(totals[3]);
    $display("loaded %0d pieces, %0d words, %0d paths, %0d tests", pieces, words_expected, paths, tests_expected);
  end

  // Windows of back pressure: the buffer stops draining, then the free count is held at zero
  initial begin
    stall_start = 2000;
    stall_end = 3500;
    hold_start = 5000;
    hold_end = 5600;
    sparse_start = 7000;
    sparse_end = 9000;
  end

  // Reset
  initial begin
    piece_valid = 1'b0;
    piece = '0;
    piece_pushed = 1'b0;
    pushed_tag = '0;
    pushed_last = 1'b0;
    path_open = 1'b0;
    open_tag = '0;
    out_free = 9'd256;
    stats_clear = 1'b0;
    // Give the asynchronous reset an edge
    #1 rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    queue_count = 0;
    next_piece = 0;
    opened_path = -1;
    words_seen = 0;
    pieces_done = 0;
    paths_done = 0;
    errors = 0;
    occupancy = 0;
    most_occupied = 0;
    cycle = 0;
    first_take = 0;
    last_word = 0;
    replays = 0;
    for (int c = 0; c < 32; c++) begin
      context_piece[c] = -1;
    end
    for (int p = 0; p < MAX_PATHS; p++) begin
      path_received[p] = 0;
    end
  end

  // Count replays, for the report only
  always @(posedge clk) begin
    if (rst_n && dut.decide_replay) begin
      replays <= replays + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle = cycle + 1;

      // Clear the statistics once before the first piece
      stats_clear <= cycle == 3;

      // Assign the taken piece to its context
      if (piece_take) begin
        if (first_take == 0) begin
          first_take = cycle;
        end
        if (load_ctx >= 5'(CONTEXTS)) begin
          $display("ERROR cycle %0d: piece taken by slot %0d, only %0d contexts are built", cycle, load_ctx, CONTEXTS);
          errors = errors + 1;
        end
        if (context_piece[load_ctx] != -1) begin
          $display("ERROR cycle %0d: context %0d took piece %0d while on piece %0d", cycle, load_ctx, queue[0], context_piece[load_ctx]);
          errors = errors + 1;
        end
        context_piece[load_ctx] = queue[0];
        context_word[load_ctx] = 0;
        for (int i = 0; i < 7; i++) begin
          queue[i] = queue[i + 1];
        end
        queue_count = queue_count - 1;
      end

      // Check every word against the model, bit for bit
      if (word_valid) begin
        int ctx;
        int index;
        int path;
        int expected_word;
        logic piece_end;
        logic path_end;
        ctx = int'(word_data[196:192]);
        index = context_piece[ctx];
        words_seen = words_seen + 1;
        last_word = cycle;
        occupancy = occupancy + 1;
        if (index < 0) begin
          $display("ERROR cycle %0d: word from idle context %0d", cycle, ctx);
          errors = errors + 1;
        end else begin
          path = piece_path(index);
          expected_word = piece_first(index) + context_word[ctx];
          piece_end = context_word[ctx] == piece_words(index) - 1;
          path_received[path] = path_received[path] + 1;
          path_end = path_received[path] == int'(path_words[path]);
          if (word_data[191:0] != word_table[expected_word]) begin
            $display("ERROR cycle %0d: context %0d piece %0d word %0d\n  got      %048x\n  expected %048x",
                     cycle, ctx, index, context_word[ctx], word_data[191:0], word_table[expected_word]);
            errors = errors + 1;
          end
          if (word_data[201:197] != piece_table[index][260:256] || word_data[202] != piece_end
              || word_data[203] != path_end || word_data[207:204] != 4'd0) begin
            $display("ERROR cycle %0d: context %0d piece %0d word %0d flags tag %0d piece end %0d path end %0d",
                     cycle, ctx, index, context_word[ctx], word_data[201:197], word_data[202], word_data[203]);
            errors = errors + 1;
          end
          context_word[ctx] = context_word[ctx] + 1;
          if (piece_end) begin
            context_piece[ctx] = -1;
            pieces_done = pieces_done + 1;
          end
          if (path_end) begin
            paths_done = paths_done + 1;
          end
        end
      end

      // Output buffer: drains at random, stops in the stall window, and never overflows
      if (occupancy > 0 && !(cycle >= stall_start && cycle < stall_end) && ($urandom % 8 != 0)) begin
        occupancy = occupancy - 1;
      end
      if (occupancy > FIFO_DEPTH) begin
        $display("ERROR cycle %0d: output buffer overrun, %0d words", cycle, occupancy);
        errors = errors + 1;
      end
      if (occupancy > most_occupied) begin
        most_occupied = occupancy;
      end
      if (cycle >= hold_start && cycle < hold_end) begin
        out_free <= 9'd0;
      end else if (cycle >= sparse_start && cycle < sparse_end) begin
        out_free <= 9'(($urandom % 4 == 0) ? 3 : 0);
      end else begin
        out_free <= 9'(FIFO_DEPTH - occupancy);
      end

      // After the clear, open the next path once its tag is free, then queue its pieces at random
      path_open <= 1'b0;
      piece_pushed <= 1'b0;
      if (cycle > 8 && next_piece < pieces) begin
        int path;
        path = piece_path(next_piece);
        if (path != opened_path) begin
          if (tag_free[path % 32]) begin
            path_open <= 1'b1;
            open_tag <= 5'(path % 32);
            opened_path = path;
          end
        end else if (queue_count < 8 && ($urandom % 4 != 0)) begin
          queue[queue_count] = next_piece;
          queue_count = queue_count + 1;
          piece_pushed <= 1'b1;
          pushed_tag <= piece_table[next_piece][260:256];
          pushed_last <= piece_table[next_piece][261];
          next_piece = next_piece + 1;
        end
      end
      piece_valid <= queue_count > 0;
      piece <= piece_table[queue[0]][261:0];

      // Progress
      if (cycle % 2000 == 0) begin
        $display("cycle %0d: %0d of %0d words, %0d pieces done, %0d replays", cycle, words_seen, words_expected, pieces_done, replays);
      end

      // End once every word has arrived and the loop has drained
      if (words_seen == words_expected && loop_idle && next_piece == pieces && queue_count == 0) begin
        if (stat_tests != 32'(tests_expected)) begin
          $display("ERROR: %0d tests counted, the model has %0d", stat_tests, tests_expected);
          errors = errors + 1;
        end
        if (pieces_done != pieces || paths_done != paths) begin
          $display("ERROR: %0d of %0d pieces and %0d of %0d paths completed", pieces_done, pieces, paths_done, paths);
          errors = errors + 1;
        end
        if (replays == 0 || most_occupied < FIFO_DEPTH - 1) begin
          $display("ERROR: back pressure was not exercised (%0d replays, buffer peak %0d)", replays, most_occupied);
          errors = errors + 1;
        end
        // The last decision is two cycles ahead of its word at this sampling point
        if (stat_cycles != 32'(last_word - first_take - 1)) begin
          $display("ERROR: %0d cycles counted from the first issue to the last decision, expected %0d",
                   stat_cycles, last_word - first_take - 1);
          errors = errors + 1;
        end
        if (tag_free != 32'hffff_ffff) begin
          $display("ERROR: path tags still held at the end: %08x", tag_free);
          errors = errors + 1;
        end
        $display("FIGURE contexts %0d", CONTEXTS);
        $display("FIGURE tests %0d", stat_tests);
        $display("FIGURE cycles %0d", stat_cycles);
        $display("FIGURE empty %0d", stat_empty);
        $display("FIGURE replays %0d", replays);
        $display("FIGURE buffer_peak %0d", most_occupied);
        if (errors == 0) begin
          $display("PASS: %0d words bit-exact over %0d pieces and %0d paths", words_seen, pieces, paths);
        end else begin
          $display("FAIL: %0d errors", errors);
        end
        $finish;
      end

      if (errors > 20 || cycle > 400000) begin
        $display("FAIL: %0d errors, stopped at cycle %0d with %0d of %0d words", errors, cycle, words_seen, words_expected);
        $finish;
      end
    end
  end

endmodule
