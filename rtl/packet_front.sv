// ============================================================================
// packet_front.sv : ingress port to segmenter
// ============================================================================

module packet_front #(
  parameter int ESCAPE_SLOTS = 16,
  parameter int RESERVE      = 26
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_empty,
  input  logic         in_err,

  input  logic [9:0]   start_threshold,
  input  logic [8:0]   es_free_words,

  output logic         seg_valid,
  output logic [167:0] seg_data,
  output logic [20:0]  seg_flag,
  output logic [4:0]   seg_length,

  output logic         count_packet,
  output logic         count_errored,
  output logic         count_dropped,
  output logic [8:0]   ingress_entries
);

  // ==========================================================================
  // Ingress port
  // ==========================================================================

  logic         store_room;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_sop;
  logic         word_eop;
  logic         word_err;
  logic [3:0]   word_empty;
  logic [3:0]   word_escapes_low;
  logic [3:0]   word_escapes_high;

  ingress_port u_ingress_port (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_empty      (in_empty),
    .in_err        (in_err),
    .store_room    (store_room),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_sop      (word_sop),
    .word_eop      (word_eop),
    .word_err      (word_err),
    .word_empty    (word_empty),
    .word_escapes_low  (word_escapes_low),
    .word_escapes_high (word_escapes_high),
    .count_dropped (count_dropped)
  );

  // ==========================================================================
  // Pair buffer and ingress store
  // ==========================================================================

  logic         write_slot_next;
  logic         write_next;
  logic         writing;
  logic [255:0] write_data;
  logic [31:0]  write_side;
  logic         read_ready;
  logic         read_landing;
  logic [255:0] read_data;
  logic [31:0]  read_side;
  logic         store_full;

  pair_buffer u_pair_buffer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_sop        (word_sop),
    .word_eop        (word_eop),
    .word_err        (word_err),
    .word_empty      (word_empty),
    .word_escapes_low  (word_escapes_low),
    .word_escapes_high (word_escapes_high),
    .write_slot_next (write_slot_next),
    .write_next      (write_next),
    .writing         (writing),
    .write_data      (write_data),
    .write_side      (write_side)
  );

  ingress_store u_ingress_store (
    .clk             (clk),
    .reset           (reset),
    .write_next      (write_next),
    .writing         (writing),
    .write_data      (write_data),
    .write_side      (write_side),
    .write_slot_next (write_slot_next),
    .read_ready      (read_ready),
    .read_landing    (read_landing),
    .read_data       (read_data),
    .read_side       (read_side),
    .store_room      (store_room),
    .store_full      (store_full),
    .entries         (ingress_entries)
  );

  // ==========================================================================
  // Head scheduler
  // ==========================================================================

  logic         issue_valid;
  logic [127:0] issue_data;
  logic         issue_sop;
  logic         issue_eop;
  logic         issue_err;
  logic [3:0]   issue_empty;
  logic         issue_split;

  head_scheduler #(
    .ESCAPE_SLOTS (ESCAPE_SLOTS),
    .RESERVE      (RESERVE)
  ) u_head_scheduler (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .start_threshold (start_threshold),
    .es_free_words   (es_free_words),
    .writing         (writing),
    .write_side      (write_side),
    .store_full      (store_full),
    .read_landing    (read_landing),
    .read_data       (read_data),
    .read_side       (read_side),
    .read_ready      (read_ready),
    .issue_valid     (issue_valid),
    .issue_data      (issue_data),
    .issue_sop       (issue_sop),
    .issue_eop       (issue_eop),
    .issue_err       (issue_err),
    .issue_empty     (issue_empty),
    .issue_split     (issue_split)
  );

  // ==========================================================================
  // FCS unit and segmenter
  // ==========================================================================

  logic         fcs_valid;
  logic [127:0] fcs_data;
  logic         fcs_eop;
  logic [3:0]   fcs_empty;
  logic         fcs_split;
  logic [31:0]  fcs_value;

  fcs_unit u_fcs_unit (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .word_valid    (issue_valid),
    .word_data     (issue_data),
    .word_sop      (issue_sop),
    .word_eop      (issue_eop),
    .word_err      (issue_err),
    .word_empty    (issue_empty),
    .word_split    (issue_split),
    .fcs_valid     (fcs_valid),
    .fcs_data      (fcs_data),
    .fcs_eop       (fcs_eop),
    .fcs_empty     (fcs_empty),
    .fcs_split     (fcs_split),
    .fcs_value     (fcs_value),
    .count_packet  (count_packet),
    .count_errored (count_errored)
  );

  segmenter u_segmenter (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .word_valid (fcs_valid),
    .word_data  (fcs_data),
    .word_eop   (fcs_eop),
    .word_empty (fcs_empty),
    .word_split (fcs_split),
    .word_fcs   (fcs_value),
    .seg_valid  (seg_valid),
    .seg_data   (seg_data),
    .seg_flag   (seg_flag),
    .seg_length (seg_length)
  );

endmodule
