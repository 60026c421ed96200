diff -ruN a/hdlc_mapper_tb.sv b/hdlc_mapper_tb.sv
--- a/hdlc_mapper_tb.sv	2026-12-23 12:18:21.373183176 +0000
+++ b/hdlc_mapper_tb.sv	2026-12-23 12:28:02.927139447 +0000
@@ -256,6 +256,7 @@
   `include "hdlc_tests_control.svh"
   `include "hdlc_tests_conflicts.svh"
   `include "hdlc_tests_inserter.svh"
+  `include "hdlc_tests_start_rule.svh"
 
   // ==========================================================================
   // Run
@@ -306,6 +307,9 @@
         "control_cfg_reset":  test_control_cfg_reset();
         "control_throughput": test_control_throughput();
         "control_credit":     test_control_credit();
+        "start_rule":         test_start_rule();
+        "control_start_rule": test_control_start_rule();
+        "start_rule_flag":    test_start_rule_flag();
         default:              fail($sformatf("unknown test %s", test_name));
       endcase
       finish_test();
diff -ruN a/hdlc_receiver.sv b/hdlc_receiver.sv
--- a/hdlc_receiver.sv	2026-12-23 12:18:21.373322987 +0000
+++ b/hdlc_receiver.sv	2026-12-23 12:18:21.377574495 +0000
@@ -195,13 +195,6 @@
     return found;
   endfunction
 
-  function automatic bit control_underrun_alive();
-    for (int slot = 0; slot < CONTROL_SLOTS; slot++)
-      if (control_alive[slot] && control_underrun[slot])
-        return 1;
-    return 0;
-  endfunction
-
   // Held octets that match no control frame go to the client packet after all
   function automatic void control_release();
     control_candidate = 0;
@@ -297,7 +290,7 @@
 
     // Control frame, whose rest follows unless the abort came after its last octet
     if (control_candidate || control_resume) begin
-      if (!control_abort_allowed && !control_underrun_alive())
+      if (!control_abort_allowed)
         fail("control frame aborted on an empty elastic store");
       control_candidate = 0;
       control_resume    = 1;
diff -ruN a/hdlc_scoreboard_pkg.sv b/hdlc_scoreboard_pkg.sv
--- a/hdlc_scoreboard_pkg.sv	2026-12-23 12:18:21.373414078 +0000
+++ b/hdlc_scoreboard_pkg.sv	2026-12-23 12:18:21.377769991 +0000
@@ -64,7 +64,6 @@
 
   logic [7:0]  control_image    [CONTROL_SLOTS][$];
   bit          control_valid    [CONTROL_SLOTS];
-  bit          control_underrun [CONTROL_SLOTS];
   int          control_load     [CONTROL_SLOTS];
   int          control_count    [CONTROL_SLOTS];
   int          control_aborts   [CONTROL_SLOTS];
@@ -267,21 +266,6 @@
     return words + int'(last + escapes + 9 > 32);
   endfunction
 
-  // A frame of these octets that starts on an empty elastic store, with every position a data position
-  // requested in every cycle, underruns once in the first half of its split last word
-  function automatic bit control_underruns(const ref logic [7:0] octets[$]);
-    int words;
-    int escapes;
-    words = (octets.size() + 15) / 16;
-    if (words < 2 || control_cycles(octets) == words)
-      return 0;
-    escapes = 0;
-    for (int index = 0; index < 16 * (words - 1) + 8; index++)
-      if (octets[index] == FLAG || octets[index] == ESCAPE)
-        escapes++;
-    return escapes < 8;
-  endfunction
-
   // A load that may be sent from now on, returned as its slot
   function automatic int control_offer(const ref logic [7:0] octets[$]);
     logic [31:0] fcs;
@@ -308,7 +292,6 @@
     end
     control_loads++;
     control_valid[slot]    = 1;
-    control_underrun[slot] = control_underruns(octets);
     control_load[slot]     = control_loads;
     control_count[slot]    = 0;
     control_aborts[slot]   = 0;
diff -ruN a/hdlc_tests_inserter.svh b/hdlc_tests_inserter.svh
--- a/hdlc_tests_inserter.svh	2026-12-23 12:18:21.373573215 +0000
+++ b/hdlc_tests_inserter.svh	2026-12-23 12:18:21.377972140 +0000
@@ -337,7 +337,7 @@
     int         period;
     control_content(sent_length(field), kind, octets);
 
