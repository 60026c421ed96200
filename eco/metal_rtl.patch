--- a/rtl/register_block.sv	2026-12-22 22:02:05.183063522 +0000
+++ b/rtl/register_block.sv	2026-12-22 22:02:05.337422055 +0000
@@ -59,7 +59,7 @@
     localparam logic [7:0]  ADDRESS_UNDERRUNS        = 8'h13;
     localparam logic [7:0]  ADDRESS_FRAME_ERRORS     = 8'h14;
 
-    localparam logic [31:0] BLOCK_ID                 = 32'h484D_0001;
+    localparam logic [31:0] BLOCK_ID                 = 32'h484D_0101;
     localparam logic [13:0] RESET_GMP_P              = 14'd952;
     localparam logic [13:0] RESET_CM_MIN             = 14'd0;
     localparam logic [13:0] RESET_CM_MAX             = 14'd952;
@@ -196,6 +196,8 @@
     // Any write clears a counter, and wins over an increment in its cycle.
     // Each counter is two 16-bit halves, and a flag that the low half is all
     // ones lets the high half step in the same cycle without a 32-bit carry.
+    // A counter stops at all ones. The flag stands for the low half in the
+    // stop, so that the metal-only change needs a 17-input AND per counter.
     logic [4:0]       count_event;
     logic [4:0][31:0] counter;
 
@@ -207,15 +209,17 @@
         logic [15:0] count_low;
         logic [15:0] count_high;
         logic        low_full;
+        logic        saturated;
 
-        assign clear = write_strobe & (execute_address == ADDRESS_PACKETS + 8'(index));
+        assign clear     = write_strobe & (execute_address == ADDRESS_PACKETS + 8'(index));
+        assign saturated = low_full & (&count_high);
 
         always_ff @(posedge clk) begin
             if (reset || clear) begin
                 count_low  <= 16'd0;
                 count_high <= 16'd0;
                 low_full   <= 1'b0;
-            end else if (count_event[index]) begin
+            end else if (count_event[index] && !saturated) begin
                 count_low <= count_low + 16'd1;
                 low_full  <= (count_low == 16'hFFFE);
                 if (low_full) begin
