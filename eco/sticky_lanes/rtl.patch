--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -27,7 +27,7 @@
   input             scan_en,
   input             locked,
   input             advance,
-  input      [2:0]  sticky_events,
+  input      [10:0] sticky_events,
   input      [3:0]  switch_pending,
   input             copy_busy,
   input             lms_pending,
@@ -101,7 +101,7 @@
   reg  [31:0] response_data;
   reg         config_update;
   reg         config_reset;
-  reg  [2:0]  sticky;
+  reg  [10:0] sticky;
   reg         locked_previous;
   reg  [31:0] symbol_count;
   wire        request_sync;
@@ -294,7 +294,7 @@
 
   wire [31:0] status_word = {22'd0, lms_pending, copy_busy, switch_pending, 3'd0, locked};
   wire [31:0] local_read = ({32{local_status}} & status_word)
-                         | ({32{local_sticky}} & {28'd0, sticky[2], 1'b0, sticky[1:0]})
+                         | ({32{local_sticky}} & {20'd0, sticky[10:2], 1'b0, sticky[1:0]})
                          | ({32{local_symbol_count}} & symbol_count)
                          | ({32{local_lms_symbol}} & lms_symbol);
 
@@ -393,12 +393,13 @@
   end
 
   // Sticky status; an event in the cycle of its clear keeps the bit set
-  // STICKY bit 2 is reserved, so dry sits in bit 3
-  wire [2:0] sticky_clear = {3{local_done & local_sticky & access_write}} & {access_write_data[3], access_write_data[1:0]};
+  // STICKY bit 2 is reserved, so dry sits in bit 3, overflow_lane in bits 7:4 and empty_lane in bits 11:8
+  wire [10:0] sticky_clear = {11{local_done & local_sticky & access_write}}
+                           & {access_write_data[11:3], access_write_data[1:0]};
 
   always @(posedge core_clk) begin
     if (core_rst)
-      sticky <= 3'd0;
+      sticky <= 11'd0;
     else
       sticky <= sticky_events | (sticky & ~sticky_clear);
   end
--- a/rtl/deskew_ctrl.v
+++ b/rtl/deskew_ctrl.v
@@ -3,6 +3,7 @@
 // in each cycle in which all four FIFOs hold one. advance is a register
 // computed a cycle ahead from the lanes' next-cycle state, so that it can drive
 // clock gates, and it is kept in one copy per lane and one for the shared units.
+// A loss of lock is reported by cause and, from release 1.1, by lane.
 
 module deskew_ctrl (
   input             clk,
@@ -14,6 +15,7 @@
   input       [3:0] has_symbol_next,
   input       [3:0] overflow,
   input       [3:0] dry,
+  input       [3:0] empty,
 
   output reg        locked,
   output reg  [3:0] advance_lane,
@@ -22,7 +24,7 @@
   output reg        load_first,
   output            load_segment,
   output reg [31:0] stage0_symbol,
-  output reg  [2:0] sticky_set
+  output reg [10:0] sticky_set
 );
 
   // Lane resets, each seen once at its rising edge
@@ -65,11 +67,28 @@
       locked <= locked_next;
   end
 
+  // Lanes that the lock last waited for. A slow lane starves advance only in
+  // the odd cycle, so its FIFO is seldom empty in the cycle of the loss itself;
+  // we keep the lanes that were empty in the latest cycle without an advance.
+  reg  [3:0] starved;
+  wire [3:0] starved_now;
+
+  assign starved_now = (locked & ~advance_shared) ? empty : starved;
+
+  always @(posedge clk) begin
+    if (rst | ~locked)
+      starved <= 4'd0;
+    else
+      starved <= starved_now;
+  end
+
+  // Causes of a loss of lock, and from release 1.1 its lanes: the lanes that
+  // overflowed and the lanes that the lock last waited for
   always @(posedge clk) begin
     if (rst)
-      sticky_set <= 3'd0;
+      sticky_set <= 11'd0;
     else
-      sticky_set <= {lose_dry, lose_overflow, lose_lock};
+      sticky_set <= {{4{lose_lock}} & starved_now, {4{lose_lock}} & overflow, lose_dry, lose_overflow, lose_lock};
   end
 
   // Flush on a loss of lock, a restart and the start of a lane reset
--- a/rtl/kearsarge_rx.v
+++ b/rtl/kearsarge_rx.v
@@ -245,11 +245,12 @@
   wire        load_first;
   wire        load_segment;
   wire [31:0] stage0_symbol;
-  wire  [2:0] sticky_set;
+  wire [10:0] sticky_set;
   wire  [3:0] matched;
   wire  [3:0] has_symbol_next;
   wire  [3:0] overflow;
   wire  [3:0] dry;
+  wire  [3:0] empty;
   wire  [3:0] sym_valid;
   wire  [3:0] sym_first;
   wire  [3:0] sym_segment;
@@ -279,6 +280,7 @@
     .has_symbol_next (has_symbol_next[0]),
     .overflow        (overflow[0]),
     .dry             (dry[0]),
+    .empty           (empty[0]),
     .sym_even        (sym_even0),
     .sym_odd         (sym_odd0),
     .sym_valid       (sym_valid[0]),
@@ -303,6 +305,7 @@
     .has_symbol_next (has_symbol_next[1]),
     .overflow        (overflow[1]),
     .dry             (dry[1]),
+    .empty           (empty[1]),
     .sym_even        (sym_even1),
     .sym_odd         (sym_odd1),
     .sym_valid       (sym_valid[1]),
@@ -327,6 +330,7 @@
     .has_symbol_next (has_symbol_next[2]),
     .overflow        (overflow[2]),
     .dry             (dry[2]),
+    .empty           (empty[2]),
     .sym_even        (sym_even2),
     .sym_odd         (sym_odd2),
     .sym_valid       (sym_valid[2]),
@@ -351,6 +355,7 @@
     .has_symbol_next (has_symbol_next[3]),
     .overflow        (overflow[3]),
     .dry             (dry[3]),
+    .empty           (empty[3]),
     .sym_even        (sym_even3),
     .sym_odd         (sym_odd3),
     .sym_valid       (sym_valid[3]),
@@ -367,6 +372,7 @@
     .has_symbol_next (has_symbol_next),
     .overflow        (overflow),
     .dry             (dry),
+    .empty           (empty),
     .locked          (locked),
     .advance_lane    (advance_lane),
     .advance_shared  (advance_shared),
--- a/rtl/lane_deskew.v
+++ b/rtl/lane_deskew.v
@@ -23,6 +23,7 @@
   output            has_symbol_next,
   output            overflow,
   output            dry,
+  output            empty,
 
   output reg  [5:0] sym_even,
   output reg  [5:0] sym_odd,
@@ -37,7 +38,6 @@
   reg        read_half;
   reg  [4:0] count;
   wire       room;
-  wire       empty;
   wire       pop;
 
   assign room = (count <= 5'd22);
