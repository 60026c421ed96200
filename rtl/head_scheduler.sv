// ============================================================================
// head_scheduler.sv : packet start, prefetch and word issue
// ============================================================================

module head_scheduler #(
  parameter int ESCAPE_SLOTS = 16,
  parameter int RESERVE      = 26
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [9:0]   start_threshold,
  input  logic [8:0]   es_free_words,

  input  logic         writing,
  input  logic [31:0]  write_side,
  input  logic         store_full,

  input  logic         read_landing,
  input  logic [255:0] read_data,
  input  logic [31:0]  read_side,
  output logic         read_ready,

  output logic         issue_valid,
  output logic [127:0] issue_data,
  output logic         issue_sop,
  output logic         issue_eop,
  output logic         issue_err,
  output logic [3:0]   issue_empty,
  output logic         issue_split
);

  // Sideband fields of one word
  localparam int SIDE_VALID = 0;
  localparam int SIDE_SOP   = 1;
  localparam int SIDE_EOP   = 2;
  localparam int SIDE_ERR   = 3;
  localparam int SIDE_EMPTY = 4;
  localparam int SIDE_LOW   = 8;
  localparam int SIDE_HIGH  = 12;

  localparam int SEGMENT_LIMIT = 16 + ESCAPE_SLOTS;

  logic issue;
  logic start;
  logic front_valid;
  logic credit_ok;
  logic in_packet;
  logic bubble;

  // ==========================================================================
  // Packet tracker
  // ==========================================================================

  // Counts the stored packets that have not been started. Packets are stored
  // in order, so the oldest of them (the one at the head) is complete when any
  // of them is complete, and is otherwise the open packet being written.
  // threshold_met lags open_words by a cycle, which is shorter than the time
  // from the write of a start word to its arrival at the head.
  logic [9:0] complete_count;
  logic       complete_any;
  logic       open_exists;
  logic       open_started;
  logic [9:0] open_words;
  logic       threshold_met;
  logic       full_seen;
  logic       start_ok;

  logic       start_complete;
  logic       start_open;
  logic [1:0] complete_added;
  logic       open_exists_next;
  logic       open_started_next;
  logic [9:0] open_words_next;

  // The start of a complete packet is decoded from registers directly, which
  // keeps the count update off the issue fanout
  assign start_complete = front_valid && credit_ok && !bubble && !in_packet && complete_any;
  assign start_open     = start && !complete_any;

  // Words written to the store this cycle, in order
  logic        word0_sop;
  logic        word0_eop;
  logic        word1_valid;
  logic        word1_sop;
  logic        word1_eop;
  logic [10:0] open_words_sum;

  assign word0_sop   = write_side[SIDE_SOP];
  assign word0_eop   = write_side[SIDE_EOP];
  assign word1_valid = write_side[16 + SIDE_VALID];
  assign word1_sop   = word1_valid && write_side[16 + SIDE_SOP];
  assign word1_eop   = word1_valid && write_side[16 + SIDE_EOP];

  always_comb begin
    complete_added    = 2'd0;
    open_exists_next  = open_exists;
    open_started_next = open_started || start_open;
    open_words_next   = open_words;
    open_words_sum    = 11'(open_words) + (word1_valid ? 11'd2 : 11'd1);
    if (writing) begin
      if (word0_sop) begin
        open_exists_next  = 1'b1;
        open_started_next = 1'b0;
      end
      if (word0_eop) begin
        complete_added    = 2'(!open_started_next);
        open_exists_next  = 1'b0;
        open_started_next = 1'b0;
      end
      if (word1_sop) begin
        open_exists_next  = 1'b1;
        open_started_next = 1'b0;
      end
      if (word1_eop) begin
        complete_added    = complete_added + 2'(!open_started_next);
        open_exists_next  = 1'b0;
        open_started_next = 1'b0;
      end

      // Stored words of the open packet, held at 1023 at most
      if (word1_sop) begin
        open_words_next = 10'd1;
      end else if (word0_sop) begin
        open_words_next = word1_valid ? 10'd2 : 10'd1;
      end else if (open_words_sum[10]) begin
        open_words_next = 10'h3FF;
      end else begin
        open_words_next = open_words_sum[9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_count <= 10'd0;
      complete_any   <= 1'b0;
      open_exists    <= 1'b0;
      open_started   <= 1'b0;
      open_words     <= 10'd0;
      threshold_met  <= 1'b0;
      full_seen      <= 1'b0;
    end else begin
      complete_count <= complete_count + 10'(complete_added) - 10'(start_complete);
      complete_any   <= (complete_added != 2'd0) || (complete_count > 10'd1) || (complete_count == 10'd1 && !start_complete);
      open_exists    <= open_exists_next;
      open_started   <= open_started_next;
      open_words     <= open_words_next;
      threshold_met  <= open_words >= start_threshold;
      full_seen      <= store_full;
    end
  end

  // A full store starts the head packet whatever its state, so that a packet
  // longer than the store cannot stall the port
  assign start_ok = complete_any || (open_exists && !open_started && threshold_met) || full_seen;

  // ==========================================================================
  // Prefetch buffer
  // ==========================================================================

  // Three pairs in a ring. A read can be asked for only every other cycle and
  // lands three cycles later, while the head pair may hold a single word of the
  // packet, so two more pairs are needed to cover the time to the next read.
  localparam int PAIRS = 3;

  logic [255:0]     pair_data [PAIRS];
  logic [31:0]      pair_side [PAIRS];
  logic [PAIRS-1:0] pair_full;
  logic [PAIRS-1:0] pair_landing;
  logic [PAIRS-1:0] pair_clk;
  logic [1:0]       fill_pair;
  logic [1:0]       head_pair;
  logic [1:0]       head_following;
  logic             head_word;

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      pair_landing[i] = read_landing && fill_pair == 2'(i);
    end
  end

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    logic [255:0] data;
    logic [31:0]  side;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_landing[i]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[i])
    );

    always_ff @(posedge pair_clk[i]) begin
      data <= read_data;
      side <= read_side;
    end

    assign pair_data[i] = data;
    assign pair_side[i] = side;
  end

  // Front word. Its sideband, presence and last-word flag are registered
  // from the next state, which keeps the wide data selects off the issue path.
  logic [127:0] front_data;
  logic [15:0]  front_side;
  logic         front_last;
  logic         freeing;

  logic [PAIRS-1:0] pair_full_next;
  logic [1:0]       head_pair_next;
  logic             head_word_next;
  logic             head_landing;
  logic [31:0]      head_side_held;
  logic [31:0]      head_side_next;
  logic             front_valid_next;

  // The data select has its own one-hot register, so that the control copy
  // of the head position drives only a few loads
  logic [2*PAIRS-1:0] data_select;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      front_data[i] = 1'b0;
      for (int j = 0; j < PAIRS; j++) begin
        front_data[i] = front_data[i]
                     || (data_select[2*j] && pair_data[j][i])
                     || (data_select[2*j+1] && pair_data[j][128 + i]);
      end
    end
  end

  assign freeing        = issue && front_last;
  assign head_following = (head_pair == 2'(PAIRS - 1)) ? 2'd0 : head_pair + 2'd1;

  // The head candidates come from registers and freeing selects between them
  // last. Read data that lands at the head passes a single select, because
  // it arrives late from the macro.
  always_comb begin
    pair_full_next = pair_full;
    head_word_next = head_word;
    for (int i = 0; i < PAIRS; i++) begin
      if (pair_landing[i]) begin
        pair_full_next[i] = 1'b1;
      end else if (freeing && head_pair == 2'(i)) begin
        pair_full_next[i] = 1'b0;
      end
    end
    if (freeing) begin
      head_pair_next   = head_following;
      head_word_next   = 1'b0;
      head_landing     = pair_landing[head_following];
      head_side_held   = pair_side[head_following];
      front_valid_next = pair_full[head_following] || pair_landing[head_following];
    end else begin
      head_pair_next   = head_pair;
      head_landing     = pair_landing[head_pair];
      head_side_held   = pair_side[head_pair];
      front_valid_next = pair_full[head_pair] || pair_landing[head_pair];
      if (issue) begin
        head_word_next = 1'b1;
      end
    end
    head_side_next = head_landing ? read_side : head_side_held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_full   <= '0;
      fill_pair   <= 2'd0;
      head_pair   <= 2'd0;
      head_word   <= 1'b0;
      front_valid <= 1'b0;
      front_last  <= 1'b0;
      data_select <= 6'b000001;
    end else begin
      pair_full   <= pair_full_next;
      head_pair   <= head_pair_next;
      head_word   <= head_word_next;
      front_valid <= front_valid_next;
      front_last  <= head_word_next || !head_side_next[16 + SIDE_VALID];
      data_select <= 6'b000001 << {head_pair_next, head_word_next};
      if (read_landing) begin
        fill_pair <= (fill_pair == 2'(PAIRS - 1)) ? 2'd0 : fill_pair + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    front_side <= head_word_next ? head_side_next[31:16] : head_side_next[15:0];
  end

  // A read asked for now lands two cycles after the next edge. It may go ahead
  // when at most two pairs are held after that edge, counting the pair that
  // lands there and freeing the pair whose last word issues now. At most three
  // are ever held, so freeing alone makes room for a read.
  logic [2:0] pairs_held;

  assign pairs_held = 3'(pair_full[0]) + 3'(pair_full[1]) + 3'(pair_full[2]) + 3'(read_landing);
  assign read_ready = pairs_held < 3'(PAIRS) || freeing;

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic       front_sop;
  logic       front_eop;
  logic [3:0] front_empty;
  logic [3:0] front_escapes_low;
  logic [3:0] front_escapes_high;
  logic [5:0] expanded_length;
  logic       split;

  assign front_sop          = front_side[SIDE_SOP];
  assign front_eop          = front_side[SIDE_EOP];
  assign front_empty        = front_side[SIDE_EMPTY +: 4];
  assign front_escapes_low  = front_side[SIDE_LOW +: 4];
  assign front_escapes_high = front_side[SIDE_HIGH +: 4];

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= es_free_words >= 9'(RESERVE);
    end
  end

  // The bubble after a split word leaves room for its second segment
  assign issue = front_valid && credit_ok && !bubble && (in_packet || start_ok);
  assign start = issue && !in_packet;

  // Expanded length with the four FCS bytes taken as escaped, plus the flag
  always_comb begin
    if (front_eop) begin
      expanded_length = 6'd25 - 6'(front_empty) + 6'(front_escapes_low) + 6'(front_escapes_high);
    end else begin
      expanded_length = 6'd16 + 6'(front_escapes_low) + 6'(front_escapes_high);
    end
  end

  assign split = expanded_length > 6'(SEGMENT_LIMIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet   <= 1'b0;
      bubble      <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      if (issue) begin
        in_packet <= !front_eop;
      end
      bubble      <= issue && split;
      issue_valid <= issue;
    end
  end

  // Issued word
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data  <= front_data;
    issue_sop   <= front_sop;
    issue_eop   <= front_eop;
    issue_err   <= front_side[SIDE_ERR];
    issue_empty <= front_empty;
    issue_split <= split;
  end

endmodule
