// ============================================================================
// segmenter.sv : data, FCS and closing flag into stuffer segments
// ============================================================================

module segmenter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_eop,
  input  logic [3:0]   word_empty,
  input  logic         word_split,
  input  logic [31:0]  word_fcs,

  output logic         seg_valid,
  output logic [167:0] seg_data,
  output logic [20:0]  seg_flag,
  output logic [4:0]   seg_length
);

  localparam logic [7:0] FLAG = 8'h7E;

  // ==========================================================================
  // Segment source
  // ==========================================================================

  // A split word is sent as bytes 0 to 7, then in the bubble cycle behind it
  // as bytes 8 upwards with the FCS and flag. The word stays in the FCS unit's
  // last stage through the bubble.
  logic second_half;
  logic first_half;
  logic segment_load;
  logic source_tail;

  assign first_half   = word_valid && word_split;
  assign segment_load = word_valid || second_half;
  assign source_tail  = word_eop && !first_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_half <= 1'b0;
      seg_valid   <= 1'b0;
    end else begin
      second_half <= first_half;
      seg_valid   <= segment_load;
    end
  end

  // ==========================================================================
  // Byte placement
  // ==========================================================================

  // Data bytes first, then four FCS bytes least significant first, then the
  // closing flag. The tail position is decoded from the empty count directly
  // to keep adders off the byte selects. Bytes above the length are zero.
  logic [15:0]  empty_is;
  logic [15:0]  data_byte;
  logic [24:0]  tail_shifted;
  logic [167:0] segment_data;
  logic [20:5]  segment_flag;
  logic [4:0]   segment_length;

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      empty_is[v] = word_empty == 4'(v);
    end

    for (int p = 0; p < 16; p++) begin
      if (second_half) begin
        data_byte[p] = (p < 8) && (word_empty <= 4'(7 - (p % 8)));
      end else if (first_half) begin
        data_byte[p] = p < 8;
      end else begin
        data_byte[p] = word_empty <= 4'(15 - p);
      end
    end

    // Bit c + 4 is set when the tail starts at byte c
    tail_shifted = '0;
    if (second_half) begin
      for (int c = 1; c <= 8; c++) begin
        tail_shifted[c + 4] = source_tail && empty_is[8 - c];
      end
    end else begin
      for (int c = 1; c <= 16; c++) begin
        tail_shifted[c + 4] = source_tail && empty_is[16 - c];
      end
    end

    for (int p = 0; p < 21; p++) begin
      segment_data[8*p +: 8] = 8'h00;
      if (p < 16 && data_byte[p % 16]) begin
        segment_data[8*p +: 8] = second_half ? word_data[8*((p + 8) % 16) +: 8] : word_data[8*(p % 16) +: 8];
      end
      for (int k = 0; k < 4; k++) begin
        if (tail_shifted[p - k + 4]) begin
          segment_data[8*p +: 8] = word_fcs[8*k +: 8];
        end
      end
      if (tail_shifted[p]) begin
        segment_data[8*p +: 8] = FLAG;
      end
    end

    for (int p = 5; p < 21; p++) begin
      segment_flag[p] = tail_shifted[p];
    end
  end

  always_comb begin
    if (second_half) begin
      segment_length = 5'd8 - 5'(word_empty);
    end else if (first_half) begin
      segment_length = 5'd8;
    end else begin
      segment_length = 5'd16 - 5'(word_empty);
    end
    if (source_tail) begin
      segment_length = segment_length + 5'd5;
    end
  end

  // ==========================================================================
  // Segment registers
  // ==========================================================================

  logic segment_clk;

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_load),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  // The flag follows at least one data byte and four FCS bytes
  always_ff @(posedge segment_clk) begin
    seg_data       <= segment_data;
    seg_flag[20:5] <= segment_flag[20:5];
    seg_length     <= segment_length;
  end

  assign seg_flag[4:0] = 5'b00000;

endmodule