-    // The one frame of the known limit given in the specification
+    // The frame of the split-word limit of release 1.0 that the specification gives
     if (kind == 3) begin
       for (int index = 0; index < 64; index++)
         octets[index] = (index >= 56) ? FLAG : plain_octet();
@@ -357,13 +357,12 @@
       fail($sformatf("first control frame of load %0d at cycle %0d, commit raised at %0d", control_load[control_slot],
                      first_arrival, control_commit_raised));
 
-    // Each frame underruns once in the known limit, and never otherwise
-    if (control_aborts[control_slot] != (control_underrun[control_slot] ? control_count[control_slot] : 0))
-      fail($sformatf("%0d underruns in %0d control frames of load %0d, %0s expected", control_aborts[control_slot],
-                     control_count[control_slot], control_load[control_slot],
-                     control_underrun[control_slot] ? "one each" : "none"));
-    if (kind == 3 && !control_underrun[control_slot])
-      fail("bench fault: the frame of the known limit is not predicted to underrun");
+    // No frame underruns, those of the split-word limit included
+    if (control_aborts[control_slot] != 0)
+      fail($sformatf("%0d underruns in %0d control frames of load %0d, none expected", control_aborts[control_slot],
+                     control_count[control_slot], control_load[control_slot]));
+    if (kind == 3 && !split_limit(octets))
+      fail("bench fault: the frame of the specification is outside the split-word limit");
   endtask
 
   task automatic test_control_lengths();
