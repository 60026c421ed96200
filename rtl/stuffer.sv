// ============================================================================
// stuffer.sv : HDLC byte stuffer feeding the elastic store
// ============================================================================

module stuffer #(
  parameter int ESCAPE_SLOTS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         seg_valid,
  input  logic [167:0] seg_data,
  input  logic [20:0]  seg_flag,
  input  logic [4:0]   seg_length,
  input  logic         es_below_low,
  output logic [1:0]   es_write_count,
  output logic [127:0] es_word0,
  output logic [127:0] es_word1
);

  localparam int EXPANDED_BYTES = 16 + ESCAPE_SLOTS;

  logic [EXPANDED_BYTES*8-1:0] expanded_data;
  logic                        expanded_valid;
  logic [15:0]                 expanded_low_select;
  logic [15:1]                 expanded_low_reach;
  logic [2:0]                  expanded_high_select;
  logic                        expanded_ends_flag;

  // Escape stages
  stuffer_escape #(
    .ESCAPE_SLOTS         (ESCAPE_SLOTS)
  ) u_escape (
    .clk                  (clk),
    .reset                (reset),
    .seg_valid            (seg_valid),
    .seg_data             (seg_data),
    .seg_flag             (seg_flag),
    .seg_length           (seg_length),
    .expanded_data        (expanded_data),
    .expanded_valid       (expanded_valid),
    .expanded_low_select  (expanded_low_select),
    .expanded_low_reach   (expanded_low_reach),
    .expanded_high_select (expanded_high_select),
    .expanded_ends_flag   (expanded_ends_flag)
  );

  // Accumulator
  stuffer_accumulator #(
    .ESCAPE_SLOTS         (ESCAPE_SLOTS)
  ) u_accumulator (
    .clk                  (clk),
    .reset                (reset),
    .expanded_data        (expanded_data),
    .expanded_valid       (expanded_valid),
    .expanded_low_select  (expanded_low_select),
    .expanded_low_reach   (expanded_low_reach),
    .expanded_high_select (expanded_high_select),
    .expanded_ends_flag   (expanded_ends_flag),
    .es_below_low         (es_below_low),
    .es_write_count       (es_write_count),
    .es_word0             (es_word0),
    .es_word1             (es_word1)
  );

endmodule
