--- a/rtl/control_inserter.sv
+++ b/rtl/control_inserter.sv
@@ -0,0 +1,262 @@
+// ============================================================================
+// control_inserter.sv : control-frame buffer, interval timer and word select
+// ============================================================================
+
+module control_inserter #(
+  parameter int ESCAPE_SLOTS = 16
+) (
+  input  logic         clk,
+  input  logic         reset,
+  input  logic         scan_en,
+
+  input  logic         control_write,
+  input  logic [4:0]   control_address,
+  input  logic [31:0]  control_write_data,
+  output logic [31:0]  control_read_data,
+  output logic         control_busy,
+
+  input  logic [8:0]   es_free_words,
+  input  logic         packet_open,
+  input  logic         issue_bubble,
+  output logic         client_hold,
+
+  output logic         control_issue,
+  output logic [127:0] control_data,
+  output logic         control_sop,
+  output logic         control_eop,
+  output logic [3:0]   control_empty,
+  output logic         control_split
+);
+
+  localparam logic [4:0]  ADDRESS_CONFIG   = 5'h10;
+  localparam logic [4:0]  ADDRESS_INTERVAL = 5'h11;
+  localparam logic [4:0]  ADDRESS_STATUS   = 5'h12;
+
+  localparam logic [5:0]  RESET_LENGTH     = 6'h3F;
+  localparam logic [31:0] RESET_INTERVAL   = 32'd1125000;
+  localparam int          CREDIT           = 32;
+  localparam int          SEGMENT_LIMIT    = 16 + ESCAPE_SLOTS;
+
+  localparam logic [7:0]  FLAG             = 8'h7E;
+  localparam logic [7:0]  ESCAPE           = 8'h7D;
+
+  logic data_write;
+  logic config_write;
+  logic interval_write;
+  logic status_write;
+
+  assign data_write     = control_write && !control_address[4];
+  assign config_write   = control_write && control_address == ADDRESS_CONFIG;
+  assign interval_write = control_write && control_address == ADDRESS_INTERVAL;
+  assign status_write   = control_write && control_address == ADDRESS_STATUS;
+
+  // ==========================================================================
+  // Frame buffer
+  // ==========================================================================
+
+  // The buffer is reset through the write path, with zero data into all 16
+  // words, so its flops need no reset of their own
+  logic [511:0] buffer;
+  logic [31:0]  buffer_write_data;
+
+  assign buffer_write_data = reset ? 32'd0 : control_write_data;
+
+  for (genvar n = 0; n < 16; n++) begin : g_word
+    logic [31:0] word;
+    logic        word_clk;
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (reset || (data_write && control_address[3:0] == 4'(n))),
+      .test_enable (scan_en),
+      .gated_clk   (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      word <= buffer_write_data;
+    end
+
+    assign buffer[32*n +: 32] = word;
+  end
+
+  // ==========================================================================
+  // Configuration
+  // ==========================================================================
+
+  // ENABLE cannot be set while CORE_RESET is, so a load cut by a core reset
+  // is never sent from the cleared buffer
+  logic        enable;
+  logic        core_reset;
+  logic [5:0]  length;
+  logic [31:0] interval;
+  logic        enable_next;
+  logic [5:0]  length_next;
+
+  always_comb begin
+    enable_next = enable;
+    length_next = length;
+    if (data_write) begin
+      enable_next = 1'b0;
+    end
+    if (config_write) begin
+      enable_next = control_write_data[0] && !core_reset;
+      length_next = control_write_data[13:8];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      enable     <= 1'b0;
+      core_reset <= 1'b1;
+      length     <= RESET_LENGTH;
+      interval   <= RESET_INTERVAL;
+    end else begin
+      enable <= enable_next;
+      length <= length_next;
+      if (status_write && control_write_data[1]) begin
+        core_reset <= 1'b0;
+      end
+      if (interval_write) begin
+        interval <= control_write_data;
+      end
+    end
+  end
+
+  // Index of the last frame byte, L - 1. A LENGTH of 0 sends 2 bytes.
+  logic [5:0] last_byte_next;
+
+  assign last_byte_next = {length_next[5:1], length_next[0] || length_next[5:1] == 5'd0};
+
+  // ==========================================================================
+  // Request
+  // ==========================================================================
+
+  // Words issue in consecutive cycles from the start, and a split last word
+  // takes one more cycle for its second half
+  logic        requested;
+  logic        occupied;
+  logic        second_half;
+  logic [31:0] timer;
+  logic        credit_ok;
+
+  logic        start;
+  logic        frame_end;
+  logic        load;
+  logic        occupied_next;
+  logic        timer_zero_next;
+  logic        requested_next;
+
+  assign start         = requested && !packet_open && !issue_bubble && credit_ok && !control_write;
+  assign control_issue = start || (occupied && !second_half);
+  assign frame_end     = (control_issue && control_eop && !control_split) || second_half;
+
+  assign load            = frame_end || (config_write && enable_next && !enable);
+  assign occupied_next   = (control_issue && !control_eop) || control_split;
+  assign timer_zero_next = load ? interval == 32'd0 : timer[31:1] == 31'd0;
+  assign requested_next  = enable_next && timer_zero_next && !occupied_next;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      requested   <= 1'b0;
+      occupied    <= 1'b0;
+      second_half <= 1'b0;
+      timer       <= 32'd0;
+      credit_ok   <= 1'b0;
+      client_hold <= 1'b0;
+    end else begin
+      requested   <= requested_next;
+      occupied    <= occupied_next;
+      second_half <= control_split;
+      credit_ok   <= es_free_words >= 9'(CREDIT);
+      client_hold <= requested_next || occupied_next;
+      if (load) begin
+        timer <= interval;
+      end else if (timer != 32'd0) begin
+        timer <= timer - 32'd1;
+      end
+    end
+  end
+
+  assign control_busy = occupied;
+
+  // ==========================================================================
+  // Word select
+  // ==========================================================================
+
+  // Group g is words 4g to 4g + 3 of the buffer. The byte mask clears the
+  // last word's bytes from L upwards, so they issue as zeros.
+  logic [1:0]  word_index;
+  logic [1:0]  word_next;
+  logic        last_next;
+  logic [3:0]  group_select;
+  logic [15:0] byte_mask;
+
+  always_comb begin
+    word_next = word_index;
+    if (control_issue) begin
+      word_next = control_eop ? 2'd0 : word_index + 2'd1;
+    end
+  end
+
+  assign last_next = word_next == last_byte_next[5:4];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      word_index    <= 2'd0;
+      group_select  <= 4'b0001;
+      byte_mask     <= 16'hFFFF;
+      control_sop   <= 1'b1;
+      control_eop   <= 1'b0;
+      control_empty <= 4'd0;
+    end else begin
+      word_index    <= word_next;
+      group_select  <= 4'b0001 << word_next;
+      for (int b = 0; b < 16; b++) begin
+        byte_mask[b] <= !last_next || 4'(b) <= last_byte_next[3:0];
+      end
+      control_sop   <= word_next == 2'd0;
+      control_eop   <= last_next;
+      control_empty <= last_next ? ~last_byte_next[3:0] : 4'd0;
+    end
+  end
+
+  always_comb begin
+    for (int b = 0; b < 16; b++) begin
+      control_data[8*b +: 8] = 8'h00;
+      for (int g = 0; g < 4; g++) begin
+        control_data[8*b +: 8] = control_data[8*b +: 8]
+                               | ({8{group_select[g] && byte_mask[b]}} & buffer[128*g + 8*b +: 8]);
+      end
+    end
+  end
+
+  // The last word is split by the client rule. Its bytes from L upwards are
+  // zero, which is no escape, so the detectors need no mask.
+  logic [4:0] escape_count;
+  logic [5:0] expanded_length;
+
+  always_comb begin
+    escape_count = 5'd0;
+    for (int b = 0; b < 16; b++) begin
+      escape_count = escape_count + 5'(control_data[8*b +: 8] == FLAG || control_data[8*b +: 8] == ESCAPE);
+    end
+  end
+
+  assign expanded_length = 6'd25 - 6'(control_empty) + 6'(escape_count);
+  assign control_split   = control_issue && control_eop && expanded_length > 6'(SEGMENT_LIMIT);
+
+  // ==========================================================================
+  // Read data
+  // ==========================================================================
+
+  // The buffer is write-only
+  always_comb begin
+    case (control_address)
+      ADDRESS_CONFIG:   control_read_data = {18'd0, length, 7'd0, enable};
+      ADDRESS_INTERVAL: control_read_data = interval;
+      ADDRESS_STATUS:   control_read_data = {30'd0, core_reset, requested};
+      default:          control_read_data = 32'd0;
+    endcase
+  end
+
+endmodule
--- a/rtl/fcs_unit.sv
+++ b/rtl/fcs_unit.sv
@@ -14,6 +14,7 @@
   input  logic         word_err,
   input  logic [3:0]   word_empty,
   input  logic         word_split,
+  input  logic         word_control,
 
   output logic         fcs_valid,
   output logic [127:0] fcs_data,
@@ -23,7 +24,8 @@
   output logic [31:0]  fcs_value,
 
   output logic         count_packet,
-  output logic         count_errored
+  output logic         count_errored,
+  output logic         count_control
 );
 
   // ==========================================================================
@@ -127,6 +129,7 @@
   logic         stage1_err;
   logic [3:0]   stage1_empty;
   logic         stage1_split;
+  logic         stage1_control;
   logic [31:0]  stage1_crc;
   logic [3:0]   stage1_select_low;
   logic [3:0]   stage1_select_high;
@@ -161,11 +164,12 @@
   end
 
   always_ff @(posedge stage1_clk) begin
-    stage1_data  <= word_data;
-    stage1_eop   <= word_eop;
-    stage1_err   <= word_err;
-    stage1_empty <= word_empty;
-    stage1_split <= word_split;
+    stage1_data    <= word_data;
+    stage1_eop     <= word_eop;
+    stage1_err     <= word_err;
+    stage1_empty   <= word_empty;
+    stage1_split   <= word_split;
+    stage1_control <= word_control;
 
     // One-hot retreat selects for stages 2 and 3
     stage1_select_low  <= 4'b0001 << word_empty[1:0];
@@ -182,6 +186,7 @@
   logic         stage2_err;
   logic [3:0]   stage2_empty;
   logic         stage2_split;
+  logic         stage2_control;
   logic [31:0]  stage2_crc;
   logic [3:0]   stage2_select_high;
   logic [31:0]  retreat_low;
@@ -215,6 +220,7 @@
     stage2_err         <= stage1_err;
     stage2_empty       <= stage1_empty;
     stage2_split       <= stage1_split;
+    stage2_control     <= stage1_control;
     stage2_crc         <= stage1_err ? retreat_low : retreat_low ^ complement;
     stage2_select_high <= stage1_select_high;
   end
@@ -261,12 +267,14 @@
       fcs_valid     <= 1'b0;
       count_packet  <= 1'b0;
       count_errored <= 1'b0;
+      count_control <= 1'b0;
     end else begin
       stage1_valid  <= word_valid;
       stage2_valid  <= stage1_valid;
       fcs_valid     <= stage2_valid;
-      count_packet  <= stage2_valid && stage2_eop;
+      count_packet  <= stage2_valid && stage2_eop && !stage2_control;
       count_errored <= stage2_valid && stage2_eop && stage2_err;
+      count_control <= stage2_valid && stage2_eop && stage2_control;
     end
   end
 
--- a/rtl/hdlc_mapper.sv
+++ b/rtl/hdlc_mapper.sv
@@ -108,8 +108,16 @@
     logic         count_dropped;
     logic         count_underrun;
     logic         count_frame_error;
+    logic         count_control;
     logic [8:0]   ingress_entries;
 
+    // Control-frame inserter
+    logic         control_write;
+    logic [4:0]   control_address;
+    logic [31:0]  control_write_data;
+    logic [31:0]  control_read_data;
+    logic         control_busy;
+
     // Register port to core
     logic         access_request;
     logic         access_write;
@@ -124,28 +132,34 @@
     // ========================================================================
 
     packet_front #(
-        .ESCAPE_SLOTS    (ESCAPE_SLOTS)
+        .ESCAPE_SLOTS       (ESCAPE_SLOTS)
     ) u_front (
-        .clk             (clk_core),
-        .reset           (core_reset),
-        .scan_en         (scan_en),
-        .in_valid        (in_valid),
-        .in_ready        (in_ready),
-        .in_data         (in_data),
-        .in_sop          (in_sop),
-        .in_eop          (in_eop),
-        .in_empty        (in_empty),
-        .in_err          (in_err),
-        .start_threshold (start_threshold),
-        .es_free_words   (es_free_words),
-        .seg_valid       (seg_valid),
-        .seg_data        (seg_data),
-        .seg_flag        (seg_flag),
-        .seg_length      (seg_length),
-        .count_packet    (count_packet),
-        .count_errored   (count_errored),
-        .count_dropped   (count_dropped),
-        .ingress_entries (ingress_entries)
+        .clk                (clk_core),
+        .reset              (core_reset),
+        .scan_en            (scan_en),
+        .in_valid           (in_valid),
+        .in_ready           (in_ready),
+        .in_data            (in_data),
+        .in_sop             (in_sop),
+        .in_eop             (in_eop),
+        .in_empty           (in_empty),
+        .in_err             (in_err),
+        .start_threshold    (start_threshold),
+        .es_free_words      (es_free_words),
+        .control_write      (control_write),
+        .control_address    (control_address),
+        .control_write_data (control_write_data),
+        .control_read_data  (control_read_data),
+        .control_busy       (control_busy),
+        .seg_valid          (seg_valid),
+        .seg_data           (seg_data),
+        .seg_flag           (seg_flag),
+        .seg_length         (seg_length),
+        .count_packet       (count_packet),
+        .count_errored      (count_errored),
+        .count_dropped      (count_dropped),
+        .count_control      (count_control),
+        .ingress_entries    (ingress_entries)
     );
 
     stuffer #(
@@ -238,6 +252,12 @@
         .count_dropped      (count_dropped),
         .count_underrun     (count_underrun),
         .count_frame_error  (count_frame_error),
+        .count_control      (count_control),
+        .control_write      (control_write),
+        .control_address    (control_address),
+        .control_write_data (control_write_data),
+        .control_read_data  (control_read_data),
+        .control_busy       (control_busy),
         .gmp_p_pending      (gmp_p_pending),
         .cm_min_pending     (cm_min_pending),
         .cm_max_pending     (cm_max_pending),
--- a/rtl/head_scheduler.sv
+++ b/rtl/head_scheduler.sv
@@ -22,13 +22,24 @@
   input  logic [31:0]  read_side,
   output logic         read_ready,
 
+  input  logic         client_hold,
+  input  logic         control_issue,
+  input  logic [127:0] control_data,
+  input  logic         control_sop,
+  input  logic         control_eop,
+  input  logic [3:0]   control_empty,
+  input  logic         control_split,
+  output logic         packet_open,
+  output logic         issue_bubble,
+
   output logic         issue_valid,
   output logic [127:0] issue_data,
   output logic         issue_sop,
   output logic         issue_eop,
   output logic         issue_err,
   output logic [3:0]   issue_empty,
-  output logic         issue_split
+  output logic         issue_split,
+  output logic         issue_control
 );
 
   // Sideband fields of one word
@@ -76,7 +87,7 @@
 
   // The start of a complete packet is decoded from registers directly, which
   // keeps the count update off the issue fanout
-  assign start_complete = front_valid && credit_ok && !bubble && !in_packet && complete_any;
+  assign start_complete = front_valid && credit_ok && !bubble && !in_packet && complete_any && !client_hold;
   assign start_open     = start && !complete_any;
 
   // Words written to the store this cycle, in order
@@ -326,10 +337,14 @@
     end
   end
 
-  // The bubble after a split word leaves room for its second segment
-  assign issue = front_valid && credit_ok && !bubble && (in_packet || start_ok);
+  // The bubble after a split word leaves room for its second segment. A
+  // control frame holds back client starts, never an open packet.
+  assign issue = front_valid && credit_ok && !bubble && (in_packet || (start_ok && !client_hold));
   assign start = issue && !in_packet;
 
+  assign packet_open  = in_packet;
+  assign issue_bubble = bubble;
+
   // Expanded length with the four FCS bytes taken as escaped, plus the flag
   always_comb begin
     if (front_eop) begin
@@ -351,27 +366,28 @@
         in_packet <= !front_eop;
       end
       bubble      <= issue && split;
-      issue_valid <= issue;
+      issue_valid <= issue || control_issue;
     end
   end
 
-  // Issued word
+  // Issued word, from the front or the control inserter
   logic issue_clk;
 
   clock_gate u_issue_gate (
     .clk         (clk),
-    .enable      (issue),
+    .enable      (issue || control_issue),
     .test_enable (scan_en),
     .gated_clk   (issue_clk)
   );
 
   always_ff @(posedge issue_clk) begin
-    issue_data  <= front_data;
-    issue_sop   <= front_sop;
-    issue_eop   <= front_eop;
-    issue_err   <= front_side[SIDE_ERR];
-    issue_empty <= front_empty;
-    issue_split <= split;
+    issue_data    <= control_issue ? control_data : front_data;
+    issue_sop     <= control_issue ? control_sop : front_sop;
+    issue_eop     <= control_issue ? control_eop : front_eop;
+    issue_err     <= !control_issue && front_side[SIDE_ERR];
+    issue_empty   <= control_issue ? control_empty : front_empty;
+    issue_split   <= control_issue ? control_split : split;
+    issue_control <= control_issue;
   end
 
 endmodule
--- a/rtl/packet_front.sv
+++ b/rtl/packet_front.sv
@@ -21,6 +21,12 @@
   input  logic [9:0]   start_threshold,
   input  logic [8:0]   es_free_words,
 
+  input  logic         control_write,
+  input  logic [4:0]   control_address,
+  input  logic [31:0]  control_write_data,
+  output logic [31:0]  control_read_data,
+  output logic         control_busy,
+
   output logic         seg_valid,
   output logic [167:0] seg_data,
   output logic [20:0]  seg_flag,
@@ -29,6 +35,7 @@
   output logic         count_packet,
   output logic         count_errored,
   output logic         count_dropped,
+  output logic         count_control,
   output logic [8:0]   ingress_entries
 );
 
@@ -121,6 +128,43 @@
   );
 
   // ==========================================================================
+  // Control-frame inserter
+  // ==========================================================================
+
+  logic         packet_open;
+  logic         issue_bubble;
+  logic         client_hold;
+  logic         control_issue;
+  logic [127:0] control_data;
+  logic         control_sop;
+  logic         control_eop;
+  logic [3:0]   control_empty;
+  logic         control_split;
+
+  control_inserter #(
+    .ESCAPE_SLOTS       (ESCAPE_SLOTS)
+  ) u_control_inserter (
+    .clk                (clk),
+    .reset              (reset),
+    .scan_en            (scan_en),
+    .control_write      (control_write),
+    .control_address    (control_address),
+    .control_write_data (control_write_data),
+    .control_read_data  (control_read_data),
+    .control_busy       (control_busy),
+    .es_free_words      (es_free_words),
+    .packet_open        (packet_open),
+    .issue_bubble       (issue_bubble),
+    .client_hold        (client_hold),
+    .control_issue      (control_issue),
+    .control_data       (control_data),
+    .control_sop        (control_sop),
+    .control_eop        (control_eop),
+    .control_empty      (control_empty),
+    .control_split      (control_split)
+  );
+
+  // ==========================================================================
   // Head scheduler
   // ==========================================================================
 
