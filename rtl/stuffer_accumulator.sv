// ============================================================================
// stuffer_accumulator.sv : byte accumulator and elastic-store word writer
// ============================================================================

module stuffer_accumulator #(
  parameter int ESCAPE_SLOTS = 16
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic [(16+ESCAPE_SLOTS)*8-1:0]   expanded_data,
  input  logic                             expanded_valid,
  input  logic [15:0]                      expanded_low_select,
  input  logic [15:1]                      expanded_low_reach,
  input  logic [2:0]                       expanded_high_select,
  input  logic                             expanded_ends_flag,
  input  logic                             es_below_low,
  output logic [1:0]                       es_write_count,
  output logic [127:0]                     es_word0,
  output logic [127:0]                     es_word1
);

  localparam int EXPANDED_BYTES = 16 + ESCAPE_SLOTS;
  localparam int HELD_BYTES     = 31 + ESCAPE_SLOTS;
  localparam int LANES          = 16;
  localparam int GROUP_LANES    = 4;
  localparam int GROUPS         = LANES / GROUP_LANES;
  localparam int ROWS           = 3;

  // ==========================================================================
  // Residue
  // ==========================================================================

  // Lane k holds residue byte k and builds held positions k, k + 16 and
  // k + 32, so a write moves no byte across lanes.
  logic [7:0] residue [LANES-1];
  logic       residue_ends_flag;
  logic       ends_flag;

  assign ends_flag = expanded_valid ? expanded_ends_flag : residue_ends_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      residue_ends_flag <= 1'b0;
    end else begin
      residue_ends_flag <= ends_flag;
    end
  end

  // ==========================================================================
  // Lane groups
  // ==========================================================================

  // Each group keeps its own one-hot copy of the fill and closes the fill
  // loop by itself. The copies carry the same value and cut the fan-out of
  // the selects.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [15:0] fill_select;
    logic [15:0] remainder_select;
    logic [15:0] remainder_reach;
    logic        carry;
    logic        words_none;
    logic        words_one;
    logic        words_two;
    logic        complete;

    // Fill loop
    // The remainder is the fill plus the low length modulo 16, and the carry
    // adds a word to the high length.
    always_comb begin
      for (int r = 0; r < 16; r++) begin
        remainder_select[r] = 1'b0;
        for (int f = 0; f < 16; f++) begin
          remainder_select[r] = remainder_select[r]
                              || (fill_select[f] && expanded_low_select[(r - f + 16) % 16]);
        end
      end
      carry = 1'b0;
      for (int f = 1; f < 16; f++) begin
        carry = carry || (fill_select[f] && expanded_low_reach[16 - f]);
      end
      for (int k = 0; k < 16; k++) begin
        remainder_reach[k] = |(remainder_select & ~(16'hFFFE << k));
      end
    end

    assign words_two  = expanded_high_select[2] || (expanded_high_select[1] && carry);
    assign words_one  = (expanded_high_select[1] && !carry) || (expanded_high_select[0] && carry);
    assign words_none = expanded_high_select[0] && !carry;
    assign complete   = es_below_low
                      && !words_two
                      && !remainder_select[0]
                      && ends_flag;

    always_ff @(posedge clk) begin
      if (reset) begin
        fill_select <= 16'd1;
      end else if (complete) begin
        fill_select <= 16'd1;
      end else begin
        fill_select <= remainder_select;
      end
    end

    // Write count, kept by the first group
    if (g == 0) begin : g_write_count
      always_ff @(posedge clk) begin
        if (reset) begin
          es_write_count <= '0;
        end else begin
          es_write_count <= {words_two || (words_one && complete),
                             (words_one && !complete) || (words_none && complete)};
        end
      end
    end

    // Lanes of the group
    for (genvar l = 0; l < GROUP_LANES; l++) begin : g_lane
      localparam int K = g * GROUP_LANES + l;

      logic [7:0] held [ROWS];

      // Held position p takes residue byte p below the fill, else expanded
      // byte p - fill
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        localparam int P = K + 16 * r;

        logic [7:0] residue_byte;

        if (P < LANES - 1) begin : g_residue_source
          assign residue_byte = residue[P];
        end else begin : g_no_residue_source
          assign residue_byte = 8'd0;
        end

        always_comb begin
          held[r] = '0;
          for (int f = 0; f < 16; f++) begin
            if (P < f) begin
              held[r] = held[r] | (residue_byte & {8{fill_select[f]}});
            end else if (P - f < EXPANDED_BYTES && P < HELD_BYTES) begin
              held[r] = held[r] | (expanded_data[8*(P-f) +: 8] & {8{fill_select[f]}});
            end
          end
        end
      end

      // Words, completed with flags from the remainder on
      logic pad0;
      logic pad1;

      assign pad0 = complete && words_none && remainder_reach[K];
      assign pad1 = complete && words_one && remainder_reach[K];

      always_ff @(posedge clk) begin
        es_word0[8*K +: 8] <= pad0 ? 8'h7E : held[0];
        es_word1[8*K +: 8] <= pad1 ? 8'h7E : held[1];
      end

      // Residue after the writes
      if (K < LANES - 1) begin : g_residue
        always_ff @(posedge clk) begin
          residue[K] <= ({8{words_none}} & held[0])
                      | ({8{words_one}} & held[1])
                      | ({8{words_two}} & held[2]);
        end
      end
    end
  end

endmodule
