// ============================================================================
// ingress_port.sv : ingress port flops, packet delineation, escape count
// ============================================================================

module ingress_port (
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

  input  logic         store_room,

  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_sop,
  output logic         word_eop,
  output logic         word_err,
  output logic [3:0]   word_empty,
  output logic [3:0]   word_escapes_low,
  output logic [3:0]   word_escapes_high,

  output logic         count_dropped
);

  // ==========================================================================
  // Port flops
  // ==========================================================================

  logic         port_valid;
  logic [127:0] port_data;
  logic         port_sop;
  logic         port_eop;
  logic [3:0]   port_empty;
  logic         port_err;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready   <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      in_ready   <= store_room;
      port_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data  <= in_data;
    port_sop   <= in_sop;
    port_eop   <= in_eop;
    port_empty <= in_empty;
    port_err   <= in_err;
  end

  // ==========================================================================
  // Byte mask and escape flags
  // ==========================================================================

  // Escapes are counted per byte pair here and summed after the hold register
  logic [15:0]  byte_valid;
  logic [15:0]  byte_escape;
  logic [15:0]  escape_pairs;
  logic [127:0] masked_data;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_valid[i]         = !port_eop || (port_empty <= 4'(15 - i));
      masked_data[8*i +: 8] = byte_valid[i] ? port_data[8*i +: 8] : 8'h00;
      byte_escape[i]        = byte_valid[i] && (port_data[8*i +: 8] == 8'h7E || port_data[8*i +: 8] == 8'h7D);
    end
    for (int i = 0; i < 8; i++) begin
      escape_pairs[2*i +: 2] = 2'(byte_escape[2*i]) + 2'(byte_escape[2*i+1]);
    end
  end

  // ==========================================================================
  // Packet delineation
  // ==========================================================================

  logic in_packet;
  logic accept;
  logic drop;
  logic close;
  logic release_word;

  logic         hold_valid;
  logic         hold_sop;
  logic         hold_eop;
  logic         hold_err;
  logic [3:0]   hold_empty;
  logic [15:0]  hold_escape_pairs;
  logic [127:0] hold_data;

  assign accept = port_valid && (port_sop || in_packet);
  assign drop   = port_valid && !port_sop && !in_packet;
  assign close  = port_valid && port_sop && in_packet;

  // A mid-packet word waits here for the next word, so that a second in_sop
  // can still mark it as the errored end of its packet
  assign release_word = hold_valid && (hold_eop || accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet     <= 1'b0;
      hold_valid    <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      if (accept) begin
        in_packet <= !port_eop;
      end
      hold_valid    <= accept || (hold_valid && !release_word);
      count_dropped <= drop;
    end
  end

  // Hold register
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data         <= masked_data;
    hold_sop          <= port_sop;
    hold_eop          <= port_eop;
    hold_err          <= port_eop && port_err;
    hold_empty        <= port_eop ? port_empty : 4'd0;
    hold_escape_pairs <= escape_pairs;
  end

  // ==========================================================================
  // Escape count
  // ==========================================================================

  // Kept as two counts of eight bytes each, which the head adds when it
  // needs the total
  logic [2:0] escape_quads [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      escape_quads[i] = 3'(hold_escape_pairs[4*i +: 2]) + 3'(hold_escape_pairs[4*i+2 +: 2]);
    end
    word_escapes_low  = 4'(escape_quads[0]) + 4'(escape_quads[1]);
    word_escapes_high = 4'(escape_quads[2]) + 4'(escape_quads[3]);
  end

  // ==========================================================================
  // Word to the pair buffer
  // ==========================================================================

  assign word_valid = release_word;
  assign word_data  = hold_data;
  assign word_sop   = hold_sop;
  assign word_eop   = hold_eop || close;
  assign word_err   = hold_err || close;
  assign word_empty = hold_empty;

endmodule
