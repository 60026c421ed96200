diff -ruN a/tests/unit/register_port_tb.sv b/tests/unit/register_port_tb.sv
--- a/tests/unit/register_port_tb.sv	2026-12-22 22:14:46.492431946 +0000
+++ b/tests/unit/register_port_tb.sv	2026-12-22 22:14:46.494633364 +0000
@@ -9,7 +9,7 @@
     localparam int          CORE_PERIOD    = 889;
     localparam int          CFG_PERIOD     = 5003;
     localparam int          WATCHDOG_NS    = 3000000;
-    localparam logic [31:0] BLOCK_ID       = 32'h484D_0001;
+    localparam logic [31:0] BLOCK_ID       = 32'h484D_0101;
 
     // Access outcomes
     localparam int          ACKNOWLEDGED   = 0;
@@ -225,6 +225,8 @@
     logic sample_with_write = 1'b0;
     logic pulse_with_clear  = 1'b0;
     int   collisions        = 0;
+    int   stops             = 0;
+    int   stop_misses       = 0;
 
     initial begin
         reference_reset();
@@ -295,7 +297,7 @@
             for (int i = 0; i < 5; i++) begin
                 if (strobe && address == 8'(8'h10 + i)) begin
                     counter[i] = 32'd0;
-                end else if (pulse[i]) begin
+                end else if (pulse[i] && counter[i] != 32'hFFFF_FFFF) begin
                     counter[i] = counter[i] + 32'd1;
                 end
             end
@@ -318,6 +320,41 @@
     end
 
     // ========================================================================
+    // Counter preload
+    // ========================================================================
+
+    // The halves are forced for one clk_core cycle while nothing counts, and
+    // keep their values on release. The flag is forced with them, because the
+    // counter holds it set exactly when the low half is all ones.
+    logic [31:0] preload_value [5];
+    logic        preload_hold = 1'b0;
+
+    for (genvar index = 0; index < 5; index++) begin : g_preload
+        always @(posedge preload_hold) begin
+            force u_registers.g_counter[index].count_high = preload_value[index][31:16];
+            force u_registers.g_counter[index].count_low  = preload_value[index][15:0];
+            force u_registers.g_counter[index].low_full   = (preload_value[index][15:0] == 16'hFFFF);
+        end
+
+        always @(negedge preload_hold) begin
+            release u_registers.g_counter[index].count_high;
+            release u_registers.g_counter[index].count_low;
+            release u_registers.g_counter[index].low_full;
+        end
+    end
+
+    task automatic preload_counters(input logic [31:0] value [5]);
+        @(negedge clk_core);
+        preload_value = value;
+        preload_hold  = 1'b1;
+        @(negedge clk_core);
+        preload_hold  = 1'b0;
+        for (int i = 0; i < 5; i++) begin
+            counter[i] = value[i];
+        end
+    endtask
+
+    // ========================================================================
     // Reset checks on the register port clock
     // ========================================================================
 
@@ -466,6 +503,17 @@
         end
     endtask
 
+    // Counter read, checked against the model, with the value the port returned
+    task automatic read_counter(input logic [7:0] address, output logic [31:0] value);
+        int outcome;
+        cfg_access(1'b0, address, 32'd0, 1'b0, value, outcome);
+        if (outcome != ACKNOWLEDGED) begin
+            fail("read not acknowledged");
+        end else if (value !== last_read_value) begin
+            fail($sformatf("read of %h gave %h, model %h", address, value, last_read_value));
+        end
+    endtask
+
     task automatic write_register(input logic [7:0] address, input logic [31:0] data);
         int outcome;
         checked_access(1'b1, address, data, 1'b0, outcome);
@@ -551,6 +599,9 @@
 
     initial begin
         int          outcome;
+        logic [31:0] value;
+        logic [31:0] preload     [5];
+        logic [31:0] stop_starts [5] = '{32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFE_FFFF, 32'hFFFF_0000, 32'h0000_FFFE};
 
         // Resets released apart
         #20000;
@@ -644,41 +695,69 @@
             fail("clear and increment did not meet");
         end
 
-        // Counter wrap, from a value set while nothing counts
-        @(negedge clk_core);
-        force u_registers.g_counter[0].count_high = 16'hFFFF;
-        force u_registers.g_counter[1].count_high = 16'hFFFF;
-        force u_registers.g_counter[2].count_high = 16'hFFFF;
-        force u_registers.g_counter[3].count_high = 16'hFFFF;
-        force u_registers.g_counter[4].count_high = 16'hFFFF;
-        force u_registers.g_counter[0].count_low  = 16'hFFF8;
-        force u_registers.g_counter[1].count_low  = 16'hFFF8;
-        force u_registers.g_counter[2].count_low  = 16'hFFF8;
-        force u_registers.g_counter[3].count_low  = 16'hFFF8;
-        force u_registers.g_counter[4].count_low  = 16'hFFF8;
-        @(negedge clk_core);
-        release u_registers.g_counter[0].count_high;
-        release u_registers.g_counter[1].count_high;
-        release u_registers.g_counter[2].count_high;
-        release u_registers.g_counter[3].count_high;
-        release u_registers.g_counter[4].count_high;
-        release u_registers.g_counter[0].count_low;
-        release u_registers.g_counter[1].count_low;
-        release u_registers.g_counter[2].count_low;
-        release u_registers.g_counter[3].count_low;
-        release u_registers.g_counter[4].count_low;
-        for (int i = 0; i < 5; i++) begin
-            counter[i] = 32'hFFFF_FFF8;
+        // Counter stop, from values set while nothing counts. Every counter
+        // takes every start value in turn.
+        for (int round = 0; round < 5; round++) begin
+            for (int i = 0; i < 5; i++) begin
+                preload[i] = stop_starts[(i + round) % 5];
+            end
+            preload_counters(preload);
+            counting = 200;
+            wait (counting == 0);
+            for (int i = 0; i < 5; i++) begin
+                read_counter(8'(8'h10 + i), value);
+                if (preload[i] < 32'hFFFF_FFF0) begin
+                    if (value <= preload[i]) begin
+                        fail($sformatf("counter %0d went from %h to %h", i, preload[i], value));
+                    end
+                end else if (value === 32'hFFFF_FFFF) begin
+                    stops++;
+                end else begin
+                    stop_misses++;
+                    fail($sformatf("counter %0d went from %h to %h, not to all ones", i, preload[i], value));
+                end
+            end
+        end
+
+        // A counter at all ones stays there, without events and under them
+        preload = '{5{32'hFFFF_FFFF}};
+        preload_counters(preload);
+        repeat (50) @(negedge clk_core);
+        for (int address = 8'h10; address <= 8'h14; address++) begin
+            read_counter(8'(address), value);
+            if (value !== 32'hFFFF_FFFF) begin
+                fail($sformatf("counter at all ones moved to %h", value));
+            end
         end
         counting = 400;
-        wait (counting == 0);
         for (int address = 8'h10; address <= 8'h14; address++) begin
             read_check(8'(address));
-            if (last_read_value >= 32'h0000_0100) begin
-                fail("counter did not wrap");
+        end
+        wait (counting == 0);
+        for (int address = 8'h10; address <= 8'h14; address++) begin
+            read_counter(8'(address), value);
+            if (value === 32'hFFFF_FFFF) begin
+                stops++;
+            end else begin
+                stop_misses++;
+                fail($sformatf("counter at all ones moved to %h under events", value));
             end
         end
 
+        // A write wins over an event at all ones
+        pulse_with_clear = 1'b1;
+        for (int address = 8'h10; address <= 8'h14; address++) begin
+            write_register(8'(address), random_data());
+            read_counter(8'(address), value);
+            if (value !== 32'd0) begin
+                fail($sformatf("counter at all ones went to %h on a write", value));
+            end
+        end
+        pulse_with_clear = 1'b0;
+        if (collisions != 10) begin
+            fail("clear and increment did not meet at all ones");
+        end
+
         // Each reset alone at each phase of an access
         for (int core = 1; core >= 0; core--) begin
             for (int phase = 0; phase < PHASES; phase++) begin
@@ -702,6 +781,7 @@
 
         $display("accesses %0d, resets %0d, clear collisions %0d, slowest cfg_ack fall in a core reset %0d ps", accesses, resets, collisions, slowest_fall);
         $display("retries %0d, suspensions %0d, acknowledges of an access done before a core reset %0d", retries, suspensions, late_acknowledges);
+        $display("counter stops at all ones %0d, misses %0d", stops, stop_misses);
         if (retries == 0 || suspensions == 0 || late_acknowledges == 0) begin
             fail("a handshake path was not taken");
         end
