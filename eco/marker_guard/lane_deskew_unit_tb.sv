// Unit testbench of lane_deskew for the marker detector of release 2.2
`timescale 1ns / 1ps

module lane_deskew_unit_tb;

  localparam int STREAM_LENGTH = 4096;
  localparam int FIFO_SYMBOLS = 24;
  localparam int RANDOM_CYCLES = 20000;
  localparam int MAX_PRINTED = 20;
  localparam real TIME_LIMIT_NS = 200000.0;
  localparam logic [31:0] DEFAULT_MARKER = 32'hD86C_2793;

  // Ports
  logic clk = 0;
  logic rst = 1;
  logic word_available = 0;
  logic [23:0] word = 0;
  logic [31:0] marker_in = DEFAULT_MARKER;
  logic locked = 0;
  logic advance = 0;
  logic flush = 0;
  logic load_first = 0;
  logic load_segment = 0;
  wire read;
  wire matched;
  wire has_symbol_next;
  wire overflow;
  wire dry;
  wire empty;
  wire [5:0] sym_even;
  wire [5:0] sym_odd;
  wire sym_valid;
  wire sym_first;
  wire sym_segment;

  lane_deskew dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .word_available  (word_available),
    .word            (word),
    .read            (read),
    .marker          (marker_in),
    .locked          (locked),
    .advance         (advance),
    .flush           (flush),
    .load_first      (load_first),
    .load_segment    (load_segment),
    .matched         (matched),
    .has_symbol_next (has_symbol_next),
    .overflow        (overflow),
    .dry             (dry),
    .empty           (empty),
    .sym_even        (sym_even),
    .sym_odd         (sym_odd),
    .sym_valid       (sym_valid),
    .sym_first       (sym_first),
    .sym_segment     (sym_segment)
  );

  always #0.5 clk = ~clk;

  // Results
  int errors = 0;
  string case_name = "power-up";
  int case_cycle = 0;

  // The reference and the lane part after the first difference, so the bench stops once the printed errors are out
  task automatic fail(input string message);
    errors++;
    $display("%t  FAIL %s, cycle %0d: %s", $realtime, case_name, case_cycle, message);
    if (errors == MAX_PRINTED) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish(0);
    end
  endtask

  task automatic note(input string message);
    $display("%t  %s", $realtime, message);
  endtask

  // Marker that the cases set, applied with the next cycle's inputs
  logic [31:0] marker = DEFAULT_MARKER;

  // Random numbers
  int unsigned random_state = 32'h6C07_8965;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input int one_in);
    return (next_random() % one_in) == 0;
  endfunction

  // A symbol is two samples, the older in bits 5:0, and its level is sliced from the older one. The bits that the
  // slice ignores are random.
  function automatic logic [11:0] make_symbol(input logic [1:0] level);
    logic [5:0] first;
    logic [5:0] second;
    first = {~level[1], level[0], 4'(next_random())};
    second = 6'(next_random());
    return {second, first};
  endfunction

  function automatic logic [1:0] level_of(input logic [11:0] symbol);
    return {~symbol[5], symbol[4]};
  endfunction

  // Leading level-0 symbols of a marker
  function automatic int leading_zeros(input logic [31:0] value);
    int zeros;
    zeros = 0;
    while (zeros < 16 && value[2 * zeros +: 2] == 2'd0)
      zeros++;
    return zeros;
  endfunction

  // Random marker with the given number of leading level-0 symbols and a level other than 0 after them
  function automatic logic [31:0] make_marker(input int zeros);
    logic [31:0] value;
    value = next_random();
    for (int i = 0; i < zeros; i++)
      value[2 * i +: 2] = 2'd0;
    if (zeros < 16 && value[2 * zeros +: 2] == 2'd0)
      value[2 * zeros +: 2] = 2'd1 + 2'(next_random() % 3);
    return value;
  endfunction

  // Stream of symbols since the last reset, sent as words of two, the older in bits 11:0
  logic [11:0] stream [STREAM_LENGTH];
  int stream_length = 0;
  int words_sent = 0;

  task automatic send(input logic [11:0] symbol);
    if (stream_length == STREAM_LENGTH) begin
      fail("stream too long");
    end else begin
      stream[stream_length] = symbol;
      stream_length++;
    end
  endtask

  task automatic send_level(input logic [1:0] level);
    send(make_symbol(level));
  endtask

  // Symbols first to 15 of a marker
  task automatic send_marker(input logic [31:0] value, input int first);
    for (int i = first; i < 16; i++)
      send_level(value[2 * i +: 2]);
  endtask

  task automatic send_random(input int count);
    repeat (count) send_level(2'(next_random()));
  endtask

  // Filler of level 3, which no leading zero of a marker can take
  task automatic send_threes(input int count);
    repeat (count) send_level(2'd3);
  endtask

  // Reference from the specification. The FIFO holds 24 symbols and takes a word when it has room for two. In
  // search a lane pops whenever it holds a symbol and has not matched, and an advance pops while locked. The
  // detector compares the head's level and those of the last 15 popped symbols with the marker, a history that
  // reads as level 0 after a reset. A match needs 15 pops since the reset before the popped head, so the first can
  // come on the 16th pop. A flush or the lock drops the match.
  logic [11:0] model_fifo [FIFO_SYMBOLS];
  int model_count = 0;
  logic [29:0] model_history = 0;
  int model_pops = 0;
  logic model_matched = 0;
  logic model_known = 0;
  int model_match_pop = -1;
  logic model_advanced = 0;
  logic [11:0] model_sym = 0;

  // Coverage
  int match_count = 0;
  int matches_on_16th = 0;
  int early_refused = 0;
  int reset_while_counting = 0;

  // One core cycle: outputs of the last edge are checked, then this cycle's inputs are set and the reference takes
  // the edge
  task automatic step(input logic reset, input logic deliver, input logic lock, input logic advance_now,
                      input logic flush_now);
    logic pop;
    logic take;
    logic [31:0] history_next;
    logic [11:0] head;

    @(negedge clk);
    case_cycle++;

    if (model_known) begin
      if (matched !== model_matched)
        fail($sformatf("matched %b, expected %b (pop %0d since the reset, marker %08x)", matched, model_matched,
                       model_pops, marker));
      if (empty !== (model_count == 0))
        fail($sformatf("empty %b with %0d symbols held", empty, model_count));
      if (model_advanced && ({sym_odd, sym_even} !== model_sym || sym_valid !== 1'b1))
        fail($sformatf("stage 0 holds %03x valid %b after an advance, expected %03x", {sym_odd, sym_even}, sym_valid,
                       model_sym));
    end

    rst = reset;
    marker_in = marker;
    locked = lock;
    advance = advance_now;
    flush = flush_now;
    word_available = deliver && !reset && 2 * words_sent + 1 < stream_length;
    if (word_available)
      word = {stream[2 * words_sent + 1], stream[2 * words_sent]};
    else
      word = 24'(next_random());
    #0.1;
    take = word_available && model_count <= FIFO_SYMBOLS - 2;
    if (model_known && !reset && read !== take)
      fail($sformatf("read %b, expected %b with %0d symbols held", read, take, model_count));

    model_advanced = 0;
    if (reset) begin
      if (model_known && model_pops > 0 && model_pops < 15)
        reset_while_counting++;
      model_count = 0;
      model_history = 0;
      model_pops = 0;
      model_matched = 0;
      model_match_pop = -1;
      model_known = 1;
      stream_length = 0;
      words_sent = 0;
    end else begin
      pop = advance_now | (~lock & ~model_matched & (model_count > 0));
      if (flush_now | lock)
        model_matched = 0;
      if (flush_now)
        model_match_pop = -1;
      if (pop) begin
        head = model_fifo[0];
        history_next = {level_of(head), model_history};
        if (!lock && !flush_now && history_next == marker) begin
          if (model_pops >= 15) begin
            model_matched = 1;
            model_match_pop = model_pops + 1;
            match_count++;
            if (model_pops == 15)
              matches_on_16th++;
          end else begin
            early_refused++;
          end
        end
        model_history = history_next[31:2];
        model_pops++;
        if (advance_now) begin
          model_advanced = 1;
          model_sym = head;
        end
        for (int i = 1; i < FIFO_SYMBOLS; i++)
          model_fifo[i - 1] = model_fifo[i];
        model_count--;
      end
      if (take) begin
        model_fifo[model_count] = word[11:0];
        model_fifo[model_count + 1] = word[23:12];
        model_count += 2;
        words_sent++;
      end
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_cycle = 0;
  endtask

  task automatic reset_lane(input int cycles);
    repeat (cycles) step(1, 0, 0, 0, 0);
  endtask

  // Search until the lane matches or holds nothing more to pop
  task automatic search(input int limit);
    int cycles;
    cycles = 0;
    if (stream_length % 2 == 1)
      send_threes(1);
    while (!model_matched && cycles < limit && (model_count > 0 || 2 * words_sent + 1 < stream_length)) begin
      step(0, 1, 0, 0, 0);
      cycles++;
    end
    step(0, 0, 0, 0, 0);
  endtask

  // Search with a word every other cycle at most, as the lane clock runs at about half the core clock
  task automatic search_slowly(input int limit);
    int cycles;
    cycles = 0;
    if (stream_length % 2 == 1)
      send_threes(1);
    while (!model_matched && cycles < limit && (model_count > 0 || 2 * words_sent + 1 < stream_length)) begin
      step(0, cycles % 2 == 0 && !chance(4), 0, 0, 0);
      cycles++;
    end
    step(0, 0, 0, 0, 0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(0, 0, 0, 0, 0);
  endtask

  task automatic expect_match(input int pop, input string what);
    if (!model_matched || model_match_pop != pop)
      fail($sformatf("%s: reference matched %b on pop %0d, the case expects a match on pop %0d", what, model_matched,
                     model_match_pop, pop));
    if (matched !== 1'b1)
      fail($sformatf("%s: no match, expected on pop %0d", what, pop));
  endtask

  task automatic expect_no_match(input string what);
    if (model_matched)
      fail($sformatf("%s: reference matched on pop %0d, the case expects none", what, model_match_pop));
    if (matched !== 1'b0)
      fail($sformatf("%s: matched after %0d pops, expected no match", what, model_pops));
  endtask

  // A return to search, which drops the match
  task automatic flush_lane();
    step(0, 1, 0, 0, 1);
  endtask

  // Lock for some advances, each while the FIFO holds a symbol, then return to search
  task automatic lock_lane(input int advances);
    step(0, 1, 1, 0, 0);
    repeat (advances) step(0, 1, 1, model_count > 0, 0);
    step(0, 1, 1, 0, 0);
    flush_lane();
  endtask

  // A marker that the stream completes on the lane's pop `ahead` from now
  function automatic logic [31:0] window_marker(input int ahead);
    logic [31:0] value;
    int last;
    last = model_pops + ahead - 1;
    for (int i = 0; i < 16; i++)
      value[2 * i +: 2] = level_of(stream[last - 15 + i]);
    return value;
  endfunction

  // Random traffic against the reference: markers of any number of leading level-0 symbols, tails sent early,
  // resets, flushes and locks at random
  task automatic run_random();
    int zeros;
    int advances;
    logic deliver;
    begin_case("random");
    reset_lane(2);
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if (chance(300)) begin
        marker = make_marker(next_random() % 16);
        if (chance(3))
          marker = DEFAULT_MARKER;
      end

      // Keep the stream a few words ahead of the lane
      while (stream_length < 2 * words_sent + 8 && stream_length < STREAM_LENGTH - 40) begin
        zeros = leading_zeros(marker);
        case (next_random() % 8)
          0: send_marker(marker, zeros);
          1: send_marker(marker, 0);
          2: send_marker(marker, zeros + (next_random() % (17 - zeros)));
          default: send_random(2);
        endcase
        if (stream_length % 2 == 1)
          send_random(1);
      end

      deliver = !chance(3);
      if (chance(900)) begin
        reset_lane(1 + next_random() % 3);
      end else if (model_matched && chance(6)) begin
        if (chance(2)) begin
          flush_lane();
        end else begin
          advances = next_random() % 12;
          lock_lane(advances);
        end
      end else if (stream_length >= STREAM_LENGTH - 40) begin
        reset_lane(1);
      end else begin
        step(0, deliver, 0, 0, 0);
      end
    end
    note($sformatf("random: %0d matches, %0d on the 16th pop, %0d early windows refused, %0d resets while counting",
                   match_count, matches_on_16th, early_refused, reset_while_counting));
    if (matches_on_16th == 0 || early_refused == 0 || reset_while_counting == 0)
      fail("random traffic missed a kind of event");
  endtask

  // Cases. A lane pops the stream in order, so the symbol at stream index i is its pop i + 1 since the reset, and
  // `ends` is the pop that completes the marker just sent.
  initial begin
    logic [31:0] first_marker;
    int zeros;
    int ends;

    $timeformat(-9, 1, " ns", 10);

    // Power-up from an unknown state
    reset_lane(3);
    idle(2);

    // Marker with one level-0 symbol: its last 15 symbols right after the reset would complete it on the 15th pop
    begin_case("tail of 15 after the reset");
    marker = make_marker(1);
    reset_lane(2);
    send_marker(marker, 1);
    send_threes(21);
    send_marker(marker, 0);
    ends = stream_length;
    send_random(4);
    search(200);
    expect_match(ends, "the whole marker after the tail");
    idle(2);

    // The first 16 symbols after a reset are the marker
    for (zeros = 1; zeros <= 15; zeros++) begin
      begin_case($sformatf("marker of %0d leading zeros on the 16th pop", zeros));
      marker = make_marker(zeros);
      reset_lane(1);
      send_marker(marker, 0);
      send_random(2);
      if (zeros % 2 == 0)
        search_slowly(200);
      else
        search(200);
      expect_match(16, "marker from the first pop");

      begin_case($sformatf("tail after %0d leading zeros", zeros));
      reset_lane(2);
      send_marker(marker, zeros);
      send_threes(4 + zeros % 2);
      search(200);
      expect_no_match("tail alone");
      send_marker(marker, 0);
      ends = stream_length;
      send_random(2);
      search(200);
      expect_match(ends, "the whole marker after the tail");
    end

    // Idle cycles count for nothing
    begin_case("tail after idle cycles");
    marker = make_marker(8);
    reset_lane(2);
    idle(40);
    send_marker(marker, 8);
    search(200);
    expect_no_match("tail alone after 40 idle cycles");
    idle(30);
    send_threes(2);
    send_marker(marker, 0);
    ends = stream_length;
    search(200);
    expect_match(ends, "the whole marker");

    // The count saturates, so markers still match after long runs of pops, at pops 17 to 31 as well
    begin_case("long run of pops");
    marker = make_marker(3);
    reset_lane(2);
    send_threes(4);
    send_marker(marker, 0);
    search(200);
    expect_match(20, "marker ending on pop 20");
    for (int run = 0; run < 6; run++) begin
      marker = make_marker(run % 2 == 0 ? 6 : 0);
      flush_lane();
      send_random(run * 97 + 17);
      send_marker(marker, 0);
      ends = stream_length;
      send_random(2);
      search(2000);
      expect_match(ends, $sformatf("marker after a run of %0d random symbols", run * 97 + 17));
    end

    begin_case("saturated count");
    marker = make_marker(4);
    reset_lane(1);
    send_random(300);
    send_marker(marker, 0);
    send_random(2);
    search(2000);
    expect_match(316, "marker after 300 pops");
    for (int offset = 1; offset <= 20; offset++) begin
      marker = make_marker(offset % 3 == 0 ? 0 : 5);
      flush_lane();
      send_random(2 * offset);
      send_marker(marker, 0);
      ends = stream_length;
      send_random(2);
      search(200);
      expect_match(ends, $sformatf("marker %0d symbols after a match", 2 * offset + 16));
    end

    // Reset in the middle of counting, and again once the count has saturated
    for (int count = 1; count <= 14; count++) begin
      begin_case($sformatf("reset after %0d pops", count));
      marker = make_marker(16 - count);
      reset_lane(1);
      send_random(count);
      search(200);
      reset_lane(1 + count % 3);
      send_marker(marker, 16 - count);
      send_threes(2 + count % 2);
      search(200);
      expect_no_match("tail after the second reset");
      send_marker(marker, 0);
      ends = stream_length;
      search(200);
      expect_match(ends, "the whole marker after the second reset");
    end

    begin_case("reset with the count saturated");
    marker = make_marker(6);
    reset_lane(1);
    send_random(60);
    search(200);
    reset_lane(2);
    send_marker(marker, 6);
    send_threes(2);
    search(200);
    expect_no_match("tail after the reset");
    send_marker(marker, 0);
    ends = stream_length;
    search(200);
    expect_match(ends, "the whole marker after the reset");

    begin_case("reset while matched");
    marker = make_marker(9);
    reset_lane(1);
    send_random(20);
    send_marker(marker, 0);
    send_random(6);
    search(200);
    expect_match(36, "marker before the reset");
    reset_lane(1);
    idle(1);
    if (matched !== 1'b0)
      fail("the match is kept through a reset");
    send_marker(marker, 9);
    send_threes(1);
    search(200);
    expect_no_match("tail after the reset");

    // The default marker begins with level 3, so a history of zeros can't complete it and nothing changes
    begin_case("default marker");
    marker = DEFAULT_MARKER;
    reset_lane(2);
    send_marker(marker, 0);
    send_random(4);
    search_slowly(200);
    expect_match(16, "default marker from the first pop");
    flush_lane();
    send_random(40);
    send_marker(marker, 0);
    ends = stream_length;
    search(200);
    expect_match(ends, "default marker after 40 symbols");
    lock_lane(5);
    send_random(7);
    send_marker(marker, 0);
    ends = stream_length;
    send_random(1);
    search(200);
    expect_match(ends, "default marker after a lock");

    begin_case("default marker on a partial history");
    reset_lane(1);
    send_marker(marker, 1);
    send_threes(1);
    search(200);
    expect_no_match("default marker without its first symbol");

    // A flush drops the match and keeps the count, so a marker that the stream completes a few pops later matches
    // there, with most of its window popped before the flush
    begin_case("flush drops the match");
    marker = make_marker(7);
    reset_lane(1);
    send_random(18);
    send_marker(marker, 0);
    send_random(30);
    search(200);
    expect_match(34, "first marker");
    idle(3);
    flush_lane();
    idle(1);
    if (matched !== 1'b0)
      fail("the match is kept through a flush");
    ends = model_pops + 5;
    marker = window_marker(5);
    search(200);
    expect_match(ends, "window that ends six pops after the flush");

    // The lock drops the match, the symbol after the marker advances first, and the count is kept
    begin_case("lock drops the match");
    first_marker = make_marker(10);
    marker = first_marker;
    reset_lane(2);
    send_random(2);
    send_marker(marker, 0);
    send_random(40);
    search(200);
    expect_match(18, "marker before the lock");
    lock_lane(6);
    ends = model_pops + 2;
    if (ends != 18 + 6 + 1 + 2)
      fail($sformatf("%0d pops by the end of the lock, expected the 6 advances and one pop in the flush",
                     model_pops - 18));
    marker = window_marker(2);
    search(200);
    expect_match(ends, "window that ends three pops after the lock");

    run_random();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("FAIL time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $display("BENCH FAIL time-out");
    $finish(0);
  end

endmodule