diff -ruN a/hdlc_tests_start_rule.svh b/hdlc_tests_start_rule.svh
--- a/hdlc_tests_start_rule.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/hdlc_tests_start_rule.svh	2026-12-23 12:31:58.664828702 +0000
@@ -0,0 +1,327 @@
+// ============================================================================
+// hdlc_tests_start_rule.svh : split last words at a fixed Cm, release 1.1
+// ============================================================================
+
+  // ==========================================================================
+  // Frames of the split-word limit
+  // ==========================================================================
+
+  function automatic logic [7:0] escape_octet();
+    return (random_range(0, 1) == 1) ? FLAG : ESCAPE;
+  endfunction
+
+  function automatic int escapes_between(const ref logic [7:0] octets[$], input int from, input int to);
+    int count;
+    count = 0;
+    for (int index = from; index < to && index < octets.size(); index++)
+      if (octets[index] == FLAG || octets[index] == ESCAPE)
+        count++;
+    return count;
+  endfunction
+
+  // Release 1.0 loses such a frame when it starts on an empty elastic store: two words or more, the
+  // last one split, and fewer than 8 escapes before its second half
+  function automatic bit split_limit(const ref logic [7:0] octets[$]);
+    int words;
+    int last;
+    words = (octets.size() + 15) / 16;
+    last  = octets.size() - 16 * (words - 1);
+    return words > 1 && last + escapes_between(octets, 16 * (words - 1), octets.size()) + 9 > 32
+           && escapes_between(octets, 0, 16 * (words - 1) + 8) < 8;
+  endfunction
+
+  // Escape at a random plain octet from from to to - 1
+  function automatic void place_escape(ref logic [7:0] octets[$], input int from, input int to);
+    int index;
+    do
+      index = random_range(from, to - 1);
+    while (octets[index] == FLAG || octets[index] == ESCAPE);
+    octets[index] = escape_octet();
+  endfunction
+
+  // A last word of last octets is split once it holds 24 - last escapes. Its second half is all
+  // escapes, its first half takes the rest of them, and the words before it take what is left of 7.
+  function automatic void limit_frame(int words, int last, ref logic [7:0] octets[$]);
+    int border;
+    int first_half;
+    int earlier;
+    border = 16 * (words - 1) + 8;
+    octets.delete();
+    for (int index = 0; index < border + last - 8; index++)
+      octets.push_back((index >= border) ? escape_octet() : plain_octet());
+    first_half = random_range((32 - 2 * last > 0) ? 32 - 2 * last : 0, 7);
+    earlier    = random_range(0, 7 - first_half);
+    for (int count = 0; count < first_half; count++)
+      place_escape(octets, border - 8, border);
+    for (int count = 0; count < earlier; count++)
+      place_escape(octets, 0, border - 8);
+    if (!split_limit(octets))
+      fail($sformatf("bench fault: frame of %0d words and %0d last octets outside the split-word limit", words, last));
+  endfunction
+
+  // The frame that the specification gives: 64 octets, 56 to 63 at 0x7E and no other escape
+  function automatic void specified_limit_frame(ref logic [7:0] octets[$]);
+    octets.delete();
+    for (int index = 0; index < 64; index++)
+      octets.push_back((index >= 56) ? FLAG : plain_octet());
+  endfunction
+
+  // One word of count octets, split when escapes make count + escapes + 9 exceed 32
+  function automatic void one_word_frame(int count, int escapes, ref logic [7:0] octets[$]);
+    octets.delete();
+    for (int index = 0; index < count; index++)
+      octets.push_back(plain_octet());
+    for (int index = 0; index < escapes && index < count; index++)
+      place_escape(octets, 0, count);
+  endfunction
+
+  // ==========================================================================
+  // Steps
+  // ==========================================================================
+
+  // Every packet delivered, no abort, and the line idle again with the elastic store empty
+  task automatic start_rule_settle(string what);
+    wait_source_idle();
+    drain(20000);
+    wait_cycles(100);
+    if (aborts_total != 0)
+      fail($sformatf("%s: %0d aborts on the line", what, aborts_total));
+    registers.expect_register(ADDRESS_UNDERRUNS, 0, $sformatf("UNDERRUNS after %s", what));
+  endtask
+
+  task automatic start_rule_packet(const ref logic [7:0] octets[$], input string what);
+    if (trace)
+      note($sformatf("%s: %0d octets, %0d escapes", what, octets.size(), escapes_between(octets, 0, octets.size())));
+    source.push_octets(octets, 0, -1, 0, 0);
+    start_rule_settle(what);
+  endtask
+
+  // ==========================================================================
+  // Client packets after an idle line, back to back and of one word
+  // ==========================================================================
+
+  task automatic test_start_rule();
+    logic [7:0] octets [$];
+    logic [7:0] second [$];
+    int         count;
+    cycle_limit = 80000;
+    run_framer(1, 1);
+    registers.write_register(ADDRESS_GMP_P, 120);
+    set_fixed_cm(120);
+
+    specified_limit_frame(octets);
+    start_rule_packet(octets, "packet of 64 octets with octets 56 to 63 at 0x7E");
+
+    // Every last-word length that can fall in the limit, at two to six words
+    for (int words = 2; words <= 6; words++)
+      for (int last = 13; last <= 16; last++) begin
+        limit_frame(words, last, octets);
+        start_rule_packet(octets, $sformatf("packet of %0d words split with %0d last octets", words, last));
+      end
+
+    // One-word packets, split or whole, alone and then back to back
+    for (int length = 12; length <= 16; length++) begin
+      one_word_frame(length, (length == 16) ? random_range(8, 16) : length, octets);
+      start_rule_packet(octets, $sformatf("one-word packet of %0d octets", length));
+    end
+    for (int number = 0; number < 24; number++) begin
+      count = random_range(1, 16);
+      one_word_frame(count, random_range(0, count), octets);
+      source.push_octets(octets, 0, -1, 0, 0);
+    end
+    start_rule_settle("back-to-back one-word packets");
+
+    // A second packet offered gap idle cycles behind the first. One of the gaps starts it while the
+    // first one's last word is alone in the elastic store.
+    for (int gap = 0; gap < 12; gap++) begin
+      limit_frame(random_range(2, 4), random_range(13, 16), octets);
+      case (gap % 3)
+        0:       limit_frame(random_range(2, 4), random_range(13, 16), second);
+        1:       one_word_frame(16, 16, second);
+        default: one_word_frame(random_range(1, 11), random_range(0, 2), second);
+      endcase
+      source.push_octets(octets, 0, -1, 0, 0);
+      source.push_octets(second, 0, 0, gap, 0);
+      start_rule_settle($sformatf("two packets %0d idle cycles apart", gap));
+    end
+
+    // A run of limit packets at random spacing
+    for (int number = 0; number < 40; number++) begin
+      limit_frame(random_range(2, 5), random_range(13, 16), octets);
+      source.push_octets(octets, 0, 0, random_range(0, 6), 0);
+    end
+    start_rule_settle("run of limit packets");
+
+    // ES_LOW_WATERMARK of 0 to 3 acts as 4, so that a held frame's end is still completed with flags
+    for (int watermark = 3; watermark >= 0; watermark--) begin
+      registers.write_register(ADDRESS_ES_LOW_WATERMARK, watermark);
+      wait_frames(2);
+      specified_limit_frame(octets);
+      start_rule_packet(octets, $sformatf("packet of 64 octets at ES_LOW_WATERMARK %0d", watermark));
+      limit_frame(random_range(2, 4), random_range(13, 16), octets);
+      start_rule_packet(octets, $sformatf("limit packet at ES_LOW_WATERMARK %0d", watermark));
+      one_word_frame(16, 16, octets);
+      start_rule_packet(octets, $sformatf("one-word packet at ES_LOW_WATERMARK %0d", watermark));
+      one_word_frame(random_range(1, 11), 0, octets);
+      start_rule_packet(octets, $sformatf("short packet at ES_LOW_WATERMARK %0d", watermark));
+    end
+    registers.write_register(ADDRESS_ES_LOW_WATERMARK, 32);
+  endtask
+
+  // ==========================================================================
+  // Control frames, alone, back to back and between client packets
+  // ==========================================================================
+
+  // Frames of one load, each received whole, then ENABLE cleared
+  task automatic start_rule_control(const ref logic [7:0] octets[$], input int interval, input int count,
+                                    input string what);
+    int period;
+    period = interval + control_cycles(octets);
+    if (trace)
+      note($sformatf("%s: %0d octets, %0d escapes, interval %0d", what, octets.size(),
+                     escapes_between(octets, 0, octets.size()), interval));
+    load_control_frame(octets, interval);
+    wait_control_frames(control_slot, count, count * (period + 40) + 3000);
+    if (control_aborts[control_slot] != 0)
+      fail($sformatf("%s: %0d underruns in %0d control frames", what, control_aborts[control_slot],
+                     control_count[control_slot]));
+
+    // A frame that starts on an idle line is held the same way each time, so the period stays
+    if (interval >= 32)
+      check_control_period(control_slot, 0, count, period);
+    control_stop();
+    registers.expect_register(ADDRESS_UNDERRUNS, 0, $sformatf("UNDERRUNS after %s", what));
+  endtask
+
+  task automatic test_control_start_rule();
+    logic [7:0] octets [$];
+    logic [7:0] packet [$];
+    int         count;
+    cycle_limit = 120000;
+    control_buffer_reset();
+    control_line_framer();
+
+    specified_limit_frame(octets);
+    start_rule_control(octets, 40, 6, "control frame of 64 octets with octets 56 to 63 at 0x7E");
+
+    // Every length of the limit, W = 2 to 4 words with 13 to 16 in the last
+    for (int words = 2; words <= 4; words++)
+      for (int last = 13; last <= 16; last++) begin
+        limit_frame(words, last, octets);
+        start_rule_control(octets, 40, 3, $sformatf("control frame of %0d words split with %0d last octets",
+                                                    words, last));
+      end
+
+    // One-word frames split in two halves, and the shortest frame
+    for (int length = 12; length <= 16; length++) begin
+      one_word_frame(length, length, octets);
+      start_rule_control(octets, 40, 3, $sformatf("one-word control frame of %0d escapes", length));
+    end
+    one_word_frame(2, 0, octets);
+    start_rule_control(octets, 40, 3, "control frame of 2 octets");
+
+    // Short intervals, the frame starting behind the last word of the one before at one of them
+    for (int interval = 0; interval < 8; interval++) begin
+      limit_frame(random_range(2, 4), random_range(13, 16), octets);
+      start_rule_control(octets, interval, 6, $sformatf("control frames at CONTROL_INTERVAL %0d", interval));
+    end
+
+    // Client packets of the limit at random spacing, control frames of the limit between them
+    specified_limit_frame(octets);
+    load_control_frame(octets, 30);
+    for (int number = 0; number < 40; number++) begin
+      if (number % 4 == 3) begin
+        count = random_range(1, 16);
+        one_word_frame(count, random_range(0, count), packet);
+      end else begin
+        limit_frame(random_range(2, 5), random_range(13, 16), packet);
+      end
+      source.push_octets(packet, 0, 0, random_range(0, 24), 0);
+    end
+    wait_source_idle();
+    wait_control_frames(control_slot, 4, 8000);
+    control_stop();
+    start_rule_settle("client packets and control frames of the limit");
+    check_counters();
+  endtask
+
+  // ==========================================================================
+  // A frame's end and the next frame's start in one word
+  // ==========================================================================
+
+  // Packet and FCS octets with their escapes, and the closing flag
+  function automatic int stuffed_length(const ref logic [7:0] octets[$]);
+    return octets.size() + escapes_between(octets, 0, octets.size()) + 4 + fcs_escapes(octets) + 1;
+  endfunction
+
+  // Octets 0 and 1 searched for a frame of stuffed octets whose FCS needs no escape
+  function automatic void tune_frame(ref logic [7:0] octets[$], input int stuffed);
+    for (int tune = 0; tune < 65536; tune++) begin
+      octets[0] = 8'(tune);
+      octets[1] = 8'(tune >> 8);
+      if (fcs_escapes(octets) == 0 && stuffed_length(octets) == stuffed)
+        return;
+    end
+    fail($sformatf("bench fault: no packet of %0d octets found that stuffs to %0d", octets.size(), stuffed));
+  endfunction
+
+  // The long packet's frame ends on a word boundary, so the next word starts a frame. That word
+  // holds the short packet's whole frame and the first octets of the starved one, and the short
+  // packet must not wait for the starved one's source.
+  task automatic test_start_rule_flag();
+    logic [7:0] long_packet    [$];
+    logic [7:0] short_packet   [$];
+    logic [7:0] starved_packet [$];
+    int         offered;
+    int         good_before;
+    int         aborts_before;
+    longint     transfer_cycle;
+    cycle_limit = 20000;
+    run_framer(1, 1);
+
+    // Written before CM_MIN and CM_MAX, so active once the Cm is
+    registers.write_register(ADDRESS_START_THRESHOLD, 1);
+    registers.write_register(ADDRESS_ES_LOW_WATERMARK, 0);
+    registers.write_register(ADDRESS_GMP_P, 64);
+    set_fixed_cm(64);
+
+    // 480 octets, 475 of them escapes, in 60 stuffed words
+    for (int index = 0; index < 480; index++)
+      long_packet.push_back((index < 5) ? plain_octet() : escape_octet());
+    tune_frame(long_packet, 960);
+
+    // 3 plain octets in 8 stuffed ones
+    for (int index = 0; index < 3; index++)
+      short_packet.push_back(plain_octet());
+    tune_frame(short_packet, 8);
+
+    for (int index = 0; index < 64; index++)
+      starved_packet.push_back(plain_octet());
+
+    offered       = packets_offered;
+    good_before   = frames_good;
+    aborts_before = aborts_total;
+    source.push_octets(long_packet, 0, -1, 0, 0);
+    source.push_octets(short_packet, 0, -1, 0, 0);
+    source.push_octets(starved_packet, 0, 2, 6000, 0);
+
+    while (packets_offered < offered + 2)
+      @(posedge clk_core);
+    transfer_cycle = cycle;
+
+    // The long packet's 60 words and the short one's leave at one a cycle, after about 21 cycles
+    // from the ingress port to the line, so its flag is due within 82 cycles; 100 leave a margin
+    while (frames_good < good_before + 2) begin
+      @(posedge clk_core);
+      if (cycle > transfer_cycle + 100)
+        fail($sformatf("short packet not on the line %0d cycles after its transfer, held with the starved one's start",
+                       cycle - transfer_cycle));
+    end
+    note($sformatf("short packet on the line %0d cycles after its transfer", cycle - transfer_cycle));
+
+    // The starved packet aborts once at most
+    wait_source_idle();
+    drain(20000);
+    if (aborts_total > aborts_before + 1)
+      fail($sformatf("starved packet aborted %0d times", aborts_total - aborts_before));
+  endtask
