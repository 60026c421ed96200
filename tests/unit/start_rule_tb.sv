// ============================================================================
// start_rule_tb.sv : elastic-store start rule unit testbench
// ============================================================================

`timescale 1ps/1ps

module start_rule_tb #(
    parameter int ESCAPE_SLOTS = 16
);

    localparam int           PERIOD          = 1000;
    localparam int           POSITIONS       = 64;
    localparam int           SEGMENT_LIMIT   = 16 + ESCAPE_SLOTS;
    localparam int           WATCHDOG_CYCLES = 200000;
    localparam logic [127:0] FLAG_WORD       = {16{8'h7E}};
    localparam logic [127:0] ABORT_WORD      = {{15{8'h7E}}, 8'h7D};

    // ========================================================================
    // Clock and inputs
    // ========================================================================

    logic         clk             = 1'b0;
    logic         reset           = 1'b1;
    logic         seg_valid       = 1'b0;
    logic [167:0] seg_data        = '0;
    logic [20:0]  seg_flag        = '0;
    logic [4:0]   seg_length      = '0;
    logic         odu_slot_req    = 1'b0;
    logic         odu_frame_start = 1'b0;
    logic [8:0]   low_watermark   = 9'd32;
    logic [13:0]  cm_min          = 14'(POSITIONS);
    logic [13:0]  cm_max          = 14'(POSITIONS);
    logic [2:0]   cm_gain         = 3'd2;

    always #(PERIOD / 2) clk = ~clk;

    // ========================================================================
    // Units under test
    // ========================================================================

    logic [1:0]   es_write_count;
    logic [127:0] es_word0;
    logic [127:0] es_word1;
    logic [8:0]   es_fill;
    logic [8:0]   es_free_words;
    logic         es_below_low;
    logic         read_request;
    logic         read_empty;
    logic [127:0] read_data;
    logic [127:0] odu_data;
    logic         odu_data_valid;
    logic [23:0]  odu_jc;
    logic         frame_start;
    logic         sample_point;
    logic         count_underrun;
    logic         count_frame_error;
    logic [13:0]  cm_current;
    logic [13:0]  cm_next;

    stuffer #(
        .ESCAPE_SLOTS   (ESCAPE_SLOTS)
    ) u_stuffer (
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

    elastic_store u_elastic_store (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .es_write_count (es_write_count),
        .es_word0       (es_word0),
        .es_word1       (es_word1),
        .low_watermark  (low_watermark),
        .es_fill        (es_fill),
        .es_free_words  (es_free_words),
        .es_below_low   (es_below_low),
        .read_request   (read_request),
        .read_empty     (read_empty),
        .read_data      (read_data)
    );

    mapper u_mapper (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .odu_slot_req      (odu_slot_req),
        .odu_frame_start   (odu_frame_start),
        .odu_data          (odu_data),
        .odu_data_valid    (odu_data_valid),
        .cm_announced      (cm_next),
        .gmp_p_pending     (14'(POSITIONS)),
        .frame_start       (frame_start),
        .sample_point      (sample_point),
        .count_underrun    (count_underrun),
        .count_frame_error (count_frame_error),
        .read_request      (read_request),
        .read_empty        (read_empty),
        .read_data         (read_data)
    );

    rate_controller u_rate_controller (
        .clk             (clk),
        .reset           (reset),
        .odu_slot_req    (odu_slot_req),
        .odu_frame_start (odu_frame_start),
        .odu_jc          (odu_jc),
        .sample_point    (sample_point),
        .es_fill         (es_fill),
        .cm_min          (cm_min),
        .cm_max          (cm_max),
        .cm_gain         (cm_gain),
        .cm_current      (cm_current),
        .cm_next         (cm_next)
    );

    // ========================================================================
    // Checks
    // ========================================================================

    typedef enum int {
        CHECK_HOLD,
        CHECK_RELEASE,
        CHECK_FILL,
        CHECK_SAMPLE,
        CHECK_ANSWER,
        CHECK_FLAGS,
        CHECK_UNDERRUN_PULSE,
        CHECK_NO_UNDERRUN,
        CHECK_FRAMES,
        CHECK_HELD_POSITIONS,
        CHECK_REACHED,
        CHECK_END_SENT,
        CHECKS
    } check_t;

    string check_name [CHECKS] = '{
        "hold", "release", "fill", "sample", "answer", "flags", "underrun_pulse",
        "no_underrun", "frames", "held_positions", "reached", "end_sent"
    };

    int    check_errors [CHECKS];
    logic  check_used   [CHECKS];
    int    cycle = 0;

    task automatic fail(input check_t check, input string message);
        check_errors[check]++;
        if (check_errors[check] <= 5) begin
            $display("ERROR cycle %0d [%s]: %s", cycle, check_name[check], message);
        end
    endtask

    // ========================================================================
    // Segment source
    // ========================================================================

    // Segments as the segmenter hands them over: data words of 16 bytes, the
    // last with the FCS and the closing flag, a word whose bound exceeds the
    // escape network sent as bytes 0 to 7 and then the rest.
    typedef struct {
        int           gap;
        logic [167:0] data;
        logic [20:0]  flag;
        int           length;
    } segment_t;

    segment_t   segments        [$];
    logic [7:0] expected_bytes  [$];
    int         expected_length [$];
    int         frames_queued  = 0;
    int         frames_dropped = 0;

    function automatic logic is_escape(input logic [7:0] value);
        return value == 8'h7E || value == 8'h7D;
    endfunction

    function automatic logic [31:0] fcs32(input logic [7:0] frame [$]);
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        foreach (frame[i]) begin
            crc = crc ^ {24'd0, frame[i]};
            for (int b = 0; b < 8; b++) begin
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
            end
        end
        return ~crc;
    endfunction

    // Bytes of the frame once stuffed, with the FCS and the closing flag
    function automatic int stuffed_length(input logic [7:0] frame [$]);
        logic [31:0] fcs;
        int          length;
        fcs    = fcs32(frame);
        length = 5;
        foreach (frame[i]) begin
            length += 1 + int'(is_escape(frame[i]));
        end
        for (int k = 0; k < 4; k++) begin
            length += int'(is_escape(fcs[8 * k +: 8]));
        end
        return length;
    endfunction

    // stall_word: the source stalls for stall_cycles before that word
    task automatic queue_frame(input logic [7:0] frame [$], input int gap,
                               input int stall_word = -1, input int stall_cycles = 0);
        int          words;
        logic [31:0] fcs;
        logic [7:0]  tail [$];
        fcs   = fcs32(frame);
        words = (frame.size() + 15) / 16;
        tail  = frame;
        for (int k = 0; k < 4; k++) begin
            tail.push_back(fcs[8 * k +: 8]);
        end
        foreach (tail[i]) begin
            expected_bytes.push_back(tail[i]);
        end
        expected_length.push_back(tail.size());
        frames_queued++;

        for (int w = 0; w < words; w++) begin
            int       first;
            int       count;
            int       escapes;
            int       bound;
            logic     last;
            segment_t segment;
            first   = 16 * w;
            count   = (frame.size() - first < 16) ? frame.size() - first : 16;
            last    = (w == words - 1);
            escapes = 0;
            for (int i = 0; i < count; i++) begin
                escapes += int'(is_escape(frame[first + i]));
            end
            bound = last ? 25 - (16 - count) + escapes : 16 + escapes;

            for (int half = 0; half < 2; half++) begin
                int from;
                int to;
                if (bound > SEGMENT_LIMIT) begin
                    from = (half == 0) ? 0 : 8;
                    to   = (half == 0) ? 8 : count;
                end else begin
                    if (half == 1) break;
                    from = 0;
                    to   = count;
                end
                segment.gap    = (w == 0 && half == 0) ? gap : ((w == stall_word && half == 0) ? stall_cycles : 0);
                segment.data   = '0;
                segment.flag   = '0;
                segment.length = 0;
                for (int i = from; i < to; i++) begin
                    segment.data[8 * segment.length +: 8] = frame[first + i];
                    segment.length++;
                end
                if (last && (half == 1 || bound <= SEGMENT_LIMIT)) begin
                    for (int k = 0; k < 4; k++) begin
                        segment.data[8 * segment.length +: 8] = fcs[8 * k +: 8];
                        segment.length++;
                    end
                    segment.data[8 * segment.length +: 8] = 8'h7E;
                    segment.flag[segment.length]           = 1'b1;
                    segment.length++;
                end
                segments.push_back(segment);
            end
        end
    endtask

    // ========================================================================
    // Receiver
    // ========================================================================

    logic [42:0] scrambler_history = '0;
    logic [42:0] receiver_history  = '0;
    logic [7:0]  received [$];
    logic        receive_escape    = 1'b0;
    logic        receive_aborted   = 1'b0;
    logic        remainder_due     = 1'b0;
    logic        receive_hunting   = 1'b0;
    int          frames_good       = 0;
    int          frames_bad        = 0;
    int          frames_lost       = 0;
    int          aborts_received   = 0;
    int          end_sent_cycle    [$];

    task automatic scramble_serial(input logic [127:0] word, output logic [127:0] result);
        logic sent;
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
            for (int bit_index = 7; bit_index >= 0; bit_index--) begin
                sent              = word[8 * byte_index + bit_index] ^ scrambler_history[42];
                scrambler_history = {scrambler_history[41:0], sent};
                result[8 * byte_index + bit_index] = sent;
            end
        end
    endtask

    task automatic descramble_serial(input logic [127:0] word, output logic [127:0] result);
        logic line;
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
            for (int bit_index = 7; bit_index >= 0; bit_index--) begin
                line             = word[8 * byte_index + bit_index];
                result[8 * byte_index + bit_index] = line ^ receiver_history[42];
                receiver_history = {receiver_history[41:0], line};
            end
        end
    endtask

    // A frame ends at a flag. An abort (0x7D 0x7E) loses the frame that is
    // being received, and the bytes up to the next flag are its remainder.
    task automatic receive_frame_end(input logic aborted);
        int  length;
        logic match;
        if (expected_length.size() == 0) begin
            frames_bad++;
            fail(CHECK_FRAMES, $sformatf("frame of %0d bytes received, none sent", received.size()));
            return;
        end
        length = expected_length.pop_front();
        match  = (length == received.size());
        end_sent_cycle.push_back(cycle);
        if (trace) begin
            $display("trace %0d: frame %s, %0d bytes received, %0d sent", cycle, aborted ? "aborted" : "end", received.size(), length);
        end
        for (int i = 0; i < length; i++) begin
            logic [7:0] value;
            value = expected_bytes.pop_front();
            if (match && received[i] !== value) begin
                match = 1'b0;
            end
        end
        if (aborted) begin
            frames_lost++;
        end else if (match) begin
            frames_good++;
        end else begin
            frames_bad++;
            fail(CHECK_FRAMES, $sformatf("frame %0d received with %0d bytes, %0d sent", frames_good + frames_bad + frames_lost - 1, received.size(), length));
        end
    endtask

    task automatic receive_word(input logic [127:0] word);
        for (int i = 0; i < 16; i++) begin
            logic [7:0] value;
            value = word[8 * i +: 8];
            if (value == 8'h7E) begin
                if (receive_escape) begin
                    aborts_received++;
                    if (!receive_hunting && !receive_aborted) begin
                        remainder_due = expected_length.size() > 0 && received.size() < expected_length[0];
                        receive_frame_end(1'b1);
                        receive_aborted = remainder_due;
                    end
                    received.delete();
                end else if (receive_hunting || (receive_aborted && received.size() > 0)) begin
                    receive_hunting = 1'b0;
                    receive_aborted = 1'b0;
                    received.delete();
                end else if (received.size() > 0) begin
                    receive_frame_end(1'b0);
                    received.delete();
                end
                receive_escape = 1'b0;
            end else if (value == 8'h7D) begin
                receive_escape = 1'b1;
            end else begin
                received.push_back(receive_escape ? value ^ 8'h20 : value);
                receive_escape = 1'b0;
            end
        end
    endtask

    // ========================================================================
    // Reference of the store and the rule
    // ========================================================================

    typedef struct {
        int           due;
        logic         data;
        logic         held;
        logic         underrun;
        logic [127:0] plain;
        logic [127:0] sent;
    } answer_t;

    logic [127:0] store_word [$];
    answer_t      answers    [$];
    logic         after_flag        = 1'b1;
    logic         last_flag         = 1'b1;
    logic         last_escape       = 1'b0;
    int           sample_fill       = -1;
    int           held_run          = 0;
    int           held_run_limit    = -1;
    int           expected_underruns = 0;
    int           underruns         = 0;
    logic         reset_next        = 1'b1;
    logic         trace             = 1'b0;
    logic         empty_while_written = 1'b0;

    // Coverage of the cases
    int held_answers         = 0;
    int released_behind      = 0;
    int lone_flag_end_taken  = 0;
    int lone_flag_inside_taken = 0;
    int held_runs_two        = 0;
    int start_pair_written   = 0;
    int start_behind_flag    = 0;
    int written_then_held    = 0;
    int samples_while_held   = 0;
    int takes                = 0;

    function automatic logic ends_flag(input logic [127:0] word);
        return word[127:120] == 8'h7E;
    endfunction

    function automatic logic holds_flag(input logic [127:0] word);
        for (int i = 0; i < 16; i++) begin
            if (word[8 * i +: 8] == 8'h7E) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Since byte 0 of the word starts a frame, a flag in any byte ends it
    function automatic logic rule_holds();
        return store_word.size() == 1 && after_flag && !holds_flag(store_word[0]);
    endfunction

    // Frame ends written to the store
    int           end_written_cycle [$];
    int           end_written_ahead [$];
    int           end_written_byte  [$];
    logic [127:0] end_written_word  [$];
    logic         written_flag = 1'b1;

    // A closing flag follows a byte of its frame, and a flag that completes
    // a word follows a flag
    task automatic note_frame_ends(input logic [127:0] word);
        for (int i = 0; i < 16; i++) begin
            logic is_flag;
            is_flag = word[8 * i +: 8] == 8'h7E;
            if (is_flag && !written_flag) begin
                end_written_cycle.push_back(cycle);
                end_written_ahead.push_back(store_word.size());
                end_written_byte.push_back(i);
                end_written_word.push_back(word);
            end
            written_flag = is_flag;
        end
    endtask

    task automatic clear_reference();
        store_word.delete();
        for (int i = answers.size() - 1; i >= 0; i--) begin
            if (answers[i].due > cycle) begin
                answers.delete(i);
            end
        end
        segments.delete();
        frames_dropped += expected_length.size();
        expected_bytes.delete();
        expected_length.delete();
        received.delete();
        after_flag        = 1'b1;
        last_flag         = 1'b1;
        last_escape       = 1'b0;
        scrambler_history = '0;
        receiver_history  = '0;
        receive_escape    = 1'b0;
        receive_aborted   = 1'b0;
        receive_hunting   = 1'b1;
        sample_fill       = -1;
        held_run          = 0;
        empty_while_written = 1'b0;
        written_flag      = 1'b1;
        end_written_cycle.delete();
        end_written_ahead.delete();
        end_written_byte.delete();
        end_written_word.delete();
        end_sent_cycle.delete();
    endtask

    // ========================================================================
    // Framer
    // ========================================================================

    int   request_percent   = 100;
    int   requests_in_frame = 0;
    int   frame_starts      = 0;
    logic [31:0] random_state = 32'h2468_ACE1;

    function automatic int random_below(input int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return int'(random_state % 32'(limit));
    endfunction

    // ========================================================================
    // Cycle process
    // ========================================================================

    // Runs at each falling edge: checks the outputs of the cycle, follows the
    // decisions that the next rising edge takes, and drives the next inputs.
    always @(negedge clk) begin
        answer_t answer;
        logic    held_now;
        logic    request;
        logic    start;
        logic    reset_edge;

        reset_edge = reset_next;

        // Cycle trace, from +trace
        if (trace) begin
            $display("trace %0d: seg %b/%0d write %0d fill %0d below %b request %b empty %b hold %b answer %b/%b underrun %b",
                     cycle, seg_valid, seg_length, es_write_count, es_fill, es_below_low, read_request, read_empty,
                     rule_holds(), odu_data_valid, (odu_data_valid === 1'b1 && answers.size() > 0) ? answers[0].held : 1'b0,
                     count_underrun);
        end

        // Answers due now
        if (answers.size() > 0 && answers[0].due == cycle) begin
            answer = answers.pop_front();
            check_used[CHECK_ANSWER] = 1'b1;
            if (answer.held) begin
                check_used[CHECK_FLAGS] = 1'b1;
            end
            if (odu_data_valid !== 1'b1) begin
                fail(CHECK_ANSWER, "answer missing");
            end else if (odu_data !== answer.sent) begin
                fail(answer.held ? CHECK_FLAGS : CHECK_ANSWER, $sformatf("answer %h expected %h", odu_data, answer.sent));
            end
            check_used[CHECK_UNDERRUN_PULSE] = 1'b1;
            if (count_underrun !== answer.underrun) begin
                fail(CHECK_UNDERRUN_PULSE, $sformatf("underrun pulse %b expected %b", count_underrun, answer.underrun));
            end
            if (answer.data && odu_data_valid === 1'b1) begin
                logic [127:0] plain;
                descramble_serial(odu_data, plain);
                if (answer.held && plain == FLAG_WORD) begin
                    held_answers++;
                end
                receive_word(plain);
            end
        end else if (odu_data_valid !== 1'b0 || count_underrun !== 1'b0) begin
            fail(CHECK_ANSWER, "answer or underrun pulse without a request");
        end
        if (count_underrun === 1'b1) begin
            underruns++;
        end

        // Sample point of the cycle before
        if (sample_fill >= 0) begin
            check_used[CHECK_SAMPLE] = 1'b1;
            if (int'(u_rate_controller.fill_sample) != sample_fill) begin
                fail(CHECK_SAMPLE, $sformatf("F %0d at the sample point, %0d words stored", u_rate_controller.fill_sample, sample_fill));
            end
            sample_fill = -1;
        end

        // Fill and rule at the store
        held_now = rule_holds();
        check_used[CHECK_FILL] = 1'b1;
        if (int'(es_fill) != store_word.size() || int'(es_free_words) != 256 - store_word.size()) begin
            fail(CHECK_FILL, $sformatf("fill %0d free %0d, %0d words stored", es_fill, es_free_words, store_word.size()));
        end
        begin
            if (held_now) begin
                check_used[CHECK_HOLD] = 1'b1;
                if (read_empty !== 1'b1) begin
                    fail(CHECK_HOLD, "lone first word of a frame offered to the mapper");
                end
            end else if (store_word.size() > 0) begin
                check_used[CHECK_RELEASE] = 1'b1;
                if (read_empty !== 1'b0) begin
                    fail(CHECK_RELEASE, $sformatf("word withheld with %0d stored, after flag %b", store_word.size(), after_flag));
                end
            end else if (read_empty !== 1'b1) begin
                fail(CHECK_FILL, "empty store offers a word");
            end
        end
        if (sample_point === 1'b1) begin
            sample_fill = store_word.size();
            if (held_now) begin
                samples_while_held++;
            end
        end

        // Decision of stage 2, answered four cycles later. The reference
        // follows the store's own take, so a wrong hold or release is counted
        // once above and the answers stay comparable. A reset at the next edge
        // drops the decision and the writes again below.
        if (u_mapper.valid_2 === 1'b1) begin
            answer.due      = cycle + 4;
            answer.data     = read_request;
            answer.held     = 1'b0;
            answer.underrun = 1'b0;
            answer.plain    = '0;
            answer.sent     = '0;
            if (read_request === 1'b1) begin
                if (read_empty === 1'b0 && store_word.size() > 0) begin
                    if (held_run > 0) begin
                        released_behind++;
                        if (held_run >= 2) held_runs_two++;
                        if (empty_while_written) written_then_held++;
                    end else if (store_word.size() == 1 && after_flag && ends_flag(store_word[0])) begin
                        lone_flag_end_taken++;
                    end else if (store_word.size() == 1 && after_flag && holds_flag(store_word[0])) begin
                        lone_flag_inside_taken++;
                    end
                    held_run            = 0;
                    empty_while_written = 1'b0;
                    answer.plain        = store_word.pop_front();
                    after_flag          = ends_flag(answer.plain);
                    takes++;
                end else begin
                    if (held_now) begin
                        answer.held = 1'b1;
                        held_run++;
                        if (held_run_limit >= 0 && held_run > held_run_limit) begin
                            fail(CHECK_HELD_POSITIONS, $sformatf("word held at %0d data positions", held_run));
                        end
                    end else begin
                        empty_while_written = (store_word.size() == 0) && (es_write_count != 2'd0);
                    end
                    if (last_flag) begin
                        answer.plain = FLAG_WORD;
                    end else if (last_escape) begin
                        answer.plain    = FLAG_WORD;
                        answer.underrun = 1'b1;
                    end else begin
                        answer.plain    = ABORT_WORD;
                        answer.underrun = 1'b1;
                    end
                end
                last_flag   = ends_flag(answer.plain);
                last_escape = answer.plain[127:120] == 8'h7D;
                scramble_serial(answer.plain, answer.sent);
            end
            answers.push_back(answer);
        end
        if (held_run_limit >= 0) begin
            check_used[CHECK_HELD_POSITIONS] = 1'b1;
        end

        // Writes counted at the next edge
        if (es_write_count != 2'd0) begin
            if (es_write_count == 2'd2 && store_word.size() == 0 && after_flag && !ends_flag(es_word0)) begin
                start_pair_written++;
            end
            if (store_word.size() == 1 && ends_flag(store_word[0]) && !ends_flag(es_word0)) begin
                start_behind_flag++;
            end
            note_frame_ends(es_word0);
            store_word.push_back(es_word0);
            if (es_write_count == 2'd2) begin
                note_frame_ends(es_word1);
                store_word.push_back(es_word1);
            end
        end

        // Next inputs
        if (seg_valid_next()) begin
            segment_t segment;
            segment    = segments.pop_front();
            seg_valid  = 1'b1;
            seg_data   = segment.data;
            seg_flag   = segment.flag;
            seg_length = 5'(segment.length);
        end else begin
            seg_valid  = 1'b0;
            seg_data   = '0;
            seg_flag   = '0;
            seg_length = '0;
        end

        request = random_below(100) < request_percent;
        start   = 1'b0;
        if (request) begin
            if (requests_in_frame == 0 || requests_in_frame >= POSITIONS) begin
                start             = 1'b1;
                requests_in_frame = 0;
                frame_starts++;
            end
            requests_in_frame++;
        end
        odu_slot_req    = request;
        odu_frame_start = start;

        reset = reset_edge;
        if (reset_edge) begin
            clear_reference();
            seg_valid         = 1'b0;
            requests_in_frame = 0;
            frame_starts      = 0;
        end
        cycle++;
    end

    function automatic logic seg_valid_next();
        if (segments.size() == 0) begin
            return 1'b0;
        end
        if (segments[0].gap > 0) begin
            segments[0].gap--;
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // ========================================================================
    // Frames
    // ========================================================================

    // Bytes that need no escape, and escape bytes at the given positions
    task automatic plain_frame(input int length, input int escape_from, input int escape_to,
                               output logic [7:0] frame [$]);
        frame.delete();
        for (int i = 0; i < length; i++) begin
            if (i >= escape_from && i < escape_to) begin
                frame.push_back((i % 2 == 0) ? 8'h7E : 8'h7D);
            end else begin
                frame.push_back(8'h20 + 8'(i % 64));
            end
        end
    endtask

    task automatic random_frame(input int length, input int escape_percent, output logic [7:0] frame [$]);
        frame.delete();
        for (int i = 0; i < length; i++) begin
            if (random_below(100) < escape_percent) begin
                frame.push_back(random_below(2) == 0 ? 8'h7E : 8'h7D);
            end else begin
                frame.push_back(8'(random_below(256)));
                if (is_escape(frame[i])) begin
                    frame[i] = 8'h5A;
                end
            end
        end
    endtask

    // Mid-frame words of 13 escapes, split only below 16 escape slots
    task automatic escape_heavy_frame(input int words, output logic [7:0] frame [$]);
        frame.delete();
        for (int i = 0; i < 16; i++) begin
            frame.push_back(8'h30 + 8'(i));
        end
        for (int w = 1; w < words; w++) begin
            for (int i = 0; i < 16; i++) begin
                frame.push_back((i >= 3) ? 8'h7D : 8'h41);
            end
        end
    endtask

    // ========================================================================
    // Scenario helpers
    // ========================================================================

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_idle();
        while (segments.size() > 0) begin
            @(negedge clk);
        end
        wait_cycles(60);
    endtask

    // Reset, then two frames of Cm = 0 before the fixed Cm applies
    task automatic core_reset(input int cycles);
        reset_next = 1'b1;
        wait_cycles(cycles);
        reset_next = 1'b0;
        wait_cycles(1);
        while (frame_starts < 3) begin
            @(negedge clk);
        end
    endtask

    task automatic expect_reached(input string what, input int count);
        check_used[CHECK_REACHED] = 1'b1;
        $display("%s: %0d", what, count);
        if (count == 0) begin
            fail(CHECK_REACHED, $sformatf("%s not reached", what));
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    logic [7:0] frame [$];

    // Frames that start on an empty store, among them the split last words
    // of the known limit of release 1.0
    task automatic case_hold();
        held_run_limit = 2;
        plain_frame(5, 0, 0, frame);    queue_frame(frame, 40);
        plain_frame(16, 0, 0, frame);   queue_frame(frame, 40);
        plain_frame(14, 4, 14, frame);  queue_frame(frame, 40);
        plain_frame(20, 0, 0, frame);   queue_frame(frame, 40);
        plain_frame(32, 0, 0, frame);   queue_frame(frame, 40);
        plain_frame(32, 24, 32, frame); queue_frame(frame, 40);
        plain_frame(48, 40, 48, frame); queue_frame(frame, 40);
        plain_frame(62, 52, 62, frame); queue_frame(frame, 40);
        plain_frame(64, 56, 64, frame); queue_frame(frame, 40);
        plain_frame(64, 0, 0, frame);   queue_frame(frame, 40);
        plain_frame(80, 0, 12, frame);  queue_frame(frame, 40);
        wait_idle();
        expect_reached("held positions answered with flags", held_answers);
        expect_reached("releases behind a second word", released_behind);
        expect_reached("words held for two positions", held_runs_two);
        expect_reached("words written into an empty store and held at the next position", written_then_held);
    endtask

    // Frames back to back and with short gaps, random lengths and escapes
    task automatic case_traffic();
        int gaps [6] = '{0, 0, 1, 2, 3, 40};
        int watermark;
        held_run_limit = 2;
        if ($value$plusargs("watermark=%d", watermark)) begin
            low_watermark = 9'(watermark);
        end
        for (int number = 0; number < 1500; number++) begin
            random_frame(1 + random_below(100), (number % 3 == 0) ? 30 : 3, frame);
            queue_frame(frame, gaps[random_below(6)]);
        end
        wait_idle();
        expect_reached("held positions answered with flags", held_answers);
        expect_reached("frame starts behind a word ending in a flag", start_behind_flag);
        expect_reached("first two words of a frame in one write", start_pair_written);
        expect_reached("lone words after a flag that end in a flag", lone_flag_end_taken);
    endtask

    // A source that stalls after the first word, and one that stalls after
    // the second, which still underruns
    task automatic case_starved();
        plain_frame(64, 0, 0, frame); queue_frame(frame, 40, 1, 30);
        wait_idle();
        expect_reached("held positions answered with flags", held_answers);
        expected_underruns = 1;
        plain_frame(64, 0, 0, frame); queue_frame(frame, 40, 2, 30);
        wait_idle();
    endtask

    // Core reset in each cycle around a held frame start
    task automatic case_reset();
        for (int offset = 0; offset < 10; offset++) begin
            held_run_limit = -1;
            plain_frame(64, 56, 64, frame);
            queue_frame(frame, 4, 1, (offset % 2 == 0) ? 0 : 20);
            wait_cycles(4 + offset);
            core_reset(3);
            held_run_limit = 2;
            plain_frame(64, 56, 64, frame); queue_frame(frame, 10);
            wait_idle();
        end
        expect_reached("held positions answered with flags", held_answers);
    endtask

    // Cm from a fill that holds one held word
    task automatic case_sample();
        cm_min = 14'd0;
        cm_max = 14'(POSITIONS);
        plain_frame(64, 0, 0, frame); queue_frame(frame, 0, 1, 600);
        wait_idle();
        wait_cycles(3000);
        expect_reached("sample points with a held word", samples_while_held);
        expect_reached("held positions answered with flags", held_answers);
    endtask

    // Watermark of 2, frames without escapes on an empty store
    task automatic case_watermark_two();
        low_watermark  = 9'd2;
        held_run_limit = 2;
        for (int length = 17; length <= 113; length += 8) begin
            plain_frame(length, 0, 0, frame); queue_frame(frame, 60);
        end
        wait_idle();
    endtask

    // Watermark of 0: a one-word frame waits for the next frame's bytes
    task automatic case_watermark_low();
        low_watermark = 9'd0;
        for (int number = 0; number < 4; number++) begin
            plain_frame(16, 0, 0, frame); queue_frame(frame, 100);
        end
        plain_frame(40, 0, 0, frame); queue_frame(frame, 100);
        plain_frame(5, 0, 0, frame);  queue_frame(frame, 0);
        wait_idle();
        low_watermark = 9'd32;
        wait_cycles(100);
        expect_reached("held positions answered with flags", held_answers);
    endtask

    // Watermark of 1 and 0, frames of four words on an empty store
    task automatic case_watermark_end();
        low_watermark = 9'd1;
        for (int number = 0; number < 3; number++) begin
            plain_frame(64, 0, 0, frame); queue_frame(frame, 60);
        end
        wait_idle();
        low_watermark = 9'd32;
        wait_cycles(100);
    endtask

    // Words of 13 escapes in the middle of a frame
    task automatic case_escape_slots();
        held_run_limit = 2;
        for (int words = 2; words <= 26; words += 4) begin
            escape_heavy_frame(words, frame); queue_frame(frame, 60);
        end
        wait_idle();
    endtask

    // A short frame A whose end shares a word with the first bytes of a
    // stalled frame B, that word alone in the store behind a frame Z that
    // ends on a word boundary
    task automatic case_flag_inside();
        int delay;
        int bound;
        low_watermark = 9'd0;

        // Z: escapes fill the store, and a plain tail ends its stuffed bytes
        // on a word boundary
        for (int tail = 0; tail < 32; tail++) begin
            plain_frame(480 + tail, 0, 480, frame);
            if (stuffed_length(frame) % 16 == 0) break;
        end
        queue_frame(frame, 40);
        plain_frame(3, 0, 0, frame);  queue_frame(frame, 0);
        plain_frame(64, 0, 0, frame); queue_frame(frame, 0, 1, 3000);

        // B's first bytes leave with A's word and B aborts once
        expected_underruns = 1;
        wait_idle();
        low_watermark = 9'd32;
        expect_reached("lone first words taken with a flag inside", lone_flag_inside_taken);

        // Words as built
        check_used[CHECK_REACHED] = 1'b1;
        if (end_written_byte.size() < 2 || end_written_byte[0] != 15 || ends_flag(end_written_word[1])
            || end_written_ahead[1] <= 4) begin
            fail(CHECK_REACHED, "Z not ending on a word boundary, or A's word ending in a flag or written at 4 words or fewer");
            return;
        end

        // Drain time: the words ahead of A's end leave at one a cycle, and an
        // answer comes six cycles after its request
        check_used[CHECK_END_SENT] = 1'b1;
        bound = end_written_ahead[1] + 6;
        delay = (end_sent_cycle.size() >= 2) ? end_sent_cycle[1] - end_written_cycle[1] : cycle - end_written_cycle[1];
        $display("A's end written at cycle %0d behind %0d words, sent %0d cycles later, bound %0d",
                 end_written_cycle[1], end_written_ahead[1], delay, bound);
        if (end_sent_cycle.size() < 2 || delay > bound) begin
            fail(CHECK_END_SENT, $sformatf("A's end sent %0d cycles after it was written, bound %0d", delay, bound));
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        string name;
        int    failed;
        trace = $test$plusargs("trace");
        if (!$value$plusargs("case=%s", name)) begin
            name = "hold";
        end
        for (int i = 0; i < CHECKS; i++) begin
            check_errors[i] = 0;
            check_used[i]   = 1'b0;
        end

        core_reset(4);
        case (name)
            "hold":          case_hold();
            "traffic":       case_traffic();
            "starved":       case_starved();
            "reset":         case_reset();
            "sample":        case_sample();
            "watermark_two": case_watermark_two();
            "watermark_low": case_watermark_low();
            "watermark_end": case_watermark_end();
            "escape_slots":  case_escape_slots();
            "flag_inside":   case_flag_inside();
            default: begin
                $display("BENCH FAIL start_rule: unknown case %s", name);
                $finish;
            end
        endcase

        // Totals of the case
        check_used[CHECK_NO_UNDERRUN] = 1'b1;
        if (underruns != expected_underruns) begin
            fail(CHECK_NO_UNDERRUN, $sformatf("%0d underruns, %0d expected", underruns, expected_underruns));
        end
        check_used[CHECK_FRAMES] = 1'b1;
        if (frames_good + frames_lost + frames_dropped != frames_queued || frames_lost != expected_underruns) begin
            fail(CHECK_FRAMES, $sformatf("%0d frames sent, %0d received whole, %0d lost, %0d bad, %0d missing, %0d dropped by a reset",
                                         frames_queued, frames_good, frames_lost, frames_bad, expected_length.size(), frames_dropped));
        end

        $display("case %s: %0d frames, %0d whole, %0d lost, %0d underruns, %0d takes, %0d held positions",
                 name, frames_queued, frames_good, frames_lost, underruns, takes, held_answers);
        failed = 0;
        for (int i = 0; i < CHECKS; i++) begin
            if (check_used[i]) begin
                $display("CHECK %-15s %s", check_name[i], (check_errors[i] == 0) ? "PASS" : $sformatf("FAIL (%0d)", check_errors[i]));
                failed += int'(check_errors[i] != 0);
            end
        end
        if (failed == 0) begin
            $display("BENCH PASS start_rule %s", name);
        end else begin
            $display("BENCH FAIL start_rule %s: %0d checks", name, failed);
        end
        $finish;
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("BENCH FAIL start_rule: watchdog");
        $finish;
    end

endmodule