@@ -131,6 +175,7 @@
   logic         issue_err;
   logic [3:0]   issue_empty;
   logic         issue_split;
+  logic         issue_control;
 
   head_scheduler #(
     .ESCAPE_SLOTS (ESCAPE_SLOTS),
@@ -148,13 +193,23 @@
     .read_data       (read_data),
     .read_side       (read_side),
     .read_ready      (read_ready),
+    .client_hold     (client_hold),
+    .control_issue   (control_issue),
+    .control_data    (control_data),
+    .control_sop     (control_sop),
+    .control_eop     (control_eop),
+    .control_empty   (control_empty),
+    .control_split   (control_split),
+    .packet_open     (packet_open),
+    .issue_bubble    (issue_bubble),
     .issue_valid     (issue_valid),
     .issue_data      (issue_data),
     .issue_sop       (issue_sop),
     .issue_eop       (issue_eop),
     .issue_err       (issue_err),
     .issue_empty     (issue_empty),
-    .issue_split     (issue_split)
+    .issue_split     (issue_split),
+    .issue_control   (issue_control)
   );
 
   // ==========================================================================
@@ -179,6 +234,7 @@
     .word_err      (issue_err),
     .word_empty    (issue_empty),
     .word_split    (issue_split),
+    .word_control  (issue_control),
     .fcs_valid     (fcs_valid),
     .fcs_data      (fcs_data),
     .fcs_eop       (fcs_eop),
