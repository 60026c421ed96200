// ============================================================================
// stuffer_tb.sv : self-checking unit testbench of the stuffer
// ============================================================================

module stuffer_tb #(
  parameter int ESCAPE_SLOTS = 16
);

  localparam int SEGMENT_BYTES  = 21;
  localparam int EXPANDED_BYTES = 16 + ESCAPE_SLOTS;
  localparam int RANDOM_CYCLES  = 200000;
  localparam int RESET_CYCLES   = 4;
  localparam int HISTORY        = 8;
  localparam int WATCHDOG_NS    = 2000000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk;
  logic         reset = 1'b1;
  logic         seg_valid = 1'b0;
  logic [167:0] seg_data = '0;
  logic [20:0]  seg_flag = '0;
  logic [4:0]   seg_length = '0;
  logic         es_below_low = 1'b0;
  logic [1:0]   es_write_count;
  logic [127:0] es_word0;
  logic [127:0] es_word1;

  stuffer #(
    .ESCAPE_SLOTS   (ESCAPE_SLOTS)
  ) u_dut (
    .clk            (clk),
    .reset          (reset),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .seg_flag       (seg_flag),
    .seg_length     (seg_length),
    .es_below_low   (es_below_low),
    .es_write_count (es_write_count),
    .es_word0       (es_word0),
    .es_word1       (es_word1)
  );

  always begin
    clk = 1'b0;
    #0.5;
    clk = 1'b1;
    #0.5;
  end

  // ==========================================================================
  // Reference escape
  // ==========================================================================

  // Inputs driven in each cycle, kept until the accumulator model uses them
  int         history_length    [HISTORY];
  logic [7:0] history_bytes     [HISTORY][EXPANDED_BYTES];
  logic       history_flags     [HISTORY][EXPANDED_BYTES];
  logic       history_below_low [HISTORY];

  function automatic int expanded_length(logic [167:0] data, logic [20:0] flag, int length);
    int count = length;
    for (int i = 0; i < length; i++) begin
      if (!flag[i] && (data[8*i +: 8] == 8'h7E || data[8*i +: 8] == 8'h7D)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic record_input(logic [2:0] slot, logic valid, logic [167:0] data, logic [20:0] flag,
                              int length, logic below_low);
    int q = 0;
    for (int i = 0; i < SEGMENT_BYTES && valid && i < length; i++) begin
      logic [7:0] value = data[8*i +: 8];
      if (!flag[i] && (value == 8'h7E || value == 8'h7D)) begin
        history_bytes[slot][q]     = 8'h7D;
        history_flags[slot][q]     = 1'b0;
        history_bytes[slot][q + 1] = value ^ 8'h20;
        history_flags[slot][q + 1] = 1'b0;
        q += 2;
      end else begin
        history_bytes[slot][q] = value;
        history_flags[slot][q] = flag[i];
        q += 1;
      end
    end
    history_length[slot]    = q;
    history_below_low[slot] = below_low;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Segment shapes
  int unsigned escape_per_256 = 0;
  int unsigned valid_per_256  = 256;
  int unsigned last_per_256   = 64;
  int unsigned below_mode     = 0;

  task automatic random_segment(output logic [167:0] data, output logic [20:0] flag,
                                output int length);
    logic last;
    data   = '0;
    flag   = '0;
    length = 1 + int'($urandom_range(SEGMENT_BYTES - 1));
    last   = ($urandom_range(255) < last_per_256);
    for (int i = 0; i < length; i++) begin
      if ($urandom_range(255) < escape_per_256) begin
        data[8*i +: 8] = ($urandom_range(1) == 0) ? 8'h7E : 8'h7D;
      end else begin
        data[8*i +: 8] = 8'($urandom_range(255));
      end
    end
    if (last) begin
      data[8*(length-1) +: 8] = 8'h7E;
      flag[length-1]          = 1'b1;
    end

    // Replace escapes from the end until the expansion fits, which the head
    // scheduler guarantees by splitting
    for (int i = length - 1; i >= 0 && expanded_length(data, flag, length) > EXPANDED_BYTES; i--) begin
      if (!flag[i] && (data[8*i +: 8] == 8'h7E || data[8*i +: 8] == 8'h7D)) begin
        data[8*i +: 8] = 8'h5A;
      end
    end
  endtask

  // Flag at byte position k of a full segment, escapes packed around it
  task automatic flag_segment(int k, int budget, output logic [167:0] data,
                              output logic [20:0] flag, output int length);
    data    = '0;
    flag    = '0;
    length  = SEGMENT_BYTES;
    for (int i = 0; i < SEGMENT_BYTES; i++) begin
      data[8*i +: 8] = 8'h11 + 8'(i);
    end
    data[8*k +: 8] = 8'h7E;
    flag[k]        = 1'b1;
    for (int d = 1; d < SEGMENT_BYTES && budget > 0; d++) begin
      if (k - d >= 0 && budget > 0) begin
        data[8*(k-d) +: 8] = (d % 2 == 1) ? 8'h7E : 8'h7D;
        budget--;
      end
      if (k + d < SEGMENT_BYTES && budget > 0) begin
        data[8*(k+d) +: 8] = (d % 2 == 1) ? 8'h7D : 8'h7E;
        budget--;
      end
    end
  endtask

  // Closing flag as byte k, all bytes before it escaped as far as they fit
  task automatic closing_segment(int k, output logic [167:0] data, output logic [20:0] flag,
                                 output int length);
    data   = '0;
    flag   = '0;
    length = k + 1;
    for (int i = 0; i < k; i++) begin
      data[8*i +: 8] = (2 * (i + 1) + (k - i) <= EXPANDED_BYTES) ? 8'h7D : 8'h42;
    end
    data[8*k +: 8] = 8'h7E;
    flag[k]        = 1'b1;
  endtask

  // ==========================================================================
  // Accumulator model and checks
  // ==========================================================================

  logic [7:0]  held_bytes [$];
  logic        held_flags [$];
  int          cycle              = 0;
  int          errors             = 0;
  int          rate_errors        = 0;
  int          segments           = 0;
  int          bytes_written      = 0;
  int          rate_cycles        = 0;
  int          completions        = 0;
  int          longest_expansion  = 0;
  int          most_held          = 0;
  int          held_before        = 0;

  task automatic check_step(int step);
    logic [2:0] slot      = 3'(step - 3);
    logic [2:0] below     = 3'(step - 1);
    int         held;
    int         count;
    logic       complete;
    logic [7:0] expected;
    logic [7:0] actual;

    // Segment driven three cycles before the write, watermark state one
    // cycle before
    for (int q = 0; q < history_length[slot]; q++) begin
      held_bytes.push_back(history_bytes[slot][q]);
      held_flags.push_back(history_flags[slot][q]);
    end
    held = held_bytes.size();
    if (held > most_held) begin
      most_held = held;
    end

    // Two words in every cycle that holds 32 bytes or more
    if (held >= 32) begin
      rate_cycles++;
      assert (es_write_count == 2'd2)
      else begin
        rate_errors++;
        $display("ERROR write rate: cycle %0d holds %0d bytes and writes %0d words",
                 step, held, es_write_count);
      end
    end

    // Words and flag completion
    count    = (held >= 32) ? 2 : (held >= 16) ? 1 : 0;
    complete = history_below_low[below] && count < 2 && (held % 16) != 0 && held_flags[held - 1];
    if (complete) begin
      while (held_bytes.size() % 16 != 0) begin
        held_bytes.push_back(8'h7E);
        held_flags.push_back(1'b1);
      end
      count++;
      completions++;
    end

    if (es_write_count != 2'(count)) begin
      errors++;
      $display("ERROR cycle %0d: %0d words written, %0d expected (held %0d, fill before %0d)",
               step, es_write_count, count, held, held_before);
    end

    for (int w = 0; w < count; w++) begin
      for (int k = 0; k < 16; k++) begin
        expected = held_bytes.pop_front();
        void'(held_flags.pop_front());
        actual   = (w == 0) ? es_word0[8*k +: 8] : es_word1[8*k +: 8];
        if (actual != expected && errors < 20) begin
          $display("ERROR cycle %0d: word %0d byte %0d is %02h, %02h expected",
                   step, w, k, actual, expected);
        end
        if (actual != expected) begin
          errors++;
        end
      end
      bytes_written += 16;
    end
    held_before = held_bytes.size();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // One cycle: at the falling edge, check the words written at the last
  // rising edge, then drive this cycle's segment.
  task automatic step_cycle(logic valid, logic [167:0] data, logic [20:0] flag, int length,
                            logic below_low);
    @(negedge clk);
    if (cycle >= RESET_CYCLES) begin
      check_step(cycle);
    end
    record_input(3'(cycle), valid, data, flag, length, below_low);
    if (valid) begin
      segments++;
      if (history_length[3'(cycle)] > longest_expansion) begin
        longest_expansion = history_length[3'(cycle)];
      end
    end
    seg_valid    = valid;
    seg_data     = valid ? data : '0;
    seg_flag     = valid ? flag : '0;
    seg_length   = valid ? 5'(length) : '0;
    es_below_low = below_low;
    cycle++;
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $fatal(1);
  end

  initial begin
    logic [167:0] data;
    logic [20:0]  flag;
    int           length;
    int unsigned  seed;
    logic         below_low;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("stuffer_tb: ESCAPE_SLOTS %0d, seed %0d", ESCAPE_SLOTS, seed);

    // Reset
    for (int c = 0; c < RESET_CYCLES; c++) begin
      step_cycle(1'b0, '0, '0, 0, 1'b0);
    end
    reset = 1'b0;

    // Flag at every byte position, inside a full segment that leaves a
    // remainder not ending in a flag
    for (int below = 0; below < 2; below++) begin
      for (int k = 0; k < SEGMENT_BYTES; k++) begin
        flag_segment(k, EXPANDED_BYTES - SEGMENT_BYTES - k % 4, data, flag, length);
        step_cycle(1'b1, data, flag, length, below[0]);
        step_cycle(1'b0, '0, '0, 0, below[0]);
      end
    end

    // Flag at every byte position, closing the segment
    for (int below = 0; below < 2; below++) begin
      for (int k = 0; k < SEGMENT_BYTES; k++) begin
        closing_segment(k, data, flag, length);
        step_cycle(1'b1, data, flag, length, below[0]);
        step_cycle(1'b0, '0, '0, 0, below[0]);
      end
    end

    // Random segments in phases of escape density, gaps and watermark state
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      if (c % 2000 == 0) begin
        case ($urandom_range(6))
          0:       escape_per_256 = 0;
          1:       escape_per_256 = 8;
          2:       escape_per_256 = 64;
          3:       escape_per_256 = 128;
          4:       escape_per_256 = 192;
          5:       escape_per_256 = 256;
          default: escape_per_256 = $urandom_range(256);
        endcase
        valid_per_256 = ($urandom_range(3) == 0) ? $urandom_range(256) : 256;
        last_per_256  = $urandom_range(128);
        below_mode    = $urandom_range(3);
      end
      random_segment(data, flag, length);
      case (below_mode)
        0:       below_low = 1'b0;
        1:       below_low = 1'b1;
        default: below_low = ($urandom_range(7) == 0);
      endcase
      step_cycle($urandom_range(255) < valid_per_256, data, flag, length, below_low);
    end

    // Drain
    for (int c = 0; c < 8; c++) begin
      step_cycle(1'b0, '0, '0, 0, 1'b0);
    end

    // Result
    $display("stuffer_tb: %0d cycles, %0d segments, %0d bytes written, %0d two-word cycles",
             cycle, segments, bytes_written, rate_cycles);
    $display("stuffer_tb: %0d completions, longest expansion %0d, most bytes held %0d",
             completions, longest_expansion, most_held);
    if (rate_cycles == 0 || completions == 0 || longest_expansion != EXPANDED_BYTES
        || most_held != EXPANDED_BYTES + 15) begin
      errors++;
      $display("ERROR coverage: needs a write-rate cycle, a completion, a full expansion and a full accumulator");
    end
    if (errors == 0 && rate_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("stuffer_tb: %0d errors, %0d write-rate errors", errors, rate_errors);
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
