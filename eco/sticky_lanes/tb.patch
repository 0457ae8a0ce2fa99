--- a/tb/kearsarge_rx_ctrl_tb.sv
+++ b/tb/kearsarge_rx_ctrl_tb.sv
@@ -125,6 +125,10 @@
   int pause_edges [4];
   int hold_t [4];
   int hold_edges [4];
+  real stop_from [4];
+  real stop_to [4];
+  real phase_slip [4];
+  real phase_shift [4];
   real core_stop = 0.0;
 
   // Reset pulses
@@ -250,10 +254,19 @@
         pause_edges[lane] = 0;
         hold_t[lane] = 0;
         hold_edges[lane] = 0;
+        stop_from[lane] = 0.0;
+        stop_to[lane] = 0.0;
+        phase_slip[lane] = 0.0;
+        phase_shift[lane] = 0.0;
       end
       lane_skew[first_lane] = 0;
       lane_skew[(first_lane + 1) % 4] = 6;
 
+      // The STICKY runs set their own skews, so their phases are spread evenly to keep the lanes within 16 symbols
+      if (test_name.len() > 7 && test_name.substr(0, 6) == "sticky_")
+        for (int lane = 0; lane < 4; lane++)
+          lane_phase[lane] = 0.2 + 0.5 * lane;
+
       // Data: PRBS23 per lane, two bits per symbol
       for (int lane = 0; lane < 4; lane++) begin
         lfsr = 23'(next_random()) | 23'd1;
@@ -377,6 +390,74 @@
         #0.5;
     endtask
 
