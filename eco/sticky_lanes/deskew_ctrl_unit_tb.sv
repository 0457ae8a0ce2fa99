// Unit testbench of deskew_ctrl for the loss-of-lock events of release 1.1
`timescale 1ns / 1ps

module deskew_ctrl_unit_tb;

  localparam int SCRIPT_LENGTH = 256;
  localparam int RANDOM_CYCLES = 20000;
  localparam int MAX_PRINTED = 40;
  localparam real TIME_LIMIT_NS = 100000.0;

  // Ports
  logic clk = 0;
  logic rst = 1;
  logic [3:0] lane_rst = 0;
  logic [3:0] matched = 0;
  logic [3:0] has_symbol_next = 0;
  logic [3:0] overflow = 0;
  logic [3:0] dry = 0;
  logic [3:0] empty = 0;
  wire locked;
  wire [3:0] advance_lane;
  wire advance_shared;
  wire flush;
  wire load_first;
  wire load_segment;
  wire [31:0] stage0_symbol;
  wire [10:0] sticky_set;

  deskew_ctrl dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .lane_rst        (lane_rst),
    .matched         (matched),
    .has_symbol_next (has_symbol_next),
    .overflow        (overflow),
    .dry             (dry),
    .empty           (empty),
    .locked          (locked),
    .advance_lane    (advance_lane),
    .advance_shared  (advance_shared),
    .flush           (flush),
    .load_first      (load_first),
    .load_segment    (load_segment),
    .stage0_symbol   (stage0_symbol),
    .sticky_set      (sticky_set)
  );

  always #0.5 clk = ~clk;

  // Results
  int errors = 0;
  string case_name = "reset";
  int case_cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("%t  FAIL %s, cycle %0d: %s", $realtime, case_name, case_cycle, message);
  endtask

  task automatic note(input string message);
    $display("%t  %s", $realtime, message);
  endtask

  // sticky_set is STICKY without its reserved bit 2, as ahb_regs reads it back:
  // loss_of_lock, overflow, dry, overflow_lane[3:0], empty_lane[3:0]
  function automatic logic [10:0] loss_set(input logic by_overflow, input logic by_dry, input logic [3:0] overflow_lanes,
                                           input logic [3:0] empty_lanes);
    return {empty_lanes, overflow_lanes, by_dry, by_overflow, 1'b1};
  endfunction

  function automatic string describe(input logic [10:0] value);
    return $sformatf("loss %b overflow %b dry %b overflow_lane %b empty_lane %b", value[0], value[1], value[2],
                     value[6:3], value[10:7]);
  endfunction

  // Reference from the specification. empty_lane is the latest locked cycle without an advance in the present lock,
  // the cycle of the loss included, so we forget the waits of a lock when the next one starts.
  logic model_locked = 0;
  logic [3:0] model_waited = 0;
  logic [10:0] model_set = 0;
  logic model_known = 0;
  logic case_expect_valid = 0;
  logic [10:0] case_expect = 0;

  // Coverage of the random run
  int losses = 0;
  int losses_in_wait = 0;
  int losses_after_wait = 0;
  int losses_before_wait = 0;
  int locks = 0;

  // One core cycle. has_symbol_next announces the next cycle's empty flags, so we pass those in as well.
  task automatic step(input logic reset, input logic [3:0] lane_reset, input logic [3:0] matched_lanes,
                      input logic [3:0] overflow_lanes, input logic [3:0] dry_lanes, input logic [3:0] empty_lanes,
                      input logic [3:0] empty_following, input logic expect_valid, input logic [10:0] expected);
    logic advance_now;
    logic lose_overflow;
    logic lose_dry;
    logic lose;
    logic lock_start;
    logic [3:0] waited_now;

    @(negedge clk);
    case_cycle++;
    advance_now = model_locked & ~|empty_lanes;

    // Outputs of the last edge
    if (model_known) begin
      if (locked !== model_locked)
        fail($sformatf("locked %b, expected %b", locked, model_locked));
      if (advance_shared !== advance_now || advance_lane !== {4{advance_now}})
        fail($sformatf("advance_shared %b advance_lane %b, expected %b", advance_shared, advance_lane, advance_now));
      if (sticky_set !== model_set)
        fail($sformatf("sticky_set %s, expected %s", describe(sticky_set), describe(model_set)));
      if (case_expect_valid && model_set !== case_expect)
        fail($sformatf("reference gives %s, case expects %s", describe(model_set), describe(case_expect)));
    end

    // Inputs of this cycle
    rst = reset;
    lane_rst = lane_reset;
    matched = matched_lanes;
    overflow = overflow_lanes;
    dry = dry_lanes;
    empty = empty_lanes;
    has_symbol_next = ~empty_following;
    case_expect_valid = expect_valid;
    case_expect = expected;

    // Reference
    if (reset) begin
      model_locked = 0;
      model_waited = 0;
      model_set = 0;
      model_known = 1;
    end else begin
      lose_overflow = model_locked & |overflow_lanes;
      lose_dry = model_locked & |dry_lanes;
      lose = lose_overflow | lose_dry;
      waited_now = (model_locked & ~advance_now) ? empty_lanes : model_waited;
      model_set = lose ? loss_set(lose_overflow, lose_dry, overflow_lanes, waited_now) : 11'd0;
      lock_start = ~model_locked & (&matched_lanes) & ~|(matched_lanes & overflow_lanes) & ~|lane_reset;
      if (lock_start)
        model_waited = 0;
      else if (model_locked)
        model_waited = waited_now;
      if (lose) begin
        losses++;
        if (model_locked & ~advance_now)
          losses_in_wait++;
        else if (|waited_now)
          losses_after_wait++;
        else
          losses_before_wait++;
      end
      if (lock_start)
        locks++;
      model_locked = lock_start | (model_locked & ~lose & ~|lane_reset);
    end
  endtask

  // Script of a directed case, one entry a cycle
  logic [3:0] script_empty [SCRIPT_LENGTH];
  logic [3:0] script_overflow [SCRIPT_LENGTH];
  logic [3:0] script_dry [SCRIPT_LENGTH];
  logic [3:0] script_matched [SCRIPT_LENGTH];
  logic [3:0] script_lane_reset [SCRIPT_LENGTH];
  logic script_reset [SCRIPT_LENGTH];
  logic script_expect_valid [SCRIPT_LENGTH];
  logic [10:0] script_expect [SCRIPT_LENGTH];
  int script_length = 0;

  task automatic add(input logic reset, input logic [3:0] lane_reset, input logic [3:0] matched_lanes,
                     input logic [3:0] overflow_lanes, input logic [3:0] dry_lanes, input logic [3:0] empty_lanes,
                     input logic expect_valid, input logic [10:0] expected);
    if (script_length == SCRIPT_LENGTH) begin
      fail("script too long");
    end else begin
      script_reset[script_length] = reset;
      script_lane_reset[script_length] = lane_reset;
      script_matched[script_length] = matched_lanes;
      script_overflow[script_length] = overflow_lanes;
      script_dry[script_length] = dry_lanes;
      script_empty[script_length] = empty_lanes;
      script_expect_valid[script_length] = expect_valid;
      script_expect[script_length] = expected;
      script_length++;
    end
  endtask

  task automatic add_search(input int cycles);
    repeat (cycles) add(0, 0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic add_lock();
    add(0, 0, 4'hF, 0, 0, 0, 0, 0);
  endtask

  task automatic add_advances(input int cycles);
    repeat (cycles) add(0, 0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic add_wait(input logic [3:0] empty_lanes);
    add(0, 0, 0, 0, 0, empty_lanes, 0, 0);
  endtask

  // The loss cycle, with the event that the following cycle must show
  task automatic add_overflow_loss(input logic [3:0] overflow_lanes, input logic [3:0] empty_lanes,
                                   input logic [3:0] empty_lane);
    add(0, 0, 0, overflow_lanes, 0, empty_lanes, 1, loss_set(1, 0, overflow_lanes, empty_lane));
  endtask

  // A lane empty for 17 cycles, the last of them with dry
  task automatic add_dry_loss(input logic [3:0] dry_lanes, input logic [3:0] empty_lanes,
                              input logic [3:0] overflow_lanes, input logic [3:0] empty_lane);
    repeat (16) add_wait(dry_lanes);
    add(0, 0, 0, overflow_lanes, dry_lanes, empty_lanes, 1, loss_set(|overflow_lanes, 1, overflow_lanes, empty_lane));
  endtask

  task automatic add_core_reset(input int cycles, input logic [3:0] overflow_lanes, input logic [3:0] empty_lanes);
    add(1, 0, 0, overflow_lanes, 0, empty_lanes, 0, 0);
    repeat (cycles - 1) add(1, 0, 0, 0, 0, 0, 0, 0);
  endtask

  // Directed case, ending in search
  task automatic play(input string name);
    case_name = name;
    case_cycle = 0;
    add_search(3);
    for (int i = 0; i < script_length; i++)
      step(script_reset[i], script_lane_reset[i], script_matched[i], script_overflow[i], script_dry[i],
           script_empty[i], (i + 1 < script_length) ? script_empty[i + 1] : 4'd0, script_expect_valid[i],
           script_expect[i]);
    script_length = 0;
  endtask

  // Random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input int one_in);
    return (next_random() % one_in) == 0;
  endfunction

  // Random traffic. The lanes drop their match in a flush, so we drive matched only after a flush is over.
  task automatic run_random();
    logic [3:0] empty_now;
    logic [3:0] empty_next;
    logic [3:0] overflow_now;
    logic [3:0] dry_now;
    logic [3:0] matched_now;
    logic [3:0] lane_reset_now;
    logic reset_now;
    int reset_left;
    int lane_reset_left;
    int quiet;
    int slow_lane;
    int lane;

    case_name = "random";
    case_cycle = 0;
    locks = 0;
    losses = 0;
    losses_in_wait = 0;
    losses_after_wait = 0;
    losses_before_wait = 0;
    empty_next = 0;
    reset_left = 0;
    lane_reset_left = 0;
    quiet = 0;
    lane_reset_now = 0;
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      empty_now = empty_next;
      overflow_now = 0;
      dry_now = 0;
      matched_now = 0;
      reset_now = 0;
      slow_lane = (cycle / 2000) % 4;
      if (lane_reset_left == 0)
        lane_reset_now = 0;

      if (reset_left == 0 && lane_reset_left == 0 && chance(3000))
        reset_left = 3;
      if (reset_left == 0 && lane_reset_left == 0 && chance(1500)) begin
        lane_reset_left = 2 + next_random() % 3;
        lane_reset_now = 4'd1 << (next_random() % 4);
      end

      if (reset_left > 0) begin
        reset_now = 1;
        reset_left--;
      end else if (lane_reset_left > 0) begin
        lane_reset_left--;
      end else begin
        if (model_locked) begin
          if (chance(120))
            overflow_now = next_random() % 15 + 1;
          if (chance(200))
            dry_now = empty_now & (next_random() % 16);
        end else begin
          if (chance(40))
            overflow_now = next_random() % 16;
          if (quiet >= 2 && chance(6))
            matched_now = chance(4) ? next_random() % 16 : 4'hF;
        end
      end

      // Flushes follow a loss, a restart and the start of a lane reset
      if ((model_locked & |(overflow_now | dry_now)) | |(~model_locked & matched_now & overflow_now) |
          |lane_reset_now | reset_now)
        quiet = 0;
      else
        quiet++;

      empty_next = 0;
      for (lane = 0; lane < 4; lane++)
        if (chance(lane == slow_lane ? 5 : 30))
          empty_next[lane] = 1;

      step(reset_now, lane_reset_now, matched_now, overflow_now, dry_now, empty_now, empty_next, 0, 0);
    end
    note($sformatf("random: %0d locks, %0d losses (%0d in a wait, %0d after a wait, %0d before any wait)", locks,
                   losses, losses_in_wait, losses_after_wait, losses_before_wait));
    if (losses_in_wait == 0 || losses_after_wait == 0 || losses_before_wait == 0)
      fail("random traffic missed a kind of loss");
  endtask

  // Cases
  initial begin
    int j;
    int k;

    $timeformat(-9, 1, " ns", 10);

    // Core reset
    add_core_reset(4, 0, 0);
    add_search(2);
    play("reset");

    // Loss in a cycle without an advance: the lanes empty in that cycle
    for (k = 0; k < 4; k++) begin
      j = (k + 1) % 4;
      add_lock();
      add_advances(5);
      add_wait(4'd1 << j);
      add_advances(3);
      add_overflow_loss(4'd1 << ((k + 2) % 4), 4'd1 << k, 4'd1 << k);
      play($sformatf("loss_in_wait lane %0d", k));
    end
    add_lock();
    add_advances(2);
    add_wait(4'b1000);
    add_overflow_loss(4'b0001, 4'b0110, 4'b0110);
    play("loss_in_wait two lanes");

    for (k = 0; k < 4; k++) begin
      j = (k + 3) % 4;
      add_lock();
      add_advances(4);
      add_wait(4'd1 << j);
      add_advances(2);
      add_dry_loss(4'd1 << k, (4'd1 << k) | (4'd1 << j), 0, (4'd1 << k) | (4'd1 << j));
      play($sformatf("dry_loss lane %0d", k));
    end

    // Loss in an advance cycle after waits: the lanes of the latest wait
    for (k = 0; k < 4; k++) begin
      j = (k + 1) % 4;
      add_lock();
      add_advances(3);
      add_wait(4'd1 << j);
      add_advances(4);
      add_wait(4'd1 << k);
      add_advances(6);
      add_overflow_loss(4'd1 << j, 0, 4'd1 << k);
      play($sformatf("loss_after_wait lane %0d", k));
    end
    add_lock();
    add_wait(4'b0001);
    add_advances(2);
    add_wait(4'b1010);
    add_advances(40);
    add_overflow_loss(4'b0100, 0, 4'b1010);
    play("loss_after_wait two lanes, 40 advances later");

    // Loss before the lock has waited once, after a lock that waited
    add_lock();
    add_advances(3);
    add_wait(4'b0100);
    add_advances(2);
    add_overflow_loss(4'b0001, 0, 4'b0100);
    add_search(3);
    add_lock();
    add_advances(10);
    add_overflow_loss(4'b0010, 0, 0);
    play("loss_before_wait");

    add_lock();
    add_wait(4'b1000);
    add_overflow_loss(4'b0001, 0, 4'b1000);
    add_search(3);
    add_lock();
    add_overflow_loss(4'b0001, 0, 0);
    play("loss_before_wait in the first locked cycle");

    // The first wait is the cycle of the loss
    add_lock();
    add_wait(4'b0001);
    add_overflow_loss(4'b1000, 0, 4'b0001);
    add_search(3);
    add_lock();
    add_advances(5);
    add_overflow_loss(4'b1000, 4'b0010, 4'b0010);
    play("loss_before_wait, the loss cycle waits");

    // A second lock after a loss that named a lane, lost before it waits
    for (k = 0; k < 4; k++) begin
      add_lock();
      add_advances(2);
      add_wait(4'd1 << k);
      add_advances(3);
      add_overflow_loss(4'd1 << ((k + 1) % 4), 0, 4'd1 << k);
      add_search(3);
      add_lock();
      add_advances(8);
      add_overflow_loss(4'd1 << ((k + 1) % 4), 0, 0);
      play($sformatf("relock lane %0d", k));
    end

    // Core reset in mid-lock, with an overflow in its first cycle, then a lock lost before it waits
    for (k = 0; k < 4; k++) begin
      add_lock();
      add_advances(2);
      add_wait(4'd1 << k);
      add_advances(2);
      add_core_reset(4, 4'd1 << ((k + 2) % 4), 0);
      add_search(2);
      add_lock();
      add_advances(5);
      add_overflow_loss(4'd1 << ((k + 2) % 4), 0, 0);
      play($sformatf("core_reset lane %0d", k));
    end
    add_lock();
    add_wait(4'b0010);
    add_core_reset(3, 0, 4'b0010);
    add_search(2);
    add_lock();
    add_overflow_loss(4'b0001, 0, 0);
    play("core_reset in a wait");

    // Overflow lanes
    for (k = 0; k < 4; k++) begin
      add_lock();
      add_advances(3);
      add_overflow_loss(4'd1 << k, 0, 0);
      play($sformatf("overflow_lane %0d", k));
    end
    add_lock();
    add_overflow_loss(4'b1010, 0, 0);
    add_search(3);
    add_lock();
    add_overflow_loss(4'b0101, 0, 0);
    add_search(3);
    add_lock();
    add_overflow_loss(4'b1111, 0, 0);
    play("overflow_lane several");

    add_lock();
    add_advances(2);
    add_dry_loss(4'b0010, 4'b0010, 4'b0001, 4'b0010);
    play("dry and overflow in one cycle");

    // Events that set no bit: restart in search, events out of lock, a lane reset in mid-lock
    add(0, 0, 4'b0011, 4'b0001, 0, 0, 0, 0);
    add_search(2);
    add(0, 0, 0, 4'b1111, 4'b1111, 4'b1111, 0, 0);
    add_search(2);
    add(0, 0, 4'hF, 4'b0100, 0, 0, 0, 0);
    add_search(3);
    play("no_loss out of lock");

    for (k = 0; k < 4; k++) begin
      add_lock();
      add_advances(2);
      add_wait(4'd1 << k);
      add(0, 4'd1 << k, 0, 0, 0, 0, 0, 0);
      add(0, 4'd1 << k, 0, 0, 0, 0, 0, 0);
      add(0, 4'd1 << k, 0, 0, 0, 0, 0, 0);
      add_search(3);
      add_lock();
      add_advances(4);
      add_overflow_loss(4'b0001, 0, 0);
      play($sformatf("lane_reset lane %0d", k));
    end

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
