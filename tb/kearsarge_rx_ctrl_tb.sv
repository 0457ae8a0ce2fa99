// Control, register and reset testbench of kearsarge_rx, written from the specification and the interface document
`timescale 1ns / 1ps

module kearsarge_rx_ctrl_tb;

  // Clocks
  localparam real CORE_HIGH = 0.470;
  localparam real CORE_LOW = 0.471;
  localparam real CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam real HCLK_FIRST_EDGE = 1.3;
  localparam real HCLK_PERIOD = 4.0;
  localparam real LANE_HALF = 0.9998;
  localparam real LANE_PERIOD = 2.0 * LANE_HALF;

  // AHB master timing: drive after the edge, sample just before the next one
  localparam real DRIVE_DELAY = 0.5;
  localparam real SAMPLE_DELAY = 3.25;
  localparam longint DRIVE_PHASE_PS = 1800;
  localparam longint HCLK_PERIOD_PS = 4000;
  localparam int WAIT_LIMIT = 1000;

  // Lane stimulus
  localparam int FRAME = 256;
  localparam int MARKER_SYMBOLS = 16;
  localparam int MAX_SYMBOLS = 1 << 18;
  localparam int FRAMES = MAX_SYMBOLS / FRAME;
  localparam real LANE_DATA_DELAY = 0.3;

  // Checks
  localparam real RESET_MIN = 32.0;
  localparam real WATCHDOG_NS = 240000.0;
  localparam int RELOCK_GAP = 32;
  localparam int SYNC_GROUPS = 8;
  localparam int CORE_RESET_SETTLE = 6;

  // Register map
  localparam logic [11:0] CONFIG = 12'h800;
  localparam logic [11:0] MARKER = 12'h804;
  localparam logic [11:0] HSTATUS = 12'h808;
  localparam logic [11:0] APPLY = 12'h80C;
  localparam logic [11:0] LOAD = 12'h810;
  localparam logic [11:0] STATUS = 12'h814;
  localparam logic [11:0] STICKY = 12'h818;
  localparam logic [11:0] SYMBOL_COUNT = 12'h81C;
  localparam logic [11:0] LMS_SYMBOL = 12'h820;
  localparam logic [11:0] SWITCH_SYMBOL = 12'h830;
  localparam logic [11:0] COEF = 12'h900;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_0400;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_0F0F;
  localparam logic [31:0] MARKER_RESET = 32'hD86C_2793;
  localparam logic [255:0] DEFAULT_SET = (256'h4000 << 16) | (256'h1000 << 224);

  // HTRANS and HSIZE
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [2:0] WORD = 3'd2;

  // Transfer kinds of the core reset sweep
  localparam int KIND_WINDOW_READ = 0;
  localparam int KIND_WINDOW_WRITE = 1;
  localparam int KIND_COEF_READ = 2;
  localparam int KIND_LOAD = 3;
  localparam int KIND_APPLY = 4;
  localparam int KINDS = 5;

  // Reset inputs, by number
  localparam int RESET_CORE = 4;
  localparam int RESET_HCLK = 5;
  localparam int RESET_COUNT = 6;
  localparam int ALL_RESETS = 6;

  // Decision checker states
  localparam int CHECK_IDLE = 0;
  localparam int CHECK_SYNC = 1;
  localparam int CHECK_TRACK = 2;
  localparam int CHECK_LOST = 3;

  // Ports. Verilator wakes no logic on a write from a class method unless the variable is public.
  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n /*verilator public_flat_rw*/ = 0;
  logic hresetn /*verilator public_flat_rw*/ = 0;
  logic lane_rst_n0 /*verilator public_flat_rw*/ = 0;
  logic lane_rst_n1 /*verilator public_flat_rw*/ = 0;
  logic lane_rst_n2 /*verilator public_flat_rw*/ = 0;
  logic lane_rst_n3 /*verilator public_flat_rw*/ = 0;
  logic hsel /*verilator public_flat_rw*/ = 0;
  logic [11:0] haddr /*verilator public_flat_rw*/ = 0;
  logic [1:0] htrans /*verilator public_flat_rw*/ = IDLE;
  logic hwrite /*verilator public_flat_rw*/ = 0;
  logic [2:0] hsize /*verilator public_flat_rw*/ = WORD;
  logic [31:0] hwdata /*verilator public_flat_rw*/ = 0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [7:0] dec_data;
  wire dec_valid;
  wire [12:0] scan_out;
  wire lane_clk0 = lane_driver[0].clock;
  wire lane_clk1 = lane_driver[1].clock;
  wire lane_clk2 = lane_driver[2].clock;
  wire lane_clk3 = lane_driver[3].clock;

  // One slave on the bus, so HREADY is its own HREADYOUT
  assign hready = hreadyout;

  // Run setup
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  int errors = 0;
  int max_printed = 40;
  bit stimulus_ready /*verilator public_flat_rw*/ = 0;
  real lane_phase [4];
  int lane_skew [4];

  // Sent stream: data levels from one LFSR per lane, and the marker of each frame
  logic [1:0] lane_symbols [4][MAX_SYMBOLS];
  logic [31:0] frame_marker [FRAMES];
  int sent_t [4];
  int taken_t [4];
  int pause_edges [4];
  int hold_t [4];
  int hold_edges [4];
  real core_stop = 0.0;

  // Reset pulses
  bit pulse_request [RESET_COUNT] /*verilator public_flat_rw*/ = '{default: 0};
  bit pulse_busy [RESET_COUNT] /*verilator public_flat_rw*/ = '{default: 0};
  real pulse_delay [RESET_COUNT];
  real pulse_length [RESET_COUNT];

  // Decision checker
  bit decision_check_enabled = 0;
  bit relock_allowed = 1;
  int relock_frame_min = 0;
  int checker_state = CHECK_IDLE;
  int idle_cycles = 0;
  int sync_count = 0;
  logic [7:0] sync_groups [SYNC_GROUPS];
  int lock_frame = 0;
  int lock_count = 0;
  real lock_time = 0.0;
  int lock_groups = 0;
  longint groups_checked = 0;
  logic [7:0] last_dec_data = 0;
  int core_low_cycles = 0;
  int core_high_cycles = 0;
  bit quiet = 0;
  real quiet_after = 0.0;
  real core_asserted_at = 0.0;

  // AHB master
  bit bus_check_enabled = 0;
  typedef struct {
    logic [1:0] trans;
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic error;
    logic aborted;
    int waits;
  } transfer_t;
  transfer_t transfers [64];
  int transfer_count = 0;
  int last_waits = 0;
  bit last_aborted = 0;

  // Expected state
  logic [63:0] window_rows [256];
  logic [1:0] window_known [256];
  logic [255:0] active_set [4];
  logic [255:0] pending_set [4];
  logic [31:0] hclk_config = CONFIG_RESET;
  logic [31:0] hclk_marker = MARKER_RESET;
  int ffe_taps = 0;

  // Test steps are class methods, so that Verilator compiles each one once instead of inlining it at every call
  class Tests;

    //----------------------------------------------------------------------------------------------------------------
    // Reporting

    static task fail(input string message);
      errors++;
      if (errors <= max_printed)
        $display("%t  FAIL %s", $realtime, message);
    endtask

    static task note(input string message);
      $display("%t  %s", $realtime, message);
    endtask

    static task finish_run();
      note($sformatf("%0d decision groups checked over %0d locks", groups_checked, lock_count));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Random numbers

    static function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function int random_range(input int low, input int high);
      int unsigned span;
      span = int'(high - low + 1);
      return low + int'(next_random() % span);
    endfunction

    //----------------------------------------------------------------------------------------------------------------
    // Stimulus

    static task setup();
      logic [22:0] lfsr;
      logic [1:0] level;
      int first_lane;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "registers";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("max_printed=%d", max_printed))
        max_printed = 40;
      random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      if (random_state == 0)
        random_state = 1;
      repeat (4)
        void'(next_random());

      // Skews: markers at most 8 symbols apart at the pins, phase included
      first_lane = int'(seed % 4);
      for (int lane = 0; lane < 4; lane++) begin
        lane_skew[lane] = random_range(0, 6);
        lane_phase[lane] = real'(random_range(0, 1990)) / 1000.0;
        sent_t[lane] = -8;
        taken_t[lane] = -8;
        pause_edges[lane] = 0;
        hold_t[lane] = 0;
        hold_edges[lane] = 0;
      end
      lane_skew[first_lane] = 0;
      lane_skew[(first_lane + 1) % 4] = 6;

      // Data: PRBS23 per lane, two bits per symbol
      for (int lane = 0; lane < 4; lane++) begin
        lfsr = 23'(next_random()) | 23'd1;
        for (int t = 0; t < MAX_SYMBOLS; t++) begin
          for (int bit_index = 0; bit_index < 2; bit_index++) begin
            level[bit_index] = lfsr[22] ^ lfsr[17];
            lfsr = {lfsr[21:0], level[bit_index]};
          end
          lane_symbols[lane][t] = level;
        end
      end
      for (int frame = 0; frame < FRAMES; frame++)
        frame_marker[frame] = MARKER_RESET;

      for (int which = 0; which < RESET_COUNT; which++) begin
        pulse_request[which] = 0;
        pulse_busy[which] = 0;
      end
      for (int row = 0; row < 256; row++) begin
        window_rows[row] = 0;
        window_known[row] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        active_set[lane] = DEFAULT_SET;
        pending_set[lane] = DEFAULT_SET;
      end
      stimulus_ready = 1;
    endtask

    static function logic [5:0] level_sample(input logic [1:0] level);
      case (level)
        2'd0: return -6'sd24;
        2'd1: return -6'sd8;
        2'd2: return 6'sd8;
        default: return 6'sd24;
      endcase
    endfunction

    // Level of symbol t of the common frame timing, before a lane's skew
    static function logic [1:0] sent_level(input int lane, input int t);
      int position;
      if (t < 0)
        return lane_symbols[lane][MAX_SYMBOLS + t];
      if (t >= MAX_SYMBOLS)
        return 2'd0;
      position = t % FRAME;
      if (position < MARKER_SYMBOLS)
        return frame_marker[t / FRAME][2 * position +: 2];
      return lane_symbols[lane][t];
    endfunction

    // Two symbols a word, two equal samples a symbol, oldest sample in bits 5:0
    static function logic [23:0] lane_word(input int lane, input int slot);
      logic [5:0] first;
      logic [5:0] second;
      first = level_sample(sent_level(lane, 2 * slot - lane_skew[lane]));
      second = level_sample(sent_level(lane, 2 * slot + 1 - lane_skew[lane]));
      return {second, second, first, first};
    endfunction

    static function int leading_t();
      int t;
      t = sent_t[0];
      for (int lane = 1; lane < 4; lane++)
        if (sent_t[lane] > t)
          t = sent_t[lane];
      return t;
    endfunction

    // Last symbol that every lane has clocked in
    static function int trailing_t();
      int t;
      t = taken_t[0];
      for (int lane = 1; lane < 4; lane++)
        if (taken_t[lane] < t)
          t = taken_t[lane];
      return t;
    endfunction

    static function int leading_frame();
      int t;
      t = leading_t();
      return t < 0 ? 0 : t / FRAME;
    endfunction

    // Frames that no lane has started yet carry the new marker
    static task send_marker(input logic [31:0] marker);
      for (int frame = leading_frame() + 2; frame < FRAMES; frame++)
        frame_marker[frame] = marker;
    endtask

    // Each lane skips the same number of its own edges, so the skews stay
    static task pause_lanes(input int edges);
      for (int lane = 0; lane < 4; lane++)
        pause_edges[lane] = edges;
    endtask

    // The same, once each lane has clocked in symbol t
    static task hold_lanes(input int t, input int edges);
      for (int lane = 0; lane < 4; lane++) begin
        hold_t[lane] = t;
        hold_edges[lane] = edges;
      end
    endtask

    static task wait_hold_done();
      while (hold_edges[0] + hold_edges[1] + hold_edges[2] + hold_edges[3] > 0)
        #1;
    endtask

    // Until every lane has clocked in symbol t
    static task wait_taken(input int t);
      while (trailing_t() < t)
        #0.5;
    endtask

    // core_clk stays low for the given time, from its next rising edge, while the lanes run on
    static task stop_core_clock(input real length);
      core_stop = length;
      while (core_stop > 0.0)
        #0.5;
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Decisions

    static function logic [7:0] expected_group(input int frame, input int group);
      int t;
      t = frame * FRAME + MARKER_SYMBOLS + group;
      return {sent_level(3, t), sent_level(2, t), sent_level(1, t), sent_level(0, t)};
    endfunction

    // The frame whose symbols 0 to 7 are the first groups of a lock
    static function int find_lock_frame();
      bit match;
      for (int frame = leading_frame(); frame >= relock_frame_min && frame >= 0; frame--) begin
        match = 1;
        for (int group = 0; group < SYNC_GROUPS; group++)
          if (sync_groups[group] !== expected_group(frame, group))
            match = 0;
        if (match)
          return frame;
      end
      return -1;
    endfunction

    static task check_decisions();
      logic [7:0] expected;
      int frame;
      if (!core_rst_n) begin
        core_low_cycles++;
        core_high_cycles = 0;
      end else begin
        core_low_cycles = 0;
        if (core_high_cycles < 1000)
          core_high_cycles++;
      end
      if (!decision_check_enabled) begin
        last_dec_data = dec_data;
        return;
      end

      // Both outputs are zero once a core reset has acted
      if (core_low_cycles >= CORE_RESET_SETTLE && (dec_valid !== 1'b0 || dec_data !== 8'd0))
        fail($sformatf("dec_valid %b dec_data %02h in core reset", dec_valid, dec_data));

      if (dec_valid === 1'b1) begin
        if (quiet && now() > quiet_after)
          fail("decision while a lane is in reset");

        // A long gap means a new lock
        if (checker_state == CHECK_IDLE || idle_cycles > RELOCK_GAP) begin
          if (checker_state != CHECK_IDLE && !relock_allowed)
            fail($sformatf("decisions stopped for %0d cycles and restarted with no reset or loss of lock",
                           idle_cycles));
          checker_state = CHECK_SYNC;
          sync_count = 0;
        end

        case (checker_state)
          CHECK_SYNC: begin
            if (sync_count == 0)
              lock_time = now();
            sync_groups[sync_count] = dec_data;
            sync_count++;
            if (sync_count == SYNC_GROUPS) begin
              frame = find_lock_frame();
              if (frame < 0) begin
                fail($sformatf("first decisions of a lock %02h %02h %02h %02h ... are not symbols 0 to 7 of a frame",
                               sync_groups[0], sync_groups[1], sync_groups[2], sync_groups[3]));
                checker_state = CHECK_LOST;
              end else begin
                lock_frame = frame;
                lock_groups = SYNC_GROUPS;
                lock_count++;
                groups_checked += SYNC_GROUPS;
                checker_state = CHECK_TRACK;
              end
            end
          end
          CHECK_TRACK: begin
            expected = expected_group(lock_frame, lock_groups);
            if (dec_data !== expected)
              fail($sformatf("decision group %0d of the lock on frame %0d: dec_data %02h, sent %02h",
                             lock_groups, lock_frame, dec_data, expected));
            lock_groups++;
            groups_checked++;
          end
          default: ;
        endcase
        idle_cycles = 0;
      end else begin
        if (idle_cycles < 1000000)
          idle_cycles++;
        if (dec_data !== last_dec_data && core_low_cycles == 0 && core_high_cycles > 8)
          fail($sformatf("dec_data changed from %02h to %02h while dec_valid is low", last_dec_data, dec_data));
      end
      last_dec_data = dec_data;
    endtask

    // A reset may end the lock; the new one must start at a marker sent from now on
    static task allow_relock();
      relock_allowed = 1;
      relock_frame_min = leading_frame() - 1;
    endtask

    static task expect_steady();
      relock_allowed = 0;
    endtask

    // A lock whose first decision came after `since`
    static task wait_lock(input real since, input int groups, input real timeout, input string what);
      real limit;
      limit = now() + timeout;
      while (!(checker_state == CHECK_TRACK && lock_time > since && lock_groups >= groups)) begin
        if (now() > limit) begin
          fail($sformatf("%s: no lock with %0d checked decision groups within %0.0f ns", what, groups, timeout));
          return;
        end
        #20;
      end
    endtask

    static task wait_groups(input int groups, input real timeout, input string what);
      int locks;
      int target;
      real limit;
      locks = lock_count;
      target = lock_groups + groups;
      limit = now() + timeout;
      while (!(checker_state == CHECK_TRACK && lock_count == locks && lock_groups >= target)) begin
        if (now() > limit) begin
          fail($sformatf("%s: decisions did not continue", what));
          return;
        end
        #20;
      end
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Resets

    static task set_reset(input int which, input logic level);
      case (which)
        0: lane_rst_n0 = level;
        1: lane_rst_n1 = level;
        2: lane_rst_n2 = level;
        3: lane_rst_n3 = level;
        RESET_CORE: begin
          core_rst_n = level;
          if (!level)
            core_asserted_at = now();
        end
        default: hresetn = level;
      endcase
    endtask

    static task pulse_reset(input int which, input real delay, input real length);
      pulse_delay[which] = delay;
      pulse_length[which] = length;
      pulse_busy[which] = 1;
      pulse_request[which] = 1;
    endtask

    static task wait_reset_done(input int which);
      wait (!pulse_busy[which]);
    endtask

    static task wait_resets_done();
      for (int which = 0; which < RESET_COUNT; which++)
        wait_reset_done(which);
    endtask

    // hresetn rises at the first drive point after `length`, the others just after it
    static task pulse_all(input real delay, input real length);
      for (int which = 0; which < RESET_COUNT; which++)
        pulse_reset(which, delay, which == RESET_HCLK ? length : length + HCLK_PERIOD + 1.0);
    endtask

    // Power-up: every reset low from time 0, hresetn released first
    static task power_up(input bit release_lanes);
      #100;
      bus_check_enabled = 1;
      #20;
      to_drive_point();
      hresetn = 1;
      #20;
      core_rst_n = 1;
      decision_check_enabled = 1;
      if (release_lanes)
        release_lane_resets();
      wait_core_out_of_reset("power-up");
    endtask

    static task release_lane_resets();
      for (int lane = 0; lane < 4; lane++) begin
        #(real'(random_range(0, 3000)) / 1000.0);
        set_reset(lane, 1'b1);
      end
    endtask

    static task wait_core_out_of_reset(input string what);
      logic [31:0] value;
      logic error;
      real limit;
      limit = now() + 2000.0;
      forever begin
        ahb_single(0, HSTATUS, 0, WORD, value, error);
        if (!error && !last_aborted && !value[0])
          break;
        if (now() > limit) begin
          fail($sformatf("%s: HSTATUS.core_in_reset still set", what));
          break;
        end
      end
    endtask

    // Firmware start: clear the reset flag, apply the configuration
    static task firmware_start();
      check_reg(HSTATUS, 32'h2, "HSTATUS after a core reset");
      write_reg(HSTATUS, 32'h2);
      check_reg(HSTATUS, 32'h0, "HSTATUS after clearing core_reset_seen");
      write_reg(APPLY, 32'h0);
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // AHB master

    // In an expression Verilator takes $realtime in whole time units, so it is copied to a real first
    static function real now();
      real time_now;
      time_now = $realtime;
      return time_now;
    endfunction

    static function longint now_ps();
      return longint'(now() * 1000.0);
    endfunction

    static task to_drive_point();
      longint phase;
      phase = (now_ps() - DRIVE_PHASE_PS + 1000 * HCLK_PERIOD_PS) % HCLK_PERIOD_PS;
      if (phase != 0)
        #(real'(HCLK_PERIOD_PS - phase) / 1000.0);
    endtask

    static task hclk_cycles(input int cycles);
      to_drive_point();
      #(HCLK_PERIOD * cycles);
    endtask

    static task bus_idle();
      hsel = 0;
      htrans = IDLE;
      hwrite = 0;
    endtask

    // Runs transfers[0 .. transfer_count-1], each address phase in the data phase of the one before
    static task ahb_run();
      int next_index;
      int data_index;
      logic ready;
      logic response;
      logic [31:0] read_data;
      logic in_reset;
      next_index = 0;
      data_index = -1;
      for (int index = 0; index < transfer_count; index++) begin
        transfers[index].rdata = 0;
        transfers[index].error = 0;
        transfers[index].aborted = 0;
        transfers[index].waits = 0;
      end
      to_drive_point();
      forever begin
        if (next_index < transfer_count) begin
          hsel = 1;
          htrans = transfers[next_index].trans;
          haddr = transfers[next_index].address;
          hwrite = transfers[next_index].write;
          hsize = transfers[next_index].size;
        end else begin
          bus_idle();
        end
        if (data_index >= 0)
          hwdata = transfers[data_index].wdata;

        #(SAMPLE_DELAY);
        ready = hreadyout;
        response = hresp;
        read_data = hrdata;
        in_reset = !hresetn;
        @(posedge hclk);
        #(DRIVE_DELAY);

        // AHB reset ends every transfer
        if (in_reset) begin
          if (data_index >= 0)
            transfers[data_index].aborted = 1;
          for (int index = next_index; index < transfer_count; index++)
            transfers[index].aborted = 1;
          bus_idle();
          break;
        end

        if (data_index >= 0) begin
          if (ready) begin
            transfers[data_index].error = response;
            transfers[data_index].rdata = read_data;
            data_index = -1;
          end else begin
            transfers[data_index].waits++;
            if (transfers[data_index].waits > WAIT_LIMIT) begin
              fail($sformatf("transfer to %03h waits for ever", transfers[data_index].address));
              transfers[data_index].aborted = 1;
              for (int index = next_index; index < transfer_count; index++)
                transfers[index].aborted = 1;
              bus_idle();
              break;
            end
          end
        end
        if (ready && next_index < transfer_count) begin
          data_index = next_index;
          next_index++;
        end
        if (data_index < 0 && next_index >= transfer_count) begin
          bus_idle();
          break;
        end
      end
    endtask

    static task queue_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                  input logic [2:0] size, input logic [1:0] trans);
      transfers[transfer_count].trans = trans;
      transfers[transfer_count].write = write;
      transfers[transfer_count].address = address;
      transfers[transfer_count].wdata = wdata;
      transfers[transfer_count].size = size;
      transfer_count++;
    endtask

    static task ahb_single(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic error);
      transfer_count = 0;
      queue_transfer(write, address, wdata, size, NONSEQ);
      ahb_run();
      rdata = transfers[0].rdata;
      error = transfers[0].error;
      last_waits = transfers[0].waits;
      last_aborted = transfers[0].aborted;
    endtask

    static function bit is_hclk_register(input logic [11:0] address);
      return address == CONFIG || address == MARKER || address == HSTATUS;
    endfunction

    static function string register_name(input logic [11:0] address);
      case (address)
        CONFIG: return "CONFIG";
        MARKER: return "MARKER";
        HSTATUS: return "HSTATUS";
        APPLY: return "APPLY";
        LOAD: return "LOAD";
        STATUS: return "STATUS";
        STICKY: return "STICKY";
        SYMBOL_COUNT: return "SYMBOL_COUNT";
        LMS_SYMBOL: return "LMS_SYMBOL";
        default: begin
          if (address < 12'h800)
            return $sformatf("WINDOW %03h", address);
          if (address >= SWITCH_SYMBOL && address < SWITCH_SYMBOL + 16)
            return $sformatf("SWITCH_SYMBOL%0d", (address - SWITCH_SYMBOL) / 4);
          if (address >= COEF && address < COEF + 256)
            return $sformatf("COEF lane %0d index %0d", (address - COEF) / 64, ((address - COEF) % 64) / 4);
          return $sformatf("address %03h", address);
        end
      endcase
    endfunction

    static task read_reg(input logic [11:0] address, output logic [31:0] data);
      logic error;
      ahb_single(0, address, 0, WORD, data, error);
      if (last_aborted)
        fail($sformatf("read of %s aborted", register_name(address)));
      else if (error)
        fail($sformatf("read of %s got ERROR", register_name(address)));
      else if (is_hclk_register(address) && last_waits != 0)
        fail($sformatf("read of %s had %0d wait states", register_name(address), last_waits));
    endtask

    static task write_reg(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      logic error;
      ahb_single(1, address, data, WORD, unused, error);
      if (last_aborted)
        fail($sformatf("write of %s aborted", register_name(address)));
      else if (error)
        fail($sformatf("write of %s got ERROR", register_name(address)));
      else if (is_hclk_register(address) && last_waits != 0)
        fail($sformatf("write of %s had %0d wait states", register_name(address), last_waits));
    endtask

    static task check_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      read_reg(address, value);
      if (value !== expected)
        fail($sformatf("%s: %s reads %08h, expected %08h", what, register_name(address), value, expected));
    endtask

    static task expect_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
      logic [31:0] unused;
      logic error;
      string action;
      action = "read";
      if (write)
        action = "write";
      ahb_single(write, address, 32'hFFFF_FFFF, size, unused, error);
      if (!error || last_aborted)
        fail($sformatf("%s: %s of %03h with hsize %0d got OKAY", what, action, address, size));
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Window and kernel sets

    static function logic [11:0] window_address(input int row, input int half);
      return 12'(row * 8 + half * 4);
    endfunction

    static function int set_row(input int lane, input int profile, input int word);
      return lane * 64 + profile * 4 + word;
    endfunction

    static task window_write(input int row, input int half, input logic [31:0] value);
      write_reg(window_address(row, half), value);
      window_rows[row][32 * half +: 32] = value;
      window_known[row][half] = 1;
    endtask

    // Every transfer of the list OKAY, and each window read equal to the expected half row
    static task check_window_transfers(input string what);
      logic [11:0] address;
      logic [31:0] expected;
      for (int index = 0; index < transfer_count; index++) begin
        address = transfers[index].address;
        expected = window_rows[address[10:3]][32 * address[2] +: 32];
        if (transfers[index].error || transfers[index].aborted)
          fail($sformatf("%s: transfer %0d to %03h got ERROR", what, index, address));
        else if (!transfers[index].write && transfers[index].rdata !== expected)
          fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, address, transfers[index].rdata,
                         expected));
      end
    endtask

    static task window_check(input int row, input string what);
      for (int half = 0; half < 2; half++)
        if (window_known[row][half])
          check_reg(window_address(row, half), window_rows[row][32 * half +: 32], what);
    endtask

    // Close to the default set, so a clean channel still decides exactly the sent symbols
    static function logic [15:0] small_coefficient();
      int value;
      value = random_range(-96, 95);
      if (value == 0)
        value = 41;
      return 16'(value);
    endfunction

    static function logic [255:0] near_default_set();
      logic [255:0] set;
      for (int index = 0; index < 16; index++)
        set[16 * index +: 16] = small_coefficient();
      set[16 +: 16] = 16'h4000 + 16'(random_range(-192, 191));
      set[224 +: 16] = 16'h1000 + 16'(random_range(-96, 95));
      return set;
    endfunction

    // A set of gain gain_tenths / 10: taps 0 and 1 (which see equal samples) and h0 scaled together. Two such sets
    // at gains 2.5 times apart decide a clean channel exactly, and any mix of their words does not.
    static function logic [255:0] gain_set(input int gain_tenths);
      logic [255:0] set;
      for (int index = 0; index < 16; index++)
        set[16 * index +: 16] = 16'(random_range(-60, 59) | 1);
      set[0 +: 16] = 16'(gain_tenths * 16'h2000 / 10 + random_range(-31, 31));
      set[16 +: 16] = 16'(gain_tenths * 16'h2000 / 10 + random_range(-31, 31));
      set[224 +: 16] = 16'(gain_tenths * 16'h1000 / 10 + random_range(-15, 15));
      set[240 +: 16] = 16'(random_range(-31, 31) | 1);
      return set;
    endfunction

    // A near-default set with every coefficient negated. The FFE output and the references change sign together, so
    // a clean channel still decides exactly, but taps of one set with references of the other mirror every level.
    static function logic [255:0] inverted_set();
      logic [255:0] set;
      set = near_default_set();
      for (int index = 0; index < 16; index++)
        set[16 * index +: 16] = -set[16 * index +: 16];
      return set;
    endfunction

    // Another near-default set that differs from base in every coefficient
    static function logic [255:0] different_set(input logic [255:0] base);
      logic [255:0] set;
      set = near_default_set();
      for (int index = 0; index < 16; index++)
        while (set[16 * index +: 16] == base[16 * index +: 16])
          set[16 * index +: 16] = set[16 * index +: 16] + 16'd3;
      return set;
    endfunction

    static task write_profile(input int lane, input int profile, input logic [255:0] set);
      for (int word = 0; word < 4; word++) begin
        window_write(set_row(lane, profile, word), 0, set[64 * word +: 32]);
        window_write(set_row(lane, profile, word), 1, set[64 * word + 32 +: 32]);
      end
    endtask

    static function logic [255:0] window_set(input int lane, input int profile);
      logic [255:0] set;
      for (int word = 0; word < 4; word++)
        set[64 * word +: 64] = window_rows[set_row(lane, profile, word)];
      return set;
    endfunction

    static task load(input logic [3:0] mask, input int profile);
      write_reg(LOAD, {24'd0, 4'(profile), mask});
      for (int lane = 0; lane < 4; lane++)
        if (mask[lane])
          pending_set[lane] = window_set(lane, profile);
    endtask

    static task wait_switches(input logic [3:0] mask, input string what);
      logic [31:0] status;
      real limit;
      limit = now() + 4000.0;
      forever begin
        read_reg(STATUS, status);
        if ((status[7:4] & mask) == 0 && !status[8])
          break;
        if (now() > limit) begin
          fail($sformatf("%s: switch still pending, STATUS %08h", what, status));
          break;
        end
        hclk_cycles(4);
      end
      for (int lane = 0; lane < 4; lane++)
        if (mask[lane])
          active_set[lane] = pending_set[lane];
    endtask

    static task read_coef_set(input int lane, output logic [31:0] values [16]);
      transfer_count = 0;
      for (int index = 0; index < 16; index++)
        queue_transfer(0, COEF + 12'(64 * lane + 4 * index), 0, WORD, NONSEQ);
      ahb_run();
      for (int index = 0; index < 16; index++) begin
        values[index] = transfers[index].rdata;
        if (transfers[index].error || transfers[index].aborted)
          fail($sformatf("read of COEF lane %0d index %0d got ERROR", lane, index));
      end
    endtask

    // Taps at or above FFE_TAPS read zero; the first set with every tap nonzero shows FFE_TAPS
    static task check_coef(input int lane, input logic [255:0] set, input string what);
      logic [31:0] values [16];
      logic [15:0] coefficient;
      bit all_taps;
      int taps;
      read_coef_set(lane, values);
      all_taps = 1;
      for (int index = 0; index < 12; index++)
        if (set[16 * index +: 16] == 0)
          all_taps = 0;
      if (ffe_taps == 0 && all_taps) begin
        taps = 12;
        for (int index = 11; index >= 0; index--)
          if (values[index] === 0)
            taps = index;
        if (taps >= 6) begin
          ffe_taps = taps;
          note($sformatf("COEF readback shows FFE_TAPS = %0d", ffe_taps));
        end
      end
      for (int index = 0; index < 16; index++) begin
        coefficient = set[16 * index +: 16];
        if (index < 12 && ffe_taps != 0 && index >= ffe_taps)
          coefficient = 0;
        if (values[index] !== {{16{coefficient[15]}}, coefficient})
          fail($sformatf("%s: COEF lane %0d index %0d reads %08h, expected %04h", what, lane, index, values[index],
                         coefficient));
      end
    endtask

    static task check_active_sets(input string what);
      for (int lane = 0; lane < 4; lane++)
        check_coef(lane, active_set[lane], what);
    endtask

    // The switch symbol starts a segment, after the load, before now
    static task check_switch_symbol(input int lane, input int count_before, input string what);
      logic [31:0] symbol;
      logic [31:0] count;
      read_reg(SWITCH_SYMBOL + 12'(4 * lane), symbol);
      read_reg(SYMBOL_COUNT, count);
      if (symbol % 64 != 0 || int'(symbol) < count_before - 1 || int'(symbol) > count_before + 1024 || symbol > count)
        fail($sformatf("%s: SWITCH_SYMBOL%0d %0d, SYMBOL_COUNT %0d before the load and %0d now", what, lane, symbol,
                       count_before, count));
    endtask

    static task read_count(output int count);
      logic [31:0] value;
      read_reg(SYMBOL_COUNT, value);
      count = int'(value);
    endtask

    static task wait_locked(input string what);
      logic [31:0] status;
      real limit;
      limit = now() + 4000.0;
      forever begin
        read_reg(STATUS, status);
        if (status[0])
          break;
        if (now() > limit) begin
          fail($sformatf("%s: STATUS.locked not set", what));
          break;
        end
        hclk_cycles(8);
      end
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Common sequences

    // Power-up, start firmware, wait for the first checked decisions
    static task start_traffic();
      power_up(1);
      firmware_start();
      wait_lock(0.0, 64, 6000.0, "first lock");
      expect_steady();
    endtask

    static task check_hclk_defaults(input string what);
      check_reg(CONFIG, CONFIG_RESET, what);
      check_reg(MARKER, MARKER_RESET, what);
      hclk_config = CONFIG_RESET;
      hclk_marker = MARKER_RESET;
    endtask

    // Core registers after a core reset; locked may already be set again
    static task check_core_defaults(input string what);
      logic [31:0] value;
      read_reg(STATUS, value);
      if ((value & ~32'h1) != 0)
        fail($sformatf("%s: STATUS reads %08h, expected 0 apart from locked", what, value));
      check_reg(STICKY, 0, what);
      check_reg(LMS_SYMBOL, 0, what);
      for (int lane = 0; lane < 4; lane++) begin
        check_reg(SWITCH_SYMBOL + 12'(4 * lane), 0, what);
        active_set[lane] = DEFAULT_SET;
        pending_set[lane] = DEFAULT_SET;
      end
      check_active_sets(what);
    endtask

    // Lane reset in mid-traffic: every lane back to search, then a new lock from symbol 0
    static task lane_reset_relock(input int lane, input real length, input string what);
      real since;
      allow_relock();
      since = now();
      quiet_after = now() + 20.0 * CORE_PERIOD;
      quiet = 1;
      pulse_reset(lane, 0.0, length);
      wait_reset_done(lane);
      quiet = 0;
      wait_lock(since, 64, 6000.0, what);
      expect_steady();
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Registers: reset values, access rules, window halves, commands and status

    static task test_registers();
      logic [31:0] value;
      logic [31:0] new_marker;
      logic [31:0] symbol_before;
      int count_before;
      int count_after;
      real time_before;
      real since;
      int frame;

      // Lanes stay in reset, so the core status keeps its reset values
      power_up(0);
      note("reset values");
      check_reg(STATUS, 0, "reset value");
      check_reg(CONFIG, CONFIG_RESET, "reset value");
      check_reg(MARKER, MARKER_RESET, "reset value");
      check_reg(HSTATUS, 32'h2, "reset value");
      check_reg(APPLY, 0, "read of a write-only register");
      check_reg(LOAD, 0, "read of a write-only register");
      check_reg(STICKY, 0, "reset value");
      check_reg(SYMBOL_COUNT, 0, "reset value");
      check_reg(LMS_SYMBOL, 0, "reset value");
      for (int lane = 0; lane < 4; lane++)
        check_reg(SWITCH_SYMBOL + 12'(4 * lane), 0, "reset value");
      check_active_sets("reset value");

      note("read-write and write-one-to-clear");
      write_reg(CONFIG, 32'hFFFF_FFFF);
      check_reg(CONFIG, CONFIG_MASK, "unused CONFIG bits");
      write_reg(CONFIG, 32'h0000_0A05);
      check_reg(CONFIG, 32'h0000_0A05, "CONFIG");
      write_reg(CONFIG, CONFIG_RESET);
      for (int pass = 0; pass < 4; pass++) begin
        value = pass == 0 ? 32'h5555_AAAA : pass == 1 ? 32'hAAAA_5555 : next_random();
        write_reg(MARKER, value);
        check_reg(MARKER, value, "MARKER");
      end
      write_reg(MARKER, MARKER_RESET);
      write_reg(HSTATUS, 32'h0);
      check_reg(HSTATUS, 32'h2, "HSTATUS after writing zero");
      write_reg(HSTATUS, 32'h1);
      check_reg(HSTATUS, 32'h2, "HSTATUS after writing its read-only bit");
      write_reg(HSTATUS, 32'hFFFF_FFFF);
      check_reg(HSTATUS, 32'h0, "HSTATUS after writing ones");

      note("ERROR responses");
      for (int size = 0; size < 8; size++) begin
        if (size == WORD)
          continue;
        expect_error(1, CONFIG, 3'(size), "hsize");
        expect_error(0, CONFIG, 3'(size), "hsize");
        expect_error(1, MARKER, 3'(size), "hsize");
        expect_error(0, HSTATUS, 3'(size), "hsize");
        expect_error(0, STATUS, 3'(size), "hsize");
        expect_error(1, LOAD, 3'(size), "hsize");
        expect_error(0, COEF + 12'h44, 3'(size), "hsize");
        expect_error(1, APPLY, 3'(size), "hsize");
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1, CONFIG + 12'(offset), WORD, "misaligned");
        expect_error(0, MARKER + 12'(offset), WORD, "misaligned");
        expect_error(1, APPLY + 12'(offset), WORD, "misaligned");
        expect_error(0, COEF + 12'(offset), WORD, "misaligned");
        expect_error(0, SYMBOL_COUNT + 12'(offset), WORD, "misaligned");
      end
      for (int index = 0; index < 12; index++) begin
        case (index % 3)
          0: value = 32'(12'h824 + 12'(4 * random_range(0, 2)));
          1: value = 32'(12'h840 + 12'(4 * random_range(0, 47)));
          default: value = 32'(12'hA00 + 12'(4 * random_range(0, 383)));
        endcase
        expect_error(0, value[11:0], WORD, "unmapped");
        expect_error(1, value[11:0], WORD, "unmapped");
      end
      expect_error(0, 12'h82C, WORD, "unmapped");
      expect_error(1, 12'h8FC, WORD, "unmapped");
      expect_error(0, 12'hFFC, WORD, "unmapped");
      expect_error(1, STATUS, WORD, "read-only");
      expect_error(1, SYMBOL_COUNT, WORD, "read-only");
      expect_error(1, LMS_SYMBOL, WORD, "read-only");
      for (int lane = 0; lane < 4; lane++) begin
        expect_error(1, SWITCH_SYMBOL + 12'(4 * lane), WORD, "read-only");
        expect_error(1, COEF + 12'(64 * lane + 4), WORD, "read-only");
        expect_error(1, COEF + 12'(64 * lane + 4 * random_range(0, 15)), WORD, "read-only");
      end
      check_reg(CONFIG, CONFIG_RESET, "CONFIG after refused writes");
      check_reg(MARKER, MARKER_RESET, "MARKER after refused writes");
      check_reg(STATUS, 0, "STATUS after refused writes");
      check_reg(SWITCH_SYMBOL, 0, "SWITCH_SYMBOL0 after refused writes");
      check_coef(0, DEFAULT_SET, "after refused writes");

      // IDLE and BUSY: zero-wait OKAY, not taken
      transfer_count = 0;
      queue_transfer(1, CONFIG, 32'h0000_0F0F, WORD, IDLE);
      queue_transfer(1, CONFIG, 32'h0000_0F0F, WORD, BUSY);
      queue_transfer(1, LOAD, 32'h0000_001F, WORD, IDLE);
      queue_transfer(1, 12'h010, 32'h1234_5678, WORD, BUSY);
      ahb_run();
      for (int index = 0; index < 4; index++)
        if (transfers[index].error || transfers[index].waits != 0)
          fail($sformatf("IDLE or BUSY to %03h: error %b, %0d wait states", transfers[index].address,
                         transfers[index].error, transfers[index].waits));
      check_reg(CONFIG, CONFIG_RESET, "CONFIG after IDLE and BUSY");
      check_reg(STATUS, 0, "STATUS after IDLE and BUSY");

      test_window_halves();

      note("lanes out of reset");
      release_lane_resets();
      wait_lock(0.0, 64, 6000.0, "first lock");
      expect_steady();
      wait_locked("first lock");
      check_reg(STICKY, 0, "no loss of lock yet");

      // Symbol count: about one symbol a nanosecond while locked
      read_count(count_before);
      time_before = now();
      #1000;
      read_count(count_after);
      if (real'(count_after - count_before) < (now() - time_before) / LANE_HALF - 40.0 ||
          real'(count_after - count_before) > (now() - time_before) / LANE_HALF + 40.0)
        fail($sformatf("SYMBOL_COUNT went from %0d to %0d in %0.1f ns", count_before, count_after,
                       now() - time_before));

      note("APPLY of lms_enable and mu");
      read_count(count_before);
      write_reg(CONFIG, 32'h0000_050F);
      write_reg(APPLY, 32'hFFFF_FFFF);
      hclk_cycles(2);
      begin
        real limit;
        limit = now() + 3000.0;
        forever begin
          read_reg(STATUS, value);
          if (!value[9])
            break;
          if (now() > limit) begin
            fail("STATUS.lms_pending still set");
            break;
          end
        end
      end
      read_reg(LMS_SYMBOL, symbol_before);
      read_count(count_after);
      if (symbol_before % 64 != 0 || int'(symbol_before) < count_before - 16 || int'(symbol_before) > count_after)
        fail($sformatf("LMS_SYMBOL %0d, SYMBOL_COUNT %0d before the apply and %0d after", symbol_before,
                       count_before, count_after));
      // With the default set a clean channel gives no error, so no update
      #500;
      check_active_sets("LMS on with the default set");
      write_reg(CONFIG, CONFIG_RESET);
      write_reg(APPLY, 0);

      note("MARKER takes effect in the next search");
      new_marker = next_random();
      write_reg(MARKER, new_marker);
      check_reg(MARKER, new_marker, "MARKER");
      write_reg(APPLY, 0);
      send_marker(new_marker);
      #(4.0 * FRAME);
      wait_groups(64, 2000.0, "after the marker change");
      lane_reset_relock(random_range(0, 3), 40.0, "lock on the programmed marker");

      note("STICKY");
      pause_lanes(4);
      #1000;
      wait_groups(64, 2000.0, "after a short pause of the lane clocks");
      check_reg(STICKY, 0, "a short pause is absorbed");
      allow_relock();
      since = now();
      pause_lanes(20);
      wait_lock(since, 64, 6000.0, "after a long pause of the lane clocks");
      expect_steady();
      read_reg(STICKY, value);
      if (value[0] !== 1'b1 || value[3] !== 1'b1 || value[2:1] !== 2'b00 || value[31:4] !== 0)
        fail($sformatf("STICKY reads %08h after lanes ran dry, expected 00000009", value));
      write_reg(STICKY, 32'h0);
      check_reg(STICKY, value, "STICKY after writing zero");
      write_reg(STICKY, 32'h8);
      check_reg(STICKY, value & ~32'h8, "STICKY after clearing dry");
      write_reg(STICKY, 32'hFFFF_FFFF);
      check_reg(STICKY, 0, "STICKY after writing ones");

      // The lanes run dry first, so every lane searches. core_clk then stops for 14 lane words: each elastic buffer
      // fills, keeps its eight words in order and drops the later ones. The stall ends 36 symbols ahead of the next
      // marker. Every lane has the same backlog, so the markers still reach the deskew within the lanes' own skew
      // and the block must lock on them. A write pointer that moved on while its buffer was full would leave that
      // lane's backlog far from the others', and the lock would fail.
      note("core_clk stopped while the lanes search");
      allow_relock();
      since = now();
      frame = leading_frame() + 1;
      wait_taken(frame * FRAME + 40);
      hold_lanes(frame * FRAME + 48, 20);
      wait_hold_done();
      wait_taken(frame * FRAME + FRAME - 64);
      stop_core_clock(14.0 * LANE_PERIOD);
      wait_lock(since, 256, 6000.0, "lock after core_clk stopped");
      if (lock_frame != frame + 1)
        fail($sformatf("lock on frame %0d after core_clk stopped in frame %0d", lock_frame, frame));
      expect_steady();
      check_reg(STICKY, 32'h9, "core_clk stopped while the lanes search");
      write_reg(STICKY, 32'hF);
      wait_groups(64, 2000.0, "end of run");
    endtask

    // Each 32-bit half of a window row can be written alone, in any order
    static task test_window_halves();
      int row_a;
      int row_b;
      int row_c;
      note("window halves");
      row_a = random_range(0, 84) * 3;
      row_b = row_a + 1;
      row_c = row_a + 2;
      window_write(row_a, 0, next_random());
      window_write(row_a, 1, next_random());
      window_write(row_b, 0, next_random());
      window_write(row_b, 1, next_random());
      window_check(row_a, "row written low then high");
      window_check(row_b, "row written low then high");

      // One half of a row after writes to another row
      window_write(row_b, 0, next_random());
      window_write(row_b, 1, next_random());
      window_write(row_a, 1, next_random());
      window_check(row_a, "high half alone after another row");
      window_check(row_b, "row written before");
      window_write(row_b, 1, next_random());
      window_write(row_a, 0, next_random());
      window_check(row_a, "low half alone after another row");
      window_check(row_b, "row written before");

      // High half first, and rows interleaved
      window_write(row_c, 1, next_random());
      window_write(row_c, 0, next_random());
      window_check(row_c, "row written high then low");
      window_write(row_a, 0, next_random());
      window_write(row_b, 1, next_random());
      window_write(row_a, 1, next_random());
      window_write(row_c, 0, next_random());
      window_write(row_b, 0, next_random());
      window_check(row_a, "interleaved rows");
      window_check(row_b, "interleaved rows");
      window_check(row_c, "interleaved rows");

      // Byte, halfword and misaligned window accesses
      for (int size = 0; size < 4; size++) begin
        if (size == WORD)
          continue;
        expect_error(1, window_address(row_a, 0), 3'(size), "window hsize");
        expect_error(1, window_address(row_a, 1) + 12'(size), 3'(size), "window hsize");
        expect_error(0, window_address(row_b, 1), 3'(size), "window hsize");
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1, window_address(row_c, 1) + 12'(offset), WORD, "misaligned window");
        expect_error(0, window_address(row_c, 0) + 12'(offset), WORD, "misaligned window");
      end
      window_check(row_a, "after refused window writes");
      window_check(row_b, "after refused window writes");
      window_check(row_c, "after refused window writes");
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Window: single halves in random order, back-to-back, and against the copy engine

    static task test_window();
      int rows [12];
      int row;
      int half;
      int count_before;
      logic [31:0] value;
      logic [255:0] set;
      logic [255:0] before_set;
      logic [63:0] states [3];
      logic [15:0] coefficient;
      logic [31:0] values [16];
      bit match;

      start_traffic();
      test_window_halves();

      note("random single-half writes");
      foreach (rows[index]) begin
        rows[index] = 64 * (index % 4) + 48 + index;
        window_write(rows[index], 0, next_random());
        window_write(rows[index], 1, next_random());
      end
      for (int step = 0; step < 120; step++) begin
        row = rows[random_range(0, 11)];
        half = random_range(0, 1);
        if (random_range(0, 3) == 0)
          check_reg(window_address(row, half), window_rows[row][32 * half +: 32], "random window read");
        else
          window_write(row, half, next_random());
      end
      foreach (rows[index])
        window_check(rows[index], "after random single-half writes");

      note("back-to-back window transfers");
      for (int pass = 0; pass < 4; pass++) begin
        transfer_count = 0;
        for (int index = 0; index < 16; index++) begin
          row = rows[random_range(0, 3) + 4 * (pass % 2)];
          half = random_range(0, 1);
          value = next_random();
          queue_transfer(1, window_address(row, half), value, WORD, NONSEQ);
          window_rows[row][32 * half +: 32] = value;
        end
        for (int index = 0; index < 8; index++)
          for (int read_half = 0; read_half < 2; read_half++)
            queue_transfer(0, window_address(rows[index], read_half), 0, WORD, NONSEQ);
        ahb_run();
        check_window_transfers("back-to-back");
      end

      note("window accesses during kernel-set copies");
      for (int lane = 0; lane < 4; lane++) begin
        write_profile(lane, 1, near_default_set());
        write_profile(lane, 2, near_default_set());
      end
      for (int pass = 0; pass < 4; pass++) begin
        load(4'hF, 1 + pass % 2);
        transfer_count = 0;
        for (int index = 0; index < 6; index++) begin
          row = rows[random_range(0, 11)];
          half = random_range(0, 1);
          if (index % 2 == 0) begin
            value = next_random();
            queue_transfer(1, window_address(row, half), value, WORD, NONSEQ);
            window_rows[row][32 * half +: 32] = value;
          end else begin
            queue_transfer(0, window_address(row, half), 0, WORD, NONSEQ);
          end
        end
        ahb_run();
        check_window_transfers("during a copy");
        wait_switches(4'hF, "copy with window traffic");
        check_active_sets("copy with window traffic");
      end
      foreach (rows[index])
        window_check(rows[index], "after the copies");

      // A copy takes each row whole, as it was before or after each write
      note("window writes to the rows a copy reads");
      for (int pass = 0; pass < 6; pass++) begin
        int lane;
        int word;
        lane = pass % 4;
        word = random_range(0, 3);
        before_set = near_default_set();
        write_profile(lane, 3, before_set);
        set = different_set(before_set);
        row = set_row(lane, 3, word);
        states[0] = window_rows[row];
        states[1] = {states[0][63:32], set[64 * word +: 32]};
        states[2] = set[64 * word +: 64];
        read_count(count_before);
        transfer_count = 0;
        queue_transfer(1, LOAD, {24'd0, 4'd3, 4'(1 << lane)}, WORD, NONSEQ);
        for (int index = 0; index < pass; index++)
          queue_transfer(0, window_address(rows[index], index % 2), 0, WORD, NONSEQ);
        queue_transfer(1, window_address(row, 0), states[1][31:0], WORD, NONSEQ);
        queue_transfer(1, window_address(row, 1), states[2][63:32], WORD, NONSEQ);
        ahb_run();
        for (int index = 0; index < transfer_count; index++)
          if (transfers[index].error || transfers[index].aborted)
            fail($sformatf("transfer to %03h beside a copy got ERROR", transfers[index].address));
        window_rows[row] = states[2];
        window_known[row] = 2'b11;
        pending_set[lane] = before_set;
        wait_switches(4'(1 << lane), "copy beside window writes");
        read_coef_set(lane, values);
        match = 0;
        for (int state = 0; state < 3; state++) begin
          set = before_set;
          set[64 * word +: 64] = states[state];
          if (coef_matches(values, set))
            match = 1;
        end
        if (!match)
          fail($sformatf("copy beside window writes: lane %0d word %0d is no whole row state", lane, word));
        check_switch_symbol(lane, count_before, "copy beside window writes");
        window_check(row, "row written during a copy");
        active_set[lane] = coef_values_set(values);
      end
      wait_groups(64, 2000.0, "end of run");
    endtask

    static function bit coef_matches(input logic [31:0] values [16], input logic [255:0] set);
      logic [15:0] coefficient;
      for (int index = 0; index < 16; index++) begin
        coefficient = set[16 * index +: 16];
        if (index < 12 && ffe_taps != 0 && index >= ffe_taps)
          coefficient = 0;
        if (values[index] !== {{16{coefficient[15]}}, coefficient})
          return 0;
      end
      return 1;
    endfunction

    static function logic [255:0] coef_values_set(input logic [31:0] values [16]);
      logic [255:0] set;
      for (int index = 0; index < 16; index++)
        set[16 * index +: 16] = values[index][15:0];
      return set;
    endfunction

    //----------------------------------------------------------------------------------------------------------------
    // First access after each reset ends

    static task test_first_access();
      logic [31:0] value;
      logic [31:0] status;
      logic error;
      int row;
      bit seen_in_reset;
      real limit;
      real since;
      real started;

      start_traffic();
      row = 200;
      window_write(row, 0, 32'h1357_9BDF);
      window_write(row, 1, 32'h2468_ACE0);

      // hresetn: a NONSEQ in the cycle in which it rises
      for (int pass = 0; pass < 3; pass++) begin
        note($sformatf("first transfer after hresetn, pass %0d", pass));
        to_drive_point();
        hresetn = 0;
        hclk_cycles(2);
        // Not taken while in reset
        ahb_single(1, MARKER, 32'h0F0F_0F0F, WORD, value, error);
        if (!last_aborted)
          fail("a transfer was taken while hresetn is low");
        hclk_cycles(8);
        hresetn = 1;
        hclk_config = CONFIG_RESET;
        hclk_marker = MARKER_RESET;
        case (pass)
          0: begin
            write_reg(CONFIG, 32'h0000_0305);
            check_reg(CONFIG, 32'h0000_0305, "first write after hresetn");
            check_reg(MARKER, MARKER_RESET, "not taken in reset");
            write_reg(CONFIG, CONFIG_RESET);
          end
          1: begin
            check_reg(MARKER, MARKER_RESET, "first read after hresetn");
            check_reg(CONFIG, CONFIG_RESET, "after hresetn");
          end
          default: begin
            window_write(row, 1, 32'h8642_0ECA);
            window_check(row, "first window write after hresetn");
            check_reg(HSTATUS, 0, "HSTATUS after hresetn alone");
          end
        endcase
        wait_groups(32, 2000.0, "hresetn alone");
      end

      // Core reset: the access right after HSTATUS shows the core out of reset
      for (int pass = 0; pass < 2; pass++) begin
        note($sformatf("first access after core_rst_n, pass %0d", pass));
        allow_relock();
        since = now();
        pulse_reset(RESET_CORE, real'(random_range(0, 4000)) / 1000.0, pass == 0 ? RESET_MIN : 120.0);
        seen_in_reset = 0;
        limit = now() + 2000.0;
        forever begin
          transfer_count = 0;
          queue_transfer(0, HSTATUS, 0, WORD, NONSEQ);
          if (pass == 0)
            queue_transfer(0, window_address(row, 0), 0, WORD, NONSEQ);
          else
            queue_transfer(0, COEF + 12'h04, 0, WORD, NONSEQ);
          started = now();
          ahb_run();
          status = transfers[0].rdata;
          if (status[0])
            seen_in_reset = 1;
          // Long enough in reset for the hclk side to see it
          if (!core_rst_n && started > core_asserted_at + 4.0 * HCLK_PERIOD && !transfers[1].error)
            fail("core-side access with the core in reset got OKAY");
          if (seen_in_reset && !status[0]) begin
            if (transfers[1].error)
              fail("first access after HSTATUS shows the core out of reset got ERROR");
            else if (pass == 0 && transfers[1].rdata !== window_rows[row][31:0])
              fail($sformatf("first window read after core reset: %08h", transfers[1].rdata));
            else if (pass == 1 && transfers[1].rdata !== 32'h0000_4000)
              fail($sformatf("first COEF read after core reset: %08h", transfers[1].rdata));
            break;
          end
          if (now() > limit) begin
            fail("HSTATUS.core_in_reset never seen around a core reset");
            break;
          end
        end
        check_reg(HSTATUS, 32'h2, "core_reset_seen");
        write_reg(HSTATUS, 32'h2);
        write_reg(APPLY, 0);
        wait_lock(since, 64, 6000.0, "after core reset");
        expect_steady();
      end

      // Lane resets: an access at once, and traffic resumes
      for (int lane = 0; lane < 4; lane++) begin
        note($sformatf("first access after lane_rst_n%0d", lane));
        allow_relock();
        since = now();
        pulse_reset(lane, 0.0, RESET_MIN);
        wait_reset_done(lane);
        check_reg(window_address(row, 1), window_rows[row][63:32], "access right after a lane reset");
        check_reg(CONFIG, hclk_config, "access right after a lane reset");
        wait_lock(since, 64, 6000.0, "after a lane reset");
        expect_steady();
      end
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Each lane reset alone in mid-traffic

    static task test_lane_reset();
      logic [31:0] switch_symbols [4];
      logic [31:0] held;
      logic [31:0] status;
      int count_before;
      int count_after;
      real released;
      real since;
      int lane;
      int frame;
      int order [4];

      start_traffic();
      for (int index = 0; index < 4; index++) begin
        write_profile(index, 4, near_default_set());
        write_profile(index, 5, near_default_set());
      end
      read_count(count_before);
      load(4'hF, 4);
      wait_switches(4'hF, "first load");
      for (int index = 0; index < 4; index++)
        check_switch_symbol(index, count_before, "first load");
      check_active_sets("first load");
      write_reg(CONFIG, 32'h0000_0900);
      hclk_config = 32'h0000_0900;
      write_reg(APPLY, 0);
      for (int index = 0; index < 4; index++)
        read_reg(SWITCH_SYMBOL + 12'(4 * index), switch_symbols[index]);

      order = '{0, 1, 2, 3};
      for (int index = 3; index > 0; index--) begin
        int other;
        int swap;
        other = random_range(0, index);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end

      foreach (order[index]) begin
        lane = order[index];
        note($sformatf("lane_rst_n%0d alone", lane));
        read_count(count_before);
        allow_relock();
        since = now();
        quiet_after = now() + 20.0 * CORE_PERIOD;
        quiet = 1;
        pulse_reset(lane, real'(random_range(0, 2000)) / 1000.0, real'(random_range(150, 250)));
        #60;
        // Every lane searches; the symbol count holds while unlocked
        read_reg(STATUS, status);
        if (status[0])
          fail($sformatf("STATUS.locked set while lane_rst_n%0d is low", lane));
        read_reg(SYMBOL_COUNT, held);
        #20;
        check_reg(SYMBOL_COUNT, held, "symbol count held while unlocked");
        // An apply while unlocked takes effect at symbol 0 of the next lock
        if (index == 0) begin
          write_reg(CONFIG, 32'h0000_0800);
          hclk_config = 32'h0000_0800;
          write_reg(APPLY, 0);
        end
        wait_reset_done(lane);
        quiet = 0;
        released = now();
        wait_lock(since, 200, 6000.0, $sformatf("relock after lane_rst_n%0d", lane));
        expect_steady();
        check_reg(STICKY, 0, "a lane reset sets no sticky bit");
        read_count(count_after);
        if (real'(count_after) > (now() - released) / LANE_HALF + 16.0 || count_after <= 0)
          fail($sformatf("SYMBOL_COUNT %0d does not count from the new lock", count_after));
        if (index == 0) begin
          check_reg(LMS_SYMBOL, 0, "apply while unlocked");
          read_reg(STATUS, status);
          if (status[9])
            fail("STATUS.lms_pending still set after the lock");
        end
        check_reg(CONFIG, hclk_config, "configuration kept");
        for (int other = 0; other < 4; other++)
          check_reg(SWITCH_SYMBOL + 12'(4 * other), switch_symbols[other], "switch symbol kept");
        check_active_sets("coefficients kept over a lane reset");
      end

      // An armed switch survives the loss of lock and takes place at symbol 0
      note("switch armed across a lane reset");
      lane = random_range(0, 3);
      allow_relock();
      since = now();
      to_drive_point();
      pulse_reset(lane, 0.0, 100.0);
      #(HCLK_PERIOD);
      load(4'(1 << lane), 5);
      wait_reset_done(lane);
      wait_lock(since, 64, 6000.0, "relock with a switch armed");
      expect_steady();
      wait_switches(4'(1 << lane), "switch armed across a lane reset");
      check_reg(SWITCH_SYMBOL + 12'(4 * lane), 0, "switch armed across a lane reset");
      check_active_sets("switch armed across a lane reset");

      // Each lane in turn: a set armed while unlocked switches in at symbol 0 of a lock that the lanes end after
      // symbol 1, before the new set tag has reached the references. A load of another set then runs across the
      // start of the next lock, whose lanes pause after symbol 1. It arms after symbol 1 and switches at symbol 64,
      // so symbols 0 to 63 must meet the references of the first set. The two sets are inverses, so references
      // taken from the wrong one mirror every decision.
      for (lane = 0; lane < 4; lane++) begin
        note($sformatf("lane %0d: switch just before a loss of lock, and a load across the next lock start", lane));
        write_profile(lane, 7, inverted_set());
        write_profile(lane, 8, near_default_set());
        allow_relock();
        since = now();
        frame = leading_frame() + 1;
        wait_taken(frame * FRAME + 40);
        hold_lanes(frame * FRAME + 48, 20);
        wait_hold_done();
        load(4'(1 << lane), 7);
        read_reg(STATUS, status);
        if (status[0] || status[7:4] != 4'(1 << lane))
          fail($sformatf("STATUS %08h after a loss of lock and a load of lane %0d", status, lane));

        frame++;
        hold_lanes(frame * FRAME + MARKER_SYMBOLS + 1, 40);
        wait_taken(frame * FRAME + MARKER_SYMBOLS + 1);
        wait_hold_done();
        wait_switches(4'(1 << lane), "switch at symbol 0 of a short lock");
        check_reg(SWITCH_SYMBOL + 12'(4 * lane), 0, "switch at symbol 0 of a short lock");

        // The copy must already run at symbol 0 and still be writing references when the lanes pause after
        // symbol 1. The load goes out once every lane has clocked in the symbol 30 ahead of symbol 1.
        frame++;
        hold_lanes(frame * FRAME + MARKER_SYMBOLS + 1, 6);
        wait_taken(frame * FRAME + MARKER_SYMBOLS + 1 - 30);
        load(4'(1 << lane), 8);
        wait_lock(since, 64, 6000.0, "lock after a load across its start");
        if (lock_frame != frame)
          fail($sformatf("lock on frame %0d, expected %0d", lock_frame, frame));
        expect_steady();
        wait_switches(4'(1 << lane), "load across a lock start");
        check_reg(SWITCH_SYMBOL + 12'(4 * lane), 64, "load across a lock start");
        check_coef(lane, active_set[lane], "load across a lock start");
        check_reg(STICKY, 32'h9, "two losses of lock by dry lanes");
        write_reg(STICKY, 32'hF);
      end
      check_active_sets("after the loads across a lock start");
      wait_groups(64, 2000.0, "end of run");
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Core reset alone in mid-traffic, and the recovery by firmware

    static task test_core_reset();
      logic [31:0] value;
      int count_before;
      real since;

      start_traffic();
      for (int lane = 0; lane < 4; lane++)
        write_profile(lane, 6, near_default_set());
      window_write(250, 0, 32'hCAFE_F00D);
      window_write(250, 1, 32'h0BAD_BEEF);
      load(4'hF, 6);
      wait_switches(4'hF, "load before the core reset");
      check_active_sets("load before the core reset");
      write_reg(CONFIG, 32'h0000_0B00);
      hclk_config = 32'h0000_0B00;
      write_reg(APPLY, 0);

      // A loss of lock first, so the reset must clear STICKY
      allow_relock();
      since = now();
      pause_lanes(20);
      wait_lock(since, 32, 6000.0, "after a long pause");
      read_reg(STICKY, value);
      if (value == 0)
        fail("STICKY clear after the lanes ran dry");

      note("core_rst_n alone");
      allow_relock();
      since = now();
      pulse_reset(RESET_CORE, real'(random_range(0, 4000)) / 1000.0, 240.0);
      #40;
      check_reg(HSTATUS, 32'h3, "core in reset");
      // Core side: ERROR, and no effect
      expect_error(0, window_address(250, 0), WORD, "window read in core reset");
      expect_error(1, window_address(250, 1), WORD, "window write in core reset");
      expect_error(0, STATUS, WORD, "core register in core reset");
      expect_error(1, STICKY, WORD, "core register in core reset");
      expect_error(0, COEF + 12'h04, WORD, "core register in core reset");
      expect_error(1, LOAD, WORD, "core register in core reset");
      expect_error(1, APPLY, WORD, "core register in core reset");
      expect_error(0, SWITCH_SYMBOL + 12'h4, WORD, "core register in core reset");
      // hclk side: answered
      check_reg(CONFIG, hclk_config, "hclk register in core reset");
      check_reg(MARKER, hclk_marker, "hclk register in core reset");
      write_reg(HSTATUS, 32'h2);
      check_reg(HSTATUS, 32'h3, "core_reset_seen cannot clear in core reset");
      wait_reset_done(RESET_CORE);
      wait_core_out_of_reset("core reset");

      note("state after core reset");
      check_reg(HSTATUS, 32'h2, "after core reset");
      check_core_defaults("after core reset");
      check_reg(CONFIG, hclk_config, "hclk copy kept over a core reset");
      window_check(250, "SRAM kept over a core reset");
      for (int lane = 0; lane < 4; lane++)
        window_check(set_row(lane, 6, 3), "SRAM kept over a core reset");

      note("recovery: clear, apply, load");
      wait_lock(since, 64, 6000.0, "relock after core reset");
      write_reg(HSTATUS, 32'h2);
      check_reg(HSTATUS, 32'h0, "after clearing core_reset_seen");
      write_reg(APPLY, 0);
      read_count(count_before);
      load(4'hF, 6);
      wait_switches(4'hF, "load after core reset");
      check_active_sets("load after core reset");
      for (int lane = 0; lane < 4; lane++)
        check_switch_symbol(lane, count_before, "load after core reset");
      expect_steady();
      wait_groups(200, 2000.0, "after recovery");
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // hresetn alone in mid-traffic, with a copy running

    static task test_hclk_reset();
      logic [31:0] value;
      logic [31:0] lms_symbol;
      logic [31:0] marker;
      logic error;
      int count_before;
      int row;

      start_traffic();
      marker = next_random();
      write_reg(MARKER, marker);
      write_reg(CONFIG, 32'h0000_0C00);
      write_reg(APPLY, 0);
      send_marker(marker);
      for (int lane = 0; lane < 4; lane++) begin
        write_profile(lane, 7, near_default_set());
        write_profile(lane, 8, near_default_set());
      end
      read_reg(LMS_SYMBOL, lms_symbol);
      #(3.0 * FRAME);

      note("hresetn during a copy");
      read_count(count_before);
      load(4'hF, 7);
      to_drive_point();
      hresetn = 0;
      hclk_cycles(10);
      hresetn = 1;
      check_reg(HSTATUS, 32'h0, "HSTATUS after hresetn alone");
      check_hclk_defaults("after hresetn");
      wait_switches(4'hF, "copy across hresetn");
      check_active_sets("copy across hresetn");
      for (int lane = 0; lane < 4; lane++)
        check_switch_symbol(lane, count_before, "copy across hresetn");
      check_reg(LMS_SYMBOL, lms_symbol, "working configuration kept");
      wait_groups(200, 2000.0, "decisions across hresetn");

      // The core kept its working marker, so it relocks on it
      note("working copy kept");
      lane_reset_relock(random_range(0, 3), 60.0, "relock on the working marker after hresetn");

      note("hresetn during a waiting window read");
      row = 17;
      window_write(row, 0, 32'h1111_2222);
      window_write(row + 1, 0, 32'h3333_4444);
      for (int cycle = 0; cycle < 6; cycle++) begin
        load(4'hF, 8 - cycle % 2);
        to_drive_point();
        pulse_reset(RESET_HCLK, HCLK_PERIOD * real'(cycle) + 1.0, RESET_MIN);
        ahb_single(0, window_address(row, 0), 0, WORD, value, error);
        wait_reset_done(RESET_HCLK);
        // The next read must not return the abandoned one's data
        check_reg(window_address(row + 1, 0), window_rows[row + 1][31:0], "first read after hresetn");
        check_reg(window_address(row, 0), window_rows[row][31:0], "second read after hresetn");
        wait_switches(4'hF, "copy across hresetn");
      end
      check_active_sets("copies across hresetn");
      wait_groups(200, 2000.0, "end of run");
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // core_rst_n in each hclk cycle of a waiting transfer, alone or during a copy

    static function string response_name(input logic error);
      if (error)
        return "ERROR";
      return "OKAY";
    endfunction

    static function string kind_name(input int kind);
      case (kind)
        KIND_WINDOW_READ: return "window read";
        KIND_WINDOW_WRITE: return "window write";
        KIND_COEF_READ: return "COEF read";
        KIND_LOAD: return "LOAD write";
        default: return "APPLY write";
      endcase
    endfunction

    // One transfer of a kind; core_rst_n asserted in hclk cycle `cycle` counted from its address phase
    static task core_reset_point(input int kind, input int cycle, input bit during_copy, input bit with_reset,
                                    output logic error, output int waits);
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] readback;
      logic [11:0] address;
      int row;
      int half;
      real offset;

      // The read path holds other data before each read
      check_reg(window_address(31, 0), window_rows[31][31:0], "read before the point");
      if (during_copy)
        load(4'hE, 9);

      row = 30;
      half = cycle & 1;
      new_value = next_random();
      old_value = window_rows[row][32 * half +: 32];
      expected = 0;
      case (kind)
        KIND_WINDOW_READ: begin
          address = window_address(29, half);
          expected = window_rows[29][32 * half +: 32];
        end
        KIND_WINDOW_WRITE: address = window_address(row, half);
        KIND_COEF_READ: begin
          address = COEF + 12'h04;
          expected = 32'h0000_4000;
        end
        KIND_LOAD: address = LOAD;
        default: address = APPLY;
      endcase

      // One idle cycle, then the transfer; cycle -1 is that idle cycle
      to_drive_point();
      if (with_reset) begin
        offset = real'(random_range(0, 3900)) / 1000.0;
        pulse_reset(RESET_CORE, HCLK_PERIOD * real'(cycle + 1) + offset, cycle % 2 == 0 ? RESET_MIN : 48.0);
      end
      hclk_cycles(1);
      ahb_single(kind == KIND_WINDOW_WRITE || kind == KIND_LOAD || kind == KIND_APPLY, address,
                 kind == KIND_WINDOW_WRITE ? new_value : kind == KIND_LOAD ? 32'h0000_0092 : 32'h0, WORD, value,
                 error);
      waits = last_waits;
      if (last_aborted)
        fail($sformatf("%s aborted", kind_name(kind)));

      // OKAY only with the right data
      if (!error && (kind == KIND_WINDOW_READ || kind == KIND_COEF_READ) && value !== expected)
        fail($sformatf("%s with core_rst_n in cycle %0d: OKAY with %08h, expected %08h", kind_name(kind), cycle,
                       value, expected));

      if (with_reset) begin
        wait_reset_done(RESET_CORE);
        wait_core_out_of_reset("core reset in a transfer");
        check_reg(HSTATUS, 32'h2, "core_reset_seen after a core reset in a transfer");
        write_reg(HSTATUS, 32'h2);
      end
      if (kind == KIND_WINDOW_WRITE) begin
        read_reg(address, readback);
        if (readback !== new_value && (!error || readback !== old_value))
          fail($sformatf("window write with core_rst_n in cycle %0d, %s: reads %08h, old %08h, new %08h", cycle,
                         response_name(error), readback, old_value, new_value));
        window_rows[row][32 * half +: 32] = readback;
        check_reg(window_address(row, 1 - half), window_rows[row][32 * (1 - half) +: 32],
                  "other half of a row written across a core reset");
      end

      // Usable afterwards; lane 0 is never loaded here
      check_reg(window_address(29, 1 - half), window_rows[29][32 * (1 - half) +: 32], "after the point");
      check_reg(COEF + 12'h08, 0, "after the point");
      if (!with_reset) begin
        if (during_copy)
          wait_switches(4'hE, "copy without reset");
        else if (kind == KIND_LOAD)
          wait_switches(4'h2, "load without reset");
      end
    endtask

    static task test_core_reset_sweep(input bit during_copy);
      string name;
      int waits [KINDS];
      int error_count;
      int okay_count;
      int measured;
      logic error;
      real since;

      start_traffic();
      allow_relock();
      relock_frame_min = 0;
      window_write(29, 0, 32'hA5A5_0001);
      window_write(29, 1, 32'h5A5A_0002);
      window_write(30, 0, 32'hA5A5_0003);
      window_write(30, 1, 32'h5A5A_0004);
      window_write(31, 0, 32'h0F0F_0005);
      window_write(31, 1, 32'hF0F0_0006);
      for (int lane = 1; lane < 4; lane++)
        write_profile(lane, 9, near_default_set());

      for (int kind = 0; kind < KINDS; kind++) begin
        // Without reset first, for the length of the wait
        core_reset_point(kind, 0, during_copy, 0, error, waits[kind]);
        if (error)
          fail($sformatf("%s%s got ERROR without a reset", kind_name(kind), during_copy ? " during a copy" : ""));
        error_count = 0;
        okay_count = 0;
        for (int cycle = -1; cycle <= waits[kind] + 1; cycle++) begin
          core_reset_point(kind, cycle, during_copy, 1, error, measured);
          if (error)
            error_count++;
          else
            okay_count++;
        end
        name = kind_name(kind);
        if (during_copy)
          name = {name, " during a copy"};
        note($sformatf("%0s: %0d wait states; core_rst_n in %0d cycles gave %0d ERROR and %0d OKAY", name,
                       waits[kind], waits[kind] + 3, error_count, okay_count));
      end
      since = now();

      // The copy engine works after all of it
      note("load after the sweep");
      for (int lane = 0; lane < 4; lane++) begin
        active_set[lane] = DEFAULT_SET;
        write_profile(lane, 10, near_default_set());
      end
      write_reg(APPLY, 0);
      wait_lock(since, 64, 6000.0, "relock after the sweep");
      load(4'hF, 10);
      wait_switches(4'hF, "load after the sweep");
      check_active_sets("load after the sweep");
      expect_steady();
      wait_groups(200, 2000.0, "end of run");
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Every reset at its minimum length, alone and together, from a random state

    static function string reset_name(input int which);
      case (which)
        RESET_CORE: return "core_rst_n";
        RESET_HCLK: return "hresetn";
        ALL_RESETS: return "resets together";
        default: return $sformatf("lane_rst_n%0d", which);
      endcase
    endfunction

    static task program_hclk(input logic [31:0] config_value, input logic [31:0] marker);
      write_reg(CONFIG, config_value);
      write_reg(MARKER, marker);
      hclk_config = config_value;
      hclk_marker = marker;
    endtask

    // Rows of profile 0, which no test loads
    static function int scratch_row(input int index);
      return 64 * (index % 4) + (index / 4) % 4;
    endfunction

    static task test_min_resets();
      int order [7];
      int which;
      int locks;
      int count_before;
      logic [31:0] marker;
      logic [31:0] config_value;
      logic [3:0] mask;
      int row;
      real since;

      start_traffic();

      // Random start state
      note("random start state");
      for (int lane = 0; lane < 4; lane++)
        for (int profile = 11; profile < 13; profile++)
          write_profile(lane, profile, near_default_set());
      for (int index = 0; index < 16; index++)
        window_write(scratch_row(index), index % 2, next_random());
      for (int index = 0; index < 16; index++)
        window_write(scratch_row(index), 1 - index % 2, next_random());
      marker = next_random();
      config_value = {20'd0, 4'(random_range(0, 15)), 8'd0};
      program_hclk(config_value, marker);
      write_reg(APPLY, 0);
      send_marker(marker);
      mask = 4'(random_range(1, 15));
      load(mask, 11);
      wait_switches(mask, "random load");
      #(real'(random_range(2, 4)) * FRAME);

      order = '{0, 1, 2, 3, RESET_CORE, RESET_HCLK, ALL_RESETS};
      for (int index = 6; index > 0; index--) begin
        int other;
        int swap;
        other = random_range(0, index);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end

      foreach (order[index]) begin
        which = order[index];
        note($sformatf("minimum-length %s", reset_name(which)));
        locks = lock_count;
        since = now();
        if (which != RESET_HCLK)
          allow_relock();
        // A core reset brings back the default marker until firmware applies again
        if (which == RESET_CORE || which == ALL_RESETS)
          send_marker(MARKER_RESET);

        // Traffic in flight around the reset: a load, a window read and a window write
        mask = 4'(random_range(1, 15));
        row = scratch_row(random_range(0, 15));
        transfer_count = 0;
        queue_transfer(1, LOAD, {24'd0, 4'd12, mask}, WORD, NONSEQ);
        queue_transfer(0, window_address(row, 0), 0, WORD, NONSEQ);
        queue_transfer(1, window_address(row, 1), window_rows[row][63:32], WORD, NONSEQ);
        to_drive_point();
        if (which == ALL_RESETS)
          pulse_all(real'(random_range(0, 40000)) / 1000.0, RESET_MIN);
        else
          pulse_reset(which, real'(random_range(0, 40000)) / 1000.0, RESET_MIN);
        ahb_run();
        for (int lane = 0; lane < 4; lane++)
          if (mask[lane])
            pending_set[lane] = window_set(lane, 12);
        if (!transfers[1].error && !transfers[1].aborted && transfers[1].rdata !== window_rows[row][31:0])
          fail($sformatf("window read around a reset: OKAY with %08h, expected %08h", transfers[1].rdata,
                         window_rows[row][31:0]));
        if (which < 4)
          for (int index = 0; index < 3; index++)
            if (transfers[index].error || transfers[index].aborted)
              fail("transfer around a lane reset got ERROR");
        wait_resets_done();

        if (which == RESET_HCLK || which == ALL_RESETS) begin
          check_hclk_defaults("after a minimum-length hresetn");
          if (which == RESET_HCLK)
            check_reg(HSTATUS, 32'h0, "HSTATUS after hresetn alone");
          program_hclk(config_value, marker);
        end
        if (which == RESET_CORE || which == ALL_RESETS) begin
          wait_core_out_of_reset("minimum-length core reset");
          check_reg(HSTATUS, 32'h2, "after a minimum-length core reset");
          check_core_defaults("after a minimum-length core reset");
          wait_lock(since, 64, 6000.0, "relock on the default marker");
          // Recovery
          write_reg(HSTATUS, 32'h2);
          write_reg(APPLY, 0);
          send_marker(marker);
          load(4'hF, 11);
          wait_switches(4'hF, "load after a minimum-length core reset");
        end else begin
          // hresetn may have dropped the load in flight, so it is sent again
          if (which == RESET_HCLK)
            load(mask, 12);
          wait_switches(4'hF, "load around a minimum-length reset");
          if (which != RESET_HCLK)
            wait_lock(since, 64, 6000.0, "relock after a minimum-length reset");
          check_reg(CONFIG, config_value, "configuration kept");
        end
        check_active_sets($sformatf("after a minimum-length %s", reset_name(which)));
        window_check(row, "window after a minimum-length reset");
        expect_steady();
        wait_groups(100, 2000.0, "after a minimum-length reset");
        if (which == RESET_HCLK && lock_count != locks)
          fail("hresetn alone ended the lock");
      end

      // A relock on the programmed marker
      lane_reset_relock(random_range(0, 3), RESET_MIN, "relock on the programmed marker");
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // Minimum-length resets in each core cycle of a request handshake

    static task test_handshake_sweep();
      logic [31:0] value;
      logic error;
      int waits;
      int steps;
      int row;
      int lane;
      real since;
      logic [31:0] new_value;

      start_traffic();
      for (int index = 0; index < 4; index++) begin
        window_write(40 + index, 0, next_random());
        window_write(40 + index, 1, next_random());
      end
      for (int index = 0; index < 4; index++)
        write_profile(index, 13, near_default_set());

      // Length of a window read handshake
      ahb_single(0, window_address(40, 0), 0, WORD, value, error);
      waits = last_waits;
      steps = int'(HCLK_PERIOD * real'(waits + 2) / CORE_PERIOD) + 1;
      note($sformatf("window read: %0d wait states, %0d core cycles swept", waits, steps));

      note("hresetn in each core cycle of a window read");
      for (int step = 0; step < steps; step++) begin
        row = 40 + step % 4;
        to_drive_point();
        pulse_reset(RESET_HCLK, real'(step) * CORE_PERIOD + 0.1, RESET_MIN);
        ahb_single(0, window_address(row, 0), 0, WORD, value, error);
        if (!last_aborted && !error && value !== window_rows[row][31:0])
          fail($sformatf("window read with hresetn at step %0d: OKAY with %08h", step, value));
        wait_reset_done(RESET_HCLK);
        // First transfer at the release: another row, never the abandoned data
        check_reg(window_address(40 + (step + 1) % 4, 1), window_rows[40 + (step + 1) % 4][63:32],
                  "first read after hresetn");
        check_reg(HSTATUS, 32'h0, "HSTATUS after hresetn alone");
      end
      wait_groups(100, 2000.0, "hresetn sweep");

      note("core_rst_n in each core cycle of a window write");
      allow_relock();
      relock_frame_min = 0;
      for (int step = 0; step < steps; step++) begin
        row = 40 + step % 4;
        new_value = next_random();
        to_drive_point();
        pulse_reset(RESET_CORE, real'(step) * CORE_PERIOD + 0.1, RESET_MIN);
        ahb_single(1, window_address(row, 1), new_value, WORD, value, error);
        wait_reset_done(RESET_CORE);
        wait_core_out_of_reset("core reset sweep");
        read_reg(window_address(row, 1), value);
        if (value !== new_value && (!error || value !== window_rows[row][63:32]))
          fail($sformatf("window write with core_rst_n at step %0d, %s: reads %08h", step, response_name(error),
                         value));
        window_rows[row][63:32] = value;
        check_reg(window_address(row, 0), window_rows[row][31:0], "other half across a core reset");
        write_reg(HSTATUS, 32'h2);
      end

      note("all resets in each core cycle of a window read");
      for (int step = 0; step < steps; step++) begin
        row = 40 + step % 4;
        to_drive_point();
        pulse_all(real'(step) * CORE_PERIOD + 0.1, RESET_MIN);
        ahb_single(0, window_address(row, 0), 0, WORD, value, error);
        if (!last_aborted && !error && value !== window_rows[row][31:0])
          fail($sformatf("window read with all resets at step %0d: OKAY with %08h", step, value));
        wait_reset_done(RESET_HCLK);
        // First transfer at the release of hresetn, with the core still in reset
        read_reg(HSTATUS, value);
        wait_resets_done();
        wait_core_out_of_reset("all resets sweep");
        check_reg(window_address(40 + (step + 1) % 4, 1), window_rows[40 + (step + 1) % 4][63:32],
                  "first window read after all resets");
        check_reg(HSTATUS, 32'h2, "after all resets");
        write_reg(HSTATUS, 32'h2);
      end
      since = now();
      check_hclk_defaults("after the sweep");
      check_core_defaults("after the sweep");
      write_reg(APPLY, 0);

      // Lane resets across the phase of the lane clock
      note("lane resets across a lane clock period");
      wait_lock(since, 64, 6000.0, "relock after the sweep");
      for (int step = 0; step < 8; step++) begin
        lane = random_range(0, 3);
        allow_relock();
        since = now();
        wait_lane_edge(lane);
        pulse_reset(lane, real'(step) * LANE_PERIOD / 8.0 + 0.05, RESET_MIN);
        wait_reset_done(lane);
        wait_lock(since, 16, 6000.0, "relock in the lane reset sweep");
      end
      expect_steady();
      load(4'hF, 13);
      wait_switches(4'hF, "load after the sweep");
      check_active_sets("load after the sweep");
      wait_groups(200, 2000.0, "end of run");
    endtask

    static task wait_lane_edge(input int lane);
      case (lane)
        0: @(posedge lane_clk0);
        1: @(posedge lane_clk1);
        2: @(posedge lane_clk2);
        default: @(posedge lane_clk3);
      endcase
    endtask

    //----------------------------------------------------------------------------------------------------------------
    // A second load of a lane whose switch is pending

    static function bit coef_word_matches(input logic [31:0] value, input logic [255:0] set, input int index);
      logic [15:0] coefficient;
      coefficient = set[16 * index +: 16];
      if (index < 12 && ffe_taps != 0 && index >= ffe_taps)
        coefficient = 0;
      return value === {{16{coefficient[15]}}, coefficient};
    endfunction

    static task test_second_load();
      logic [255:0] sets [4][3];
      logic [255:0] old_set;
      logic [31:0] status;
      logic [31:0] value;
      int active_profile [4];
      int lane;
      int first;
      int second;
      int count_before;
      int index_read;
      int delays [8];
      bit armed;
      bit known;
      real limit;

      // Profiles 13 to 15 of a lane, at gains 0.4, 1.0 and 2.5, differ from each other in every coefficient
      start_traffic();
      for (int index = 0; index < 4; index++) begin
        sets[index][0] = gain_set(4);
        sets[index][1] = gain_set(10);
        sets[index][2] = gain_set(25);
        for (int coefficient = 0; coefficient < 16; coefficient++)
          while (sets[index][1][16 * coefficient +: 16] == sets[index][0][16 * coefficient +: 16])
            sets[index][1][16 * coefficient +: 16] = sets[index][1][16 * coefficient +: 16] + 16'd2;
        for (int coefficient = 0; coefficient < 16; coefficient++)
          while (sets[index][2][16 * coefficient +: 16] == sets[index][1][16 * coefficient +: 16] ||
                 sets[index][2][16 * coefficient +: 16] == sets[index][0][16 * coefficient +: 16])
            sets[index][2][16 * coefficient +: 16] = sets[index][2][16 * coefficient +: 16] + 16'd2;
        for (int profile = 0; profile < 3; profile++)
          write_profile(index, 13 + profile, sets[index][profile]);
        active_profile[index] = 13;
      end
      // FFE_TAPS from a full readback
      load(4'hF, 13);
      wait_switches(4'hF, "first load");
      check_active_sets("first load");

      // Delay of the second load in hclk cycles; -1 waits until the first copy is armed
      delays = '{0, 1, 2, 4, 6, 9, 14, -1};
      foreach (delays[index]) begin
        lane = index % 4;
        old_set = active_set[lane];
        first = 13 + (active_profile[lane] - 12) % 3;
        second = 13 + (active_profile[lane] - 11) % 3;
        note($sformatf("second load of lane %0d after %0d cycles", lane, delays[index]));
        read_count(count_before);
        transfer_count = 0;
        queue_transfer(1, LOAD, {24'd0, 4'(first), 4'(1 << lane)}, WORD, NONSEQ);
        if (delays[index] == 0)
          queue_transfer(1, LOAD, {24'd0, 4'(second), 4'(1 << lane)}, WORD, NONSEQ);
        ahb_run();
        for (int transfer = 0; transfer < transfer_count; transfer++)
          if (transfers[transfer].error || transfers[transfer].aborted)
            fail("LOAD got ERROR");
        if (delays[index] > 0) begin
          hclk_cycles(delays[index]);
        end else if (delays[index] < 0) begin
          armed = 0;
          limit = now() + 2000.0;
          while (!armed && now() < limit) begin
            read_reg(STATUS, status);
            armed = status[4 + lane] && !status[8];
          end
          if (!armed)
            fail("first copy never seen armed");
        end
        if (delays[index] != 0)
          load(4'(1 << lane), second);
        pending_set[lane] = sets[lane][second - 13];
        active_profile[lane] = second;

        // While pending, each coefficient reads from one whole set
        for (int read = 0; read < 6; read++) begin
          index_read = read == 0 ? 1 : read == 1 ? 14 : random_range(0, 15);
          read_reg(COEF + 12'(64 * lane + 4 * index_read), value);
          known = coef_word_matches(value, old_set, index_read);
          for (int profile = 0; profile < 3; profile++)
            if (coef_word_matches(value, sets[lane][profile], index_read))
              known = 1;
          if (!known)
            fail($sformatf("COEF lane %0d index %0d reads %08h while a switch is pending", lane, index_read, value));
        end
        wait_switches(4'(1 << lane), "second load");
        check_coef(lane, pending_set[lane], "after a second load");
        check_switch_symbol(lane, count_before, "after a second load");
      end

      note("second load of one lane inside a four-lane copy");
      for (int pass = 0; pass < 2; pass++) begin
        lane = random_range(0, 3);
        first = 13 + pass;
        second = 15 - pass;
        read_count(count_before);
        transfer_count = 0;
        queue_transfer(1, LOAD, {24'd0, 4'(first), 4'hF}, WORD, NONSEQ);
        queue_transfer(1, LOAD, {24'd0, 4'(second), 4'(1 << lane)}, WORD, NONSEQ);
        ahb_run();
        for (int index = 0; index < 4; index++) begin
          active_profile[index] = index == lane ? second : first;
          pending_set[index] = sets[index][active_profile[index] - 13];
        end
        wait_switches(4'hF, "second load inside a copy");
        check_active_sets("second load inside a copy");
        for (int index = 0; index < 4; index++)
          check_switch_symbol(index, count_before, "second load inside a copy");
      end

      note("load with an empty mask");
      load(4'h0, 15);
      check_reg(STATUS, 32'h1, "load with an empty mask");
      check_active_sets("load with an empty mask");
      wait_groups(200, 2000.0, "end of run");
    endtask

  endclass

  kearsarge_rx dut (
    .lane_clk0 (lane_clk0),
    .lane_clk1 (lane_clk1),
    .lane_clk2 (lane_clk2),
    .lane_clk3 (lane_clk3),
    .lane_data0 (lane_driver[0].data),
    .lane_data1 (lane_driver[1].data),
    .lane_data2 (lane_driver[2].data),
    .lane_data3 (lane_driver[3].data),
    .lane_rst_n0 (lane_rst_n0),
    .lane_rst_n1 (lane_rst_n1),
    .lane_rst_n2 (lane_rst_n2),
    .lane_rst_n3 (lane_rst_n3),
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .hclk (hclk),
    .hresetn (hresetn),
    .hsel (hsel),
    .haddr (haddr),
    .htrans (htrans),
    .hwrite (hwrite),
    .hsize (hsize),
    .hwdata (hwdata),
    .hready (hready),
    .hrdata (hrdata),
    .hreadyout (hreadyout),
    .hresp (hresp),
    .dec_data (dec_data),
    .dec_valid (dec_valid),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (13'd0),
    .scan_out (scan_out)
  );

  // Clock generators
  initial begin
    #0.2;
    forever begin
      if (core_stop > 0.0) begin
        #(core_stop);
        core_stop = 0.0;
      end
      core_clk = 1;
      #(CORE_HIGH);
      core_clk = 0;
      #(CORE_LOW);
    end
  end

  initial begin
    #(HCLK_FIRST_EDGE);
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Lanes: one recovered clock each, same frequency, own phase and skew
  for (genvar lane = 0; lane < 4; lane++) begin : lane_driver
    logic clock = 0;
    logic [23:0] data = 0;
    int slot = 0;

    initial begin
      wait (stimulus_ready);
      #(lane_phase[lane]);
      forever begin
        if (pause_edges[lane] > 0) begin
          pause_edges[lane] = pause_edges[lane] - 1;
          #(LANE_PERIOD);
        end else if (hold_edges[lane] > 0 && taken_t[lane] >= hold_t[lane]) begin
          hold_edges[lane] = hold_edges[lane] - 1;
          #(LANE_PERIOD);
        end else begin
          clock = 1;
          taken_t[lane] = sent_t[lane];
          #(LANE_DATA_DELAY);
          data = Tests::lane_word(lane, slot);
          sent_t[lane] = 2 * slot + 1 - lane_skew[lane];
          slot = slot + 1;
          #(LANE_HALF - LANE_DATA_DELAY);
          clock = 0;
          #(LANE_HALF);
        end
      end
    end
  end

  // Reset pulse drivers
  for (genvar which = 0; which < RESET_COUNT; which++) begin : reset_driver
    initial begin
      forever begin
        wait (pulse_request[which]);
        pulse_request[which] = 0;
        #(pulse_delay[which]);
        Tests::set_reset(which, 1'b0);
        #(pulse_length[which]);
        // AHB releases HRESETn just after an hclk edge
        if (which == RESET_HCLK)
          Tests::to_drive_point();
        Tests::set_reset(which, 1'b1);
        pulse_busy[which] = 0;
      end
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    Tests::fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Decision monitor
  initial begin
    forever begin
      @(negedge core_clk);
      Tests::check_decisions();
    end
  end

  // AHB protocol monitor
  initial begin
    int low_edges;
    bit data_phase;
    bit error_first;
    low_edges = 0;
    data_phase = 0;
    error_first = 0;
    forever begin
      @(posedge hclk);
      #(DRIVE_DELAY + SAMPLE_DELAY);
      if (!bus_check_enabled) begin
        data_phase = 0;
        error_first = 0;
        low_edges = 0;
      end else if (!hresetn) begin
        if (low_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
          Tests::fail("hreadyout is not high or hresp not low while hresetn is low");
        low_edges++;
        data_phase = 0;
        error_first = 0;
      end else begin
        low_edges = 0;
        if (data_phase) begin
          if (hreadyout) begin
            if (hresp && !error_first)
              Tests::fail("ERROR response without its first cycle");
            if (!hresp && error_first)
              Tests::fail("first cycle of an ERROR response followed by OKAY");
            data_phase = 0;
            error_first = 0;
          end else begin
            if (error_first)
              Tests::fail("first cycle of an ERROR response not followed by the second");
            error_first = hresp;
          end
        end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          Tests::fail("hreadyout low or hresp high with no transfer in its data phase");
        end
        if (hsel && hreadyout && htrans[1])
          data_phase = 1;
      end
    end
  end

  // Test selection
  initial begin
    $timeformat(-9, 3, " ns", 12);
    Tests::setup();
    $display("kearsarge_rx_ctrl_tb: test %s, seed %0d, skews %0d %0d %0d %0d", test_name, seed,
             lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]);
    case (test_name)
      "registers": Tests::test_registers();
      "window": Tests::test_window();
      "first_access": Tests::test_first_access();
      "lane_reset": Tests::test_lane_reset();
      "core_reset": Tests::test_core_reset();
      "hclk_reset": Tests::test_hclk_reset();
      "core_reset_sweep": Tests::test_core_reset_sweep(0);
      "core_reset_copy_sweep": Tests::test_core_reset_sweep(1);
      "min_resets": Tests::test_min_resets();
      "handshake_sweep": Tests::test_handshake_sweep();
      "second_load": Tests::test_second_load();
      default: Tests::fail($sformatf("unknown test '%s'", test_name));
    endcase
    Tests::finish_run();
  end

endmodule
