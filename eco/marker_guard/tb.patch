--- a/tb/kearsarge_rx_tb.sv
+++ b/tb/kearsarge_rx_tb.sv
@@ -145,6 +145,10 @@
   int checked = 0;
   int groups_seen = 0;
   bit watch_hold = 1'b0;
+  // Differences counted, not reported, for a phase that judges its lock itself
+  bit count_only = 1'b0;
+  int wrong_groups = 0;
+  logic [7:0] wrong_bits = '0;
   bit stream_done = 1'b0;
   logic [7:0] held_data = '0;
 
@@ -196,8 +200,10 @@
   int lane_index [4] = '{0, 0, 0, 0};
 
   // Lane faults. A stopped lane holds its clock low. A lane can start its stream some words of zeros late, and
-  // lane_taken counts the stream words that it has clocked in.
+  // lane_taken counts the stream words that it has clocked in. A lane stops by itself once it has clocked in
+  // lane_stop_after stream words.
   bit lane_stopped [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  int lane_stop_after [4] = '{-1, -1, -1, -1};
   int lane_delay [4] = '{0, 0, 0, 0};
   int lane_wait [4] = '{0, 0, 0, 0};
   int lane_taken [4] = '{0, 0, 0, 0};
@@ -242,6 +248,8 @@
       lane_clk[k] = 1'b1;
       if (lane_showing[k])
         lane_taken[k]++;
+      if (lane_taken[k] == lane_stop_after[k])
+        lane_stopped[k] = 1'b1;
       #(lane_period[k] / 2.0);
       lane_clk[k] = 1'b0;
       lane_data[k] = next_word(k);
@@ -285,9 +293,15 @@
       if (epoch < 0) begin
         report($sformatf("decision group %02x while no lock is expected", dec_data));
       end else if (checked < decision_count[epoch]) begin
-        if (dec_data != expected[epoch][checked])
-          report($sformatf("lock %0d symbol %0d: dec_data %02x, expected %02x", epoch, checked, dec_data,
-                           expected[epoch][checked]));
+        if (dec_data != expected[epoch][checked]) begin
+          if (count_only) begin
+            wrong_groups++;
+            wrong_bits |= dec_data ^ expected[epoch][checked];
+          end else begin
+            report($sformatf("lock %0d symbol %0d: dec_data %02x, expected %02x", epoch, checked, dec_data,
+                             expected[epoch][checked]));
+          end
+        end
       end else if (!stream_done) begin
         report($sformatf("decision group beyond the %0d expected in lock %0d", decision_count[epoch], epoch));
       end
@@ -699,13 +713,13 @@
   int lane_lag [4];
   int position [4];
 
-  // Stream symbol that holds symbol 0 of lock 0: the one after the marker
-  function automatic int find_symbol_zero(input int k);
+  // Stream symbol that holds symbol 0 of a lock: the one after the marker
+  function automatic int find_symbol_zero(input int lock, input int k);
     logic [31:0] history;
     logic [5:0] sample;
     history = '0;
-    for (int symbol = 0; symbol < 2 * word_count[0][k]; symbol++) begin
-      sample = words[0][k][symbol / 2][12 * (symbol % 2) +: 6];
+    for (int symbol = 0; symbol < 2 * word_count[lock][k]; symbol++) begin
+      sample = words[lock][k][symbol / 2][12 * (symbol % 2) +: 6];
       history = {~sample[5], sample[4], history[31:2]};
       if (symbol >= 15 && history == params[SLOT_MARKER])
         return symbol + 1;
@@ -912,7 +926,7 @@
 
   task automatic test_lanes(input string kind, input int lane);
     for (int k = 0; k < 4; k++) begin
-      symbol_zero[k] = find_symbol_zero(k);
+      symbol_zero[k] = find_symbol_zero(0, k);
       if (symbol_zero[k] < 0)
         report($sformatf("no marker in lane %0d of case %s", k, LANE_CASE));
     end
@@ -935,6 +949,238 @@
     end_lanes();
   endtask
 
+  // Markers that begin with level-0 symbols (release 2.2). A lane's history reads as level 0 after a core reset or
+  // its own reset, so the lane must not match before its 16th pop since then. A lane out of reset is first sent the
+  // marker's tail, the symbols after its leading zeros, which a history of zeros would complete.
+  localparam int GUARD_LOCK = 2;
+  localparam int GUARD_GROUPS = 64;
+  localparam int GUARD_LEAD = 4;
+  localparam logic [31:0] CORE_GUARD_MARKER = 32'h9BE7_0000;
+  localparam logic [31:0] LANE_GUARD_MARKER = 32'h6B9F_6000;
+  localparam logic [3:0] GUARD_RESET_LANES = 4'b0101;
+
+  int guard_tail;
+  int guard_end [4];
+
+  function automatic logic [11:0] level_symbol(input logic [1:0] level);
+    return {6'd0, ~level[1], level[0], 4'd0};
+  endfunction
+
+  function automatic logic [1:0] guard_level(input int k, input int symbol);
+    logic [11:0] value;
+    value = words[GUARD_LOCK][k][symbol / 2][12 * (symbol % 2) +: 12];
+    return {~value[5], value[4]};
+  endfunction
+
+  function automatic void put_symbol(input int k, inout int symbol, input logic [11:0] value);
+    words[GUARD_LOCK][k][symbol / 2][12 * (symbol % 2) +: 12] = value;
+    symbol++;
+  endfunction
+
+  // Lane k's stream in the bench's own slot: GUARD_LEAD symbols of level 0 and the marker's tail on a reset lane
+  // (level 3 in place of both on a lane that was not reset), the whole marker, then lock 1 of the case from its
+  // symbol 0. The first two words reach a write side that is still in reset, so a reset lane starts on the tail.
+  task automatic build_guard_stream(input int k, input logic [31:0] marker, input bit cleared);
+    int symbol;
+    int zero;
+    symbol = 0;
+    for (int i = 0; i < GUARD_LEAD + guard_tail; i++) begin
+      if (!cleared)
+        put_symbol(k, symbol, level_symbol(2'd3));
+      else if (i < GUARD_LEAD)
+        put_symbol(k, symbol, level_symbol(2'd0));
+      else
+        put_symbol(k, symbol, level_symbol(marker[2 * (16 - guard_tail + i - GUARD_LEAD) +: 2]));
+    end
+    for (int i = 0; i < 16; i++)
+      put_symbol(k, symbol, level_symbol(marker[2 * i +: 2]));
+    guard_end[k] = symbol - 1;
+
+    zero = find_symbol_zero(1, k);
+    if (zero < 0)
+      report($sformatf("no marker in lane %0d of lock 1", k));
+    for (int i = zero; i < 2 * word_count[1][k] && symbol < 2 * MAX_WORDS; i++)
+      put_symbol(k, symbol, words[1][k][i / 2][12 * (i % 2) +: 12]);
+    word_count[GUARD_LOCK][k] = symbol / 2;
+  endtask
+
+  // Stream symbol of the first match when the lane takes the stream from symbol `first` on. A reset lane starts
+  // from a history of level 0, and with `guard` it matches from its 16th pop only. The history of a lane that was
+  // not reset is unknown, so the lane may match wherever its symbols so far fit the end of the marker.
+  function automatic int earliest_match(input int k, input logic [31:0] marker, input bit cleared, input int first,
+                                        input bit guard);
+    logic [31:0] history;
+    logic [31:0] known;
+    int pops;
+    history = '0;
+    pops = 0;
+    for (int symbol = first; symbol <= guard_end[k]; symbol++) begin
+      history = {guard_level(k, symbol), history[31:2]};
+      pops++;
+      known = (cleared || pops >= 16) ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF >> (2 * pops));
+      if ((!cleared || !guard || pops >= 16) && (history & known) == (marker & known))
+        return symbol;
+    end
+    return -1;
+  endfunction
+
+  // Whatever number of lead words the write side drops, the whole marker must be the first match of 16 popped
+  // symbols, and a history of zeros must match on the tail
+  task automatic check_guard_stream(input int k, input logic [31:0] marker, input bit cleared);
+    int found;
+    if (!cleared) begin
+      found = earliest_match(k, marker, 1'b0, 0, 1'b1);
+      if (found != guard_end[k])
+        report($sformatf("guard stream of lane %0d first matches at symbol %0d, not %0d", k, found, guard_end[k]));
+    end else begin
+      for (int first = 0; first <= GUARD_LEAD; first += 2) begin
+        found = earliest_match(k, marker, 1'b1, first, 1'b1);
+        if (found != guard_end[k])
+          report($sformatf("guard stream of lane %0d from symbol %0d first matches at %0d, not %0d", k, first, found,
+                           guard_end[k]));
+        found = earliest_match(k, marker, 1'b1, first, 1'b0);
+        if (found != GUARD_LEAD + guard_tail - 1)
+          report($sformatf("guard stream of lane %0d from symbol %0d: a history of zeros matches at %0d, not %0d", k,
+                           first, found, GUARD_LEAD + guard_tail - 1));
+      end
+    end
+  endtask
+
+  task automatic prepare_guard(input logic [31:0] marker, input logic [3:0] cleared);
+    guard_tail = 16;
+    while (guard_tail > 0 && marker[2 * (16 - guard_tail) +: 2] == 2'd0)
+      guard_tail--;
+    for (int k = 0; k < 4; k++) begin
+      build_guard_stream(k, marker, cleared[k]);
+      check_guard_stream(k, marker, cleared[k]);
+    end
+  endtask
+
+  // The lanes stand with word 0 of their streams on their pins
+  task automatic start_guard_streams();
+    for (int k = 0; k < 4; k++) begin
+      lane_lock[k] = GUARD_LOCK;
+      lane_index[k] = 1;
+      lane_wait[k] = 0;
+      lane_taken[k] = 0;
+      lane_data[k] = words[GUARD_LOCK][k][0];
+      lane_showing[k] = 1'b1;
+    end
+  endtask
+
+  task automatic stop_lanes();
+    lane_stopped = '{1'b1, 1'b1, 1'b1, 1'b1};
+  endtask
+
+  // The lanes run on, lock on the whole marker, and decide the groups of lock 1 from its symbol 0. A lane that
+  // matched early locks with the marker in its pipeline, so its decisions differ.
+  task automatic guard_lock(input string why);
+    realtime limit;
+    logic [3:0] lanes;
+    wrong_groups = 0;
+    wrong_bits = '0;
+    count_only = 1'b1;
+    start_epoch(GUARD_LOCK);
+    lane_stopped = '{1'b0, 1'b0, 1'b0, 1'b0};
+    limit = $realtime + 1500.0;
+    while (checked < GUARD_GROUPS && $realtime < limit)
+      #10.0;
+    count_only = 1'b0;
+    for (int k = 0; k < 4; k++)
+      lanes[k] = |wrong_bits[2 * k +: 2];
+    if (checked < GUARD_GROUPS)
+      report($sformatf("FAIL marker guard %s: %0d decision groups in 1500 ns, expected %0d", why, checked,
+                       GUARD_GROUPS));
+    else if (wrong_groups > 0)
+      report($sformatf("FAIL marker guard %s: lanes %b locked at a wrong alignment, %0d of %0d decision groups differ",
+                       why, lanes, wrong_groups, checked));
+    else
+      $display("marker guard %s: locked on the whole marker, %0d decision groups as expected", why, checked);
+    @(posedge hclk);
+    expect_register(STATUS, 32'h1, 32'h1, {"locked ", why});
+    expect_register(STICKY, 32'hFFF, 32'h0, {"STICKY ", why});
+  endtask
+
+  // Core reset. The lane clocks stop inside the reset, so that the write sides stay in reset until the streams
+  // start. Every lane then stops again once it has clocked in the tail. A lock made on the tail can't last, since
+  // the FIFOs run dry, so it is read as a loss of lock in STICKY.
+  task automatic guard_core_reset();
+    string why;
+    logic [31:0] data;
+    why = "after the core reset";
+    #0.29;
+    core_rst_n = 1'b0;
+    watch_hold = 1'b0;
+    #5.0;
+    start_epoch(-1);
+    #11.0;
+    stop_lanes();
+    #16.0;
+    core_rst_n = 1'b1;
+    #10.0;
+    watch_hold = 1'b1;
+    @(posedge hclk);
+    poll_register(HSTATUS, 32'h1, 32'h0, 200.0, "core out of reset");
+    write_register(HSTATUS, 32'h2);
+
+    prepare_guard(CORE_GUARD_MARKER, 4'hF);
+    write_register(MARKER, CORE_GUARD_MARKER);
+    configure(1'b0);
+
+    start_guard_streams();
+    for (int k = 0; k < 4; k++)
+      lane_stop_after[k] = (GUARD_LEAD + guard_tail) / 2;
+    lane_stopped = '{1'b0, 1'b0, 1'b0, 1'b0};
+    wait (lane_stopped[0] && lane_stopped[1] && lane_stopped[2] && lane_stopped[3]);
+    lane_stop_after = '{-1, -1, -1, -1};
+    idle(60.0);
+    read_register(STICKY, data);
+    $display("marker guard %s: marker %08x, lanes held after the %0d-symbol tail, STICKY %08x", why,
+             CORE_GUARD_MARKER, guard_tail, data);
+    if (data[0]) begin
+      report($sformatf("FAIL marker guard %s: the lanes locked on the %0d-symbol tail of marker %08x (STICKY %08x)",
+                       why, guard_tail, CORE_GUARD_MARKER, data));
+      write_register(STICKY, 32'hFFF);
+    end
+    expect_register(STATUS, 32'h1, 32'h0, {"unlocked on the tail ", why});
+    guard_lock(why);
+  endtask
+
+  // Lanes 0 and 2 reset in mid-traffic while lanes 1 and 3 keep their history. Every lane completes the marker in
+  // the same word, so reset lanes that matched on their tail would lock 16 symbols out of step.
+  task automatic guard_lane_reset();
+    string why;
+    why = "after the lane 0 and 2 resets";
+    #0.37;
+    lane_rst_n = ~GUARD_RESET_LANES;
+    #5.0;
+    start_epoch(-1);
+    #11.0;
+    stop_lanes();
+    #16.0;
+    lane_rst_n = 4'hF;
+    @(posedge hclk);
+
+    prepare_guard(LANE_GUARD_MARKER, GUARD_RESET_LANES);
+    write_register(MARKER, LANE_GUARD_MARKER);
+    write_register(APPLY, 32'h1);
+    $display("marker guard %s: marker %08x, %0d-symbol tail", why, LANE_GUARD_MARKER, guard_tail);
+    start_guard_streams();
+    guard_lock(why);
+  endtask
+
+  task automatic test_marker_guard();
+    if (params[SLOT_LOCKS] > GUARD_LOCK)
+      report($sformatf("case %s has %0d locks, and the marker guard phase needs lock slot %0d", test,
+                       params[SLOT_LOCKS], GUARD_LOCK));
+    decision_count[GUARD_LOCK] = decision_count[1];
+    for (int i = 0; i < decision_count[1]; i++)
+      expected[GUARD_LOCK][i] = expected[1][i];
+    guard_core_reset();
+    guard_lane_reset();
+    stream_done = 1'b1;
+  endtask
+
   // Lane clocks per test: phases, wander and frequency
   task automatic set_lanes(input real period, input real wander);
     for (int k = 0; k < 4; k++) begin
@@ -993,7 +1239,10 @@
       "hreset": test_switch(1'b1);
       "pause": test_pause();
       "lane_reset": test_lane_reset();
-      "core_reset": test_reset(1'b0);
+      "core_reset": begin
+        test_reset(1'b0);
+        test_marker_guard();
+      end
       "all_reset": test_reset(1'b1);
       "sticky_stop0", "sticky_stop1", "sticky_stop2", "sticky_stop3": test_lanes("stop", int'(test.getc(11)) - 48);
       "sticky_slow0", "sticky_slow1", "sticky_slow2", "sticky_slow3": test_lanes("slow", int'(test.getc(11)) - 48);
