// ============================================================================
// stuffer_escape.sv : escape detection and byte expansion network
// ============================================================================

module stuffer_escape #(
  parameter int ESCAPE_SLOTS = 16
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             seg_valid,
  input  logic [167:0]                     seg_data,
  input  logic [20:0]                      seg_flag,
  input  logic [4:0]                       seg_length,
  output logic [(16+ESCAPE_SLOTS)*8-1:0]   expanded_data,
  output logic                             expanded_valid,
  output logic [15:0]                      expanded_low_select,
  output logic [15:1]                      expanded_low_reach,
  output logic [2:0]                       expanded_high_select,
  output logic                             expanded_ends_flag
);

  localparam int SEGMENT_BYTES  = 21;
  localparam int EXPANDED_BYTES = 16 + ESCAPE_SLOTS;
  localparam int GROUP_BYTES    = 4;
  localparam int GROUPS         = 5;
  localparam int LAST_BASE      = GROUP_BYTES * (GROUPS - 1);
  localparam int LOCAL_VALUES   = SEGMENT_BYTES - LAST_BASE;
  localparam int COUNT_VALUES   = SEGMENT_BYTES + 1;
  localparam int PART_VALUES    = SEGMENT_BYTES + LOCAL_VALUES + 1;

  // Counts are one-hot (bit v set for the value v), and two counts are added
  // by shifting one by each set bit of the other. This keeps the prefix
  // counts free of carry chains.
  function automatic logic [COUNT_VALUES-1:0] count_sum(logic [COUNT_VALUES-1:0] left,
                                                        logic [COUNT_VALUES-1:0] right);
    logic [COUNT_VALUES-1:0] sum = '0;
    for (int v = 0; v < COUNT_VALUES; v++) begin
      sum = sum | ({COUNT_VALUES{left[v]}} & (right << v));
    end
    return sum;
  endfunction

  function automatic int group_of(int i);
    return (i / GROUP_BYTES < GROUPS) ? i / GROUP_BYTES : GROUPS - 1;
  endfunction

  // ==========================================================================
  // Stage 1: escape flags and prefix counts
  // ==========================================================================

  // The prefix count of byte i is kept as two one-hot counts: the escapes in
  // the groups of four bytes below its own group (base), and the escapes of
  // its own group below it (local). The last group also takes byte 20.
  logic [SEGMENT_BYTES-1:0] escape;
  logic [COUNT_VALUES-1:0]  single      [SEGMENT_BYTES];
  logic [COUNT_VALUES-1:0]  pair_low    [GROUPS];
  logic [COUNT_VALUES-1:0]  pair_high   [GROUPS];
  logic [COUNT_VALUES-1:0]  group_total [GROUPS];
  logic [COUNT_VALUES-1:0]  local_count [SEGMENT_BYTES];
  logic [COUNT_VALUES-1:0]  group_base  [GROUPS];
  logic [LOCAL_VALUES:0]    last_total;
  logic [COUNT_VALUES-1:0]  length_count;
  logic [PART_VALUES-1:0]   length_part;
  logic                     ends_flag;

  // Escape flags
  always_comb begin
    for (int i = 0; i < SEGMENT_BYTES; i++) begin
      escape[i] = (seg_data[8*i +: 8] == 8'h7E || seg_data[8*i +: 8] == 8'h7D)
                && !seg_flag[i]
                && (5'(i) < seg_length);
      single[i] = escape[i] ? COUNT_VALUES'(2) : COUNT_VALUES'(1);
    end
  end

  // Counts inside each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pair_low[g]    = count_sum(single[4*g], single[4*g+1]);
      pair_high[g]   = count_sum(single[4*g+2], single[4*g+3]);
      group_total[g] = count_sum(pair_low[g], pair_high[g]);

      local_count[4*g]   = COUNT_VALUES'(1);
      local_count[4*g+1] = single[4*g];
      local_count[4*g+2] = pair_low[g];
      local_count[4*g+3] = count_sum(pair_low[g], single[4*g+2]);
    end
    local_count[SEGMENT_BYTES-1] = group_total[GROUPS-1];
    last_total                   = (LOCAL_VALUES+1)'(count_sum(group_total[GROUPS-1],
                                                            single[SEGMENT_BYTES-1]));
  end

  // Group bases
  always_comb begin
    group_base[0] = COUNT_VALUES'(1);
    group_base[1] = group_total[0];
    group_base[2] = count_sum(group_total[0], group_total[1]);
    group_base[3] = count_sum(group_base[2], group_total[2]);
    group_base[4] = count_sum(group_base[2], count_sum(group_total[2], group_total[3]));
  end

  // Segment length and closing flag
  // The length is added to the escapes of the last group here, and to the
  // last base in stage 2.
  always_comb begin
    length_count = '0;
    ends_flag    = 1'b0;
    for (int i = 0; i < SEGMENT_BYTES; i++) begin
      length_count[i + 1] = (seg_length == 5'(i + 1));
      ends_flag           = ends_flag || (length_count[i + 1] && seg_flag[i]);
    end
    length_part = '0;
    for (int n = 1; n <= SEGMENT_BYTES; n++) begin
      length_part = length_part
                  | ({PART_VALUES{length_count[n]}} & (PART_VALUES'(last_total) << n));
    end
  end

  // Stage 1 registers
  logic                     valid_1;
  logic [167:0]             data_1;
  logic [SEGMENT_BYTES-1:0] escape_1;
  logic [LOCAL_VALUES-1:0]  local_count_1 [SEGMENT_BYTES];
  logic [LAST_BASE:0]       group_base_1  [GROUPS];
  logic [PART_VALUES-1:1]   length_part_1;
  logic                     ends_flag_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_1         <= seg_data;
    escape_1       <= escape;
    for (int i = 0; i < SEGMENT_BYTES; i++) begin
      local_count_1[i] <= local_count[i][LOCAL_VALUES-1:0];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_base_1[g] <= group_base[g][LAST_BASE:0];
    end
    length_part_1  <= length_part[PART_VALUES-1:1];
    ends_flag_1    <= ends_flag;
  end

  // ==========================================================================
  // Stage 2: expansion network
  // ==========================================================================

  // Output byte q takes byte i where i + prefix(i) == q, and the second byte
  // of an escape from byte i at q + 1. Both selects of byte i are the base
  // shifted by i plus the local count, so they reach only bytes i to 2i + 1.
  logic [EXPANDED_BYTES-1:0] direct_select [SEGMENT_BYTES];
  logic [EXPANDED_BYTES-1:0] second_select [SEGMENT_BYTES];
  logic [7:0]                direct_byte   [SEGMENT_BYTES];
  logic [7:0]                second_byte   [SEGMENT_BYTES];

  // Source selects
  always_comb begin
    for (int i = 0; i < SEGMENT_BYTES; i++) begin
      direct_select[i] = '0;
      for (int l = 0; l < LOCAL_VALUES; l++) begin
        direct_select[i] = direct_select[i]
                         | ({EXPANDED_BYTES{local_count_1[i][l]}}
                            & (EXPANDED_BYTES'(group_base_1[group_of(i)]) << (i + l)));
      end
      second_select[i] = {EXPANDED_BYTES{escape_1[i]}} & (direct_select[i] << 1);
    end
  end

  // Source bytes
  // An escaped byte is 0x7E or 0x7D, so its second byte is 0x5E or 0x5D and
  // only its two low bits come from the data.
  always_comb begin
    for (int i = 0; i < SEGMENT_BYTES; i++) begin
      direct_byte[i] = escape_1[i] ? 8'h7D : data_1[8*i +: 8];
      second_byte[i] = {6'b010111, data_1[8*i +: 2]};
    end
  end

  // Bit planes in byte order
  // Bit q of plane b is bit b of output byte q.
  logic [EXPANDED_BYTES-1:0] plane [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      plane[b] = '0;
      for (int i = 0; i < SEGMENT_BYTES; i++) begin
        plane[b] = plane[b]
                 | (direct_select[i] & {EXPANDED_BYTES{direct_byte[i][b]}})
                 | (second_select[i] & {EXPANDED_BYTES{second_byte[i][b]}});
      end
    end
  end

  // Expanded length
  // The accumulator takes the length split at 16 bytes: the low part one-hot
  // and as a thermometer, the high part one-hot.
  logic [EXPANDED_BYTES:0]   length_total;
  logic [15:0]               low_select;
  logic [15:1]               low_reach;
  logic [2:0]                high_select;

  always_comb begin
    length_total = '0;
    for (int v = 0; v <= LAST_BASE; v++) begin
      length_total = length_total
                   | ({(EXPANDED_BYTES+1){group_base_1[GROUPS-1][v]}}
                      & ((EXPANDED_BYTES+1)'({length_part_1, 1'b0}) << v));
    end

    low_select  = '0;
    high_select = '0;
    for (int v = 0; v <= EXPANDED_BYTES; v++) begin
      low_select[v % 16]  = low_select[v % 16] || length_total[v];
      high_select[v / 16] = high_select[v / 16] || length_total[v];
    end

    for (int k = 1; k < 16; k++) begin
      low_reach[k] = |(low_select >> k);
    end
  end

  // Stage 2 registers
  // An empty cycle carries length zero, so the accumulator needs no valid
  // bit in its fill loop.
  always_ff @(posedge clk) begin
    if (reset || !valid_1) begin
      expanded_valid       <= 1'b0;
      expanded_low_select  <= 16'd1;
      expanded_low_reach   <= '0;
      expanded_high_select <= 3'd1;
    end else begin
      expanded_valid       <= 1'b1;
      expanded_low_select  <= low_select;
      expanded_low_reach   <= low_reach;
      expanded_high_select <= high_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < EXPANDED_BYTES; q++) begin
      for (int b = 0; b < 8; b++) begin
        expanded_data[8*q+b] <= plane[b][q];
      end
    end
    expanded_ends_flag <= ends_flag_1;
  end

endmodule
