// ============================================================================
// packet_front_tb.sv : self-checking unit testbench of the packet front
// ============================================================================

module packet_front_tb;

  parameter int ESCAPE_SLOTS = 16;
  parameter int SEED         = 1;

  localparam int SEGMENT_LIMIT = 16 + ESCAPE_SLOTS;
  localparam int RESERVE       = 26;
  localparam int WATCHDOG      = 400000;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [3:0]   in_empty = '0;
  logic         in_err = 1'b0;
  logic [9:0]   start_threshold = 10'd64;
  logic [8:0]   es_free_words = 9'd256;
  logic         seg_valid;
  logic [167:0] seg_data;
  logic [20:0]  seg_flag;
  logic [4:0]   seg_length;
  logic         count_packet;
  logic         count_errored;
  logic         count_dropped;
  logic [8:0]   ingress_entries;

  always #0.5 clk = !clk;

  packet_front #(
    .ESCAPE_SLOTS (ESCAPE_SLOTS),
    .RESERVE      (RESERVE)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_empty        (in_empty),
    .in_err          (in_err),
    .start_threshold (start_threshold),
    .es_free_words   (es_free_words),
    .seg_valid       (seg_valid),
    .seg_data        (seg_data),
    .seg_flag        (seg_flag),
    .seg_length      (seg_length),
    .count_packet    (count_packet),
    .count_errored   (count_errored),
    .count_dropped   (count_dropped),
    .ingress_entries (ingress_entries)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic         err;
    logic [3:0]   empty;
    int           gap;
  } word_t;

  typedef struct {
    int           length;
    logic [167:0] data;
    logic [20:0]  flag;
    bit           follows;
    int           frame;
    bit           frame_first;
  } segment_t;

  segment_t    expected[$];
  int          model_frames = 0;
  int          model_errored = 0;
  int          model_dropped = 0;
  bit          model_in_packet = 0;
  bit          model_pending = 0;
  word_t       model_pending_word;
  logic [31:0] model_crc;
  bit          model_first_word;
  int          model_frame = 0;
  int          eop_transfer_cycle [int];

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ 32'(value);
    for (int b = 0; b < 8; b++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic bit is_special(logic [7:0] value);
    return value == 8'h7E || value == 8'h7D;
  endfunction

  function automatic void add_segment(logic [7:0] bytes[$], logic [20:0] flag, bit follows, bit first);
    segment_t segment;
    segment.length      = bytes.size();
    segment.data        = '0;
    segment.flag        = flag;
    segment.follows     = follows;
    segment.frame       = model_frame;
    segment.frame_first = first;
    for (int i = 0; i < bytes.size(); i++) begin
      segment.data[8*i +: 8] = bytes[i];
    end
    expected.push_back(segment);
  endfunction

  // One word of the current frame, last or not
  function automatic void model_finish_word(word_t word, bit last, bit errored);
    logic [7:0] bytes[$];
    logic [7:0] first_part[$];
    logic [7:0] second_part[$];
    int         count;
    int         escapes;
    logic [31:0] fcs;
    logic [20:0] flag;
    int          split_at;

    count   = word.eop ? 16 - int'(word.empty) : 16;
    escapes = 0;
    for (int i = 0; i < count; i++) begin
      bytes.push_back(word.data[8*i +: 8]);
      escapes += int'(is_special(word.data[8*i +: 8]));
      model_crc = crc_byte(model_crc, word.data[8*i +: 8]);
    end
    fcs = errored ? model_crc : ~model_crc;

    if (count + escapes + (last ? 9 : 0) > SEGMENT_LIMIT) begin
      split_at = 8;
    end else begin
      split_at = 0;
    end
    for (int i = 0; i < count; i++) begin
      if (i < split_at) begin
        first_part.push_back(bytes[i]);
      end else begin
        second_part.push_back(bytes[i]);
      end
    end
    flag = '0;
    if (last) begin
      for (int i = 0; i < 4; i++) begin
        second_part.push_back(fcs[8*i +: 8]);
      end
      flag[second_part.size()] = 1'b1;
      second_part.push_back(8'h7E);
    end
    if (split_at != 0) begin
      add_segment(first_part, '0, 0, model_first_word);
      add_segment(second_part, flag, 1, 0);
    end else begin
      add_segment(second_part, flag, 0, model_first_word);
    end
    model_first_word = 0;

    if (last) begin
      model_frames++;
      model_errored += int'(errored);
      eop_transfer_cycle[model_frame] = cycle;
      model_frame++;
    end
  endfunction

  // Ingress delineation as the port defines it
  function automatic void model_transfer(word_t word);
    if (!word.sop && !model_in_packet) begin
      model_dropped++;
      return;
    end
    if (model_pending) begin
      if (word.sop) begin
        model_finish_word(model_pending_word, 1, 1);
      end else begin
        model_finish_word(model_pending_word, 0, 0);
      end
      model_pending = 0;
    end
    if (word.sop) begin
      model_crc        = 32'hFFFFFFFF;
      model_first_word = 1;
    end
    if (word.eop) begin
      model_finish_word(word, 1, word.err);
      model_in_packet = 0;
    end else begin
      model_pending      = 1;
      model_pending_word = word;
      model_in_packet    = 1;
    end
  endfunction

  // Only frames that have not started are in flight when the sequencer resets
  function automatic void model_reset();
    model_in_packet = 0;
    model_pending   = 0;
    expected.delete();
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================

  word_t send_queue[$];
  word_t current;
  bit    presenting = 0;
  int    transfers = 0;

  // The synchronous reset clears in_ready at the first edge that samples it
  logic reset_sampled = 1'b1;

  always @(posedge clk) begin
    reset_sampled <= reset;
    if (reset) begin
      if (reset_sampled && in_ready) begin
        fail("in_ready high in reset");
      end
    end else if (in_valid && in_ready) begin
      model_transfer(current);
      transfers++;
      presenting = 0;
    end
    if (!presenting && send_queue.size() > 0) begin
      if (send_queue[0].gap > 0) begin
        send_queue[0].gap--;
      end else begin
        current    = send_queue.pop_front();
        presenting = 1;
      end
    end
    in_valid <= presenting;
    if (presenting) begin
      in_data  <= current.data;
      in_sop   <= current.sop;
      in_eop   <= current.eop;
      in_empty <= current.empty;
      in_err   <= current.err;
    end else begin
      in_data  <= {4{$urandom()}};
      in_sop   <= 1'($urandom());
      in_eop   <= 1'($urandom());
      in_empty <= 4'($urandom());
      in_err   <= 1'($urandom());
    end
  end

  function automatic logic [7:0] random_byte(int special_percent);
    logic [7:0] value;
    if (int'($urandom_range(99)) < special_percent) begin
      return $urandom_range(1) != 0 ? 8'h7E : 8'h7D;
    end
    do begin
      value = 8'($urandom());
    end while (is_special(value));
    return value;
  endfunction

  // Queues the words of one packet. cut_words >= 0 leaves the packet open
  // after that many words; no_sop sends the words without in_sop.
  function automatic void queue_packet(int length, int special_percent, bit err, int gap_percent,
                                       int gap_max, int cut_words, bit no_sop);
    int    words;
    word_t word;
    words = (length + 15) / 16;
    for (int w = 0; w < words; w++) begin
      if (cut_words >= 0 && w == cut_words) begin
        break;
      end
      for (int i = 0; i < 16; i++) begin
        if (16 * w + i < length) begin
          word.data[8*i +: 8] = random_byte(special_percent);
        end else begin
          word.data[8*i +: 8] = 8'($urandom());
        end
      end
      word.sop   = (w == 0) && !no_sop;
      word.eop   = (w == words - 1);
      word.empty = word.eop ? 4'(16 * words - length) : 4'($urandom());
      word.err   = word.eop ? err : 1'($urandom());
      word.gap   = (int'($urandom_range(99)) < gap_percent) ? int'($urandom_range(gap_max)) : 0;
      send_queue.push_back(word);
    end
  endfunction

  // ==========================================================================
  // Segment monitor
  // ==========================================================================

  int last_segment_cycle = -10;
  int segments_seen = 0;
  int packets_seen = 0;
  int errored_seen = 0;
  int dropped_seen = 0;
  int first_segment_cycle [int];

  always @(posedge clk) begin
    segment_t want;
    if (!reset) begin
      packets_seen += int'(count_packet);
      errored_seen += int'(count_errored);
      dropped_seen += int'(count_dropped);
      if (seg_valid) begin
        segments_seen++;
        if (expected.size() == 0) begin
          fail("segment with none expected");
        end else begin
          want = expected.pop_front();
          if (seg_length != 5'(want.length) || seg_data != want.data || seg_flag != want.flag) begin
            fail($sformatf("frame %0d segment: length %0d data %h flag %h, expected length %0d data %h flag %h",
                           want.frame, seg_length, seg_data, seg_flag, want.length, want.data, want.flag));
          end
          if (want.follows && last_segment_cycle != cycle - 1) begin
            fail($sformatf("frame %0d second half not in the next cycle", want.frame));
          end
          if (want.frame_first) begin
            first_segment_cycle[want.frame] = cycle;
          end
        end
        last_segment_cycle = cycle;
      end
    end
  end

  // ==========================================================================
  // Internal checks
  // ==========================================================================

  int store_writes = 0;
  int lone_writes = 0;
  int split_words = 0;
  int full_last_segments = 0;
  int most_entries = 0;
  int issue_cycles[$];
  int entries_before = 0;
  bit second_shown = 0;

  localparam int HEAD_LATENCY = 5;

  always @(posedge clk) begin
    entries_before <= int'(ingress_entries);
    second_shown   <= dut.u_segmenter.second_half;
    if (reset) begin
      issue_cycles.delete();
    end else begin
      // Fixed latency from the issue decision to the segment
      if (dut.u_head_scheduler.issue) begin
        issue_cycles.push_back(cycle);
      end
      if (seg_valid && !second_shown) begin
        if (issue_cycles.size() == 0) begin
          fail("segment without an issued word");
        end else if (cycle - issue_cycles.pop_front() != HEAD_LATENCY) begin
          fail("latency from issue to segment changed");
        end
      end
      split_words        += int'(seg_valid && second_shown);
      full_last_segments += int'(seg_valid && seg_length == 5'd21);
      if (int'(ingress_entries) > most_entries) begin
        most_entries = int'(ingress_entries);
      end

      // in_ready follows the entry count of the cycle before
      if (!reset_sampled && in_ready != (entries_before <= 249)) begin
        fail("in_ready does not follow the ingress store room");
      end

      if (dut.u_pair_buffer.writing) begin
        store_writes++;
        if (!dut.u_pair_buffer.write_side[16]) begin
          lone_writes++;
          if (!dut.u_pair_buffer.write_side[2]) begin
            fail("mid-packet word written alone");
          end
        end
      end
      if (!dut.u_pair_buffer.writing && dut.u_pair_buffer.slot_valid[2] && dut.u_pair_buffer.word_valid) begin
        fail("pair buffer overflow");
      end
      if (dut.u_segmenter.second_half && dut.u_segmenter.word_valid) begin
        fail("word behind a split word");
      end
      if (ingress_entries > 9'd256) begin
        fail("ingress store overfilled");
      end
      if (dut.u_head_scheduler.start && !dut.u_head_scheduler.front_sop) begin
        fail("packet started on a word without sop");
      end
    end
  end

  // ==========================================================================
  // Issue continuity
  // ==========================================================================

  // A word written to the ingress store in cycle n can issue in cycle n + 3 at
  // the earliest. From then on, a started packet must issue it in every cycle
  // except the one after a split word and one without elastic-store credit.
  localparam int STORE_TO_ISSUE = 3;

  typedef struct {
    int cycle;
    bit eop;
    bit split;
  } stored_word_t;

  stored_word_t stored_words[$];
  bit           packet_open = 0;
  bit           after_split = 0;
  bit           credit_now = 0;
  int           head_bubbles = 0;

  function automatic stored_word_t stored_word(logic [127:0] data, logic [15:0] side);
    stored_word_t word;
    int           count;
    int           escapes;
    word.cycle = cycle;
    word.eop   = side[2];
    count      = word.eop ? 16 - int'(side[7:4]) : 16;
    escapes    = 0;
    for (int i = 0; i < count; i++) begin
      escapes += int'(is_special(data[8*i +: 8]));
    end
    word.split = count + escapes + (word.eop ? 9 : 0) > SEGMENT_LIMIT;
    return word;
  endfunction

  always @(posedge clk) begin
    stored_word_t word;
    if (reset) begin
      stored_words.delete();
      packet_open = 0;
      after_split = 0;
    end else begin
      if (dut.u_head_scheduler.issue) begin
        if (stored_words.size() == 0) begin
          fail("word issued that was never stored");
        end else begin
          word = stored_words.pop_front();
          packet_open = !word.eop;
        end
        if (after_split) begin
          fail("word issued in the cycle after a split word");
        end
        after_split = word.split;
      end else begin
        if (packet_open && !after_split && credit_now && stored_words.size() > 0
            && cycle - stored_words[0].cycle >= STORE_TO_ISSUE) begin
          head_bubbles++;
          fail($sformatf("head idle inside a started packet, next word stored in cycle %0d",
                         stored_words[0].cycle));
        end
        after_split = 0;
      end

      if (dut.u_pair_buffer.writing) begin
        stored_words.push_back(stored_word(dut.u_pair_buffer.write_data[127:0], dut.u_pair_buffer.write_side[15:0]));
        if (dut.u_pair_buffer.write_side[16]) begin
          stored_words.push_back(stored_word(dut.u_pair_buffer.write_data[255:128], dut.u_pair_buffer.write_side[31:16]));
        end
      end
    end
    credit_now = es_free_words >= 9'(RESERVE);
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // Inputs from the sequencer change just after a rising edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic run_cycles(int count);
    repeat (count) step();
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      step();
      if (send_queue.size() == 0 && !presenting && expected.size() == 0 && !seg_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle > WATCHDOG) begin
        $display("ERROR watchdog at cycle %0d, %0d segments outstanding", cycle, expected.size());
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic apply_reset(int length);
    reset = 1'b1;
    run_cycles(length);
    model_reset();
    reset = 1'b0;
    if (in_ready) begin
      fail("in_ready high in the first cycle after reset");
    end
    run_cycles(4);
    if (!in_ready) begin
      fail("in_ready low four cycles after reset");
    end
  endtask

  // Random mix of packets, errors, open packets and stray words
  task automatic random_traffic(int packets, int gap_percent, bit vary_credit);
    int choice;
    int length;
    for (int p = 0; p < packets; p++) begin
      choice = int'($urandom_range(99));
      length = (int'($urandom_range(3)) == 0) ? int'($urandom_range(1, 64)) : int'($urandom_range(1, 600));
      if (choice < 6) begin
        queue_packet(length, int'($urandom_range(100)), 0, gap_percent, 6, int'($urandom_range(3)), 0);
      end else if (choice < 10) begin
        queue_packet(int'($urandom_range(1, 64)), 10, 0, gap_percent, 6, -1, 1);
      end else begin
        queue_packet(length, (int'($urandom_range(3)) == 0) ? int'($urandom_range(100)) : 3,
                     int'($urandom_range(9)) == 0, gap_percent, 6, -1, 0);
      end
    end
    queue_packet(int'($urandom_range(1, 100)), 3, 0, 0, 0, -1, 0);
    while (send_queue.size() > 0) begin
      step();
      if (vary_credit && cycle % 40 == 0) begin
        es_free_words = (int'($urandom_range(3)) == 0) ? 9'($urandom_range(RESERVE + 2)) : 9'(256);
      end
      if (vary_credit && cycle % 97 == 0) begin
        start_threshold = 10'($urandom_range(80));
      end
    end
    es_free_words = 9'd256;
    drain();
  endtask

  int rate_segments;
  int rate_cycles;
  int rate_transfers;

  initial begin
    int seed_value;
    int frame_first;
    int frame_slow;
    int window_start;
    int transfers_start;

    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = SEED;
    end
    void'($urandom(seed_value));
    $display("seed %0d, escape slots %0d", seed_value, ESCAPE_SLOTS);

    // Reset release
    run_cycles(5);
    apply_reset(1);
    if (errors != 0) begin
      $display("ERROR: reset behaviour");
    end

    // Directed: packets of every length 1 to 48, all special bytes
    for (int length = 1; length <= 48; length++) begin
      queue_packet(length, 100, length % 5 == 0, 0, 0, -1, 0);
    end
    drain();
    $display("directed lengths: %0d frames", model_frames);

    // Issue rate of back-to-back 64-byte packets without escapes
    es_free_words   = 9'd256;
    start_threshold = 10'd64;
    for (int p = 0; p < 600; p++) begin
      queue_packet(64, 0, 0, 0, 0, -1, 0);
    end
    frame_first = model_frame;
    while (!first_segment_cycle.exists(frame_first + 50)) begin
      step();
    end
    window_start    = cycle;
    transfers_start = transfers;
    rate_segments   = segments_seen;
    while (!first_segment_cycle.exists(frame_first + 550)) begin
      step();
    end
    rate_cycles    = cycle - window_start;
    rate_segments  = segments_seen - rate_segments;
    rate_transfers = transfers - transfers_start;
    drain();
    $display("issue rate: %0d segments in %0d cycles (%0d transfers)", rate_segments, rate_cycles, rate_transfers);
    if (rate_segments * 100 < rate_cycles * 94) begin
      fail($sformatf("issue rate %0d/%0d below 0.94", rate_segments, rate_cycles));
    end

    // Slowly arriving long packet: stored in pairs, then sent without a gap
    start_threshold = 10'd1023;
    store_writes = 0;
    lone_writes  = 0;
    frame_slow   = model_frame;
    queue_packet(40 * 16, 0, 0, 100, 4, -1, 0);
    foreach (send_queue[i]) begin
      send_queue[i].gap = 4;
    end
    drain();
    $display("slow packet: %0d store writes, %0d lone, sent over %0d cycles",
             store_writes, lone_writes, last_segment_cycle - first_segment_cycle[frame_slow] + 1);
    if (store_writes != 20 || lone_writes != 0) begin
      fail("slow packet not stored in pairs");
    end
    if (last_segment_cycle - first_segment_cycle[frame_slow] + 1 > 42) begin
      fail("slow packet not sent at one word per cycle");
    end
    if (first_segment_cycle[frame_slow] < eop_transfer_cycle[frame_slow]) begin
      fail("packet started before its end with the threshold at 1023");
    end

    // Start on the threshold
    start_threshold = 10'd20;
    frame_slow = model_frame;
    queue_packet(60 * 16, 0, 0, 100, 3, -1, 0);
    foreach (send_queue[i]) begin
      send_queue[i].gap = 3;
    end
    drain();
    if (first_segment_cycle[frame_slow] >= eop_transfer_cycle[frame_slow]) begin
      fail("packet not started on the threshold");
    end

    // Packet longer than the store with the threshold out of reach
    start_threshold = 10'd1023;
    queue_packet(700 * 16 - 5, 5, 0, 5, 3, -1, 0);
    drain();
    $display("long packet: %0d frames", model_frames);

    // Doubled sop and stray words
    start_threshold = 10'd64;
    queue_packet(100, 5, 0, 0, 0, 3, 0);
    queue_packet(50, 5, 0, 0, 0, -1, 0);
    queue_packet(33, 5, 0, 0, 0, 1, 0);
    queue_packet(16, 5, 1, 0, 0, -1, 0);
    queue_packet(48, 5, 0, 0, 0, -1, 1);
    queue_packet(20, 5, 0, 0, 0, -1, 0);
    queue_packet(32, 5, 0, 0, 0, 2, 0);
    queue_packet(16, 5, 0, 0, 0, -1, 1);
    queue_packet(17, 5, 0, 0, 0, -1, 0);
    drain();

    // Credit stall: nothing leaves while the elastic store lacks room
    for (int p = 0; p < 40; p++) begin
      queue_packet(64, 0, 0, 0, 0, -1, 0);
    end
    run_cycles(30);
    es_free_words = 9'(RESERVE - 1);
    run_cycles(20);
    frame_first = segments_seen;
    run_cycles(100);
    if (segments_seen != frame_first) begin
      fail("segments sent without elastic-store credit");
    end
    es_free_words = 9'(RESERVE);
    drain();

    // Complete packets behind a last word that shares their first entry, with
    // source pauses of both parities
    start_threshold = 10'd1023;
    for (int pause = 20; pause < 24; pause++) begin
      for (int lead = 1; lead <= 4; lead++) begin
        queue_packet(16 * lead - 3, 0, 0, 0, 0, -1, 0);
        queue_packet(64 * 16, 0, 0, 0, 0, -1, 0);
        send_queue[send_queue.size() - 16].gap = pause;
      end
    end
    drain();

    // Short packets with lone last words, stored during a credit stall and
    // then sent back to back
    for (int round = 0; round < 2; round++) begin
      start_threshold = (round == 0) ? 10'd1023 : 10'd2;
      es_free_words   = 9'(RESERVE - 1);
      for (int p = 0; p < 40; p++) begin
        frame_first = send_queue.size();
        queue_packet(int'($urandom_range(1, 96)), (p % 3 == 0) ? 60 : 0, 0, 0, 0, -1, 0);
        if (p % 4 != 3) begin
          send_queue[frame_first].gap = 3;
        end
      end
      while (send_queue.size() > 0 || presenting) begin
        step();
      end
      run_cycles(20);
      es_free_words = 9'd256;
      drain();
    end

    // Core reset inside a packet, then its remaining words without sop
    start_threshold = 10'd1023;
    queue_packet(20 * 16, 10, 0, 0, 0, 8, 0);
    while (send_queue.size() > 0 || presenting) begin
      step();
    end
    run_cycles(10);
    frame_first = dropped_seen;
    apply_reset(3);
    queue_packet(12 * 16, 10, 0, 0, 0, -1, 1);
    start_threshold = 10'd64;
    queue_packet(70, 10, 0, 0, 0, -1, 0);
    drain();
    if (dropped_seen - frame_first != 12) begin
      fail($sformatf("%0d words dropped after the reset, expected 12", dropped_seen - frame_first));
    end

    // Random traffic
    random_traffic(300, 0, 0);
    random_traffic(300, 30, 1);
    start_threshold = 10'd0;
    random_traffic(200, 60, 1);
    start_threshold = 10'd64;

    // Counts
    $display("frames %0d (errored %0d), dropped words %0d, segments %0d, split words %0d, 21-byte segments %0d",
             model_frames, model_errored, model_dropped, segments_seen, split_words, full_last_segments);
    $display("most ingress entries %0d, cycles %0d, head idle inside started packets %0d",
             most_entries, cycle, head_bubbles);
    if (packets_seen != model_frames || errored_seen != model_errored || dropped_seen != model_dropped) begin
      fail($sformatf("counts: packets %0d errored %0d dropped %0d", packets_seen, errored_seen, dropped_seen));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
