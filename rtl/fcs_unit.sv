// ============================================================================
// fcs_unit.sv : FCS-32 over 16 bytes per cycle
// ============================================================================

module fcs_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_sop,
  input  logic         word_eop,
  input  logic         word_err,
  input  logic [3:0]   word_empty,
  input  logic         word_split,

  output logic         fcs_valid,
  output logic [127:0] fcs_data,
  output logic         fcs_eop,
  output logic [3:0]   fcs_empty,
  output logic         fcs_split,
  output logic [31:0]  fcs_value,

  output logic         count_packet,
  output logic         count_errored
);

  // ==========================================================================
  // CRC matrices
  // ==========================================================================

  // Reflected generator 0x04C11DB7
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] INITIAL    = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] value;
    value = state;
    for (int b = 0; b < 128; b++) begin
      value = (value >> 1) ^ ((value[0] ^ data[b]) ? POLYNOMIAL : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_zeros(input logic [31:0] state, input int bytes);
    logic [31:0] value;
    value = state;
    for (int b = 0; b < 8 * bytes; b++) begin
      value = (value >> 1) ^ (value[0] ? POLYNOMIAL : 32'h0);
    end
    return value;
  endfunction

  // Inverse of the CRC over zero bytes
  function automatic logic [31:0] crc_retreat(input logic [31:0] state, input int bytes);
    logic [31:0] value;
    value = state;
    for (int b = 0; b < 8 * bytes; b++) begin
      value = {value[30:0] ^ (value[31] ? POLYNOMIAL[30:0] : 31'h0), value[31]};
    end
    return value;
  endfunction

  // Row i (bits 160i + 159 to 160i) selects the data and state bits that
  // form bit i of the next state
  function automatic logic [32*160-1:0] advance_rows();
    logic [32*160-1:0] rows;
    logic [31:0]       column;
    for (int j = 0; j < 160; j++) begin
      if (j < 128) begin
        column = crc_advance(32'h0, 128'(1) << j);
      end else begin
        column = crc_advance(32'(1) << (j - 128), 128'h0);
      end
      for (int i = 0; i < 32; i++) begin
        rows[160*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [32*32-1:0] retreat_rows(input int bytes);
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    for (int j = 0; j < 32; j++) begin
      column = crc_retreat(32'(1) << j, bytes);
      for (int i = 0; i < 32; i++) begin
        rows[32*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] multiply(input logic [32*32-1:0] rows, input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[32*i +: 32] & value);
    end
    return result;
  endfunction

  localparam logic [32*160-1:0] ADVANCE    = advance_rows();
  localparam logic [32*32-1:0]  RETREAT_1  = retreat_rows(1);
  localparam logic [32*32-1:0]  RETREAT_2  = retreat_rows(2);
  localparam logic [32*32-1:0]  RETREAT_3  = retreat_rows(3);
  localparam logic [32*32-1:0]  RETREAT_4  = retreat_rows(4);
  localparam logic [32*32-1:0]  RETREAT_8  = retreat_rows(8);
  localparam logic [32*32-1:0]  RETREAT_12 = retreat_rows(12);

  // Ones carried forward over 0, 4, 8 and 12 zero bytes. Added before the
  // stage 3 retreat, each becomes all ones after it.
  localparam logic [31:0] COMPLEMENT_0  = INITIAL;
  localparam logic [31:0] COMPLEMENT_4  = crc_zeros(INITIAL, 4);
  localparam logic [31:0] COMPLEMENT_8  = crc_zeros(INITIAL, 8);
  localparam logic [31:0] COMPLEMENT_12 = crc_zeros(INITIAL, 12);

  // ==========================================================================
  // Stage 1: CRC loop
  // ==========================================================================

  // The last word is taken with its empty bytes as zeros (they are zero from
  // the ingress port), and the zeros are taken back out in stages 2 and 3.
  logic         stage1_valid;
  logic [127:0] stage1_data;
  logic         stage1_eop;
  logic         stage1_err;
  logic [3:0]   stage1_empty;
  logic         stage1_split;
  logic [31:0]  stage1_crc;
  logic [3:0]   stage1_select_low;
  logic [3:0]   stage1_select_high;
  logic [31:0]  loop_base;
  logic [31:0]  loop_next;
  logic         stage1_clk;

  assign loop_base = word_sop ? INITIAL : stage1_crc;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      loop_next[i] = ^(ADVANCE[160*i +: 160] & {loop_base, word_data});
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (word_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // The CRC is reset although a start word never reads it. Synthesis folds
  // the start select into the XOR tree, and a four-state netlist run would
  // otherwise carry the unknown power-up state into the FCS bytes.
  always_ff @(posedge stage1_clk) begin
    if (reset) begin
      stage1_crc <= INITIAL;
    end else begin
      stage1_crc <= loop_next;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_data  <= word_data;
    stage1_eop   <= word_eop;
    stage1_err   <= word_err;
    stage1_empty <= word_empty;
    stage1_split <= word_split;

    // One-hot retreat selects for stages 2 and 3
    stage1_select_low  <= 4'b0001 << word_empty[1:0];
    stage1_select_high <= 4'b0001 << word_empty[3:2];
  end

  // ==========================================================================
  // Stage 2: retreat over 0 to 3 zero bytes
  // ==========================================================================

  logic         stage2_valid;
  logic [127:0] stage2_data;
  logic         stage2_eop;
  logic         stage2_err;
  logic [3:0]   stage2_empty;
  logic         stage2_split;
  logic [31:0]  stage2_crc;
  logic [3:0]   stage2_select_high;
  logic [31:0]  retreat_low;
  logic         stage2_clk;

  // The complement of a good packet's FCS is applied here, ahead of the
  // stage 3 retreat, to shorten stage 3
  logic [31:0] complement;

  always_comb begin
    retreat_low = ({32{stage1_select_low[0]}} & stage1_crc)
                | ({32{stage1_select_low[1]}} & multiply(RETREAT_1, stage1_crc))
                | ({32{stage1_select_low[2]}} & multiply(RETREAT_2, stage1_crc))
                | ({32{stage1_select_low[3]}} & multiply(RETREAT_3, stage1_crc));
    complement  = ({32{stage1_select_high[0]}} & COMPLEMENT_0)
                | ({32{stage1_select_high[1]}} & COMPLEMENT_4)
                | ({32{stage1_select_high[2]}} & COMPLEMENT_8)
                | ({32{stage1_select_high[3]}} & COMPLEMENT_12);
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data        <= stage1_data;
    stage2_eop         <= stage1_eop;
    stage2_err         <= stage1_err;
    stage2_empty       <= stage1_empty;
    stage2_split       <= stage1_split;
    stage2_crc         <= stage1_err ? retreat_low : retreat_low ^ complement;
    stage2_select_high <= stage1_select_high;
  end

  // ==========================================================================
  // Stage 3: retreat over 0, 4, 8 or 12 zero bytes
  // ==========================================================================

  logic [31:0] retreat_high;
  logic        stage3_clk;

  always_comb begin
    retreat_high = ({32{stage2_select_high[0]}} & stage2_crc)
                 | ({32{stage2_select_high[1]}} & multiply(RETREAT_4, stage2_crc))
                 | ({32{stage2_select_high[2]}} & multiply(RETREAT_8, stage2_crc))
                 | ({32{stage2_select_high[3]}} & multiply(RETREAT_12, stage2_crc));
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // The segmenter reads the second half of a split word from these registers
  // in the bubble cycle behind it, so they load only on a valid word.
  always_ff @(posedge stage3_clk) begin
    fcs_data  <= stage2_data;
    fcs_eop   <= stage2_eop;
    fcs_empty <= stage2_empty;
    fcs_split <= stage2_split;
    fcs_value <= retreat_high;
  end

  // ==========================================================================
  // Valid and counts
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      fcs_valid     <= 1'b0;
      count_packet  <= 1'b0;
      count_errored <= 1'b0;
    end else begin
      stage1_valid  <= word_valid;
      stage2_valid  <= stage1_valid;
      fcs_valid     <= stage2_valid;
      count_packet  <= stage2_valid && stage2_eop;
      count_errored <= stage2_valid && stage2_eop && stage2_err;
    end
  end

endmodule
