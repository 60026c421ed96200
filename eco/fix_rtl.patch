--- a/rtl/elastic_store.sv
+++ b/rtl/elastic_store.sv
@@ -69,7 +69,10 @@
     logic       capture_enable;
     logic       capture_odd;
 
-    assign read_empty = (es_fill == 9'd0);
+    // A word held by the start rule reads as empty (see Start rule below)
+    logic start_hold;
+
+    assign read_empty = (es_fill == 9'd0) | start_hold;
     assign read_taken = read_request & ~read_empty;
 
     always_ff @(posedge clk) begin
@@ -94,6 +97,10 @@
     // Fill
     // ========================================================================
 
+    // A watermark below 4 acts as 4. The start rule keeps the fill one word
+    // higher through a frame, and a frame's end must still be completed with
+    // flags before the store drains under it.
+
     always_ff @(posedge clk) begin
         if (reset) begin
             es_fill       <= 9'd0;
@@ -102,10 +109,78 @@
         end else begin
             es_fill       <= es_fill + {7'd0, es_write_count} - {8'd0, read_taken};
             es_free_words <= es_free_words - {7'd0, es_write_count} + {8'd0, read_taken};
-            es_below_low  <= (es_fill < low_watermark);
+            es_below_low  <= (es_fill < low_watermark) | (es_fill < 9'd4);
+        end
+    end
+
+    // ========================================================================
+    // Start rule
+    // ========================================================================
+
+    // A frame's first word is not taken while it is the only word counted in
+    // the fill and holds no flag. In a frame whose source keeps up
+    // the stuffer writes at least one word a cycle, but none in the cycle of
+    // the first half of a split last word; the mapper takes at most one word
+    // a cycle. A first word taken with a second word behind it, or one that
+    // holds the frame's closing flag, therefore never leaves the store empty
+    // before the frame's end is written. Since a stuffed 0x7E is always a
+    // flag, the word after one that ends in 0x7E starts a frame at its byte
+    // 0, and a 0x7E in any byte of that word closes the frame, whatever the
+    // bytes after it.
+    //
+    // newest_ends and second_ends tell whether the newest and the next newest
+    // word counted in the fill end in 0x7E, and newest_flag whether the newest
+    // holds 0x7E in any byte, so they follow es_fill with the same edge.
+    // after_flag tells whether the last word taken ended in 0x7E; a take from
+    // a fill of 3 or more leaves 2 or more, and only a take from 1 or 2 can
+    // leave one word at the head, so the two ends bits suffice. A word alone
+    // in the fill is the newest.
+    logic newest_ends;
+    logic second_ends;
+    logic newest_flag;
+    logic after_flag;
+    logic word0_ends;
+    logic word1_ends;
+    logic word0_flag;
+    logic word1_flag;
+
+    assign word0_ends = (es_word0[127:120] == 8'h7E);
+    assign word1_ends = (es_word1[127:120] == 8'h7E);
+
+    always_comb begin
+        word0_flag = 1'b0;
+        word1_flag = 1'b0;
+        for (int b = 0; b < 16; b++) begin
+            word0_flag = word0_flag | (es_word0[8*b +: 8] == 8'h7E);
+            word1_flag = word1_flag | (es_word1[8*b +: 8] == 8'h7E);
         end
     end
 
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            newest_ends <= 1'b0;
+            second_ends <= 1'b0;
+            newest_flag <= 1'b0;
+            after_flag  <= 1'b1;
+        end else begin
+            if (es_write_count[1]) begin
+                newest_ends <= word1_ends;
+                second_ends <= word0_ends;
+                newest_flag <= word1_flag;
+            end else if (es_write_count[0]) begin
+                newest_ends <= word0_ends;
+                second_ends <= newest_ends;
+                newest_flag <= word0_flag;
+            end
+            if (read_taken) begin
+                after_flag <= ((es_fill == 9'd1) & newest_ends)
+                            | ((es_fill == 9'd2) & second_ends);
+            end
+        end
+    end
+
+    assign start_hold = after_flag & (es_fill == 9'd1) & ~newest_flag;
+
     // ========================================================================
     // Banks
     // ========================================================================