+    // Lane `early` leads and lane `late` trails by 13 symbols, the other two at 7 and 10. Skews change only while
+    // the lanes search, since a lane's stream jumps.
+    static task spread_lanes(input int early, input int late);
+      int next_skew;
+      next_skew = 7;
+      for (int lane = 0; lane < 4; lane++)
+        if (lane != early && lane != late) begin
+          lane_skew[lane] = next_skew;
+          next_skew += 3;
+        end
+      lane_skew[early] = 0;
+      lane_skew[late] = 13;
+    endtask
+
+    static task note_skews();
+      note($sformatf("lane skews %0d %0d %0d %0d", lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]));
+    endtask
+
+    // The lane's clock stays low from `from` until resume_lane
+    static task stop_lane(input int lane, input real from);
+      stop_from[lane] = from;
+      stop_to[lane] = 1.0e12;
+    endtask
+
+    static task resume_lane(input int lane);
+      stop_to[lane] = now();
+    endtask
+
+    // A loss of lock leaves the FIFOs full, and search takes their symbols only a little faster than they arrive.
+    // Every lane pauses while they drain, so that the next marker finds the lanes at their own skews.
+    static task drain_lanes();
+      pause_lanes(30);
+      #(31.0 * LANE_PERIOD);
+    endtask
+
+    // With every lane held, the FIFOs of the lanes that have clocked in the fewest symbols run out
+    static function logic [3:0] dry_lanes();
+      int least;
+      logic [3:0] lanes;
+      least = taken_t[0];
+      for (int lane = 1; lane < 4; lane++)
+        if (taken_t[lane] < least)
+          least = taken_t[lane];
+      for (int lane = 0; lane < 4; lane++)
+        lanes[lane] = taken_t[lane] == least;
+      return lanes;
+    endfunction
+
+    // STICKY after a stop of lane `late` with lane `early` furthest ahead
+    static function logic [31:0] stop_bits(input int early, input int late);
+      return 32'h3 | (32'h10 << early) | (32'h100 << late);
+    endfunction
+
+    static task wait_unlocked(input string what);
+      logic [31:0] status;
+      real limit;
+      limit = now() + 2000.0;
+      forever begin
+        read_reg(STATUS, status);
+        if (!status[0])
+          break;
+        if (now() > limit) begin
+          fail($sformatf("%s: STATUS.locked still set", what));
+          break;
+        end
+      end
+    endtask
+
     //----------------------------------------------------------------------------------------------------------------
     // Decisions
 
@@ -1067,6 +1148,7 @@
       real time_before;
       real since;
       int frame;
+      logic [3:0] dry;
 
       // Lanes stay in reset, so the core status keeps its reset values
       power_up(0);
@@ -1229,11 +1311,12 @@
       allow_relock();
       since = now();
       pause_lanes(20);
+      dry = dry_lanes();
       wait_lock(since, 64, 6000.0, "after a long pause of the lane clocks");
       expect_steady();
       read_reg(STICKY, value);
-      if (value[0] !== 1'b1 || value[3] !== 1'b1 || value[2:1] !== 2'b00 || value[31:4] !== 0)
-        fail($sformatf("STICKY reads %08h after lanes ran dry, expected 00000009", value));
+      if (value !== (32'h9 | {20'd0, dry, 8'd0}))
+        fail($sformatf("STICKY reads %08h after lanes ran dry, expected %08h", value, 32'h9 | {20'd0, dry, 8'd0}));
       write_reg(STICKY, 32'h0);
       check_reg(STICKY, value, "STICKY after writing zero");
       write_reg(STICKY, 32'h8);
@@ -1252,6 +1335,8 @@
       frame = leading_frame() + 1;
       wait_taken(frame * FRAME + 40);
       hold_lanes(frame * FRAME + 48, 20);
+      wait_taken(frame * FRAME + 48);
+      dry = dry_lanes();
       wait_hold_done();
       wait_taken(frame * FRAME + FRAME - 64);
       stop_core_clock(14.0 * LANE_PERIOD);
@@ -1259,7 +1344,7 @@
       if (lock_frame != frame + 1)
         fail($sformatf("lock on frame %0d after core_clk stopped in frame %0d", lock_frame, frame));
       expect_steady();
-      check_reg(STICKY, 32'h9, "core_clk stopped while the lanes search");
+      check_reg(STICKY, 32'h9 | {20'd0, dry, 8'd0}, "core_clk stopped while the lanes search");
       write_reg(STICKY, 32'hF);
       wait_groups(64, 2000.0, "end of run");
     endtask
@@ -1590,6 +1675,7 @@
       int lane;
       int frame;
       int order [4];
+      logic [3:0] dry;
 
       start_traffic();
       for (int index = 0; index < 4; index++) begin
@@ -1692,6 +1778,8 @@
         frame = leading_frame() + 1;
         wait_taken(frame * FRAME + 40);
         hold_lanes(frame * FRAME + 48, 20);
+        wait_taken(frame * FRAME + 48);
+        dry = dry_lanes();
         wait_hold_done();
         load(4'(1 << lane), 7);
         read_reg(STATUS, status);
@@ -1701,6 +1789,7 @@
         frame++;
         hold_lanes(frame * FRAME + MARKER_SYMBOLS + 1, 40);
         wait_taken(frame * FRAME + MARKER_SYMBOLS + 1);
+        dry |= dry_lanes();
         wait_hold_done();
         wait_switches(4'(1 << lane), "switch at symbol 0 of a short lock");
         check_reg(SWITCH_SYMBOL + 12'(4 * lane), 0, "switch at symbol 0 of a short lock");
@@ -1718,8 +1807,8 @@
         wait_switches(4'(1 << lane), "load across a lock start");
         check_reg(SWITCH_SYMBOL + 12'(4 * lane), 64, "load across a lock start");
         check_coef(lane, active_set[lane], "load across a lock start");
-        check_reg(STICKY, 32'h9, "two losses of lock by dry lanes");
-        write_reg(STICKY, 32'hF);
+        check_reg(STICKY, 32'h9 | {20'd0, dry, 8'd0}, "two losses of lock by dry lanes");
+        write_reg(STICKY, 32'hFFF);
       end
       check_active_sets("after the loads across a lock start");
       wait_groups(64, 2000.0, "end of run");
@@ -2403,6 +2492,218 @@
       wait_groups(200, 2000.0, "end of run");
     endtask
 
+    //----------------------------------------------------------------------------------------------------------------
+    // STICKY lane fields: each set by a loss, held over later losses, and cleared alone
+
+    static task test_sticky_w1c();
+      logic [31:0] expected;
+      logic [3:0] dry;
+      int order [11];
+      int early;
+      real since;
+
+      spread_lanes(1, 0);
+      note_skews();
+      start_traffic();
+      check_reg(STICKY, 0, "STICKY before the losses");
+
+      // Each lane stopped in turn, with the next lane furthest ahead
+      expected = 0;
+      for (int lane = 0; lane < 4; lane++) begin
+        note($sformatf("lane %0d stopped", lane));
+        early = (lane + 1) % 4;
+        allow_relock();
+        since = now();
+        stop_lane(lane, now());
+        wait_unlocked($sformatf("lane %0d stopped", lane));
+        expected |= stop_bits(early, lane);
+        check_reg(STICKY, expected, $sformatf("lane %0d stopped, lane %0d ahead", lane, early));
+        resume_lane(lane);
+        spread_lanes((lane + 2) % 4, (lane + 1) % 4);
+        drain_lanes();
+        wait_lock(since, 64, 6000.0, "relock after a stopped lane");
+        expect_steady();
+      end
+
+      note("every lane paused");
+      allow_relock();
+      since = now();
+      pause_lanes(20);
+      dry = dry_lanes();
+      wait_lock(since, 64, 6000.0, "relock after a pause");
+      expect_steady();
+      expected |= 32'h9 | {20'd0, dry, 8'd0};
+      check_reg(STICKY, expected, "every lane paused");
+
+      note("each bit cleared alone");
+      write_reg(STICKY, 32'h0);
+      check_reg(STICKY, expected, "STICKY after writing zero");
+      write_reg(STICKY, 32'hFFFF_F004);
+      check_reg(STICKY, expected, "STICKY after writing ones to the reserved bits");
+      order = '{0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11};
+      for (int index = 10; index > 0; index--) begin
+        int other;
+        int swap;
+        other = random_range(0, index);
+        swap = order[index];
+        order[index] = order[other];
+        order[other] = swap;
+      end
+      foreach (order[index]) begin
+        write_reg(STICKY, 32'h1 << order[index]);
+        expected &= ~(32'h1 << order[index]);
+        check_reg(STICKY, expected, $sformatf("STICKY after clearing bit %0d", order[index]));
+      end
+      write_reg(STICKY, 32'hFFFF_FFFF);
+      check_reg(STICKY, 0, "STICKY after writing ones");
+      wait_groups(64, 2000.0, "end of run");
+    endtask
+
+    // A clear of every bit swept across a loss of lock. Each pass reads either the bits of the loss, which came in
+    // the clear's cycle or later, or none, since the loss came first; never some of them. Bits 0 and 1 keep to
+    // the rule of release 1.0, so a lane field that lost out to the clear in the cycle of the loss shows as a
+    // mix. Each lane's stop moves later after a pass that read none and earlier after one that kept the bits, so
+    // that its passes gather around the cycle of the clear.
+    static task test_sticky_clear_event();
+      localparam int PASSES = 64;
+      localparam real STEP = 0.5;
+      logic [31:0] value;
+      logic [31:0] loss;
+      int lane;
+      int early;
+      int kept;
+      int cleared;
+      real offset [4];
+      real start;
+      real phase;
+      real since;
+
+      spread_lanes(1, 0);
+      note_skews();
+      start_traffic();
+      offset = '{-4.0, -4.0, -4.0, -4.0};
+      kept = 0;
+      cleared = 0;
+      for (int pass = 0; pass < PASSES; pass++) begin
+        lane = pass % 4;
+        early = (lane + 1) % 4;
+        loss = stop_bits(early, lane);
+        allow_relock();
+        since = now();
+        to_drive_point();
+        start = now() + 10.0 * HCLK_PERIOD;
+        stop_lane(lane, start + offset[lane]);
+        hclk_cycles(10);
+        write_reg(STICKY, 32'hFFF);
+        wait_unlocked($sformatf("lane %0d stopped", lane));
+        read_reg(STICKY, value);
+        if (value === loss) begin
+          kept++;
+          offset[lane] -= STEP;
+        end else if (value === 0) begin
+          cleared++;
+          offset[lane] += STEP;
+        end else begin
+          fail($sformatf("lane %0d stopped %0.1f ns after a clear of STICKY began: reads %08h, expected %08h or 0",
+                         lane, offset[lane], value, loss));
+        end
+        if (offset[lane] < -30.0)
+          offset[lane] = -30.0;
+        write_reg(STICKY, 32'hFFF);
+        resume_lane(lane);
+        // The clear reaches the core at a fixed phase of hclk, and the loss follows the lanes' edges. Each lane's
+        // phase moves within 0.3 ns of its own, so that the loss meets the clear at every phase of core_clk.
+        for (int other = 0; other < 4; other++) begin
+          phase = real'(random_range(-300, 300)) / 1000.0;
+          phase_slip[other] = phase - phase_shift[other];
+          phase_shift[other] = phase;
+        end
+        spread_lanes((lane + 2) % 4, (lane + 1) % 4);
+        drain_lanes();
+        wait_lock(since, 16, 6000.0, "relock in the clear sweep");
+        expect_steady();
+      end
+      note($sformatf("%0d passes kept the bits of the loss and %0d cleared them", kept, cleared));
+      if (kept < 4 || cleared < 4)
+        fail($sformatf("the clears did not meet the losses: %0d passes kept the bits and %0d cleared them", kept,
+                       cleared));
+      wait_groups(64, 2000.0, "end of run");
+    endtask
+
+    // A lane reset, a restart in search and a core reset, each in traffic with the lanes 13 symbols apart, set no bit
+    static task test_sticky_resets();
+      logic [31:0] status;
+      int lane;
+      real since;
+
+      spread_lanes(0, 3);
+      note_skews();
+      start_traffic();
+      check_reg(STICKY, 0, "STICKY in traffic");
+
+      for (int pass = 0; pass < 8; pass++) begin
+        lane = pass % 4;
+        note($sformatf("lane_rst_n%0d alone", lane));
+        allow_relock();
+        since = now();
+        quiet_after = now() + 20.0 * CORE_PERIOD;
+        quiet = 1;
+        pulse_reset(lane, real'(random_range(0, 2000)) / 1000.0, RESET_MIN);
+        wait_reset_done(lane);
+        quiet = 0;
+        wait_lock(since, 64, 6000.0, $sformatf("relock after lane_rst_n%0d", lane));
+        expect_steady();
+        check_reg(STICKY, 0, $sformatf("lane_rst_n%0d in traffic", lane));
+      end
+
+      // A lane reset ends the lock, and lane 0 comes back 40 symbols late. The other lanes match first and run out
+      // of room while it searches, so the search restarts at every marker and the block stays unlocked.
+      note("restarts in search");
+      allow_relock();
+      since = now();
+      quiet_after = now() + 20.0 * CORE_PERIOD;
+      quiet = 1;
+      pulse_reset(0, 0.0, RESET_MIN);
+      #(RESET_MIN / 2.0);
+      lane_skew[0] = 40;
+      wait_reset_done(0);
+      quiet = 0;
+      for (int read = 0; read < 12; read++) begin
+        read_reg(STATUS, status);
+        if (status[0])
+          fail("locked with lane 0 40 symbols behind the others");
+        #(real'(FRAME) / 4.0);
+      end
+      check_reg(STICKY, 0, "restarts in search");
+      lane_skew[0] = 0;
+      wait_lock(since, 64, 6000.0, "relock after the restarts");
+      expect_steady();
+      check_reg(STICKY, 0, "relock after the restarts");
+
+      // A loss first, so that the core reset has bits to clear
+      note("core_rst_n alone");
+      allow_relock();
+      since = now();
+      stop_lane(3, now());
+      wait_unlocked("lane 3 stopped");
+      check_reg(STICKY, stop_bits(0, 3), "lane 3 stopped, lane 0 ahead");
+      resume_lane(3);
+      drain_lanes();
+      wait_lock(since, 64, 6000.0, "relock after a stopped lane");
+      expect_steady();
+      allow_relock();
+      since = now();
+      pulse_reset(RESET_CORE, real'(random_range(0, 4000)) / 1000.0, RESET_MIN);
+      wait_reset_done(RESET_CORE);
+      wait_core_out_of_reset("core reset");
+      check_reg(STICKY, 0, "STICKY after a core reset");
+      firmware_start();
+      wait_lock(since, 64, 6000.0, "relock after a core reset");
+      expect_steady();
+      check_reg(STICKY, 0, "relock after a core reset");
+      wait_groups(64, 2000.0, "end of run");
+    endtask
+
   endclass
 
   kearsarge_rx dut (
@@ -2475,12 +2776,25 @@
       wait (stimulus_ready);
       #(lane_phase[lane]);
       forever begin
+        // A lane moved earlier skips a word, so that it stays in step with the frames
+        if (phase_slip[lane] < 0.0) begin
+          slot = slot + 1;
+          #(phase_slip[lane] + LANE_PERIOD);
+          phase_slip[lane] = 0.0;
+        end else if (phase_slip[lane] > 0.0) begin
+          #(phase_slip[lane]);
+          phase_slip[lane] = 0.0;
+        end
         if (pause_edges[lane] > 0) begin
           pause_edges[lane] = pause_edges[lane] - 1;
           #(LANE_PERIOD);
         end else if (hold_edges[lane] > 0 && taken_t[lane] >= hold_t[lane]) begin
           hold_edges[lane] = hold_edges[lane] - 1;
           #(LANE_PERIOD);
+        end else if (Tests::now() >= stop_from[lane] && Tests::now() < stop_to[lane]) begin
+          // A stopped lane loses its words, so it comes back in step with the frames
+          slot = slot + 1;
+          #(LANE_PERIOD);
         end else begin
           clock = 1;
           taken_t[lane] = sent_t[lane];
@@ -2593,6 +2907,9 @@
       "min_resets": Tests::test_min_resets();
       "handshake_sweep": Tests::test_handshake_sweep();
       "second_load": Tests::test_second_load();
+      "sticky_w1c": Tests::test_sticky_w1c();
+      "sticky_clear_event": Tests::test_sticky_clear_event();
+      "sticky_resets": Tests::test_sticky_resets();
       default: Tests::fail($sformatf("unknown test '%s'", test_name));
     endcase
     Tests::finish_run();
--- a/tb/kearsarge_rx_tb.sv
+++ b/tb/kearsarge_rx_tb.sv
@@ -117,8 +117,8 @@
   logic [23:0] word_buffer [MAX_WORDS];
   logic [7:0] group_buffer [MAX_GROUPS];
 
-  task automatic load_case();
-    folder = {"tests/cases/", test};
+  task automatic load_case(input string name);
+    folder = {"tests/cases/", name};
     $readmemh({folder, "/params.hex"}, params);
     for (int lock = 0; lock < params[SLOT_LOCKS]; lock++) begin
       for (int k = 0; k < 4; k++) begin
@@ -195,11 +195,24 @@
   int lane_lock [4] = '{-1, -1, -1, -1};
   int lane_index [4] = '{0, 0, 0, 0};
 
+  // Lane faults. A stopped lane holds its clock low. A lane can start its stream some words of zeros late, and
+  // lane_taken counts the stream words that it has clocked in.
+  bit lane_stopped [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  int lane_delay [4] = '{0, 0, 0, 0};
+  int lane_wait [4] = '{0, 0, 0, 0};
+  int lane_taken [4] = '{0, 0, 0, 0};
+  bit lane_showing [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
+
   function automatic logic [23:0] next_word(input int k);
     int lock;
     lock = lane_lock[k];
+    lane_showing[k] = 1'b0;
     if (lock < 0)
       return 24'h0;
+    if (lane_wait[k] > 0) begin
+      lane_wait[k]--;
+      return 24'h0;
+    end
     if (lane_index[k] >= word_count[lock][k]) begin
       if (!stream_done)
         report($sformatf("lane %0d ran out of words of lock %0d", k, lock));
@@ -207,6 +220,7 @@
       return 24'h0;
     end
     lane_index[k]++;
+    lane_showing[k] = 1'b1;
     return words[lock][k][lane_index[k] - 1];
   endfunction
 
@@ -223,7 +237,11 @@
       if (edge_time < $realtime + 0.05)
         edge_time = $realtime + 0.05;
       #(edge_time - $realtime);
+      if (lane_stopped[k])
+        continue;
       lane_clk[k] = 1'b1;
+      if (lane_showing[k])
+        lane_taken[k]++;
       #(lane_period[k] / 2.0);
       lane_clk[k] = 1'b0;
       lane_data[k] = next_word(k);
@@ -239,6 +257,9 @@
     for (int k = 0; k < 4; k++) begin
       lane_index[k] = 0;
       lane_lock[k] = lock;
+      lane_wait[k] = lane_delay[k];
+      lane_taken[k] = 0;
+      lane_showing[k] = 1'b0;
     end
   endtask
 
@@ -668,6 +689,252 @@
     relock(1, together ? "reset of every domain" : "core reset", 4'b0000, 1'b1);
   endtask
 
+  // Lane faults and the lanes that STICKY names. Every lock of these runs starts again on lock 0 of its case, whose
+  // LMS is off, so each lock decides the same groups from symbol 0. The lanes start late by whole words to set the
+  // order in which their markers arrive.
+  localparam logic [31:0] STICKY_RESERVED = 32'hFFFF_F004;
+  localparam string LANE_CASE = "lane_offset";
+
+  int symbol_zero [4];
+  int lane_lag [4];
+  int position [4];
+
+  // Stream symbol that holds symbol 0 of lock 0: the one after the marker
+  function automatic int find_symbol_zero(input int k);
+    logic [31:0] history;
+    logic [5:0] sample;
+    history = '0;
+    for (int symbol = 0; symbol < 2 * word_count[0][k]; symbol++) begin
+      sample = words[0][k][symbol / 2][12 * (symbol % 2) +: 6];
+      history = {~sample[5], sample[4], history[31:2]};
+      if (symbol >= 15 && history == params[SLOT_MARKER])
+        return symbol + 1;
+    end
+    return -1;
+  endfunction
+
+  function automatic int symbols_in(input int k);
+    return 2 * lane_taken[k] - symbol_zero[k];
+  endfunction
+
+  // Symbol 0 of lane k comes lane_lag[k] symbols after the earliest lane's, or one more, since a word carries two
+  task automatic place_lanes();
+    int base;
+    base = -1000000;
+    for (int k = 0; k < 4; k++)
+      if (symbol_zero[k] - lane_lag[k] > base)
+        base = symbol_zero[k] - lane_lag[k];
+    for (int k = 0; k < 4; k++) begin
+      lane_delay[k] = (base + lane_lag[k] - symbol_zero[k] + 1) / 2;
+      position[k] = symbol_zero[k] + 2 * lane_delay[k];
+    end
+  endtask
+
+  function automatic int earliest_lane(input int except);
+    int found;
+    found = -1;
+    for (int k = 0; k < 4; k++)
+      if (k != except && (found < 0 || position[k] < position[found]))
+        found = k;
+    return found;
+  endfunction
+
+  // Lanes that can run empty while locked, since a lane three symbols or more ahead of the latest always holds a
+  // symbol
+  function automatic logic [3:0] latest_lanes();
+    int latest;
+    logic [3:0] lanes;
+    latest = 0;
+    for (int k = 0; k < 4; k++)
+      if (position[k] > latest)
+        latest = position[k];
+    lanes = '0;
+    for (int k = 0; k < 4; k++)
+      lanes[k] = position[k] >= latest - 2;
+    return lanes;
+  endfunction
+
+  // A loss of lock leaves the FIFOs full, and search takes their symbols only a little faster than they arrive. The
+  // lane clocks are paused while they drain, so that the markers of the next lock reach the deskew at the lags set.
+  task automatic lock_lanes(input string why);
+    place_lanes();
+    pause_from = $realtime + 5.0;
+    pause_to = pause_from + 60.0;
+    #(pause_to - $realtime);
+    start_epoch(0);
+    start_streams(0);
+    wait_groups(300);
+    expect_register(STICKY, 32'hFFFF_FFFF, 32'h0, {"STICKY before ", why});
+    expect_register(STATUS, 32'h1, 32'h1, {"locked before ", why});
+  endtask
+
+  task automatic wait_loss(input real timeout_ns, input string what, output logic [31:0] data);
+    realtime limit;
+    limit = $realtime + timeout_ns;
+    forever begin
+      read_register(STICKY, data);
+      if (data[0])
+        break;
+      if ($realtime > limit) begin
+        report($sformatf("%s: no loss of lock within %0.0f ns", what, timeout_ns));
+        break;
+      end
+    end
+    $display("%s: STICKY %08x", what, data);
+    if ((data & STICKY_RESERVED) != 0)
+      report($sformatf("%s: reserved bits of STICKY read %08x", what, data & STICKY_RESERVED));
+  endtask
+
+  task automatic check_loss(input logic [31:0] data, input logic [3:0] cause, input logic [3:0] overflow_lanes,
+                            input logic [3:0] empty_lanes, input string what);
+    if (data[3:0] != cause)
+      report($sformatf("%s: cause bits %b, expected %b", what, data[3:0], cause));
+    if (data[7:4] != overflow_lanes)
+      report($sformatf("%s: overflow_lane %b, expected %b", what, data[7:4], overflow_lanes));
+    if (data[11:8] != empty_lanes)
+      report($sformatf("%s: empty_lane %b, expected %b", what, data[11:8], empty_lanes));
+  endtask
+
+  // One lane stopped or 2% slow, with the lanes locked 13 symbols apart and that lane the latest. The earliest lane
+  // overflows, and the lock last waited for the stopped or slow lane. The next lane is 5 symbols behind the
+  // earliest, so that it can't overflow in the same cycle.
+  task automatic lane_behind(input int lane, input bit slow);
+    logic [31:0] data;
+    int ahead;
+    string what;
+    what = $sformatf("lane %0d stopped", lane);
+    if (slow)
+      what = $sformatf("lane %0d slow", lane);
+    lane_lag[lane] = 13;
+    lane_lag[(lane + 1) % 4] = 0;
+    lane_lag[(lane + 2) % 4] = 5;
+    lane_lag[(lane + 3) % 4] = 9;
+    lock_lanes(what);
+    ahead = earliest_lane(lane);
+
+    if (slow)
+      lane_period[lane] = 2.0 / 0.98;
+    else
+      lane_stopped[lane] = 1'b1;
+    wait_loss(3000.0, what, data);
+    check_loss(data, 4'b0011, 4'(1 << ahead), 4'(1 << lane), what);
+    lane_period[lane] = 2.0;
+    lane_stopped[lane] = 1'b0;
+    write_register(STICKY, 32'hFFF);
+  endtask
+
+  // One lane 2% fast from the middle of the lanes. It overflows its own FIFO, and the lock last waited for the latest
+  // lane, the only one that runs empty.
+  task automatic lane_ahead(input int lane);
+    logic [31:0] data;
+    logic [3:0] latest;
+    string what;
+    what = $sformatf("lane %0d fast", lane);
+    lane_lag[lane] = 6;
+    lane_lag[(lane + 1) % 4] = 13;
+    lane_lag[(lane + 2) % 4] = 0;
+    lane_lag[(lane + 3) % 4] = 9;
+    lock_lanes(what);
+    latest = latest_lanes();
+
+    lane_period[lane] = 2.0 / 1.02;
+    wait_loss(3000.0, what, data);
+    check_loss(data, 4'b0011, 4'(1 << lane), latest, what);
+    lane_period[lane] = 2.0;
+    write_register(STICKY, 32'hFFF);
+  endtask
+
+  // All four lane clocks paused for 48 ns, with lanes a and b level and latest. The pause starts two lane periods
+  // after an edge at which a and b had clocked in the same number of symbols, so that both run out.
+  task automatic lanes_paused(input int a, input int b);
+    logic [31:0] data;
+    logic [3:0] empty;
+    int least;
+    int next_lag;
+    string what;
+    what = $sformatf("pause with lanes %0d and %0d latest", a, b);
+    next_lag = 0;
+    for (int k = 0; k < 4; k++)
+      if (k != a && k != b) begin
+        lane_lag[k] = next_lag;
+        next_lag += 5;
+      end
+    lane_lag[a] = 9;
+    lane_lag[b] = 9;
+    lock_lanes(what);
+
+    while (symbols_in(a) == symbols_in(b))
+      #0.05;
+    while (symbols_in(a) != symbols_in(b))
+      #0.05;
+    pause_from = $realtime + 4.05;
+    pause_to = pause_from + 48.0;
+    #(pause_from + 1.0 - $realtime);
+    least = symbols_in(0);
+    for (int k = 1; k < 4; k++)
+      if (symbols_in(k) < least)
+        least = symbols_in(k);
+    for (int k = 0; k < 4; k++)
+      empty[k] = symbols_in(k) == least;
+    if (empty != 4'((1 << a) | (1 << b)))
+      report($sformatf("%s: lanes %b ran out, not lanes %0d and %0d alone", what, empty, a, b));
+
+    wait_loss(500.0, what, data);
+    check_loss(data, 4'b1001, 4'b0000, empty, what);
+    #(pause_to - $realtime);
+    write_register(STICKY, 32'hFFF);
+  endtask
+
+  // Two pauses, each with a pair of lanes whose symbol 0 falls on the same half of a word. The second pair is the
+  // other two lanes where their halves match too.
+  task automatic pause_pairs();
+    int first [2];
+    int second [2];
+    first = '{-1, -1};
+    second = '{-1, -1};
+    for (int a = 0; a < 4; a++)
+      for (int b = a + 1; b < 4; b++)
+        if ((symbol_zero[a] - symbol_zero[b]) % 2 == 0) begin
+          if (first[0] < 0)
+            first = '{a, b};
+          else if (second[0] < 0 || a != first[0] && a != first[1] && b != first[0] && b != first[1])
+            second = '{a, b};
+        end
+    lanes_paused(first[0], first[1]);
+    if (second[0] >= 0)
+      lanes_paused(second[0], second[1]);
+  endtask
+
+  task automatic end_lanes();
+    lane_lag = '{0, 3, 6, 9};
+    lock_lanes("the end of the run");
+  endtask
+
+  task automatic test_lanes(input string kind, input int lane);
+    for (int k = 0; k < 4; k++) begin
+      symbol_zero[k] = find_symbol_zero(k);
+      if (symbol_zero[k] < 0)
+        report($sformatf("no marker in lane %0d of case %s", k, LANE_CASE));
+    end
+    case (kind)
+      "stop": lane_behind(lane, 1'b0);
+      "slow": lane_behind(lane, 1'b1);
+      "fast": lane_ahead(lane);
+      "pause": pause_pairs();
+
+      // All of them in one run, for sign-off, whose main bench takes twelve runs at most
+      "all": begin
+        for (int k = 0; k < 4; k++)
+          lane_behind(k, 1'b0);
+        for (int k = 0; k < 4; k++)
+          lane_behind(k, 1'b1);
+        lane_ahead(2);
+        pause_pairs();
+      end
+    endcase
+    end_lanes();
+  endtask
+
   // Lane clocks per test: phases, wander and frequency
   task automatic set_lanes(input real period, input real wander);
     for (int k = 0; k < 4; k++) begin
@@ -678,9 +945,11 @@
 
   initial begin
     real limit;
+    bit lane_run;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    load_case();
+    lane_run = test.len() > 7 && test.substr(0, 6) == "sticky_";
+    load_case(lane_run ? LANE_CASE : test);
     limit = 9000.0;
     case (test)
       "workload": begin
@@ -699,6 +968,13 @@
       default: set_lanes(2.0, 0.2);
     endcase
 
+    // Lane runs pair lanes by their phases, so the phases are half a nanosecond apart and wander little
+    if (lane_run) begin
+      set_lanes(2.0, 0.05);
+      lane_phase = '{0.2, 0.7, 1.2, 1.7};
+      limit = 20000.0;
+    end
+
     fork
       begin
         #(limit);
@@ -719,6 +995,11 @@
       "lane_reset": test_lane_reset();
       "core_reset": test_reset(1'b0);
       "all_reset": test_reset(1'b1);
+      "sticky_stop0", "sticky_stop1", "sticky_stop2", "sticky_stop3": test_lanes("stop", int'(test.getc(11)) - 48);
+      "sticky_slow0", "sticky_slow1", "sticky_slow2", "sticky_slow3": test_lanes("slow", int'(test.getc(11)) - 48);
+      "sticky_fast": test_lanes("fast", 2);
+      "sticky_pause": test_lanes("pause", 0);
+      "sticky_lanes": test_lanes("all", 0);
       default: report($sformatf("unknown test %s", test));
     endcase
     finish_run();
