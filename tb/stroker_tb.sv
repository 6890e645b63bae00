// Stroker top-level testbench

module stroker_tb;

  // Case file limits
  localparam int MAX_IN_WORDS = 32768;
  localparam int MAX_EXP_WORDS = 65536;
  localparam int MAX_PIECES = 32768;
  localparam int MAX_PATHS = 16384;
  localparam int MAX_PIECE_WORDS = 512;
  localparam int ERRORS_SHOWN = 25;
  localparam int ERRORS_FATAL = 200;

  // Register addresses
  localparam logic [7:0] REG_CONTEXTS = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SNAPSHOT = 8'h03;
  localparam logic [7:0] REG_TESTS = 8'h04;
  localparam logic [7:0] REG_CYCLES = 8'h08;
  localparam logic [7:0] REG_EMPTY = 8'h0C;

  // Output buffer and piece queue sizes
  localparam int OUT_BUFFER_WORDS = 256;
  localparam int QUEUE_PIECES = 8;

  // Minimum reset length in cycles of each clock
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_RING_CYCLES = 4;

  // What the ring node must do with a byte it sampled
  localparam logic [2:0] RING_PASS = 3'd0;
  localparam logic [2:0] RING_CAPTURE = 3'd1;
  localparam logic [2:0] RING_DROP = 3'd2;
  localparam logic [2:0] RING_EITHER = 3'd3;
  localparam logic [2:0] RING_FREE = 3'd4;

  // Ring bytes that the master marks for the reset sweeps
  localparam logic [1:0] ROLE_OTHER = 2'd0;
  localparam logic [1:0] ROLE_HEADER = 2'd1;
  localparam logic [1:0] ROLE_DATA = 2'd2;

  // Rasterizer drain modes
  localparam int DRAIN_STEADY = 0;
  localparam int DRAIN_STOPPED = 1;
  localparam int DRAIN_RANDOM = 2;
  localparam int DRAIN_BUDGET = 3;

  // Reset placement within a cycle
  localparam int PLACE_RANDOM = 0;
  localparam int PLACE_BEFORE_CLK = 1;
  localparam int PLACE_AFTER_CLK = 2;
  localparam int PLACE_BEFORE_RING = 3;

  // Output word bits compared with the model, tag aside
  localparam logic [207:0] COMPARE_MASK = ~((208'h1 << 203) | (208'h1f << 197) | (208'h1f << 192));

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 7.14;
  real ring_period = 50.0;
  longint watchdog_cycles = 0;
  int error_count = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint clk_cycle = 0;
  longint ring_cycle = 0;
  realtime clk_rise_time = 0.0;
  realtime ring_rise_time = 0.0;
  realtime next_clk_rise = 0.0;
  realtime next_ring_rise = 0.0;

  // Ports
  logic seg_valid = 1'b0;
  logic seg_ready;
  logic [159:0] seg_data = '0;
  logic out_valid;
  logic [207:0] out_data;
  logic out_credit = 1'b0;
  logic out_link_up;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  stroker dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_credit(out_credit),
    .out_link_up(out_link_up),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Messages and random numbers

  function automatic void note(input string text);
    $display("[%11.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("[%11.1f ns, clk %0d] ERROR %s", $realtime, clk_cycle, text);
    if (error_count == ERRORS_SHOWN)
      $display("further errors are counted but not shown");
  endfunction

  task automatic finish_bench();
    $display("FIGURE cycles %0d", clk_cycle);
    if (error_count == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d errors", error_count));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stimulus and clock jitter draw from separate generators, so a change in one leaves the other alone.
  logic [31:0] stim_state = 32'h1;
  logic [31:0] jitter_state = 32'h1;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned stim_random();
    stim_state = xorshift(stim_state);
    return stim_state;
  endfunction

  function automatic int rand_below(input int limit);
    if (limit <= 1) return 0;
    return int'(stim_random() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic logic [159:0] random_word();
    return {stim_random(), stim_random(), stim_random(), stim_random(), stim_random()};
  endfunction

  // Clock generators

  task automatic run_clk();
    next_clk_rise = $realtime + clk_period / 2.0;
    forever begin
      #(clk_period / 2.0);
      clk_cycle++;
      clk_rise_time = $realtime;
      next_clk_rise = $realtime + clk_period;
      clk = 1'b1;
      if (watchdog_cycles != 0 && clk_cycle >= watchdog_cycles) watchdog_expired();
      if (error_count >= ERRORS_FATAL) begin
        note("stopping after too many errors");
        finish_bench();
      end
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  // Each ring_clk half period moves by up to 0.2 ns, so its phase against clk wanders through every position.
  function automatic real ring_half();
    jitter_state = xorshift(jitter_state);
    return ring_period / 2.0 + (real'(int'(jitter_state % 401)) - 200.0) * 0.001;
  endfunction

  task automatic run_ring_clk();
    real low;
    real high;
    jitter_state = xorshift(jitter_state);
    low = 1.0 + real'(int'(jitter_state % 20000)) * 0.001;
    next_ring_rise = $realtime + low;
    forever begin
      #(low);
      high = ring_half();
      low = ring_half();
      ring_cycle++;
      ring_rise_time = $realtime;
      next_ring_rise = $realtime + high + low;
      ring_clk = 1'b1;
      #(high);
      ring_clk = 1'b0;
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Port monitors

  bit judge = 0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  longint core_release_edge = -100;

  // Check that outputs change only at their own clock's rising edge
  always @(seg_ready or out_valid or out_link_up or out_data)
    if (judge && $realtime != clk_rise_time)
      fail($sformatf("a clk port changed between clk edges (seg_ready %b, out_valid %b, out_link_up %b), last edge at %0.3f ns",
                     seg_ready, out_valid, out_link_up, clk_rise_time));

  always @(ring_out_valid or ring_out_data)
    if (judge && $realtime != ring_rise_time)
      fail($sformatf("a ring port changed between ring_clk edges (ring_out_valid %b), last edge at %0.3f ns",
                     ring_out_valid, ring_rise_time));

  // Check that ports are quiet once a reset has been held for its minimum length
  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= RESET_CLK_CYCLES && (seg_ready || out_valid || out_link_up))
      fail($sformatf("core in reset for %0d edges but seg_ready %b, out_valid %b, out_link_up %b",
                     core_reset_edges, seg_ready, out_valid, out_link_up));
  end

  // Check the edges at which the core ports reopen. A value seen at an edge was set at the edge before, so
  // seg_ready set at the third edge is first seen at the fourth, and out_link_up set at the fourth at the fifth.
  always @(posedge clk) begin
    if (rst_n && clk_cycle - core_release_edge <= 3 && seg_ready)
      fail($sformatf("seg_ready high %0d edges after rst_n rose", clk_cycle - core_release_edge - 1));
    if (rst_n && clk_cycle - core_release_edge <= 4 && out_link_up)
      fail($sformatf("out_link_up high %0d edges after rst_n rose", clk_cycle - core_release_edge - 1));
    if (rst_n && clk_cycle - core_release_edge == 5 && !out_link_up)
      fail("out_link_up did not rise at the fourth edge after rst_n rose");
  end

  always @(posedge ring_clk) begin
    ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
    if (ring_reset_edges >= RESET_RING_CYCLES && ring_out_valid)
      fail($sformatf("ring in reset for %0d edges but ring_out_valid is high", ring_reset_edges));
  end

  // Case data

  string case_name = "";
  logic [159:0] case_in [0:MAX_IN_WORDS-1];
  logic [207:0] case_exp [0:MAX_EXP_WORDS-1];
  logic [63:0] case_piece [0:MAX_PIECES-1];
  logic [31:0] case_meta [0:4];
  int case_in_count = 0;
  int case_exp_count = 0;
  int case_piece_count = 0;
  int case_path_count = 0;
  longint case_tests = 0;
  int piece_first [0:MAX_PIECES-1];
  int path_words [0:MAX_PATHS-1];
  int path_first_piece [0:MAX_PATHS];

  function automatic int piece_words(input int piece);
    return int'(case_piece[piece][15:0]);
  endfunction

  function automatic int piece_path(input int piece);
    return int'(case_piece[piece][31:16]);
  endfunction

  function automatic longint piece_tests(input int piece);
    return longint'(case_piece[piece][63:32]);
  endfunction

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Read the four files of a case into the case arrays
  task automatic read_case(input string name);
    string stem = {"tests/cases/", name};
    case_name = name;
    foreach (case_meta[i]) case_meta[i] = '0;
    if (!file_exists({stem, ".meta.hex"}) || !file_exists({stem, ".in.hex"}) || !file_exists({stem, ".exp.hex"}) ||
        !file_exists({stem, ".piece.hex"})) begin
      fail($sformatf("case %s: files under tests/cases are missing", name));
      case_in_count = 0;
      case_exp_count = 0;
      case_piece_count = 0;
      case_path_count = 0;
      case_tests = 0;
      path_first_piece[0] = 0;
      return;
    end
    $readmemh({stem, ".meta.hex"}, case_meta);
    case_in_count = int'(case_meta[0]);
    case_exp_count = int'(case_meta[1]);
    case_piece_count = int'(case_meta[2]);
    case_path_count = int'(case_meta[3]);
    case_tests = longint'(case_meta[4]);
    if (case_in_count > MAX_IN_WORDS || case_exp_count > MAX_EXP_WORDS || case_piece_count > MAX_PIECES ||
        case_path_count >= MAX_PATHS) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
      case_in_count = 0;
      case_exp_count = 0;
      case_piece_count = 0;
      case_path_count = 0;
      path_first_piece[0] = 0;
      return;
    end
    $readmemh({stem, ".in.hex"}, case_in, 0, case_in_count - 1);
    $readmemh({stem, ".exp.hex"}, case_exp, 0, case_exp_count - 1);
    $readmemh({stem, ".piece.hex"}, case_piece, 0, case_piece_count - 1);
  endtask

  // Index the pieces and paths of the case arrays and check them against each other
  task automatic index_case();
    int words = 0;
    int paths = 0;
    int last_path = 0;
    string name = case_name;

    // Index pieces and paths
    for (int p = 0; p <= case_path_count; p++) path_first_piece[p] = case_piece_count;
    for (int p = 0; p < case_path_count; p++) path_words[p] = 0;
    for (int i = case_piece_count - 1; i >= 0; i--) begin
      if (piece_path(i) < case_path_count) path_first_piece[piece_path(i)] = i;
    end
    for (int p = case_path_count - 1; p >= 0; p--) begin
      if (path_first_piece[p] > path_first_piece[p + 1]) path_first_piece[p] = path_first_piece[p + 1];
    end
    for (int i = 0; i < case_piece_count; i++) begin
      piece_first[i] = words;
      words += piece_words(i);
      if (piece_words(i) == 0 || piece_words(i) > MAX_PIECE_WORDS)
        fail($sformatf("case %s: piece %0d has %0d words", name, i, piece_words(i)));
      if (piece_path(i) < last_path || piece_path(i) >= case_path_count) begin
        fail($sformatf("case %s: piece %0d has path %0d out of order", name, i, piece_path(i)));
      end else begin
        last_path = piece_path(i);
        path_words[last_path] += piece_words(i);
      end
    end

    // Check the files against each other
    if (words != case_exp_count)
      fail($sformatf("case %s: pieces hold %0d words, expected file %0d", name, words, case_exp_count));
    for (int i = 0; i < case_piece_count && words == case_exp_count; i++) begin
      for (int k = 0; k < piece_words(i); k++) begin
        logic [207:0] word = case_exp[piece_first[i] + k];
        if (word[202] != (k == piece_words(i) - 1) || word[203] || word[196:192] != 0 ||
            int'(word[201:197]) != piece_path(i) % 32)
          fail($sformatf("case %s: expected word %0d of piece %0d has wrong flags", name, k, i));
      end
    end
    for (int i = 0; i < case_in_count; i++) begin
      if (case_in[i][159:157] <= 3'd1 && case_in[i][156]) paths++;
    end
    if (paths != case_path_count)
      fail($sformatf("case %s: intake ends %0d paths, meta says %0d", name, paths, case_path_count));
    note($sformatf("case %s: %0d intake words, %0d expected words, %0d pieces, %0d paths, %0d tests",
                   name, case_in_count, case_exp_count, case_piece_count, case_path_count, case_tests));
  endtask

  task automatic load_case(input string name);
    read_case(name);
    index_case();
  endtask

  function automatic int paths_for_words(input int words);
    int total = 0;
    for (int p = 0; p < case_path_count; p++) begin
      total += path_words[p];
      if (total >= words) return p + 1;
    end
    return case_path_count;
  endfunction

  function automatic int words_of_paths(input int paths);
    int total = 0;
    for (int p = 0; p < paths; p++) total += path_words[p];
    return total;
  endfunction

  // Scoreboard

  bit sb_active = 0;
  int sb_piece_end = 0;
  int sb_path_end = 0;
  int sb_tag_base = 0;
  int sb_matched = 0;
  int sb_lowest_open = 0;
  int sb_last_piece [0:31] = '{default: -1};
  bit piece_done [0:MAX_PIECES-1];
  int piece_context [0:MAX_PIECES-1];
  longint piece_end_seq [0:MAX_PIECES-1];
  int path_received [0:MAX_PATHS-1];
  longint path_end_seq [0:MAX_PATHS-1];
  logic [207:0] context_words [0:31][0:MAX_PIECE_WORDS-1];
  int context_length [0:31] = '{default: 0};
  longint context_first_seq [0:31];
  longint word_seq = 0;
  int paths_since_reset = 0;
  longint tests_expected = 0;
  longint counters_clk = 0;
  longint first_transfer_clk = -1;
  longint last_word_clk = 0;

  function automatic string describe(input logic [207:0] word);
    return $sformatf("L (%0d,%0d) (%0d,%0d) (%0d,%0d) R (%0d,%0d) (%0d,%0d) (%0d,%0d) ctx %0d tag %0d piece_end %b path_end %b rsv %h",
                     $signed(word[15:0]), $signed(word[31:16]), $signed(word[47:32]), $signed(word[63:48]),
                     $signed(word[79:64]), $signed(word[95:80]), $signed(word[111:96]), $signed(word[127:112]),
                     $signed(word[143:128]), $signed(word[159:144]), $signed(word[175:160]), $signed(word[191:176]),
                     word[196:192], word[201:197], word[202], word[203], word[207:204]);
  endfunction

  function automatic int expected_tag(input int piece);
    return (piece_path(piece) + sb_tag_base) % 32;
  endfunction

  function automatic bit piece_matches(input int context_field, input int piece);
    if (context_length[context_field] != piece_words(piece)) return 0;
    for (int k = 0; k < context_length[context_field]; k++) begin
      logic [207:0] got = context_words[context_field][k];
      if ((got & COMPARE_MASK) != (case_exp[piece_first[piece] + k] & COMPARE_MASK)) return 0;
      if (int'(got[201:197]) != expected_tag(piece)) return 0;
    end
    return 1;
  endfunction

  function automatic void sb_expect(input int paths, input int tag_base);
    sb_path_end = paths;
    sb_piece_end = path_first_piece[paths];
    sb_tag_base = tag_base;
    sb_matched = 0;
    sb_lowest_open = 0;
    for (int i = 0; i < case_piece_count; i++) piece_done[i] = 0;
    for (int p = 0; p < case_path_count; p++) begin
      path_received[p] = 0;
      path_end_seq[p] = -1;
    end
    for (int c = 0; c < 32; c++) begin
      sb_last_piece[c] = -1;
      context_length[c] = 0;
    end
    sb_active = 1;
  endfunction

  function automatic void report_mismatch(input int context_field, input int start);
    int open = -1;
    for (int i = start; i < sb_piece_end; i++) begin
      if (!piece_done[i]) begin
        open = i;
        break;
      end
    end
    fail($sformatf("%s: context %0d ended a piece of %0d words that matches no piece it may take", case_name, context_field,
                   context_length[context_field]));
    if (error_count > ERRORS_SHOWN) return;
    for (int k = 0; k < context_length[context_field] && k < 4; k++)
      $display("    received %0d: %s", k, describe(context_words[context_field][k]));
    if (open < 0) begin
      $display("    no expected piece is left for this context");
      return;
    end
    $display("    next open piece %0d of path %0d, %0d words, tag %0d:", open, piece_path(open), piece_words(open),
             expected_tag(open));
    for (int k = 0; k < piece_words(open) && k < 4; k++)
      $display("    expected %0d: %s", k, describe(case_exp[piece_first[open] + k]));
  endfunction

  function automatic void sb_piece_end_word(input int context_field);
    int found = -1;
    int scanned = 0;
    int start = sb_last_piece[context_field] + 1;
    int path;
    logic [207:0] last;
    if (start < sb_lowest_open) start = sb_lowest_open;

    // Find the earliest open piece this context_field may take that equals the words received
    for (int i = start; i < sb_piece_end && scanned < 4096; i++) begin
      if (piece_done[i]) continue;
      scanned++;
      if (piece_matches(context_field, i)) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      report_mismatch(context_field, start);
      context_length[context_field] = 0;
      return;
    end

    piece_done[found] = 1;
    piece_context[found] = context_field;
    piece_end_seq[found] = word_seq;
    sb_matched++;
    sb_last_piece[context_field] = found;
    while (sb_lowest_open < sb_piece_end && piece_done[sb_lowest_open]) sb_lowest_open++;

    // Check that a tag comes back only after the path that held it has ended
    path = piece_path(found);
    if (path >= 32 && (path_end_seq[path - 32] < 0 || path_end_seq[path - 32] > context_first_seq[context_field]))
      fail($sformatf("%s: path %0d used tag %0d before path %0d had ended", case_name, path, expected_tag(found), path - 32));

    // Check the path end flag
    last = context_words[context_field][context_length[context_field] - 1];
    if (path_end_seq[path] >= 0)
      fail($sformatf("%s: piece %0d of path %0d arrived after the path end word", case_name, found, path));
    path_received[path] += context_length[context_field];
    if (last[203]) begin
      path_end_seq[path] = word_seq;
      if (path_received[path] != path_words[path])
        fail($sformatf("%s: path end on path %0d after %0d of its %0d words", case_name, path, path_received[path],
                       path_words[path]));
    end else if (path_received[path] == path_words[path]) begin
      fail($sformatf("%s: the last word of path %0d carries no path end", case_name, path));
    end
    context_length[context_field] = 0;
  endfunction

  function automatic void sb_word(input logic [207:0] word);
    int context_field = int'(word[196:192]);
    word_seq++;
    if (!sb_active) begin
      fail($sformatf("an output word arrived while none was expected: %s", describe(word)));
      return;
    end
    if (context_length[context_field] >= MAX_PIECE_WORDS) begin
      fail($sformatf("%s: context %0d sent over %0d words without a piece end", case_name, context_field, MAX_PIECE_WORDS));
      context_length[context_field] = 0;
    end
    if (context_length[context_field] == 0) context_first_seq[context_field] = word_seq;
    context_words[context_field][context_length[context_field]] = word;
    context_length[context_field]++;
    if (word[203] && !word[202])
      fail($sformatf("%s: path end on a word without piece end: %s", case_name, describe(word)));
    if (word[202]) sb_piece_end_word(context_field);
  endfunction

  // Forget traffic that a core reset has cut off
  function automatic void sb_abandon();
    int partial = 0;
    for (int c = 0; c < 32; c++) begin
      if (context_length[c] != 0) partial++;
      context_length[c] = 0;
    end
    if (sb_active && sb_matched != sb_piece_end)
      note($sformatf("core reset cut %s after %0d of %0d pieces, %0d contexts held partial pieces", case_name, sb_matched,
                     sb_piece_end, partial));
    sb_active = 0;
  endfunction

  function automatic bit sb_done();
    return sb_active && sb_matched == sb_piece_end;
  endfunction

  task automatic sb_wait_done(input longint timeout_cycles);
    longint limit = clk_cycle + timeout_cycles;
    while (!sb_done() && clk_cycle < limit) @(posedge clk);
    if (!sb_done()) begin
      fail($sformatf("%s: %0d of %0d pieces arrived within %0d cycles (first open piece %0d of path %0d)", case_name,
                     sb_matched, sb_piece_end, timeout_cycles, sb_lowest_open,
                     sb_lowest_open < case_piece_count ? piece_path(sb_lowest_open) : -1));
      for (int c = 0; c < 32; c++)
        if (context_length[c] != 0) note($sformatf("context %0d holds %0d words of a piece", c, context_length[c]));
      sb_active = 0;
      return;
    end

    // Check that every path ended and nothing is half sent
    for (int p = 0; p < sb_path_end; p++) begin
      if (path_end_seq[p] < 0) fail($sformatf("%s: path %0d never ended", case_name, p));
    end
    for (int c = 0; c < 32; c++) begin
      if (context_length[c] != 0) fail($sformatf("%s: context %0d left %0d words without a piece end", case_name, c, context_length[c]));
    end
  endtask

  // A single piece runs one test every 28 cycles, so allow 30 cycles a test
  function automatic longint timeout_for(input longint tests);
    return 30 * tests + 20000;
  endfunction

  // Front end

  logic [159:0] intake_queue [$];
  int intake_gap_max = 0;
  int intake_gap = 0;
  longint intake_taken = 0;

  always @(posedge clk) begin
    if (seg_valid && seg_ready) begin
      intake_taken++;
      if (first_transfer_clk < 0) first_transfer_clk = clk_cycle;
      if (intake_queue.size() > 0) void'(intake_queue.pop_front());
      intake_gap = rand_below(intake_gap_max + 1);
    end
    if (intake_gap > 0) begin
      intake_gap--;
      seg_valid <= 1'b0;
      seg_data <= random_word();
    end else if (intake_queue.size() > 0) begin
      seg_valid <= 1'b1;
      seg_data <= intake_queue[0];
    end else begin
      seg_valid <= 1'b0;
      seg_data <= random_word();
    end
  end

  function automatic logic [159:0] noop_word();
    logic [159:0] word = random_word();
    word[159:157] = 3'd3 + 3'(rand_below(5));
    word[155:128] = '0;
    return word;
  endfunction

  // Queue the intake words of the first paths of the loaded case
  bit parameters_sent = 0;

  function automatic void queue_paths(input int paths, input int noop_percent);
    int ended = 0;

    // A case that starts with a segment relies on the zero half-width and tolerance after a core reset, so send
    // zero path parameters ahead of it once other parameters have been sent.
    for (int i = 0; i < case_in_count; i++) begin
      if (case_in[i][159:157] == 3'd2) break;
      if (case_in[i][159:157] <= 3'd1) begin
        if (parameters_sent) intake_queue.push_back({3'd2, 157'd0});
        break;
      end
    end

    for (int i = 0; i < case_in_count && ended < paths; i++) begin
      if (case_in[i][159:157] == 3'd2) parameters_sent = 1;
      if (noop_percent > 0 && chance(noop_percent)) intake_queue.push_back(noop_word());
      intake_queue.push_back(case_in[i]);
      if (case_in[i][159:157] <= 3'd1 && case_in[i][156]) ended++;
    end
  endfunction

  // Expect and send the first paths of the loaded case
  longint sent_tests = 0;

  function automatic void start_case(input int paths, input int noop_percent);
    if (paths < 0 || paths > case_path_count) paths = case_path_count;
    sb_expect(paths, paths_since_reset % 32);
    queue_paths(paths, noop_percent);
    paths_since_reset += paths;
    sent_tests = 0;
    for (int i = 0; i < path_first_piece[paths]; i++) sent_tests += piece_tests(i);
    tests_expected += sent_tests;
  endfunction

  // Rasterizer model

  int raster_depth = 32;
  int raster_count = 0;
  int raster_owed = 0;
  int raster_drain = DRAIN_STEADY;
  int raster_drain_percent = 100;
  int raster_budget = 0;
  int raster_credit_percent = 100;
  bit raster_hold = 0;
  bit raster_noise = 0;
  bit link_seen = 0;
  longint link_words = 0;
  longint link_credits = 0;
  longint link_rises = 0;
  longint raster_received = 0;
  longint raster_drained = 0;
  longint noise_credits = 0;
  int free_at_rise = 0;
  longint drained_at_rise = 0;
  bit raster_free = 0;

  always @(posedge clk) begin
    // See the link rise or fall
    if (out_link_up && !link_seen) begin
      link_rises++;
      link_words = 0;
      link_credits = 0;
      free_at_rise = raster_depth - raster_count;
      drained_at_rise = raster_drained;
      raster_owed = free_at_rise;
    end
    if (!out_link_up && link_seen) raster_owed = 0;
    link_seen = out_link_up;

    // Take a word
    if (judge && out_valid) begin
      if (!out_link_up) fail("out_valid is high while out_link_up is low");
      link_words++;
      if (link_words > link_credits)
        fail($sformatf("word %0d since the link rose was sent on %0d credits", link_words, link_credits));
      if (raster_count >= raster_depth)
        fail($sformatf("the rasterizer buffer of %0d words overflowed", raster_depth));
      else
        raster_count++;
      raster_received++;
      last_word_clk = clk_cycle;
      sb_word(out_data);
    end
    if (out_credit && out_link_up) link_credits++;

    // Free an entry
    if (raster_count > 0) begin
      case (raster_drain)
        DRAIN_STEADY: raster_free = 1;
        DRAIN_RANDOM: raster_free = chance(raster_drain_percent);
        DRAIN_BUDGET: raster_free = raster_budget > 0;
        default: raster_free = 0;
      endcase
      if (raster_free) begin
        raster_count--;
        raster_drained++;
        if (raster_budget > 0) raster_budget--;
        if (out_link_up) raster_owed++;
      end
    end

    // Return a credit, or drive one that the core must ignore while the link is down. Noise is random during the
    // reset and steady after it, up to the third edge after rst_n rises, because out_link_up rises at the fourth and
    // a credit in the cycle after that edge counts.
    if (out_link_up && raster_owed > 0 && !raster_hold && chance(raster_credit_percent)) begin
      out_credit <= 1'b1;
      raster_owed--;
    end else if (raster_noise && !out_link_up && (rst_n ? clk_cycle - core_release_edge <= 3 : chance(50))) begin
      out_credit <= 1'b1;
      noise_credits++;
    end else begin
      out_credit <= 1'b0;
    end
  end

  function automatic void raster_steady();
    raster_drain = DRAIN_STEADY;
    raster_credit_percent = 100;
    raster_hold = 0;
  endfunction

  // Ring master and forwarding monitor

  logic [1:0] ring_role = ROLE_OTHER;
  bit ring_idle_random = 1;
  bit ring_busy = 0;
  longint ring_release_edge = 0;

  // Bytes sampled at the last two edges, with what the node must do with each
  logic first_valid = 0;
  logic [7:0] first_data = '0;
  logic [7:0] first_expect = '0;
  logic [2:0] first_kind = RING_PASS;
  logic second_valid = 0;
  logic [7:0] second_data = '0;
  logic [7:0] second_expect = '0;
  logic [2:0] second_kind = RING_PASS;

  // Frame that the node is receiving
  logic previous_valid = 0;
  bit frame_taken = 0;
  int frame_position = 0;
  logic [7:0] frame_header = '0;
  logic [2:0] byte_kind = RING_PASS;
  logic [7:0] byte_expect = '0;

  logic [7:0] ring_captures [$];
  longint ring_header_samples = 0;
  longint ring_data_samples = 0;

  function automatic logic [7:0] hop_less_one(input logic [7:0] header);
    return {header[7], header[6:0] - 7'd1};
  endfunction

  // Check each output byte against the byte sampled two edges earlier
  always @(posedge ring_clk) begin
    if (judge) begin
      if (!second_valid) begin
        if (ring_out_valid) fail($sformatf("ring byte %h left with no byte arriving two cycles earlier", ring_out_data));
      end else begin
        case (second_kind)
          RING_DROP:
            if (ring_out_valid) fail($sformatf("ring byte %h arrived before the node reopened and was passed on", second_data));
          RING_PASS:
            if (!ring_out_valid || ring_out_data != second_expect)
              fail($sformatf("ring byte %h left as %h (valid %b), expected %h two cycles later", second_data, ring_out_data,
                             ring_out_valid, second_expect));
          RING_CAPTURE:
            if (!ring_out_valid) fail("the data byte of a read was not passed on");
            else ring_captures.push_back(ring_out_data);
          default: ;
        endcase
      end
    end

    // A reset that arrives while a byte travels may drop it
    if (!ring_rst_n) begin
      if (first_kind == RING_PASS || first_kind == RING_CAPTURE) first_kind = RING_EITHER;
      if (second_kind == RING_PASS || second_kind == RING_CAPTURE) second_kind = RING_EITHER;
    end
    second_valid = first_valid;
    second_data = first_data;
    second_expect = first_expect;
    second_kind = first_kind;

    // Work out what the node does with the byte arriving now. It takes bytes from the third edge after its
    // reset, and the rest of a frame whose start it did not take is left unchecked.
    byte_expect = ring_in_data;
    if (!ring_rst_n) begin
      byte_kind = RING_EITHER;
      frame_taken = 0;
    end else if (ring_cycle - ring_release_edge < 3) begin
      byte_kind = RING_DROP;
      frame_taken = 0;
    end else if (!previous_valid) begin
      frame_taken = 1;
      frame_position = 0;
      frame_header = ring_in_data;
      byte_kind = RING_PASS;
      byte_expect = hop_less_one(ring_in_data);
    end else if (!frame_taken) begin
      byte_kind = RING_FREE;
    end else begin
      frame_position++;
      byte_kind = frame_position == 2 && frame_header[6:0] == 7'd0 && !frame_header[7] ? RING_CAPTURE : RING_PASS;
    end
    if (!ring_in_valid) frame_taken = 0;
    previous_valid = ring_in_valid;
    first_valid = ring_in_valid;
    first_data = ring_in_data;
    first_expect = byte_expect;
    first_kind = byte_kind;
    if (ring_in_valid && ring_role == ROLE_HEADER) ring_header_samples++;
    if (ring_in_valid && ring_role == ROLE_DATA) ring_data_samples++;
  end

  // Drive one frame of length bytes, then one idle cycle. Bytes change 1 ns after the edge, so every simulator
  // samples them at the next edge.
  task automatic ring_send(input logic [47:0] frame, input int length);
    if (ring_busy) fail("two threads drove the ring at once");
    ring_busy = 1;
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      #(1.0);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*i +: 8];
      ring_role = (i == 0) ? ROLE_HEADER : (i == 2) ? ROLE_DATA : ROLE_OTHER;
    end
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = 1'b0;
    ring_in_data = ring_idle_random ? 8'(stim_random()) : 8'h00;
    ring_role = ROLE_OTHER;
    ring_busy = 0;
  endtask

  task automatic ring_collect(input int count, output bit ok);
    for (int i = 0; i < 6 && ring_captures.size() < count; i++) @(posedge ring_clk);
    ok = ring_captures.size() >= count;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value, output bit ok, input logic [6:0] hop = 7'd0);
    ring_captures.delete();
    ring_send({24'h0, 8'h00, address, 1'b0, hop}, 3);
    value = 8'h00;
    ok = 1;
    if (hop != 0) return;
    ring_collect(1, ok);
    if (ok) value = ring_captures.pop_front();
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] value, input logic [6:0] hop = 7'd0);
    ring_send({24'h0, value, address, 1'b1, hop}, 3);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    bit ok;
    ring_read(address, value, ok);
    if (!ok) fail($sformatf("ring read of register %h returned no data byte", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] expected, input string where);
    logic [7:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", where, address, value, expected));
  endtask

  task automatic read_word(input logic [7:0] address, output logic [31:0] value);
    for (int i = 0; i < 4; i++) begin
      logic [7:0] part;
      read_register(address + 8'(i), part);
      value[8*i +: 8] = part;
    end
  endtask

  logic [7:0] snap_status = '0;
  logic [31:0] snap_tests = '0;
  logic [31:0] snap_cycles = '0;
  logic [31:0] snap_empty = '0;

  task automatic read_snapshot_registers();
    read_register(REG_STATUS, snap_status);
    read_word(REG_TESTS, snap_tests);
    read_word(REG_CYCLES, snap_cycles);
    read_word(REG_EMPTY, snap_empty);
  endtask

  task automatic wait_snapshot(output bit arrived);
    logic [7:0] value = 8'h01;
    for (int poll = 0; poll < 40 && value[0]; poll++) read_register(REG_SNAPSHOT, value);
    arrived = !value[0];
  endtask

  task automatic take_snapshot();
    bit arrived;
    ring_write(REG_SNAPSHOT, 8'h01);
    wait_snapshot(arrived);
    if (!arrived) fail("SNAPSHOT still reads 1 after 40 polls");
    read_snapshot_registers();
    if (snap_status[0] && snap_status[3:2] != 2'b11)
      fail($sformatf("STATUS %h shows the design idle with a buffer holding words", snap_status));
  endtask

  // Check TESTS against the model. CYCLES runs from an issue after the first intake word to a decision before the
  // last output word, and EMPTY counts issue cycles up to that decision, which bounds both.
  task automatic check_tests(input string where);
    if (longint'(snap_tests) != tests_expected)
      fail($sformatf("%s: TESTS reads %0d, the model counts %0d", where, snap_tests, tests_expected));
    if (tests_expected > 0 && first_transfer_clk >= 0) begin
      if (snap_cycles == 0 || longint'(snap_cycles) > last_word_clk - first_transfer_clk)
        fail($sformatf("%s: CYCLES reads %0d, outside 1 to %0d", where, snap_cycles, last_word_clk - first_transfer_clk));
      if (longint'(snap_empty) > last_word_clk - counters_clk)
        fail($sformatf("%s: EMPTY reads %0d, over the %0d cycles since the counters started", where, snap_empty,
                       last_word_clk - counters_clk));
    end
  endtask

  task automatic check_drained_status(input string where);
    if (snap_status[3:1] != 3'b111 || snap_status[7] || !snap_status[0])
      fail($sformatf("%s: STATUS reads %h with the design drained and the link up", where, snap_status));
  endtask

  // Wait until a frame sent next arrives at the third edge after the ring reset or later
  task automatic wait_ring_ready();
    while (!ring_rst_n || ring_cycle < ring_release_edge + 1) @(posedge ring_clk);
  endtask

  // Resets

  bit core_in_reset = 0;
  bit ring_in_reset = 0;
  longint release_clk = 0;
  longint link_latency = 0;
  realtime reset_start = 0.0;
  longint reset_start_clk = 0;
  longint reset_start_ring = 0;

  // Move to a point inside the current cycle: random, just before or after a clk edge, or just before a ring_clk edge
  task automatic move_to(input int placement, input real window);
    real delay;
    case (placement)
      PLACE_BEFORE_CLK: begin
        delay = next_clk_rise - $realtime - 0.02;
        if (delay < 0.001) delay += clk_period;
        #(delay);
      end
      PLACE_AFTER_CLK: begin
        @(posedge clk);
        #(0.02);
      end
      PLACE_BEFORE_RING: begin
        delay = next_ring_rise - $realtime - 0.02;
        if (delay < 0.001) begin
          @(posedge ring_clk);
          delay = next_ring_rise - $realtime - 0.02;
        end
        #(delay);
      end
      default: #(0.001 * real'(rand_below(int'(window * 1000.0)) + 1));
    endcase
  endtask

  task automatic assert_resets(input bit core, input bit ring, input int placement, input real window);
    move_to(placement, window);
    reset_start = $realtime;
    reset_start_clk = clk_cycle;
    reset_start_ring = ring_cycle;
    if (core) begin
      rst_n = 1'b0;
      core_in_reset = 1;
      intake_queue.delete();
      intake_gap = 0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_in_reset = 1;
    end
  endtask

  // Hold the resets for the minimum length, or longer, then release them at a random point
  task automatic release_resets(input bit minimum);
    wait (clk_cycle >= reset_start_clk + RESET_CLK_CYCLES && ring_cycle >= reset_start_ring + RESET_RING_CYCLES);
    if ($realtime < reset_start + RESET_RING_CYCLES * ring_period) #(reset_start + RESET_RING_CYCLES * ring_period - $realtime);
    if ($realtime < reset_start + RESET_CLK_CYCLES * clk_period) #(reset_start + RESET_CLK_CYCLES * clk_period - $realtime);
    if (!minimum) #(0.001 * real'(rand_below(int'(20.0 * clk_period * 1000.0))));
    #(0.011 + 0.001 * real'(rand_below(400)));
    if (core_in_reset) begin
      sb_abandon();
      intake_queue.delete();
      paths_since_reset = 0;
      tests_expected = 0;
      parameters_sent = 0;
      rst_n = 1'b1;
      core_release_edge = clk_cycle;
      release_clk = clk_cycle;
      counters_clk = clk_cycle;
      first_transfer_clk = -1;
      core_in_reset = 0;
    end
    if (ring_in_reset) begin
      ring_rst_n = 1'b1;
      ring_release_edge = ring_cycle;
      ring_in_reset = 0;
    end
  endtask

  task automatic reset_pulse(input bit core, input bit ring, input int placement, input bit minimum);
    assert_resets(core, ring, placement, clk_period);
    release_resets(minimum);
  endtask

  task automatic wait_link_up();
    longint start = clk_cycle;
    while (!out_link_up && clk_cycle < start + 64) @(posedge clk);
    if (!out_link_up) fail("out_link_up did not rise within 64 cycles of the core reset ending");
    link_latency = clk_cycle - release_clk;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_clk(20);
    wait_ring(RESET_RING_CYCLES + 1);
    move_to(PLACE_RANDOM, ring_period);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_cycle;
    move_to(PLACE_RANDOM, clk_period);
    rst_n = 1'b1;
    core_release_edge = clk_cycle;
    wait_link_up();
    wait_ring_ready();
    wait_ring(2);
    judge = 1;
    note($sformatf("out of reset, the rasterizer returned %0d credits at the link rise", free_at_rise));
  endtask

  // Common sequences

  logic [7:0] contexts = '0;

  // Send the first paths of the loaded case, wait for every piece and check TESTS
  task automatic run_paths(input int paths, input int noop_percent, input bit snapshot);
    longint start = clk_cycle;
    start_case(paths, noop_percent);
    sb_wait_done(timeout_for(sent_tests));
    wait_clk(50);
    if (snapshot) begin
      take_snapshot();
      check_tests(case_name);
      check_drained_status(case_name);
    end
    note($sformatf("%s: %0d pieces in %0d cycles", case_name, sb_matched, clk_cycle - start));
  endtask

  task automatic print_throughput(input string figure);
    real rate = snap_cycles == 0 ? 0.0 : real'(snap_tests) / real'(snap_cycles);
    int slots = contexts < 28 ? int'(contexts) : 28;
    $display("FIGURE %s %0.4f", figure, rate);
    note($sformatf("TESTS %0d, CYCLES %0d, EMPTY %0d, %0.4f tests a cycle, %0.3f of %0d slots", snap_tests,
                   snap_cycles, snap_empty, rate, slots == 0 ? 0.0 : rate * 28.0 / real'(slots), slots));
  endtask

  // Runs

  task automatic test_workload();
    realtime start;
    note("gauge workload with a rasterizer that drains a word every cycle");
    read_register(REG_CONTEXTS, contexts);
    $display("FIGURE contexts %0d", contexts);
    raster_steady();
    load_case("workload");
    if (case_tests < 20000) fail($sformatf("the workload holds %0d tests, fewer than 20,000", case_tests));
    start = $realtime;
    $display("FIGURE traffic_start_ns %0.1f", start);
    start_case(-1, 0);
    sb_wait_done(timeout_for(sent_tests));
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    wait_clk(50);
    take_snapshot();
    check_tests("workload");
    check_drained_status("workload");
    print_throughput("tests_per_cycle");
    $display("FIGURE empty_issue_cycles %0d", snap_empty);
  endtask

  task automatic test_arcs();
    note("all-cubic arc stream");
    read_register(REG_CONTEXTS, contexts);
    raster_steady();
    load_case("arcs");
    run_paths(-1, 0, 1);
    print_throughput("arcs_tests_per_cycle");
  endtask

  task automatic test_shapes();
    string names [8] = '{"precision", "ticks", "cusp", "nearpar", "nearstraight", "saturate", "depth", "corners"};
    raster_steady();
    foreach (names[i]) begin
      note($sformatf("core reset, then case %s", names[i]));
      reset_pulse(1, 0, PLACE_RANDOM, i % 2 == 0);
      load_case(names[i]);
      wait_link_up();
      if (names[i] == "depth") begin
        start_case(-1, 0);

        // Check that the design is not idle while pieces run to the depth limit after analysis has finished
        wait_clk(6000);
        if (!sb_done()) begin
          take_snapshot();
          if (!sb_done() && snap_status[0])
            fail($sformatf("STATUS %h shows the design idle while pieces are still running", snap_status));
        end
        sb_wait_done(timeout_for(sent_tests));
        wait_clk(50);
        take_snapshot();
        check_tests(names[i]);
        check_drained_status(names[i]);
      end else begin
        run_paths(-1, 0, 1);
      end
      note($sformatf("%s: TESTS %0d, CYCLES %0d", names[i], snap_tests, snap_cycles));
    end
  endtask

  // Build a case of one-test pieces from the corners case: its one-piece segments that pass at once, repeated,
  // then its first cubic that splits at a single root into two such pieces. Each is a path of its own, led by
  // the path parameters word in force for it.
  task automatic build_stall_case(input int fillers);
    logic [159:0] filler_in [$];
    logic [207:0] filler_exp [$];
    logic [159:0] cubic_in [$];
    logic [207:0] cubic_exp [$];
    int parameters = -1;
    int path = 0;
    bit starts = 1;

    // Find the paths of a single segment whose pieces all take one test
    load_case("corners");
    for (int i = 0; i < case_in_count; i++) begin
      int first;
      int pieces;
      if (case_in[i][159:157] == 3'd2) parameters = i;
      if (case_in[i][159:157] > 3'd1) continue;
      first = path_first_piece[path];
      pieces = path_first_piece[path + 1] - first;
      if (starts && case_in[i][156] && parameters >= 0) begin
        if (pieces == 1 && piece_tests(first) == 1) begin
          filler_in.push_back(case_in[parameters]);
          filler_in.push_back(case_in[i]);
          filler_exp.push_back(case_exp[piece_first[first]]);
        end else if (pieces == 2 && case_in[i][159:157] == 3'd1 && piece_tests(first) == 1 &&
                     piece_tests(first + 1) == 1 && cubic_in.size() == 0) begin
          cubic_in.push_back(case_in[parameters]);
          cubic_in.push_back(case_in[i]);
          cubic_exp.push_back(case_exp[piece_first[first]]);
          cubic_exp.push_back(case_exp[piece_first[first + 1]]);
        end
      end
      starts = case_in[i][156];
      if (case_in[i][156]) path++;
    end
    if (filler_exp.size() == 0 || cubic_exp.size() == 0) begin
      fail("the corners case holds no one-test segment or no one-root cubic with two one-test pieces");
      return;
    end
    note($sformatf("%0d one-test segments and a one-root cubic taken from the corners case", filler_exp.size()));

    // Join them, with tags that follow the path index
    case_name = "stall";
    case_in_count = 0;
    case_exp_count = 0;
    case_piece_count = 0;
    for (int t = 0; t <= fillers; t++) begin
      int k = t % filler_exp.size();
      int count = t < fillers ? 1 : 2;
      for (int j = 0; j < count; j++) begin
        logic [207:0] word = t < fillers ? filler_exp[k] : cubic_exp[j];
        word[201:197] = 5'(t % 32);
        case_exp[case_exp_count] = word;
        case_piece[case_piece_count] = {32'd1, 16'(t), 16'd1};
        case_exp_count++;
        case_piece_count++;
      end
      case_in[case_in_count] = t < fillers ? filler_in[2 * k] : cubic_in[0];
      case_in[case_in_count + 1] = t < fillers ? filler_in[2 * k + 1] : cubic_in[1];
      case_in_count += 2;
    end
    case_path_count = fillers + 1;
    case_tests = case_piece_count;
    index_case();
  endtask

  // Check that the pieces waiting in the queue went to contexts in the order in which the contexts became free.
  // The contexts in question hold the pieces just ahead of the queue, and each becomes free with its word.
  task automatic check_queue_handover(input int queued, input int holders);
    int order [$];
    bit distinct [0:31] = '{default: 0};
    for (int i = queued - holders; i < queued; i++) begin
      int place = 0;
      while (place < order.size() && piece_end_seq[order[place]] < piece_end_seq[i]) place++;
      order.insert(place, i);
      if (distinct[piece_context[i]]) fail($sformatf("context %0d held two of the pieces ahead of the queue", piece_context[i]));
      distinct[piece_context[i]] = 1;
    end
    for (int k = 0; k < QUEUE_PIECES && queued + k < case_piece_count; k++) begin
      if (piece_context[queued + k] != piece_context[order[k]])
        fail($sformatf("queued piece %0d went to context %0d, expected context %0d, which became free in place %0d",
                       queued + k, piece_context[queued + k], piece_context[order[k]], k + 1));
    end
  endtask

  task automatic test_credit();
    int paths;
    int words;
    int held;
    longint received_start;
    note("credits withheld for 2,000 cycles in mid-workload");
    raster_steady();
    load_case("workload");
    paths = paths_for_words(case_exp_count / 2);
    words = words_of_paths(paths);
    start_case(paths, 0);
    wait (raster_received >= words / 3);
    note($sformatf("holding credits after %0d of %0d words", raster_received, words));
    raster_hold = 1;
    wait_clk(2000);
    note($sformatf("returning %0d held credits", raster_owed));
    raster_hold = 0;
    sb_wait_done(timeout_for(sent_tests));
    wait_clk(50);
    take_snapshot();
    check_tests("credit");
    check_drained_status("credit");

    // Withhold credits while one-test pieces fill the output buffer, then every context with replays, then the
    // piece queue, whose last two entries are the pieces of a one-root cubic. The stroker first uses up the
    // credits it holds, and each piece leaves as one word.
    note("credits withheld while one-test pieces fill the output buffer, the loop and the piece queue");
    read_register(REG_CONTEXTS, contexts);
    raster_hold = 1;
    wait_clk(20);
    held = int'(link_credits - link_words);
    build_stall_case(held + OUT_BUFFER_WORDS + int'(contexts) + QUEUE_PIECES - 2);
    received_start = raster_received;
    start_case(-1, 0);

    // Wait until curve analysis has taken the last intake word and cut the last segments
    wait (intake_queue.size() == 0);
    do take_snapshot(); while (!snap_status[2]);
    wait_clk(500);
    if (raster_received - received_start != held)
      fail($sformatf("%0d words left on %0d held credits", raster_received - received_start, held));
    note($sformatf("%0d words sent on held credits, returning credits", held));
    raster_hold = 0;
    sb_wait_done(timeout_for(sent_tests));
    check_queue_handover(case_piece_count - QUEUE_PIECES, int'(contexts));
    wait_clk(50);
    take_snapshot();
    check_tests("one-test pieces behind withheld credits");
    check_drained_status("one-test pieces behind withheld credits");
  endtask

  task automatic test_core_reset();
    int paths;
    int snapshots;
    int freed_early;
    longint timeout;
    longint drained_at_release;
    longint noise_at_release;
    longint first_word_edge;
    longint received_before;
    longint taken_before;
    note("core reset alone while the rasterizer holds 10 unread words");
    raster_steady();
    load_case("workload");
    paths = paths_for_words(400);
    start_case(paths, 0);
    wait (raster_received >= 40);

    // Fill the buffer, then free 6 entries and keep their credits
    raster_drain = DRAIN_STOPPED;
    timeout = clk_cycle + 2000;
    wait (raster_count == raster_depth || clk_cycle > timeout);
    wait_clk(100);
    if (raster_count != raster_depth) fail($sformatf("the rasterizer buffer holds %0d words, not %0d", raster_count, raster_depth));
    raster_hold = 1;
    raster_budget = 6;
    raster_drain = DRAIN_BUDGET;
    wait (raster_budget == 0);
    note($sformatf("%0d unread words, %0d credits held", raster_count, raster_owed));

    // Free 4 more entries during the reset and drive credits that must be ignored until the link is up
    raster_noise = 1;
    assert_resets(1, 0, PLACE_RANDOM, clk_period);
    wait_clk(2);
    raster_budget = 4;
    release_resets(1);
    raster_hold = 0;
    drained_at_release = raster_drained;
    noise_at_release = noise_credits;
    if (raster_budget != 0) fail($sformatf("%0d of 4 entries still to free when rst_n rose", raster_budget));

    // Send a new case from the first cycle and drain the old words slowly
    load_case("arcs");
    start_case(-1, 0);
    raster_drain = DRAIN_RANDOM;
    raster_drain_percent = 4;
    wait_link_up();
    raster_noise = 0;
    wait_clk(1);
    note($sformatf("%0d noise credits driven while the link was down, %0d of them after rst_n rose", noise_credits,
                   noise_credits - noise_at_release));

    // Check the free entries at the link rise. The slow drain starts at the release, so an entry freed before
    // the rasterizer sees the link rise is free at the rise and counts among them.
    freed_early = int'(drained_at_rise - drained_at_release);
    note($sformatf("link up %0d clk edges after rst_n rose, %0d unread words, %0d freed since the release, %0d credits returned",
                   link_latency, raster_count, freed_early, free_at_rise));
    if (free_at_rise != 10 + freed_early)
      fail($sformatf("the rasterizer held %0d free entries at the link rise, not %0d", free_at_rise, 10 + freed_early));
    wait_clk(600);
    raster_drain = DRAIN_STEADY;
    sb_wait_done(timeout_for(sent_tests));
    wait_clk(50);
    take_snapshot();
    check_tests("core reset");
    check_drained_status("core reset");

    // Clear RUN, then reset the core and send a case at once
    note("core reset with RUN at 0, then a case from the first cycle");
    ring_write(REG_CONTROL, 8'h00);
    wait_ring(10);
    load_case("ticks");
    received_before = raster_received;
    taken_before = intake_taken;
    assert_resets(1, 0, PLACE_RANDOM, clk_period);
    release_resets(1);
    start_case(-1, 0);

    // Check that the case enters the intake before the control word can arrive, since the hold is untested otherwise
    timeout = clk_cycle + 40;
    wait (intake_taken != taken_before || clk_cycle > timeout);
    first_word_edge = clk_cycle - release_clk;
    if (intake_taken == taken_before || first_word_edge >= 31)
      fail($sformatf("the intake took its first word %0d clk edges after rst_n rose", first_word_edge));

    // Check the hold with snapshots for 2,000 cycles
    timeout = clk_cycle + 2000;
    snapshots = 0;
    do begin
      take_snapshot();
      snapshots++;
      if (snap_status[2] || snap_status[0])
        fail($sformatf("STATUS %h after a core reset with RUN at 0, expected the intake holding words and not idle",
                       snap_status));
      if (snap_tests != 0) fail($sformatf("TESTS reads %0d after a core reset with RUN at 0", snap_tests));
    end while (clk_cycle < timeout);
    note($sformatf("the intake took %0d words from clk edge %0d after rst_n rose, %0d snapshots in %0d cycles",
                   intake_taken - taken_before, first_word_edge, snapshots, clk_cycle - release_clk));
    if (raster_received != received_before)
      fail($sformatf("%0d output words arrived after a core reset with RUN at 0", raster_received - received_before));

    // Set RUN and expect the whole case
    ring_write(REG_CONTROL, 8'h01);
    sb_wait_done(timeout_for(sent_tests));
    wait_clk(50);
    take_snapshot();
    check_tests("RUN set after a core reset");
    check_drained_status("RUN set after a core reset");

    // Reset the core with RUN at 1 and send a case at once
    note("core reset with RUN at 1, then a case from the first cycle");
    assert_resets(1, 0, PLACE_RANDOM, clk_period);
    release_resets(1);
    start_case(-1, 0);
    sb_wait_done(timeout_for(sent_tests));
    note($sformatf("%s: last word %0d clk edges after rst_n rose", case_name, last_word_clk - release_clk));
    wait_clk(50);
    take_snapshot();
    check_tests("core reset with RUN at 1");
    check_drained_status("core reset with RUN at 1");
  endtask

  // Sweep a reset across the cycles that follow a sampled ring byte
  task automatic reset_after_ring_byte(input bit core, input bit ring, input bit count_clk, input int cycles,
                                       input bit after_data, input int placement);
    longint mark_header = ring_header_samples;
    longint mark_data = ring_data_samples;
    if (after_data) wait (ring_data_samples != mark_data);
    else wait (ring_header_samples != mark_header);
    if (count_clk) wait_clk(cycles);
    else wait_ring(cycles);
    assert_resets(core, ring, placement, count_clk ? clk_period : ring_period);
    release_resets(1);
  endtask

  // Read a register in the first ring cycle in which the node takes bytes again
  task automatic early_ring_read();
    wait_ring_ready();
    expect_register(REG_CONTEXTS, contexts, "first frame after the ring reset");
  endtask

  // Send a short case and check that it comes out, from the first cycle after a reset
  task automatic check_traffic(input int paths);
    start_case(paths, 0);
    sb_wait_done(timeout_for(sent_tests));
  endtask

  task automatic test_resets();
    logic [7:0] value;
    logic [7:0] status_before;
    logic [31:0] tests_before;
    logic [31:0] cycles_before;
    logic [31:0] word;
    bit arrived;
    string names [3] = '{"core", "ring", "both"};
    raster_steady();
    read_register(REG_CONTEXTS, contexts);

    // Each reset alone and both together, in mid-traffic
    load_case("mixed");
    for (int kind = 0; kind < 3; kind++) begin
      for (int minimum = 1; minimum >= 0; minimum--) begin
        bit core = kind != 1;
        bit ring = kind != 0;
        int paths = paths_for_words(600);
        note($sformatf("%s reset in mid-traffic, %s length", names[kind], minimum ? "minimum" : "random"));
        start_case(paths, 0);
        wait (sb_matched >= 4);
        wait_clk(rand_below(20));
        assert_resets(core, ring, PLACE_RANDOM, clk_period);
        release_resets(minimum);
        if (core) start_case(3, 0);
        if (ring) early_ring_read();
        else expect_register(REG_CONTROL, 8'h01, "first ring frame after the core reset");
        sb_wait_done(timeout_for(sent_tests));
        wait_ring_ready();
        if (ring) begin
          expect_register(REG_STATUS, 8'h00, "STATUS after the ring reset");
          expect_register(REG_TESTS, 8'h00, "TESTS0 after the ring reset");
        end
        expect_register(REG_CONTROL, 8'h01, "CONTROL after the reset");
        wait_clk(50);
        take_snapshot();
        check_tests($sformatf("%s reset in mid-traffic", names[kind]));
        check_drained_status($sformatf("%s reset in mid-traffic", names[kind]));
      end
    end

    // Ring reset in each cycle of a ring frame, core reset in each cycle too
    load_case("ticks");
    for (int kind = 0; kind < 3; kind++) begin
      bit core = kind != 1;
      bit ring = kind != 0;
      note($sformatf("%s reset in each cycle of a CONTROL write frame", names[kind]));
      for (int cycle = 0; cycle < 6; cycle++) begin
        fork
          ring_write(REG_CONTROL, 8'h00);
          reset_after_ring_byte(core, ring, 0, cycle, 0, cycle % 2 == 0 ? PLACE_RANDOM : PLACE_BEFORE_RING);
        join
        if (ring) early_ring_read();
        wait_ring_ready();
        read_register(REG_CONTROL, value);
        if (ring && value != 8'h01) fail($sformatf("CONTROL reads %h after a ring reset in frame cycle %0d", value, cycle));
        if (!ring && value != 8'h00) fail($sformatf("CONTROL reads %h after a core reset in frame cycle %0d", value, cycle));
        ring_write(REG_CONTROL, 8'h01);
        wait_ring(8);
        if (core) wait_link_up();
        check_traffic(2);
      end
    end

    // A frame sent while the ring is in reset is ignored
    note("CONTROL write while the ring is in reset");
    assert_resets(0, 1, PLACE_RANDOM, ring_period);
    wait_ring(2);
    ring_write(REG_CONTROL, 8'h00);
    release_resets(0);

    // Send a lone byte that arrives at the second edge after the reset, which the node must drop
    ring_send({40'h0, 8'h81}, 1);
    expect_register(REG_CONTROL, 8'h01, "CONTROL after a write during the ring reset");

    // Core reset in each clk cycle of the CONTROL exchange; the core must ask for the word again
    note("core reset in each clk cycle of a CONTROL exchange");
    for (int cycle = 0; cycle < 48; cycle++) begin
      logic [7:0] written = cycle % 2 == 0 ? 8'h00 : 8'h01;
      ring_write(REG_CONTROL, written ^ 8'h01);
      wait_ring(8);
      fork
        ring_write(REG_CONTROL, written);
        reset_after_ring_byte(1, 0, 1, cycle, 1, cycle % 3 == 0 ? PLACE_RANDOM : cycle % 3 == 1 ? PLACE_BEFORE_CLK : PLACE_AFTER_CLK);
      join
      if (written[0]) start_case(2, 0);
      expect_register(REG_CONTROL, written, $sformatf("CONTROL after a core reset %0d cycles into the exchange", cycle));
      wait_link_up();
      if (!written[0]) begin
        longint received_before = raster_received;
        wait_ring(20);
        start_case(2, 0);
        wait_clk(400);
        if (raster_received != received_before)
          fail($sformatf("words came out with RUN at 0 after a core reset %0d cycles into the exchange", cycle));
        ring_write(REG_CONTROL, 8'h01);
      end
      sb_wait_done(timeout_for(sent_tests));
    end

    // Ring reset and both resets in each ring cycle of the CONTROL exchange
    for (int kind = 1; kind < 3; kind++) begin
      note($sformatf("%s reset in each ring cycle of a CONTROL exchange", names[kind]));
      for (int cycle = 0; cycle < 8; cycle++) begin
        ring_write(REG_CONTROL, 8'h01);
        wait_ring(8);
        fork
          ring_write(REG_CONTROL, 8'h00);
          reset_after_ring_byte(kind == 2, 1, 0, cycle, 1, cycle % 2 == 0 ? PLACE_RANDOM : PLACE_BEFORE_CLK);
        join
        early_ring_read();
        wait_ring_ready();
        expect_register(REG_CONTROL, 8'h01, $sformatf("CONTROL after a %s reset in exchange cycle %0d", names[kind], cycle));
        if (kind == 2) wait_link_up();
        check_traffic(2);
      end
    end

    // Core reset in each clk cycle of a snapshot exchange. The design is idle, so a snapshot that arrives before the
    // reset holds the same values as the one before it. Only the low bytes are read, since the short case keeps
    // the counters below 256.
    note("core reset in each clk cycle of a snapshot exchange");
    for (int cycle = 0; cycle < 96; cycle++) begin
      check_traffic(2);
      wait_clk(50);
      ring_write(REG_SNAPSHOT, 8'h01);
      wait_snapshot(arrived);
      read_register(REG_STATUS, status_before);
      read_register(REG_TESTS, tests_before[7:0]);
      read_register(REG_CYCLES, cycles_before[7:0]);
      if (!arrived || tests_before[7:0] != 8'(tests_expected) || tests_expected > 255)
        fail($sformatf("snapshot before the sweep: TESTS0 %0d, the model counts %0d", tests_before[7:0], tests_expected));
      fork
        ring_write(REG_SNAPSHOT, 8'h01);
        reset_after_ring_byte(1, 0, 1, cycle, 1, cycle % 3 == 0 ? PLACE_RANDOM : cycle % 3 == 1 ? PLACE_BEFORE_CLK : PLACE_AFTER_CLK);
      join
      wait_snapshot(arrived);
      if (!arrived) fail($sformatf("SNAPSHOT stuck at 1 after a core reset %0d cycles into the exchange", cycle));
      read_register(REG_STATUS, value);
      read_register(REG_TESTS, word[7:0]);
      read_register(REG_CYCLES, word[15:8]);
      if (value != status_before || word[7:0] != tests_before[7:0] || word[15:8] != cycles_before[7:0])
        fail($sformatf("core reset %0d cycles into a snapshot: STATUS %h TESTS0 %0d CYCLES0 %0d, before %h %0d %0d", cycle,
                       value, word[7:0], word[15:8], status_before, tests_before[7:0], cycles_before[7:0]));
      wait_link_up();
      ring_write(REG_SNAPSHOT, 8'h01);
      wait_snapshot(arrived);
      read_register(REG_TESTS, word[7:0]);
      read_register(REG_CYCLES, word[15:8]);
      if (!arrived || word[15:0] != 0)
        fail($sformatf("snapshot after a core reset %0d cycles into the exchange: TESTS0 %0d CYCLES0 %0d", cycle,
                       word[7:0], word[15:8]));
    end

    // Ring reset and both resets in each ring cycle of a snapshot exchange
    for (int kind = 1; kind < 3; kind++) begin
      note($sformatf("%s reset in each ring cycle of a snapshot exchange", names[kind]));
      for (int cycle = 0; cycle < 12; cycle++) begin
        check_traffic(2);
        wait_clk(50);
        take_snapshot();
        status_before = snap_status;
        tests_before = snap_tests;
        fork
          ring_write(REG_SNAPSHOT, 8'h01);
          reset_after_ring_byte(kind == 2, 1, 0, cycle, 1, cycle % 2 == 0 ? PLACE_RANDOM : PLACE_BEFORE_CLK);
        join
        early_ring_read();
        wait_ring_ready();
        expect_register(REG_SNAPSHOT, 8'h00, $sformatf("SNAPSHOT after a %s reset in exchange cycle %0d", names[kind], cycle));
        read_register(REG_STATUS, value);
        read_word(REG_TESTS, word);
        if (!((value == 8'h00 && word == 0) || (value == status_before && word == tests_before)))
          fail($sformatf("%s reset in snapshot cycle %0d: STATUS %h TESTS %0d, neither reset values nor the snapshot",
                         names[kind], cycle, value, word));
        if (kind == 2) wait_link_up();
        take_snapshot();
        check_tests($sformatf("snapshot after a %s reset in exchange cycle %0d", names[kind], cycle));
      end
    end
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [7:0] values [3];
    bit ok;
    logic [31:0] tests_held;
    int paths;
    longint limit;
    int hops [6] = '{1, 2, 3, 64, 126, 127};
    note("registers after reset");
    read_register(REG_CONTEXTS, contexts);
    note($sformatf("CONTEXTS reads %0d", contexts));
    expect_register(REG_CONTROL, 8'h01, "reset value");
    expect_register(REG_STATUS, 8'h00, "reset value");
    expect_register(REG_SNAPSHOT, 8'h00, "reset value");
    for (int address = 4; address < 16; address++) expect_register(8'(address), 8'h00, "reset value");
    for (int address = 16; address < 256; address++) expect_register(8'(address), 8'h00, "unused address");

    note("writes to every register");
    ring_write(REG_CONTROL, 8'hff);
    expect_register(REG_CONTROL, 8'h01, "CONTROL after writing ff");
    ring_write(REG_CONTROL, 8'h00);
    expect_register(REG_CONTROL, 8'h00, "CONTROL after writing 00");
    ring_write(REG_CONTROL, 8'h7d);
    expect_register(REG_CONTROL, 8'h01, "CONTROL after writing 7d");
    ring_write(REG_CONTEXTS, ~contexts);
    expect_register(REG_CONTEXTS, contexts, "CONTEXTS after a write");
    ring_write(REG_STATUS, 8'hff);
    expect_register(REG_STATUS, 8'h00, "STATUS after a write");
    for (int address = 4; address < 16; address++) begin
      ring_write(8'(address), 8'ha5);
      expect_register(8'(address), 8'h00, "counter after a write");
    end
    for (int address = 16; address < 256; address += 17) begin
      ring_write(8'(address), 8'h5a);
      expect_register(8'(address), 8'h00, "unused address after a write");
    end

    note("frames for other nodes");
    foreach (hops[i]) begin
      ring_write(REG_CONTROL, 8'h00, 7'(hops[i]));
      ring_read(REG_CONTROL, value, ok, 7'(hops[i]));
      ring_read(REG_CONTEXTS, value, ok, 7'(hops[i]));
      expect_register(REG_CONTROL, 8'h01, $sformatf("CONTROL after a write with hop count %0d", hops[i]));
    end

    note("short and long frames");
    ring_idle_random = 0;
    ring_send({40'h0, 8'h81}, 1);
    ring_send({32'h0, REG_CONTROL, 8'h80}, 2);
    ring_send({32'h0, REG_CONTROL, 8'h00}, 2);
    ring_send({40'h0, 8'h00}, 1);
    wait_ring(4);
    expect_register(REG_CONTROL, 8'h01, "CONTROL after short write frames");
    ring_idle_random = 1;
    ring_send({8'h0, 8'h3c, 8'hc3, 8'h00, REG_CONTROL, 8'h80}, 5);
    wait_ring(4);
    expect_register(REG_CONTROL, 8'h00, "CONTROL after a five-byte write frame");
    ring_send({16'h0, 8'h99, 8'h01, REG_CONTROL, 8'h80}, 4);
    wait_ring(4);
    expect_register(REG_CONTROL, 8'h01, "CONTROL after a four-byte write frame");
    ring_captures.delete();
    ring_send({16'h0, 8'h77, 8'h55, REG_CONTEXTS, 8'h00}, 4);
    ring_collect(1, ok);
    value = ok ? ring_captures.pop_front() : 8'h00;
    if (!ok || value != contexts) fail($sformatf("a four-byte read of CONTEXTS returned %h", value));

    note("reads separated by one idle cycle");
    ring_captures.delete();
    ring_send({24'h0, 8'h00, REG_CONTEXTS, 8'h00}, 3);
    ring_send({24'h0, 8'h00, REG_CONTROL, 8'h00}, 3);
    ring_send({24'h0, 8'h00, REG_SNAPSHOT, 8'h00}, 3);
    ring_collect(3, ok);
    if (!ok) fail("three close reads did not all return");
    for (int i = 0; i < 3 && ok; i++) values[i] = ring_captures.pop_front();
    if (ok && (values[0] != contexts || values[1] != 8'h01 || values[2] != 8'h00))
      fail($sformatf("three close reads returned %h %h %h", values[0], values[1], values[2]));

    note("RUN cleared holds the intake");
    raster_steady();
    load_case("ticks");
    ring_write(REG_CONTROL, 8'h00);
    wait_ring(10);
    start_case(4, 0);
    wait_clk(500);
    if (raster_received != 0) fail("output words arrived while RUN was 0");
    take_snapshot();
    if (snap_status[2]) fail($sformatf("STATUS %h shows the intake empty while RUN holds words in it", snap_status));
    ring_write(REG_CONTROL, 8'h01);
    sb_wait_done(timeout_for(sent_tests));
    wait_clk(50);
    take_snapshot();
    check_tests("after RUN returned");
    check_drained_status("after RUN returned");

    note("counter registers change only when a snapshot arrives");
    load_case("mixed");
    paths = paths_for_words(500);
    tests_held = snap_tests;
    start_case(paths, 0);
    limit = clk_cycle + timeout_for(sent_tests);
    while (!sb_done() && clk_cycle < limit) begin
      logic [31:0] now;
      read_word(REG_TESTS, now);
      if (now != tests_held) fail($sformatf("TESTS changed from %0d to %0d without a snapshot", tests_held, now));
      wait_ring(5);
    end
    sb_wait_done(timeout_for(sent_tests));
    wait_clk(50);
    take_snapshot();
    check_tests("mixed prefix");

    note("SNAPSHOT reads 1 until the snapshot arrives");
    begin
      longint first_ring = ring_cycle;
      int ones = 0;
      ring_write(REG_SNAPSHOT, 8'h01);
      value = 8'h01;
      while (value[0] && ring_cycle < first_ring + 400) begin
        read_register(REG_SNAPSHOT, value);
        if (value[0]) ones++;
      end
      if (value[0]) fail("SNAPSHOT did not return to 0");
      note($sformatf("SNAPSHOT read 1 %0d times and 0 within %0d ring cycles of the request", ones, ring_cycle - first_ring));
    end

    // Start traffic after the core has taken the snapshot but well before the snapshot reaches the ring registers.
    // The node raises the request two ring cycles after the data byte, and the core takes the snapshot at the
    // fourth clk edge after that at the latest.
    note("a snapshot keeps the state of the moment the core took it");
    load_case("ticks");
    for (int delay = 6; delay < 10; delay++) begin
      bit arrived;
      logic [31:0] tests_before;
      logic [31:0] tests_now;
      wait_clk(50);
      tests_before = 32'(tests_expected);
      fork
        ring_write(REG_SNAPSHOT, 8'h01);
        begin
          longint mark = ring_data_samples;
          wait (ring_data_samples != mark);
          wait_ring(2);
          wait_clk(delay);
          start_case(2, 0);
        end
      join
      wait_snapshot(arrived);
      read_register(REG_STATUS, value);
      read_word(REG_TESTS, tests_now);
      if (!arrived || value != 8'h0f || tests_now != tests_before)
        fail($sformatf("traffic from clk edge %0d after the request shows in the snapshot: STATUS %h TESTS %0d, expected 0f %0d",
                       delay, value, tests_now, tests_before));
      sb_wait_done(timeout_for(sent_tests));
    end

    note("CLEAR");
    ring_write(REG_CONTROL, 8'h03);
    expect_register(REG_CONTROL, 8'h01, "CONTROL after CLEAR");
    wait_ring(10);
    tests_expected = 0;
    counters_clk = clk_cycle;
    first_transfer_clk = -1;
    take_snapshot();
    if (snap_tests != 0 || snap_cycles != 0)
      fail($sformatf("after CLEAR TESTS reads %0d and CYCLES %0d", snap_tests, snap_cycles));
    load_case("ticks");
    run_paths(6, 0, 1);

    // Check that CLEAR acts once, and a later CONTROL write keeps the counters
    ring_write(REG_CONTROL, 8'h01);
    wait_ring(10);
    take_snapshot();
    check_tests("CONTROL written after CLEAR");

    // Send CONTROL writes one idle cycle apart, so that they may be merged. The core must end with the latest word
    // and the counters must be cleared.
    note("CONTROL writes close together");
    ring_write(REG_CONTROL, 8'h02);
    ring_write(REG_CONTROL, 8'h01);
    wait_ring(10);
    tests_expected = 0;
    counters_clk = clk_cycle;
    first_transfer_clk = -1;
    take_snapshot();
    check_tests("CLEAR among close CONTROL writes");
    run_paths(4, 0, 1);
    ring_write(REG_CONTROL, 8'h01);
    ring_write(REG_CONTROL, 8'h00);
    wait_ring(10);
    expect_register(REG_CONTROL, 8'h00, "CONTROL after close writes");
    begin
      longint received_before = raster_received;
      start_case(2, 0);
      wait_clk(400);
      if (raster_received != received_before) fail("words came out after close CONTROL writes ending with RUN at 0");
      ring_write(REG_CONTROL, 8'h01);
      sb_wait_done(timeout_for(sent_tests));
    end

    note("SNAPSHOT written twice");
    ring_write(REG_SNAPSHOT, 8'h01);
    take_snapshot();
    check_tests("second of two close snapshots");
    check_drained_status("second of two close snapshots");
  endtask

  task automatic test_fifos();
    int paths;
    longint received_start;
    longint last_taken;
    longint quiet;
    raster_steady();
    load_case("workload");

    note("intake buffer full while RUN is 0");
    ring_write(REG_CONTROL, 8'h00);
    wait_ring(10);
    paths = 1;
    for (int i = 0; i < case_in_count && i < 600; i++) begin
      if (case_in[i][159:157] <= 3'd1 && case_in[i][156]) paths++;
    end
    start_case(paths, 0);
    last_taken = -1;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      quiet = intake_taken == last_taken ? quiet + 1 : 0;
      last_taken = intake_taken;
    end
    note($sformatf("the intake took %0d words and lowered seg_ready", intake_taken));
    if (seg_ready) fail("seg_ready is high with the intake holding words and RUN at 0");
    if (raster_received != 0) fail("output words arrived while RUN was 0");
    take_snapshot();
    if (snap_status[2] || !snap_status[3])
      fail($sformatf("STATUS %h with the intake full and no output", snap_status));

    note("front end faster than the loop");
    ring_write(REG_CONTROL, 8'h01);
    sb_wait_done(timeout_for(sent_tests));
    wait_clk(50);
    take_snapshot();
    check_tests("intake full");
    check_drained_status("intake full");

    note("output buffer full while credits are withheld");
    paths = paths_for_words(1200);
    received_start = raster_received;
    start_case(paths, 0);
    wait (raster_received >= 50);
    raster_hold = 1;
    wait_clk(3000);
    take_snapshot();
    if (snap_status[3]) fail($sformatf("STATUS %h shows the output buffer empty while credits are withheld", snap_status));

    // More words remain than the output buffer and the rasterizer can hold, so the loop still has work
    if (words_of_paths(paths) - (raster_received - received_start) > 256 + raster_depth && snap_status[0])
      fail($sformatf("STATUS %h shows the design idle with %0d words still to come", snap_status,
                     words_of_paths(paths) - (raster_received - received_start)));
    raster_hold = 0;
    sb_wait_done(timeout_for(sent_tests));
    wait_clk(50);
    take_snapshot();
    check_tests("output full");
    check_drained_status("output full");

    note("tags wait for a long path");
    load_case("tagwrap");
    if (case_path_count <= 33) fail($sformatf("tagwrap holds only %0d paths", case_path_count));
    start_case(-1, 0);

    // Check that the design is not idle while the long piece still runs with the output buffer empty
    wait_clk(4000);
    if (!sb_done()) begin
      take_snapshot();
      if (!sb_done() && snap_status[0])
        fail($sformatf("STATUS %h shows the design idle while a piece is still running", snap_status));
    end
    sb_wait_done(timeout_for(sent_tests));
    wait_clk(50);
    take_snapshot();
    check_tests("tagwrap");
    check_drained_status("tagwrap");

    note("no-operation words among the segments");
    load_case("mixed");
    run_paths(paths_for_words(800), 25, 1);
  endtask

  task automatic test_mixed();
    note($sformatf("random paths, gaps and credits, seed %0d", seed));
    raster_drain = DRAIN_RANDOM;
    raster_drain_percent = 20 + rand_below(81);
    raster_credit_percent = 30 + rand_below(71);
    intake_gap_max = rand_below(8);
    note($sformatf("rasterizer %0d words, drains %0d%%, credits %0d%%, gaps up to %0d cycles", raster_depth,
                   raster_drain_percent, raster_credit_percent, intake_gap_max));
    load_case("mixed");
    run_paths(-1, 5, 1);
  endtask

  task automatic watchdog_expired();
    fail($sformatf("watchdog: no verdict after %0d clk cycles", clk_cycle));
    note($sformatf("intake took %0d words (%0d queued, seg_ready %b), rasterizer took %0d words (%0d held, %0d owed)",
                   intake_taken, intake_queue.size(), seg_ready, raster_received, raster_count, raster_owed));
    note($sformatf("%0d of %0d pieces of %s matched", sb_matched, sb_piece_end, case_name));
    finish_bench();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.14;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stim_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (stim_state == 0) stim_state = 32'h1;
    jitter_state = 32'h6a09_e667 ^ (seed * 32'h85eb_ca6b);
    if (jitter_state == 0) jitter_state = 32'h1;
    note($sformatf("clk %0.3f ns, ring_clk %0.1f ns, seed %0d", clk_period, ring_period, seed));

    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if (watchdog_cycles == 0) case (test_name)
      "workload": watchdog_cycles = 400000;
      "credit": watchdog_cycles = 300000;
      "resets": watchdog_cycles = 1500000;
      default: watchdog_cycles = 600000;
    endcase

    // Fix the rasterizer depth before the link first rises
    case (test_name)
      "core_reset": raster_depth = 16;
      "mixed": raster_depth = 2 + rand_below(60);
      default: raster_depth = 32;
    endcase

    fork
      run_clk();
      run_ring_clk();
    join_none
    power_on_reset();

    case (test_name)
      "workload": test_workload();
      "arcs": test_arcs();
      "shapes": test_shapes();
      "credit": test_credit();
      "core_reset": test_core_reset();
      "resets": test_resets();
      "ring": test_ring();
      "fifos": test_fifos();
      "mixed": test_mixed();
      default: fail($sformatf("no run is named %s", test_name));
    endcase

    wait_clk(200);
    if (sb_active && !sb_done()) fail("traffic was still open at the end of the run");
    for (int c = 0; c < 32; c++)
      if (context_length[c] != 0) fail($sformatf("context %0d left %0d words without a piece end", c, context_length[c]));
    finish_bench();
  end

endmodule
