// ============================================================================
// pair_buffer.sv : joins ingress words into ingress-store pairs
// ============================================================================

module pair_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_sop,
  input  logic         word_eop,
  input  logic         word_err,
  input  logic [3:0]   word_empty,
  input  logic [3:0]   word_escapes_low,
  input  logic [3:0]   word_escapes_high,

  input  logic         write_slot_next,
  output logic         write_next,
  output logic         writing,
  output logic [255:0] write_data,
  output logic [31:0]  write_side
);

  // Slot word information: escape counts, empty, err, eop, sop
  localparam int INFO_BITS = 15;

  logic [INFO_BITS-1:0] word_info;
  logic [2:0]           slot_valid;
  logic [127:0]         slot0_data;
  logic [127:0]         slot1_data;
  logic [127:0]         slot2_data;
  logic [INFO_BITS-1:0] slot0_info;
  logic [INFO_BITS-1:0] slot1_info;
  logic [INFO_BITS-1:0] slot2_info;
  logic [2:0]           slot_load;
  logic                 keep_third;

  assign word_info = {word_escapes_high, word_escapes_low, word_empty, word_err, word_eop, word_sop};

  // ==========================================================================
  // Slot control
  // ==========================================================================

  // Slots fill in order. A write cycle takes slots 0 and 1 (or slot 0 alone
  // for a lone last word), and a word in slot 2 then moves down to slot 0.
  assign keep_third = writing && slot_valid[2];

  always_comb begin
    if (writing) begin
      slot_load[0] = keep_third || word_valid;
      slot_load[1] = keep_third && word_valid;
      slot_load[2] = 1'b0;
    end else begin
      slot_load[0] = !slot_valid[0] && word_valid;
      slot_load[1] = slot_valid[0] && !slot_valid[1] && word_valid;
      slot_load[2] = slot_valid[1] && !slot_valid[2] && word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 3'b000;
    end else if (writing) begin
      slot_valid <= {1'b0, keep_third && word_valid, keep_third || word_valid};
    end else begin
      slot_valid <= slot_valid | slot_load;
    end
  end

  // ==========================================================================
  // Write decision
  // ==========================================================================

  // A pair is written as soon as two words are held. A single word is written
  // alone only when it ends a packet, because a mid-packet word written alone
  // halves the read rate of the rest of its packet.
  logic pair_ready;
  logic lone_end_ready;

  assign pair_ready     = slot_valid[1] || (slot_valid[0] && word_valid);
  assign lone_end_ready = (slot_valid[0] && !slot_valid[1] && !word_valid && slot0_info[1])
                       || (!slot_valid[0] && word_valid && word_eop);
  assign write_next     = write_slot_next && (pair_ready || lone_end_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
    end else begin
      writing <= write_next;
    end
  end

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  logic [2:0] slot_clk;

  for (genvar i = 0; i < 3; i++) begin : g_slot_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    if (keep_third) begin
      slot0_data <= slot2_data;
      slot0_info <= slot2_info;
    end else begin
      slot0_data <= word_data;
      slot0_info <= word_info;
    end
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1_data <= word_data;
    slot1_info <= word_info;
  end

  always_ff @(posedge slot_clk[2]) begin
    slot2_data <= word_data;
    slot2_info <= word_info;
  end

  // ==========================================================================
  // Store entry
  // ==========================================================================

  // Sideband per word: escapes in bytes 8 to 15, escapes in bytes 0 to 7,
  // empty, err, eop, sop, valid
  assign write_data = {slot1_data, slot0_data};
  assign write_side = {slot1_info, slot_valid[1], slot0_info, slot_valid[0]};

endmodule
