--- a/rtl/lane_deskew.v
+++ b/rtl/lane_deskew.v
@@ -142,12 +142,26 @@
       history <= history_next[31:2];
   end
 
-  // Only a search pop can match. The match is dropped on a return to search
-  // and is of no use once locked.
+  // Pops since the history was last reset, saturating at 15
+  reg  [3:0] popped;
+  wire       history_full;
+
+  assign history_full = (popped == 4'd15);
+
+  always @(posedge clk) begin
+    if (rst)
+      popped <= 4'd0;
+    else if (pop & ~history_full)
+      popped <= popped + 4'd1;
+  end
+
+  // Only a search pop can match, and only once the history holds 15 popped
+  // symbols, since a history cleared by reset reads as level 0. The match is
+  // dropped on a return to search and is of no use once locked.
   always @(posedge clk) begin
     if (rst | flush | locked)
       matched <= 1'b0;
-    else if (pop & (history_next == marker))
+    else if (pop & history_full & (history_next == marker))
       matched <= 1'b1;
   end
 