@@ -186,7 +242,8 @@
     .fcs_split     (fcs_split),
     .fcs_value     (fcs_value),
     .count_packet  (count_packet),
-    .count_errored (count_errored)
+    .count_errored (count_errored),
+    .count_control (count_control)
   );
 
   segmenter u_segmenter (
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -31,6 +31,14 @@
     input  logic        count_dropped,
     input  logic        count_underrun,
     input  logic        count_frame_error,
+    input  logic        count_control,
+
+    // Control-frame inserter
+    output logic        control_write,
+    output logic [4:0]  control_address,
+    output logic [31:0] control_write_data,
+    input  logic [31:0] control_read_data,
+    input  logic        control_busy,
 
     // Pending set
     output logic [13:0] gmp_p_pending,
@@ -58,8 +66,9 @@
     localparam logic [7:0]  ADDRESS_DROPPED_WORDS    = 8'h12;
     localparam logic [7:0]  ADDRESS_UNDERRUNS        = 8'h13;
     localparam logic [7:0]  ADDRESS_FRAME_ERRORS     = 8'h14;
+    localparam logic [7:0]  ADDRESS_CONTROL_FRAMES   = 8'h33;
 
-    localparam logic [31:0] BLOCK_ID                 = 32'h484D_0001;
+    localparam logic [31:0] BLOCK_ID                 = 32'h484D_0002;
     localparam logic [13:0] RESET_GMP_P              = 14'd952;
     localparam logic [13:0] RESET_CM_MIN             = 14'd0;
     localparam logic [13:0] RESET_CM_MAX             = 14'd952;
@@ -81,6 +90,8 @@
     logic        execute_write;
     logic [7:0]  execute_address;
     logic [31:0] execute_data;
+    logic        execute_control;
+    logic        execute_held;
 
     synchronizer u_request_sync (
         .clk      (clk),
@@ -91,6 +102,10 @@
 
     assign access_start = core_running & request_sync & ~access_acknowledge & ~access_execute;
 
+    // A write to 0x20 to 0x3F stays in execute while a control frame occupies
+    // the issue stage, so the frame is sent with the contents of its start
+    assign execute_held = access_execute & execute_control & control_busy;
+
     always_ff @(posedge clk) begin
         if (reset) begin
             core_running       <= 1'b0;
@@ -100,8 +115,8 @@
             if (!request_sync) begin
                 core_running <= 1'b1;
             end
-            access_execute <= access_start;
-            if (access_execute) begin
+            access_execute <= access_start | execute_held;
+            if (access_execute & ~execute_held) begin
                 access_acknowledge <= 1'b1;
             end else if (!request_sync) begin
                 access_acknowledge <= 1'b0;
@@ -115,6 +130,7 @@
             execute_write   <= access_write;
             execute_address <= access_address;
             execute_data    <= access_write_data;
+            execute_control <= access_write & (access_address[7:5] == 3'b001);
         end
     end
 
@@ -133,7 +149,11 @@
     logic [8:0]  low_watermark_pending;
     logic [9:0]  start_threshold_pending;
 
-    assign write_strobe = access_execute & execute_write;
+    assign write_strobe = access_execute & execute_write & ~execute_held;
+
+    assign control_write      = write_strobe & execute_control;
+    assign control_address    = execute_address[4:0];
+    assign control_write_data = execute_data;
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -196,19 +216,21 @@
     // Any write clears a counter, and wins over an increment in its cycle.
     // Each counter is two 16-bit halves, and a flag that the low half is all
     // ones lets the high half step in the same cycle without a 32-bit carry.
-    logic [4:0]       count_event;
-    logic [4:0][31:0] counter;
+    logic [5:0]       count_event;
+    logic [5:0][31:0] counter;
+
+    assign count_event = {count_control, count_frame_error, count_underrun, count_dropped, count_errored, count_packet};
 
-    assign count_event = {count_frame_error, count_underrun, count_dropped, count_errored, count_packet};
+    for (genvar index = 0; index < 6; index++) begin : g_counter
 
-    for (genvar index = 0; index < 5; index++) begin : g_counter
+        localparam logic [7:0] ADDRESS = (index == 5) ? ADDRESS_CONTROL_FRAMES : ADDRESS_PACKETS + 8'(index);
 
         logic        clear;
         logic [15:0] count_low;
         logic [15:0] count_high;
         logic        low_full;
 
-        assign clear = write_strobe & (execute_address == ADDRESS_PACKETS + 8'(index));
+        assign clear = write_strobe & (execute_address == ADDRESS);
 
         always_ff @(posedge clk) begin
             if (reset || clear) begin
@@ -253,7 +275,8 @@
             ADDRESS_DROPPED_WORDS:    read_value = counter[2];
             ADDRESS_UNDERRUNS:        read_value = counter[3];
             ADDRESS_FRAME_ERRORS:     read_value = counter[4];
-            default:                  read_value = 32'd0;
+            ADDRESS_CONTROL_FRAMES:   read_value = counter[5];
+            default:                  read_value = (execute_address[7:5] == 3'b001) ? control_read_data : 32'd0;
         endcase
     end
 
