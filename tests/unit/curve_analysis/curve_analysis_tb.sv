// Curve analysis unit testbench

`timescale 1ns / 1ps

module curve_analysis_tb;

  localparam int MAX_WORDS = 8192;
  localparam int MAX_PIECES = 16384;
  localparam int WATCHDOG = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         word_valid;
  logic [159:0] word_data;
  logic         word_take;
  logic         run;
  logic         piece_valid;
  logic [261:0] piece;
  logic         piece_take;
  logic         piece_pushed;
  logic [4:0]   pushed_tag;
  logic         pushed_last;
  logic         path_open;
  logic [4:0]   open_tag;
  logic [31:0]  tag_free;
  logic         analysis_idle;

  curve_analysis dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_take    (word_take),
    .run          (run),
    .piece_valid  (piece_valid),
    .piece        (piece),
    .piece_take   (piece_take),
    .piece_pushed (piece_pushed),
    .pushed_tag   (pushed_tag),
    .pushed_last  (pushed_last),
    .path_open    (path_open),
    .open_tag     (open_tag),
    .tag_free     (tag_free),
    .analysis_idle(analysis_idle)
  );

  always #3.57 clk = ~clk;

  // Stream and expected pieces
  logic [159:0] words [MAX_WORDS];
  logic [261:0] pieces [MAX_PIECES];
  int word_count;
  int piece_count;
  int segment_count;
  int path_count;
  int cubic_count;
  int quad_count;
  string test;
  string dir;
  int stall;
  int reset_at;
  int fd;

  // Fit-loop side: tags as the context table keeps them
  int tag_count [32];
  bit tag_closed [32];
  int done_at [$];
  int done_tag [$];

  int cycle = 0;
  int next_word = 0;
  int next_piece = 0;
  int next_pushed = 0;
  int paths_opened = 0;
  int segments_taken = 0;
  int errors = 0;
  int last_progress = 0;
  int take_cycle [MAX_WORDS];
  int first_take = -1;
  int last_push = 0;
  int first_push = -1;
  int hold_word = 0;
  int hold_piece = 0;
  bit run_low = 1'b0;
  int tag_waits = 0;
  int resets = 0;

  function automatic bit is_segment(logic [159:0] word);
    return word[159:157] == 3'd0 || word[159:157] == 3'd1;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "mixed";
    if (!$value$plusargs("dir=%s", dir))
      dir = "build/unit/curve_analysis/vectors";
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    fd = $fopen({dir, "/", test, ".meta"}, "r");
    if (fd == 0) begin
      $display("FAIL: no vectors for %s in %s", test, dir);
      $finish;
    end
    void'($fscanf(fd, "%d %d %d %d %d %d", word_count, piece_count, segment_count, path_count,
                  cubic_count, quad_count));
    $fclose(fd);
    $readmemh({dir, "/", test, ".words.hex"}, words);
    $readmemh({dir, "/", test, ".pieces.hex"}, pieces);
    $display("%s: %0d words, %0d segments, %0d paths, %0d pieces, stall %0d%%",
             test, word_count, segment_count, path_count, piece_count, stall);
    for (int t = 0; t < 32; t++) begin
      tag_count[t] = 0;
      tag_closed[t] = 1'b1;
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Offer the words, with gaps and pauses of RUN when stalling
  always_comb begin
    word_valid = rst_n && next_word < word_count && hold_word == 0;
    word_data = next_word < word_count ? words[next_word] : '0;
    run = ~run_low;
    piece_take = hold_piece == 0;
    for (int t = 0; t < 32; t++)
      tag_free[t] = tag_count[t] == 0 && tag_closed[t];
  end

  // Reset in mid-traffic once, then run the whole stream again
  task automatic restart();
    rst_n <= 1'b0;
    next_word <= 0;
    next_piece <= 0;
    next_pushed = 0;
    paths_opened = 0;
    segments_taken = 0;
    first_take = -1;
    first_push = -1;
    hold_word <= 0;
    hold_piece <= 0;
    run_low <= 1'b0;
    done_at.delete();
    done_tag.delete();
    for (int t = 0; t < 32; t++) begin
      tag_count[t] = 0;
      tag_closed[t] = 1'b1;
    end
    resets++;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    last_progress <= cycle;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && reset_at > 0 && cycle == reset_at) begin
      $display("reset at cycle %0d, after %0d pieces", cycle, next_piece);
      restart();
    end else if (rst_n) begin
      // Intake side
      if (word_take) begin
        if (!word_valid || run_low)
          fail("word taken while none was offered");
        if (is_segment(words[next_word])) begin
          take_cycle[segments_taken] = cycle;
          if (first_take < 0)
            first_take = cycle;
          segments_taken++;
        end
        next_word <= next_word + 1;
        last_progress <= cycle;
      end
      if (stall > 0) begin
        hold_word <= ($urandom % 100) < stall ? $urandom % 4 : (hold_word > 0 ? hold_word - 1 : 0);
        if (($urandom % 1000) == 0)
          run_low <= ~run_low;
        else if (run_low && ($urandom % 50) == 0)
          run_low <= 1'b0;
        if (($urandom % 500) == 0)
          hold_piece <= 100 + $urandom % 200;
        else
          hold_piece <= hold_piece > 0 ? hold_piece - 1 : (($urandom % 100) < stall ? 1 : 0);
      end

      // Pieces against the model, bit for bit
      if (piece_valid && piece_take) begin
        if (next_piece >= piece_count)
          fail("piece beyond the expected ones");
        else if (piece !== pieces[next_piece]) begin
          fail($sformatf("piece %0d differs", next_piece));
          $display("  got      %h", piece);
          $display("  expected %h", pieces[next_piece]);
        end
        // Hold a few pieces for long, so that their tags stay held when the
        // tag numbers come round again
        if (stall > 0 && ($urandom % 50) == 0)
          done_at.push_back(cycle + 1000 + $urandom % 2000);
        else
          done_at.push_back(cycle + (stall > 0 ? 1 + $urandom % 60 : 1));
        done_tag.push_back(piece[260:256]);
        next_piece <= next_piece + 1;
        last_progress <= cycle;
      end

      if (word_valid && run && !word_take && !tag_free[paths_opened % 32])
        tag_waits++;

      // Path tags: open, push, complete
      if (path_open) begin
        if (open_tag != 5'(paths_opened))
          fail($sformatf("path %0d opened with tag %0d", paths_opened, open_tag));
        if (tag_count[open_tag] != 0 || !tag_closed[open_tag])
          fail($sformatf("tag %0d opened while still held", open_tag));
        tag_closed[open_tag] = 1'b0;
        paths_opened++;
      end
      if (piece_pushed) begin
        if (next_pushed >= piece_count)
          fail("push beyond the expected pieces");
        else if (pushed_tag != pieces[next_pushed][260:256] || pushed_last != pieces[next_pushed][261])
          fail($sformatf("push %0d has tag %0d last %0d", next_pushed, pushed_tag, pushed_last));
        tag_count[pushed_tag]++;
        if (pushed_last)
          tag_closed[pushed_tag] = 1'b1;
        next_pushed++;
        last_push = cycle;
        if (first_push < 0)
          first_push = cycle;
      end
      while (done_at.size() > 0 && done_at[0] <= cycle) begin
        tag_count[done_tag[0]]--;
        void'(done_at.pop_front());
        void'(done_tag.pop_front());
      end

      if (next_piece >= piece_count && next_word >= word_count) begin
        repeat (4) @(posedge clk);
        finish_test();
      end
      if (cycle - last_progress > WATCHDOG) begin
        fail($sformatf("no progress: %0d of %0d words taken, %0d of %0d pieces",
                       next_word, word_count, next_piece, piece_count));
        finish_test();
      end
    end
  end

  task automatic finish_test();
    int span;
    real rate;
    real budget;
    if (!analysis_idle)
      fail("not idle at the end");
    if (next_pushed != piece_count)
      fail($sformatf("%0d pushes for %0d pieces", next_pushed, piece_count));
    if (paths_opened != path_count)
      fail($sformatf("%0d paths opened of %0d", paths_opened, path_count));
    // Sustained budget: 16 cycles a cubic and 8 a quadratic
    if (segments_taken > 40) begin
      span = take_cycle[segments_taken - 20] - take_cycle[20];
      rate = real'(span) / real'(segments_taken - 40);
      budget = real'(16 * cubic_count + 8 * quad_count) / real'(segment_count);
      $display("RATE %s: %0.2f cycles a segment taken (budget %0.2f), %0.2f from first take to last push",
               test, rate, budget, real'(last_push - first_take) / real'(segments_taken));
      $display("LATENCY %s: first piece in the queue %0d cycles after its segment was taken",
               test, first_push - first_take);
      if (stall == 0 && rate > budget)
        fail("over the budget");
    end
    $display("%s: %0d pieces checked, %0d cycles waiting for a tag, %0d resets, %0d errors",
             test, next_piece, tag_waits, resets, errors);
    if (errors == 0)
      $display("PASS %s", test);
    else
      $display("FAIL %s", test);
    $finish;
  endtask

endmodule
