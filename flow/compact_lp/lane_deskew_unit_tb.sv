// Unit testbench of lane_deskew for the relock mend of release 2.4
`timescale 1ns / 1ps

module lane_deskew_unit_tb;

  localparam int STREAM_LENGTH = 4096;
  localparam int WORD_RING = STREAM_LENGTH / 2;
  localparam int FIFO_SYMBOLS = 24;
  localparam int BUFFER_WORDS = 8;
  localparam int SYNC_CYCLES = 2;
  localparam int DRY_LIMIT = 16;
  localparam int MARKER_RING = 64;
  localparam int RANDOM_CYCLES = 30000;
  localparam int MAX_PRINTED = 20;
  localparam real TIME_LIMIT_NS = 2000000.0;
  localparam logic [31:0] DEFAULT_MARKER = 32'hD86C_2793;

  // Lane write rates
  localparam int WRITE_STOPPED = 0;
  localparam int WRITE_CORE_RATE = 1;
  localparam int WRITE_SYMBOL_RATE = 2;
  localparam int WRITE_BURST = 3;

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
  int cycle = 0;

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
  int unsigned seed = 1;
  int unsigned random_state = 32'h2F6B_41D3;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input int one_in);
    return (next_random() % one_in) == 0;
  endfunction

  // A symbol is two samples, the older in bits 5:0, and its level is sliced from the older one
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

  // Marker of `zeros` level-0 symbols and then levels 1 and 2. No window that holds a level-3 filler symbol can
  // match it, and none that starts inside a copy of it, so only a whole copy popped in order matches.
  function automatic logic [31:0] make_marker(input int zeros = 1);
    logic [31:0] value;
    for (int i = 0; i < 16; i++)
      value[2 * i +: 2] = i < zeros ? 2'd0 : 2'd1 + 2'(next_random() % 2);
    return value;
  endfunction

  // Stream of symbols since the last reset, written into the elastic buffer as words of two, the older in bits
  // 11:0. lost marks a symbol that a flush cleared from the FIFO or that was read and dropped after it.
  logic [11:0] stream [STREAM_LENGTH];
  logic lost [STREAM_LENGTH];
  int stream_length = 0;

  // Elastic buffer: words written at the lane rate become visible after the pointer synchronizer
  int words_written = 0;
  int words_read = 0;
  int visible_at [WORD_RING];
  int write_mode = WRITE_CORE_RATE;
  int write_phase = 0;
  logic write_jitter = 0;

  // Marker copies in the stream, for coverage
  int marker_start [MARKER_RING];
  int markers_queued = 0;
  int markers_judged = 0;

  // Reference model of the lane
  logic [11:0] model_fifo [FIFO_SYMBOLS + 2];
  int model_fifo_index [FIFO_SYMBOLS + 2];
  int model_count = 0;
  logic [29:0] model_history = 0;
  int model_pops = 0;
  logic model_matched = 0;
  int model_match_index = -1;
  int model_match_start = -1;
  logic model_discard = 0;
  logic model_known = 0;
  logic model_sym_valid = 0;
  logic model_loaded = 0;
  logic [11:0] model_sym = 0;
  logic model_first = 0;
  logic model_segment = 0;
  int model_sym_index = -1;
  int model_dry_run = 0;
  logic model_half = 0;
  logic last_read_expected = 0;
  logic last_overflow_expected = 0;
  logic last_dry_expected = 0;

  // The last 16 pops, by stream index and by the flush they followed
  int popped_index [16];
  int popped_epoch [16];
  int popped_total = 0;
  int flush_epoch = 0;
  int pops_since_flush = 0;
  int first_take_index = -1;
  int dropped_since_flush = 0;
  int waiting_at_flush = 0;

  // Deskew control of the four lanes, with the other three lanes as knobs
  logic ctrl_locked = 0;
  logic ctrl_advance = 0;
  logic ctrl_flush = 0;
  logic ctrl_manual = 0;
  logic others_matched = 0;
  logic others_stopped = 0;
  int others_late_one_in = 0;
  logic restart_on_overflow = 1;
  logic return_request = 0;

  // Advance sequence check of the lock cases
  logic sequence_check = 0;
  int sequence_next = 0;

  // Coverage
  int cover_flush_waiting = 0;
  int cover_flush_eight = 0;
  int cover_flush_end_of_lock = 0;
  int cover_flush_in_discard = 0;
  int cover_flush_over_clear = 0;
  int cover_flush_odd_half = 0;
  int cover_full_23 = 0;
  int cover_full_24 = 0;
  int cover_overflow_locked = 0;
  int cover_overflow_search = 0;
  int cover_dry = 0;
  int cover_match_right_after = 0;
  int cover_match_across = 0;
  int cover_marker_whole = 0;
  int cover_marker_dropped = 0;
  int cover_marker_cut = 0;
  int cover_matches = 0;
  int cover_locks = 0;

  function automatic string mode_name(input int mode);
    case (mode)
      WRITE_CORE_RATE: return "core rate";
      WRITE_SYMBOL_RATE: return "symbol rate";
      WRITE_BURST: return "burst";
      default: return "stopped";
    endcase
  endfunction

  // Cases queue symbols at the end of the stream
  task automatic send(input logic [11:0] symbol);
    if (stream_length - 2 * words_read >= STREAM_LENGTH - 2) begin
      fail("stream too far ahead of the lane");
    end else begin
      stream[stream_length % STREAM_LENGTH] = symbol;
      lost[stream_length % STREAM_LENGTH] = 0;
      stream_length++;
    end
  endtask

  task automatic send_level(input logic [1:0] level);
    send(make_symbol(level));
  endtask

  task automatic send_marker(input logic [31:0] value);
    marker_start[markers_queued % MARKER_RING] = stream_length;
    markers_queued++;
    for (int i = 0; i < 16; i++)
      send_level(value[2 * i +: 2]);
  endtask

  task automatic send_filler(input int count);
    repeat (count) send_level(2'd3);
  endtask

  task automatic send_random(input int count);
    repeat (count) send_level(2'(next_random()));
  endtask

  task automatic send_nonzero(input int count);
    repeat (count) send_level(2'd1 + 2'(next_random() % 3));
  endtask

  function automatic logic buffer_shows_word(input int when);
    return words_read < words_written && visible_at[words_read % WORD_RING] <= when;
  endfunction

  function automatic logic [23:0] buffer_head();
    return {stream[(2 * words_read + 1) % STREAM_LENGTH], stream[(2 * words_read) % STREAM_LENGTH]};
  endfunction

  // The lane writes on its own clock while the buffer has room and the stream has a word
  task automatic write_lane();
    int numerator;
    int denominator;
    int visible;
    case (write_mode)
      WRITE_CORE_RATE: begin numerator = 8; denominator = 17; end
      WRITE_SYMBOL_RATE: begin numerator = 1; denominator = 2; end
      WRITE_BURST: begin numerator = 1; denominator = 1; end
      default: begin numerator = 0; denominator = 1; end
    endcase
    write_phase += numerator;
    if (write_phase >= denominator) begin
      write_phase -= denominator;
      if (words_written - words_read < BUFFER_WORDS && 2 * words_written + 2 <= stream_length) begin
        visible = cycle + SYNC_CYCLES;
        if (write_jitter && chance(4))
          visible++;
        if (words_written > 0 && visible < visible_at[(words_written - 1) % WORD_RING])
          visible = visible_at[(words_written - 1) % WORD_RING];
        visible_at[words_written % WORD_RING] = visible;
        words_written++;
      end
    end
  endtask

  // Marker copies that have left the FIFO: kept whole, lost whole or cut. Once 24 more symbols have been read, none
  // of a copy can still wait in the FIFO.
  task automatic judge_markers();
    int lost_symbols;
    int start;
    while (markers_judged < markers_queued &&
           marker_start[markers_judged % MARKER_RING] + 16 + FIFO_SYMBOLS <= 2 * words_read) begin
      start = marker_start[markers_judged % MARKER_RING];
      lost_symbols = 0;
      for (int i = start; i < start + 16; i++)
        lost_symbols += lost[i % STREAM_LENGTH];
      if (lost_symbols == 0)
        cover_marker_whole++;
      else if (lost_symbols == 16)
        cover_marker_dropped++;
      else
        cover_marker_cut++;
      markers_judged++;
    end
  endtask

  // One core cycle against the reference model. The FIFO holds 24 symbols and takes a word when it has room for two. In
  // search a lane pops whenever it holds a symbol and has not matched, and an advance pops while locked. The
  // detector compares the head's level and those of the last 15 popped symbols with the marker, once 15 pops have
  // been made since the reset. A flush clears the FIFO and the match and sets discard, which a cycle without a word
  // clears. While discard is set every word shown is read and dropped, and neither an overflow nor a symbol for the
  // next cycle is signalled. The history and the pop count are kept through a flush.
  task automatic step(input logic reset);
    logic available;
    logic room;
    logic take;
    logic read_expected;
    logic overflow_expected;
    logic dry_expected;
    logic symbol_next;
    logic pop;
    logic [23:0] word_now;
    int count_next;

    @(negedge clk);
    cycle++;
    case_cycle++;

    // Registered outputs after the last edge
    if (model_known) begin
      if (matched !== model_matched)
        fail($sformatf("matched %b, expected %b", matched, model_matched));
      if (sym_valid !== model_sym_valid)
        fail($sformatf("sym_valid %b, expected %b", sym_valid, model_sym_valid));
      if (model_loaded && ({sym_odd, sym_even} !== model_sym || sym_first !== model_first ||
                           sym_segment !== model_segment))
        fail($sformatf("stage 0 holds %03x first %b segment %b after an advance, expected %03x %b %b",
                       {sym_odd, sym_even}, sym_first, sym_segment, model_sym, model_first, model_segment));
    end

    available = !reset && buffer_shows_word(cycle);
    word_now = available ? buffer_head() : 24'(next_random());
    rst = reset;
    marker_in = marker;
    locked = ctrl_locked;
    advance = ctrl_advance;
    flush = ctrl_flush;
    load_first = next_random() % 2;
    load_segment = next_random() % 2;
    word_available = available;
    word = word_now;
    #0.1;

    room = model_count <= FIFO_SYMBOLS - 2;
    take = available && room && !model_discard;
    read_expected = take || (available && model_discard);
    overflow_expected = available && !room && !model_discard;
    pop = ctrl_advance || (!ctrl_locked && !model_matched && model_count > 0);
    count_next = model_count - (pop ? 1 : 0) + (take ? 2 : 0);
    symbol_next = count_next > 0;
    dry_expected = ctrl_locked && model_count == 0 && model_dry_run == DRY_LIMIT;
    last_read_expected = read_expected;
    last_overflow_expected = overflow_expected;
    last_dry_expected = dry_expected;

    // Outputs of this cycle. has_symbol_next is left open in a flush cycle, where no lock can start.
    if (model_known && !reset) begin
      if (read !== read_expected)
        fail($sformatf("read %b, expected %b (word shown %b, %0d symbols held, discard %b)", read, read_expected,
                       available, model_count, model_discard));
      if (overflow !== overflow_expected)
        fail($sformatf("overflow %b, expected %b (word shown %b, %0d symbols held, discard %b)", overflow,
                       overflow_expected, available, model_count, model_discard));
      if (empty !== (model_count == 0))
        fail($sformatf("empty %b with %0d symbols held", empty, model_count));
      if (dry !== dry_expected)
        fail($sformatf("dry %b, expected %b after %0d empty locked cycles", dry, dry_expected, model_dry_run));
      if (!ctrl_flush && has_symbol_next !== symbol_next)
        fail($sformatf("has_symbol_next %b, expected %b (%0d symbols held, read %b, pop %b, discard %b)",
                       has_symbol_next, symbol_next, model_count, read_expected, pop, model_discard));
      if (ctrl_flush && $isunknown(has_symbol_next))
        fail("has_symbol_next unknown in a flush cycle");
    end

    if (!reset && available && !room && !model_discard) begin
      if (model_count == 23)
        cover_full_23++;
      else
        cover_full_24++;
      if (ctrl_locked)
        cover_overflow_locked++;
      else
        cover_overflow_search++;
    end
    if (dry_expected)
      cover_dry++;

    model_loaded = 0;
    if (reset) begin
      model_count = 0;
      model_history = 0;
      model_pops = 0;
      model_matched = 0;
      model_match_index = -1;
      model_match_start = -1;
      model_discard = 0;
      model_sym_valid = 0;
      model_dry_run = 0;
      model_known = 1;
      popped_total = 0;
      pops_since_flush = 0;
      first_take_index = -1;
      stream_length = 0;
      words_written = 0;
      words_read = 0;
      write_phase = 0;
      markers_queued = 0;
      markers_judged = 0;
      model_half = 0;
      ctrl_locked = 0;
      ctrl_advance = 0;
      ctrl_flush = 0;
      return_request = 0;
      sequence_check = 0;
    end else begin
      update(take, read_expected, overflow_expected, dry_expected, pop, symbol_next, available, word_now);
    end

    // Registered outputs are read after the edge
    @(posedge clk);
    #0.1;
  endtask

  // Edge of the reference and of the deskew control
  task automatic update(input logic take, input logic read_expected, input logic overflow_expected,
                        input logic dry_expected, input logic pop, input logic symbol_next, input logic available,
                        input logic [23:0] word_now);
    logic match_now;
    logic matched_before;
    logic lose;
    logic restart;
    logic lock_start;
    logic locked_next;
    logic [31:0] history_next;
    logic [11:0] head;
    int head_index;
    int count_before;

    matched_before = model_matched;
    count_before = model_count;
    model_loaded = 0;

    // Pop
    match_now = 0;
    head_index = -1;
    if (pop) begin
      if (model_count == 0)
        fail("the bench advanced an empty FIFO");
      head = model_fifo[0];
      head_index = model_fifo_index[0];
      history_next = {level_of(head), model_history};
      match_now = !ctrl_locked && !ctrl_flush && model_pops >= 15 && history_next == marker;
      model_history = history_next[31:2];
      if (model_pops < 15)
        model_pops++;
      popped_index[popped_total % 16] = head_index;
      popped_epoch[popped_total % 16] = flush_epoch;
      popped_total++;
      pops_since_flush++;
      model_half = !model_half;
      if (ctrl_advance) begin
        model_loaded = 1;
        model_sym = head;
        model_first = load_first;
        model_segment = load_segment;
        model_sym_index = head_index;
        if (sequence_check) begin
          if (head_index != sequence_next)
            fail($sformatf("advance of stream symbol %0d, expected %0d", head_index, sequence_next));
          sequence_next = head_index + 1;
        end
      end
      for (int i = 1; i < FIFO_SYMBOLS + 2; i++) begin
        model_fifo[i - 1] = model_fifo[i];
        model_fifo_index[i - 1] = model_fifo_index[i];
      end
      model_count--;
    end

    // Match, dropped by a flush or the lock
    if (ctrl_flush || ctrl_locked) begin
      model_matched = 0;
    end else if (match_now) begin
      model_matched = 1;
      model_match_index = head_index;
      model_match_start = popped_index[(popped_total - 16) % 16];
      cover_matches++;
      if (model_match_start == first_take_index && popped_epoch[(popped_total - 16) % 16] == flush_epoch)
        cover_match_right_after++;
      if (popped_total >= 16 && popped_epoch[(popped_total - 16) % 16] != flush_epoch)
        cover_match_across++;
    end

    // Read from the elastic buffer
    if (take) begin
      model_fifo[model_count] = word_now[11:0];
      model_fifo_index[model_count] = 2 * words_read;
      model_fifo[model_count + 1] = word_now[23:12];
      model_fifo_index[model_count + 1] = 2 * words_read + 1;
      model_count += 2;
      if (first_take_index < 0)
        first_take_index = 2 * words_read;
    end
    if (read_expected) begin
      if (!take) begin
        lost[(2 * words_read) % STREAM_LENGTH] = 1;
        lost[(2 * words_read + 1) % STREAM_LENGTH] = 1;
        dropped_since_flush++;
      end
      words_read++;
    end

    // Flush and discard
    if (ctrl_flush) begin
      if (model_discard) begin
        cover_flush_in_discard++;
        if (!available)
          cover_flush_over_clear++;
      end
      if (ctrl_locked || model_sym_valid)
        cover_flush_end_of_lock++;
      if (model_half)
        cover_flush_odd_half++;
      model_half = 0;
      for (int i = 0; i < model_count; i++)
        lost[model_fifo_index[i] % STREAM_LENGTH] = 1;
      model_count = 0;
      model_discard = 1;
      flush_epoch++;
      pops_since_flush = 0;
      first_take_index = -1;
      dropped_since_flush = 0;
      waiting_at_flush = words_written - words_read + (read_expected ? 1 : 0);
      if (waiting_at_flush > 0)
        cover_flush_waiting++;
      if (waiting_at_flush >= BUFFER_WORDS - 1)
        cover_flush_eight++;
    end else if (model_discard && !available) begin
      model_discard = 0;
    end
    if (ctrl_flush)
      model_sym_valid = 0;
    else if (ctrl_advance)
      model_sym_valid = 1;
    if (!ctrl_locked || count_before != 0)
      model_dry_run = 0;
    else if (model_dry_run < DRY_LIMIT)
      model_dry_run++;

    write_lane();
    judge_markers();

    // Control of the next cycle
    if (!ctrl_manual) begin
      lose = ctrl_locked && (overflow_expected || dry_expected || return_request);
      restart = !ctrl_locked && ((restart_on_overflow && matched_before && overflow_expected) || return_request);
      lock_start = !ctrl_locked && matched_before && others_matched && !restart && !ctrl_flush;
      locked_next = lock_start || (ctrl_locked && !lose);
      if (lock_start)
        cover_locks++;
      ctrl_flush = lose || restart;
      ctrl_advance = locked_next && symbol_next && !others_stopped &&
                     (others_late_one_in == 0 || !chance(others_late_one_in));
      ctrl_locked = locked_next;
      return_request = 0;
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_cycle = 0;
  endtask

  task automatic reset_lane(input int cycles);
    others_matched = 0;
    others_stopped = 0;
    others_late_one_in = 0;
    restart_on_overflow = 1;
    repeat (cycles) step(1);
  endtask

  task automatic run(input int cycles);
    repeat (cycles) step(0);
  endtask

  task automatic run_until_match(input int limit);
    int cycles;
    cycles = 0;
    while (!model_matched && cycles < limit) begin
      step(0);
      cycles++;
    end
  endtask

  task automatic run_until_discard_ends(input int limit);
    int cycles;
    cycles = 0;
    while (model_discard && cycles < limit) begin
      step(0);
      cycles++;
    end
    if (model_discard)
      fail($sformatf("discard still set after %0d cycles", limit));
  endtask

  task automatic request_return();
    return_request = 1;
    step(0);
    if (!ctrl_flush)
      fail("the return to search raised no flush");
    step(0);
  endtask

  task automatic expect_match_at(input int index, input string what);
    if (!model_matched || model_match_index != index)
      fail($sformatf("%s: reference matched %b on stream symbol %0d, the case expects a match on %0d", what,
                     model_matched, model_match_index, index));
    if (matched !== 1'b1)
      fail($sformatf("%s: no match, expected on stream symbol %0d", what, index));
  endtask

  task automatic expect_no_match(input string what);
    if (model_matched)
      fail($sformatf("%s: reference matched on stream symbol %0d, the case expects none", what, model_match_index));
    if (matched !== 1'b0)
      fail($sformatf("%s: matched, expected no match", what));
  endtask

  // Window that the pop `ahead` from now compares, from the history and the FIFO
  function automatic logic [31:0] window_marker(input int ahead);
    logic [1:0] levels [31];
    logic [31:0] value;
    for (int i = 0; i < 15; i++)
      levels[i] = model_history[2 * i +: 2];
    for (int i = 0; i < ahead; i++)
      levels[15 + i] = level_of(model_fifo[i]);
    for (int i = 0; i < 16; i++)
      value[2 * i +: 2] = levels[ahead - 1 + i];
    return value;
  endfunction

  // Marker `gap` symbols after a marker that the lane has matched and waits on. The first is matched with the
  // other lanes unmatched, so its FIFO fills. The flush comes either from its own overflow (a restart) or, with the
  // buffer full, from another lane. The second marker matches only if no symbol of it was cleared from the FIFO or
  // dropped from the buffer, and otherwise the third one does.
  int sweep_whole = 0;
  int sweep_dropped = 0;
  int sweep_cut = 0;
  int sweep_right_after = 0;

  task automatic marker_around_flush(input int mode, input logic eight_waiting, input int gap);
    logic [31:0] value;
    int first_end;
    int second_start;
    int third_end;
    int lost_symbols;
    string cause;

    if (eight_waiting)
      cause = "full buffer";
    else
      cause = "restart";
    begin_case($sformatf("marker %0d symbols after the matched one, %s, %s", gap, mode_name(mode), cause));
    reset_lane(2);
    value = make_marker();
    marker = value;
    write_mode = eight_waiting ? WRITE_BURST : mode;
    restart_on_overflow = !eight_waiting;
    send_filler(20);
    send_marker(value);
    first_end = stream_length - 1;
    send_filler(gap);
    second_start = stream_length;
    send_marker(value);
    send_filler(70);
    send_marker(value);
    third_end = stream_length - 1;
    send_filler(8);

    run_until_match(200);
    expect_match_at(first_end, "first marker");
    if (eight_waiting) begin
      while ((words_written - words_read < BUFFER_WORDS || model_count < FIFO_SYMBOLS - 1) && case_cycle < 400)
        step(0);
      write_mode = mode;
      request_return();
      if (waiting_at_flush != BUFFER_WORDS)
        fail($sformatf("%0d words waiting at the flush, expected %0d", waiting_at_flush, BUFFER_WORDS));
    end else begin
      while (!ctrl_flush && case_cycle < 400)
        step(0);
      if (!ctrl_flush)
        fail("no restart from the matched lane's overflow");
      step(0);
    end
    expect_no_match("after the flush");
    run_until_discard_ends(60);

    // A flush loses a prefix of the stream after the first marker, so the second is whole, cut at its start or lost
    lost_symbols = 0;
    for (int i = second_start; i < second_start + 16; i++)
      lost_symbols += lost[i % STREAM_LENGTH];
    for (int i = 0; i < 16; i++)
      if (lost[(second_start + i) % STREAM_LENGTH] != (i < lost_symbols))
        fail($sformatf("symbol %0d of the second marker lost, but not the ones before it", i));
    run_until_match(300);
    if (lost_symbols == 0) begin
      expect_match_at(second_start + 15, "second marker, every symbol after the discard");
      sweep_whole++;
      if (second_start == first_take_index)
        sweep_right_after++;
    end else begin
      expect_match_at(third_end, $sformatf("third marker, the second lost %0d symbols", lost_symbols));
      if (lost_symbols == 16)
        sweep_dropped++;
      else
        sweep_cut++;
    end
  endtask

  // Random traffic: markers, writer rates, locks, losses, returns and resets at random
  task automatic run_random();
    logic [31:0] random_marker;
    int stretch;
    int matches_before;
    int locks_before;
    int waiting_before;
    int in_discard_before;
    int cut_before;
    matches_before = cover_matches;
    locks_before = cover_locks;
    waiting_before = cover_flush_waiting;
    in_discard_before = cover_flush_in_discard;
    cut_before = cover_marker_cut;
    begin_case($sformatf("random, seed %0d", seed));
    reset_lane(2);
    write_jitter = 1;
    random_marker = make_marker();
    marker = random_marker;
    stretch = 0;
    for (int step_index = 0; step_index < RANDOM_CYCLES; step_index++) begin
      if (chance(2000)) begin
        random_marker = chance(3) ? DEFAULT_MARKER : make_marker(1 + next_random() % 15);
        marker = random_marker;
      end

      while (stream_length < 2 * words_written + 24) begin
        case (next_random() % 6)
          0, 1: send_marker(marker);
          2: send_random(1 + next_random() % 8);
          default: send_filler(1 + next_random() % 12);
        endcase
      end

      if (stretch == 0) begin
        stretch = 20 + next_random() % 80;
        case (next_random() % 10)
          0: write_mode = WRITE_STOPPED;
          1, 2: write_mode = WRITE_BURST;
          3, 4: write_mode = WRITE_SYMBOL_RATE;
          default: write_mode = WRITE_CORE_RATE;
        endcase
        others_late_one_in = chance(2) ? 17 : (chance(2) ? 0 : 3);
        others_stopped = chance(12);
        restart_on_overflow = !chance(5);
      end
      stretch--;

      if (model_matched && !others_matched && chance(12))
        others_matched = 1;
      if (!model_matched && !ctrl_locked && chance(40))
        others_matched = 0;
      if (chance(250))
        return_request = 1;

      if (chance(4000)) begin
        reset_lane(1 + next_random() % 3);
      end else begin
        step(0);
      end
    end
    write_jitter = 0;
    note($sformatf("random: %0d matches, %0d locks, %0d flushes with words waiting, %0d in discard, %0d markers cut",
                   cover_matches - matches_before, cover_locks - locks_before, cover_flush_waiting - waiting_before,
                   cover_flush_in_discard - in_discard_before, cover_marker_cut - cut_before));
    if (cover_locks == locks_before || cover_flush_in_discard == in_discard_before || cover_marker_cut == cut_before)
      fail("random traffic missed a kind of event");
  endtask

  // Cases. marker_end is the stream index of the last symbol of the marker just sent.
  initial begin
    logic [31:0] value;
    int marker_end;
    int limit;
    int dropped;
    int shown_run;

    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    $timeformat(-9, 1, " ns", 10);

    // Power-up from an unknown state
    reset_lane(3);
    run(2);
    if ((^{read, matched, has_symbol_next, overflow, dry, empty, sym_valid}) === 1'bx)
      fail($sformatf("a control output is unknown after the reset: %b %b %b %b %b %b %b", read, matched,
                     has_symbol_next, overflow, dry, empty, sym_valid));

    // Search, match and lock
    begin_case("search, match and lock");
    value = make_marker();
    marker = value;
    write_mode = WRITE_CORE_RATE;
    reset_lane(2);
    send_filler(21);
    send_marker(value);
    marker_end = stream_length - 1;
    send_random(300);
    run_until_match(200);
    expect_match_at(marker_end, "marker after 21 filler symbols");
    run(4);
    expect_match_at(marker_end, "marker, four cycles later");
    if (model_fifo_index[0] != marker_end + 1)
      fail($sformatf("stream symbol %0d waits at the head, expected %0d", model_fifo_index[0], marker_end + 1));
    sequence_check = 1;
    sequence_next = marker_end + 1;
    others_matched = 1;
    others_late_one_in = 20;
    run(2);
    if (!ctrl_locked)
      fail("no lock after the other lanes matched");
    if (matched !== 1'b0)
      fail("the match is kept while locked");
    run(200);
    if (sym_valid !== 1'b1 || model_sym_index < marker_end + 120)
      fail($sformatf("%0d symbols advanced in 200 locked cycles", model_sym_index - marker_end));

    // The lane runs ahead until its FIFO overflows, which ends the lock, and the flush empties it
    begin_case("loss by overflow and relock");
    others_late_one_in = 2;
    limit = 0;
    while (ctrl_locked && limit < 400) begin
      step(0);
      limit++;
    end
    if (ctrl_locked)
      fail("no overflow with the other lanes late every other cycle");
    sequence_check = 0;
    step(0);
    if (!model_discard || empty !== 1'b1 || sym_valid !== 1'b0)
      fail($sformatf("after the flush: discard %b, empty %b, sym_valid %b", model_discard, empty, sym_valid));
    others_matched = 0;
    others_late_one_in = 0;
    run_until_discard_ends(40);
    send_filler(9);
    send_marker(value);
    marker_end = stream_length - 1;
    send_random(200);
    run_until_match(200);
    expect_match_at(marker_end, "marker after the loss");

    // FIFO full boundary on both parities. The stream stops with the FIFO full, and then either the lock drains it
    // in order, or one more word is shown, which the FIFO can't take, and the overflow restarts the search.
    for (int shift = 0; shift < 8; shift++) begin
      if (shift < 4)
        begin_case($sformatf("full FIFO, marker after %0d filler symbols, lock", 20 + shift));
      else
        begin_case($sformatf("full FIFO, marker after %0d filler symbols, word waiting", 16 + shift));
      value = make_marker();
      marker = value;
      reset_lane(2);
      write_mode = WRITE_BURST;
      restart_on_overflow = 0;
      send_filler(20 + shift % 4);
      send_marker(value);
      marker_end = stream_length - 1;
      send_random(24 - (stream_length + 24) % 2);
      run_until_match(200);
      expect_match_at(marker_end, "marker");
      run(30);
      if (model_count != stream_length - marker_end - 1 || model_count < 23)
        fail($sformatf("%0d symbols held, expected the %0d after the marker", model_count,
                       stream_length - marker_end - 1));
      if (shift < 4) begin
        sequence_check = 1;
        sequence_next = marker_end + 1;
        others_matched = 1;
        write_mode = WRITE_CORE_RATE;
        send_random(200);
        run(200);
        sequence_check = 0;
        if (!ctrl_locked)
          fail("the lock was lost draining a full FIFO");
      end else begin
        send_random(2);
        run(5);
        if (!last_overflow_expected || last_read_expected)
          fail($sformatf("%0d symbols held, overflow %b, read %b with a word waiting", model_count,
                         last_overflow_expected, last_read_expected));
        restart_on_overflow = 1;
        step(0);
        if (!ctrl_flush)
          fail("no restart on the overflow of a matched lane");
        step(0);
        send_filler(5);
        send_marker(value);
        marker_end = stream_length - 1;
        send_filler(4);
        run_until_match(200);
        expect_match_at(marker_end, "marker after the restart");
      end
    end

    // Eight words wait in the buffer at the flush. The lane must read and drop every word that the buffer shows
    // until the first cycle that it shows none, and take the word after that.
    for (int mode = WRITE_CORE_RATE; mode <= WRITE_BURST; mode++) begin
      begin_case($sformatf("flush with eight words waiting, %s after it", mode_name(mode)));
      value = make_marker();
      marker = value;
      reset_lane(2);
      write_mode = WRITE_BURST;
      restart_on_overflow = 0;
      send_filler(20);
      send_marker(value);
      send_filler(mode == WRITE_BURST ? 40 : 120);
      run_until_match(200);
      run(40);
      write_mode = mode;
      return_request = 1;
      step(0);
      step(0);
      if (waiting_at_flush != BUFFER_WORDS)
        fail($sformatf("%0d words waiting at the flush, expected %0d", waiting_at_flush, BUFFER_WORDS));
      shown_run = 0;
      while (buffer_shows_word(cycle + 1) && shown_run < 100) begin
        if (!model_discard)
          fail("discard cleared while the buffer shows words");
        step(0);
        shown_run++;
        if (!last_read_expected || model_count != 0)
          fail("a word shown while discarding was not read and dropped");
      end
      dropped = dropped_since_flush;
      step(0);
      if (model_discard)
        fail("discard still set after a cycle without a word");
      note($sformatf("%s: %0d words dropped in %0d cycles after the flush", case_name, dropped, shown_run));
      if (mode != WRITE_BURST && dropped < BUFFER_WORDS)
        fail($sformatf("%0d words dropped, fewer than the %0d waiting", dropped, BUFFER_WORDS));
      send_filler(6);
      send_marker(value);
      marker_end = stream_length - 1;
      send_filler(4);
      write_mode = WRITE_CORE_RATE;
      run_until_match(300);
      expect_match_at(marker_end, "marker after the discard");
      if (first_take_index < 0)
        fail("no word taken after the discard");
    end

    // A marker placed from inside the FIFO, through the dropped words, to past the discard
    for (int gap = 0; gap <= 64; gap++)
      marker_around_flush(WRITE_CORE_RATE, 0, gap);
    for (int gap = 0; gap <= 64; gap++)
      marker_around_flush(WRITE_CORE_RATE, 1, gap);
    for (int gap = 0; gap <= 64; gap++)
      marker_around_flush(WRITE_SYMBOL_RATE, 1, gap);
    begin_case("marker sweep");
    note($sformatf("marker sweep: %0d whole, %0d right after the discard, %0d dropped whole, %0d cut at its start",
                   sweep_whole, sweep_right_after, sweep_dropped, sweep_cut));
    if (sweep_whole == 0 || sweep_right_after < 3 || sweep_dropped == 0 || sweep_cut == 0)
      fail("the marker sweep missed a placement");

    // The history and the pop count are kept, so a window of symbols popped on both sides of a flush matches
    for (int after = 1; after <= 16; after++) begin
      begin_case($sformatf("window with %0d symbols after the flush", after));
      reset_lane(2);
      marker = DEFAULT_MARKER;
      write_mode = WRITE_CORE_RATE;
      send_nonzero(40 + after);
      run(30);
      write_mode = WRITE_BURST;
      send_nonzero(60);
      return_request = 1;
      step(0);
      write_mode = WRITE_CORE_RATE;
      run_until_discard_ends(60);
      limit = 0;
      while (!(pops_since_flush == after - 1 && model_count > 0) && limit < 100) begin
        step(0);
        limit++;
      end
      if (limit == 100)
        fail($sformatf("%0d pops since the flush, expected %0d", pops_since_flush, after - 1));
      marker = window_marker(1);
      marker_end = model_fifo_index[0];
      step(0);
      expect_match_at(marker_end, "window across the flush");
      if (after < 16 && popped_epoch[(popped_total - 16) % 16] == flush_epoch)
        fail("the window does not reach back across the flush");
    end

    // A second flush 1 to 24 cycles after the first, with words waiting at both
    for (int delay = 1; delay <= 24; delay++) begin
      begin_case($sformatf("second flush %0d cycles after the first", delay));
      value = make_marker();
      marker = value;
      reset_lane(2);
      write_mode = WRITE_BURST;
      restart_on_overflow = 0;
      send_filler(18);
      send_marker(value);
      send_filler(30);
      send_marker(value);
      send_filler(60);
      run_until_match(200);
      run(30);
      write_mode = delay % 2 == 0 ? WRITE_CORE_RATE : WRITE_SYMBOL_RATE;
      limit = flush_epoch;
      return_request = 1;
      step(0);
      repeat (delay - 1) step(0);
      return_request = 1;
      step(0);
      run(2);
      if (flush_epoch != limit + 2)
        fail($sformatf("%0d flushes, expected 2", flush_epoch - limit));
      run_until_discard_ends(60);
      send_filler(5);
      send_marker(value);
      marker_end = stream_length - 1;
      send_filler(4);
      run_until_match(300);
      expect_match_at(marker_end, "marker after both flushes");
    end

    // Locked lane runs dry: the loss comes on the 17th empty cycle, and the flush finds the buffer empty
    begin_case("dry lane");
    value = make_marker();
    marker = value;
    reset_lane(2);
    write_mode = WRITE_CORE_RATE;
    send_filler(20);
    send_marker(value);
    send_random(30);
    run_until_match(200);
    others_matched = 1;
    run(10);
    write_mode = WRITE_STOPPED;
    limit = 0;
    while (model_count > 0 && limit < 200) begin
      step(0);
      limit++;
    end
    if (!ctrl_locked || model_count > 0)
      fail($sformatf("locked %b with %0d symbols held, expected a lock with none", ctrl_locked, model_count));
    limit = 0;
    last_dry_expected = 0;
    while (!last_dry_expected && limit < 40) begin
      step(0);
      limit++;
    end
    if (limit != DRY_LIMIT + 1)
      fail($sformatf("dry in empty locked cycle %0d, expected %0d", limit, DRY_LIMIT + 1));
    if (!ctrl_flush)
      fail("no flush after the dry loss");
    step(0);
    if (waiting_at_flush != 0)
      fail($sformatf("%0d words waiting at the dry loss, expected none", waiting_at_flush));
    others_matched = 0;
    write_mode = WRITE_CORE_RATE;
    send_filler(3);
    send_marker(value);
    marker_end = stream_length - 1;
    send_filler(3);
    run_until_match(200);
    expect_match_at(marker_end, "marker after the dry loss");

    // Flush between two words: the buffer shows none in the flush cycle and one in the next, which is dropped
    for (int offset = 0; offset < 6; offset++) begin
      begin_case($sformatf("flush between words, offset %0d", offset));
      value = make_marker();
      marker = value;
      reset_lane(2);
      write_mode = WRITE_CORE_RATE;
      send_filler(20);
      send_marker(value);
      send_filler(80);
      run_until_match(200);
      run(offset);
      limit = 0;
      while (!(!buffer_shows_word(cycle + 1) && buffer_shows_word(cycle + 2)) && limit < 40) begin
        step(0);
        limit++;
      end
      if (limit == 40)
        fail("no cycle without a word before one with a word");
      ctrl_manual = 1;
      ctrl_flush = 1;
      ctrl_locked = 0;
      ctrl_advance = 0;
      step(0);
      ctrl_flush = 0;
      ctrl_manual = 0;
      run_until_discard_ends(40);
      if (dropped_since_flush == 0)
        fail("the word shown after the flush was not dropped");
      send_marker(value);
      marker_end = stream_length - 1;
      send_filler(4);
      run_until_match(300);
      expect_match_at(marker_end, "marker after the flush");
    end

    // Flush with locked still high, which the deskew control never raises, while the FIFO holds symbols
    begin_case("flush with locked high");
    value = make_marker();
    marker = value;
    reset_lane(2);
    write_mode = WRITE_CORE_RATE;
    send_filler(20);
    send_marker(value);
    send_random(80);
    run_until_match(200);
    run(10);
    others_matched = 1;
    run(30);
    if (!ctrl_locked || model_count == 0)
      fail($sformatf("locked %b with %0d symbols held, expected a lock with some", ctrl_locked, model_count));
    ctrl_manual = 1;
    ctrl_locked = 1;
    ctrl_advance = 0;
    ctrl_flush = 1;
    step(0);
    ctrl_locked = 0;
    ctrl_flush = 0;
    step(0);
    ctrl_manual = 0;
    others_matched = 0;
    others_late_one_in = 0;
    write_mode = WRITE_CORE_RATE;
    run_until_discard_ends(60);
    send_filler(4);
    send_marker(value);
    marker_end = stream_length - 1;
    send_filler(4);
    run_until_match(300);
    expect_match_at(marker_end, "marker after the flush");

    // Reset in the discard: the buffer is reset with the lane, so the first search after it starts from nothing
    begin_case("reset while discarding");
    value = make_marker();
    marker = value;
    reset_lane(2);
    write_mode = WRITE_BURST;
    restart_on_overflow = 0;
    send_filler(20);
    send_marker(value);
    send_filler(60);
    run_until_match(200);
    run(30);
    return_request = 1;
    step(0);
    run(3);
    if (!model_discard)
      fail("the case meant the reset to fall in the discard");
    reset_lane(2);
    write_mode = WRITE_CORE_RATE;
    send_marker(value);
    marker_end = stream_length - 1;
    send_filler(4);
    run_until_match(200);
    expect_match_at(marker_end, "marker from the first pop after the reset");

    // The history reads as level 0 after a reset, so the tail of a marker with leading level-0 symbols must not
    // match before the lane has popped 15 symbols since the reset, idle cycles included or not
    for (int zeros = 1; zeros <= 15; zeros++) begin
      begin_case($sformatf("tail of a marker with %0d leading level-0 symbols after a reset", zeros));
      value = make_marker(zeros);
      marker = value;
      reset_lane(1 + zeros % 2);
      write_mode = WRITE_CORE_RATE;
      if (zeros % 2 == 1)
        run(40);
      for (int i = zeros; i < 16; i++)
        send_level(value[2 * i +: 2]);
      send_filler(4);
      run(40);
      expect_no_match("tail alone");
      send_marker(value);
      marker_end = stream_length - 1;
      send_filler(4);
      run_until_match(100);
      expect_match_at(marker_end, "whole marker after the tail");
    end

    run_random();

    begin_case("coverage");
    note($sformatf("coverage: full FIFO %0d at 23 and %0d at 24, overflow %0d locked and %0d in search, dry %0d",
                   cover_full_23, cover_full_24, cover_overflow_locked, cover_overflow_search, cover_dry));
    note($sformatf("coverage: flushes %0d ending a lock, %0d on an odd half, %0d with eight words waiting",
                   cover_flush_end_of_lock, cover_flush_odd_half, cover_flush_eight));
    note($sformatf("coverage: flushes %0d in the discard, %0d in a cycle that would clear it", cover_flush_in_discard,
                   cover_flush_over_clear));
    note($sformatf("coverage: markers %0d whole, %0d dropped whole, %0d cut", cover_marker_whole,
                   cover_marker_dropped, cover_marker_cut));
    note($sformatf("coverage: matches %0d right after a discard, %0d across a flush", cover_match_right_after,
                   cover_match_across));
    if (cover_full_23 == 0 || cover_full_24 == 0 || cover_overflow_locked == 0 || cover_overflow_search == 0 ||
        cover_dry == 0 || cover_flush_end_of_lock == 0 || cover_flush_odd_half == 0 || cover_flush_eight == 0 ||
        cover_flush_over_clear == 0 || cover_flush_in_discard == 0 || cover_marker_dropped == 0 ||
        cover_marker_cut == 0 || cover_match_right_after == 0 || cover_match_across == 0)
      fail("a kind of event was not reached");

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
