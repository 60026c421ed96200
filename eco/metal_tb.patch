diff -ruN a/hdlc_bench_pkg.sv b/hdlc_bench_pkg.sv
--- a/hdlc_bench_pkg.sv	2026-12-22 22:07:53.568712040 +0000
+++ b/hdlc_bench_pkg.sv	2026-12-22 22:07:53.571468078 +0000
@@ -26,7 +26,8 @@
   localparam logic [7:0] ADDRESS_UNDERRUNS        = 8'h13;
   localparam logic [7:0] ADDRESS_FRAME_ERRORS     = 8'h14;
 
-  localparam logic [31:0] ID_VALUE = 32'h484D_0001;
+  // Metal revision 1 of revision 1
+  localparam logic [31:0] ID_VALUE = 32'h484D_0101;
 
   // A request in the first cycle after the core reset ends may go unanswered, because the release is
   // asynchronous to clk_core. Every later request must be answered.
