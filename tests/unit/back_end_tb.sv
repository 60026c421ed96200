// ============================================================================
// back_end_tb.sv : elastic store, mapper and rate controller unit test
// ============================================================================

`timescale 1ps/1ps

module back_end_tb;

    localparam int           PERIOD          = 1000;
    localparam int           WATCHDOG_CYCLES = 120000;
    localparam logic [127:0] FLAG_WORD       = {16{8'h7E}};
    localparam logic [127:0] ABORT_WORD      = {{15{8'h7E}}, 8'h7D};

    // ========================================================================
    // Clock, reset and stimulus
    // ========================================================================

    logic         clk               = 1'b0;
    logic         rst_n             = 1'b0;
    logic [1:0]   es_write_count    = 2'd0;
    logic [127:0] es_word0          = '0;
    logic [127:0] es_word1          = '0;
    logic         odu_slot_req      = 1'b0;
    logic         odu_frame_start   = 1'b0;
    logic         access_request    = 1'b0;
    logic         access_write      = 1'b0;
    logic [7:0]   access_address    = 8'd0;
    logic [31:0]  access_write_data = 32'd0;

    always #(PERIOD / 2) clk = ~clk;

    // ========================================================================
    // Units under test
    // ========================================================================

    logic         reset;

    reset_synchronizer u_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset         (reset)
    );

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
    logic [13:0]  gmp_p_pending;
    logic [13:0]  cm_min_pending;
    logic [13:0]  cm_max_pending;
    logic [2:0]   cm_gain_pending;
    logic [8:0]   low_watermark;
    logic [9:0]   start_threshold;
    logic         access_acknowledge;
    logic [31:0]  access_read_data;
    logic         core_running;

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
        .gmp_p_pending     (gmp_p_pending),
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
        .cm_min          (cm_min_pending),
        .cm_max          (cm_max_pending),
        .cm_gain         (cm_gain_pending),
        .cm_current      (cm_current),
        .cm_next         (cm_next)
    );

    register_block u_registers (
        .clk                (clk),
        .reset              (reset),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_acknowledge (access_acknowledge),
        .access_read_data   (access_read_data),
        .core_running       (core_running),
        .frame_start        (frame_start),
        .sample_point       (sample_point),
        .es_fill            (es_fill),
        .ingress_entries    (9'd0),
        .cm_current         (cm_current),
        .cm_next            (cm_next),
        .count_packet       (1'b0),
        .count_errored      (1'b0),
        .count_dropped      (1'b0),
        .count_underrun     (count_underrun),
        .count_frame_error  (count_frame_error),
        .gmp_p_pending      (gmp_p_pending),
        .cm_min_pending     (cm_min_pending),
        .cm_max_pending     (cm_max_pending),
        .cm_gain_pending    (cm_gain_pending),
        .low_watermark      (low_watermark),
        .start_threshold    (start_threshold)
    );

    // ========================================================================
    // Checking
    // ========================================================================

    int          errors            = 0;
    int          cycle             = 0;
    logic [42:0] scrambler_history = '0;
    logic [42:0] receiver_history  = '0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // ========================================================================
    // Macro pins
    // ========================================================================

    // Every register-file input changes on a falling edge only (the clock
    // falls at whole periods), and both macro clock pins are the unit clock.
    int macro_input_changes = 0;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
        for (genvar half = 0; half < 2; half++) begin : g_half_check
            wire [80:0] macro_inputs = {
                u_elastic_store.g_bank[bank].g_half[half].u_regfile.u_macro.wen_in,
                u_elastic_store.g_bank[bank].g_half[half].u_regfile.u_macro.waddr_in,
                u_elastic_store.g_bank[bank].g_half[half].u_regfile.u_macro.wdata_in,
                u_elastic_store.g_bank[bank].g_half[half].u_regfile.u_macro.ren_in,
                u_elastic_store.g_bank[bank].g_half[half].u_regfile.u_macro.raddr_in
            };
            wire       macro_write_clock = u_elastic_store.g_bank[bank].g_half[half].u_regfile.u_macro.wclk;
            wire       macro_read_clock  = u_elastic_store.g_bank[bank].g_half[half].u_regfile.u_macro.rclk;

            always @(macro_inputs) begin
                if ($time > 10 * PERIOD) begin
                    macro_input_changes++;
                    if ($time % PERIOD != 0) begin
                        fail("register-file input changed away from a falling edge");
                    end
                end
            end

            always @(macro_write_clock or macro_read_clock or clk) begin
                if (macro_write_clock !== clk || macro_read_clock !== clk) begin
                    fail("register-file clock is not the unit clock");
                end
            end
        end
    end

    // ========================================================================
    // Reference functions
    // ========================================================================

    // Serial scrambler, one bit at a time in line order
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

    // Serial descrambler of the receiver
    task automatic descramble_serial(input logic [127:0] word, output logic [127:0] result);
        logic received;
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
            for (int bit_index = 7; bit_index >= 0; bit_index--) begin
                received         = word[8 * byte_index + bit_index];
                result[8 * byte_index + bit_index] = received ^ receiver_history[42];
                receiver_history = {receiver_history[41:0], received};
            end
        end
    endtask

    // JC bytes: the 24-bit word JC1 JC2 JC3 divides by x^8 + x^3 + x^2 + 1
    function automatic logic jc_valid(input logic [23:0] jc);
        logic [23:0] remainder;
        remainder = jc;
        for (int i = 23; i >= 8; i--) begin
            if (remainder[i]) begin
                remainder[i -: 9] = remainder[i -: 9] ^ 9'h10D;
            end
        end
        return (remainder[7:0] == 8'd0) && (jc[9:8] == 2'b00);
    endfunction

    // JC bytes of a Cm, the check byte by long division
    function automatic logic [23:0] jc_expected(input int cm);
        logic [23:0] remainder;
        remainder = {14'(cm), 2'b00, 8'h00};
        for (int i = 23; i >= 8; i--) begin
            if (remainder[i]) begin
                remainder[i -: 9] = remainder[i -: 9] ^ 9'h10D;
            end
        end
        return {14'(cm), 2'b00, remainder[7:0]};
    endfunction

    function automatic int minimum(input int a, input int b);
        return (a < b) ? a : b;
    endfunction

    // ========================================================================
    // Scenario controls
    // ========================================================================

    int          request_percent   = 100;
    int          write_mode        = 0;
    int          fill_target       = 120;
    int          starve_byte       = -1;
    int          pre_frame_count   = 20;
    int          frame_adjust      = 0;
    int          reset_cycles      = 8;
    logic        rst_n_last        = 1'b0;
    logic        rst_n_before_last = 1'b0;
    logic        internal_reset    = 1'b1;
    logic [31:0] random_state      = 32'h1234_5678;

    function automatic int random_below(input int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return int'(random_state % 32'(limit));
    endfunction

    function automatic logic [127:0] random_word();
        logic [127:0] word;
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
            case (random_below(16))
                0:       word[8 * byte_index +: 8] = 8'h7E;
                1:       word[8 * byte_index +: 8] = 8'h7D;
                default: word[8 * byte_index +: 8] = 8'(random_below(256));
            endcase
        end
        return word;
    endfunction

    // ========================================================================
    // Reference state
    // ========================================================================

    typedef struct {
        int           due;
        logic         data;
        logic         fill;
        logic         underrun;
        logic [127:0] plain;
        logic [127:0] sent;
    } answer_t;

    logic [127:0] store_word [$];
    answer_t      answers    [$];

    logic         decision_valid    [8];
    logic         decision_data     [8];
    logic         sample_expected   [8];
    logic         frame_error_due   [8];

    logic         last_flag         = 1'b1;
    logic         last_escape       = 1'b0;

    int           written_p         = 952;
    int           written_min       = 0;
    int           written_max       = 952;
    int           written_gain      = 2;
    int           written_low       = 32;
    int           pending_p         = 952;
    int           pending_min       = 0;
    int           pending_max       = 952;
    int           pending_gain      = 2;
    int           pending_low       = 32;
    int           cm_computed       = 0;
    int           cm_announced      = 0;
    int           frame_cm          = 0;
    int           frame_p           = 952;
    logic         frame_started     = 1'b0;
    int           frame_position    = 0;
    int           frame_data_count  = 0;
    int           sample_request    = -1;
    int           sample_pending    = 0;
    logic [23:0]  expected_jc       = '0;
    int           underrun_total    = 0;
    int           frame_error_total = 0;
    int           previous_fill     = 0;
    int           previous_low      = 32;

    // Coverage
    int           fill_after_flag   = 0;
    int           fill_after_escape = 0;
    int           fill_abort        = 0;
    int           full_frames       = 0;
    int           full_data_frames  = 0;
    int           frames_checked    = 0;
    int           frame_errors_seen = 0;
    int           requests_answered_in_release = 0;
    int           double_writes     = 0;
    int           data_answers      = 0;
    int           last_write_position = -1;

    // Framer and writer state
    int           requests_in_frame = 0;
    int           framer_length     = 952;
    logic         framer_started    = 1'b0;
    int           framer_pre        = 0;

    // ========================================================================
    // Cycle process
    // ========================================================================

    // Runs in the middle of each cycle: checks the outputs of the cycle, picks
    // the inputs that the next rising edge samples, and advances the reference.
    always @(negedge clk) begin
        logic [1:0]   count;
        logic [127:0] word0;
        logic [127:0] word1;
        logic         request;
        logic         start;
        answer_t      answer;

        // Outputs of this cycle
        if (answers.size() > 0 && answers[0].due == cycle) begin
            answer = answers.pop_front();
            if (!odu_data_valid) begin
                fail("answer missing");
            end else if (odu_data !== answer.sent) begin
                fail($sformatf("answer %h expected %h", odu_data, answer.sent));
            end
            if (count_underrun !== answer.underrun) begin
                fail("underrun pulse");
            end
            if (answer.data) begin
                logic [127:0] received;
                descramble_serial(odu_data, received);
                if (received !== answer.plain) begin
                    fail($sformatf("descrambled %h expected %h", received, answer.plain));
                end
                if (answer.fill && received != FLAG_WORD && received != ABORT_WORD) begin
                    fail("fill word not flags or abort after descrambling");
                end
            end
        end else begin
            if (odu_data_valid !== 1'b0) begin
                fail("answer without request");
            end
            if (count_underrun !== 1'b0) begin
                fail("underrun pulse without answer");
            end
        end

        if (!internal_reset) begin
            if (odu_jc !== expected_jc) begin
                fail($sformatf("odu_jc %h expected %h", odu_jc, expected_jc));
            end
            if (!jc_valid(odu_jc)) begin
                fail("odu_jc check byte");
            end
            if (int'(es_fill) != store_word.size()) begin
                fail($sformatf("fill %0d expected %0d", es_fill, store_word.size()));
            end
            if (int'(es_free_words) != 256 - store_word.size()) begin
                fail("free words");
            end
            if (es_below_low !== (previous_fill < previous_low)) begin
                fail("below low watermark");
            end
            if (sample_point !== sample_expected[cycle % 8]) begin
                fail("sample point");
            end
            if (count_frame_error !== frame_error_due[cycle % 8]) begin
                fail("frame error pulse");
            end
        end
        previous_fill = store_word.size();
        previous_low  = int'(low_watermark);
        sample_expected[cycle % 8] = 1'b0;
        frame_error_due[cycle % 8] = 1'b0;

        // Inputs of this cycle
        // The synchronized reset holds for two edges after rst_n rises.
        rst_n_before_last = rst_n_last;
        rst_n_last        = rst_n;
        rst_n             = (reset_cycles == 0);
        if (reset_cycles > 0) begin
            reset_cycles--;
        end
        internal_reset = !rst_n || !rst_n_last || !rst_n_before_last;
        count = 2'd0;
        word0 = random_word();
        word1 = random_word();
        if (!internal_reset && es_free_words >= 9'd6) begin
            case (write_mode)
                1: count = (int'(es_fill) < fill_target) ? 2'(1 + random_below(2)) : 2'(random_below(4) == 0);
                2: count = 2'd2;
                default: count = 2'd0;
            endcase
            if (starve_byte >= 0) begin
                count        = 2'd1;
                word0[127:120] = 8'(starve_byte);
                starve_byte  = -1;
                write_mode   = 0;
            end
        end
        request = (random_below(100) < request_percent);
        start   = 1'b0;
        if (request) begin
            if (!framer_started) begin
                if (framer_pre >= pre_frame_count) begin
                    start          = 1'b1;
                    framer_started = 1'b1;
                end else begin
                    framer_pre++;
                end
            end else if (requests_in_frame >= framer_length) begin
                start = 1'b1;
            end
            if (start) begin
                framer_length     = pending_p + frame_adjust;
                frame_adjust      = 0;
                requests_in_frame = 0;
            end
            requests_in_frame++;
        end
        es_write_count  = count;
        es_word0        = word0;
        es_word1        = word1;
        odu_slot_req    = request;
        odu_frame_start = start | (random_below(4) == 0 && !request);

        // Reference: the synchronized reset clears every register at the next
        // edge, with the answers past stage 2 and the read decision due now
        if (internal_reset) begin
            store_word.delete();
            for (int i = answers.size() - 1; i >= 0; i--) begin
                if (answers[i].due <= cycle + 4) begin
                    answers.delete(i);
                end
            end
            decision_valid[(cycle + 6) % 8] = 1'b0;
            for (int i = 0; i < 8; i++) begin
                sample_expected[i] = 1'b0;
                frame_error_due[i] = 1'b0;
            end
            scrambler_history = '0;
            receiver_history  = '0;
            last_flag         = 1'b1;
            last_escape       = 1'b0;
            written_p         = 952;
            written_min       = 0;
            written_max       = 952;
            written_gain      = 2;
            written_low       = 32;
            pending_p         = 952;
            pending_min       = 0;
            pending_max       = 952;
            pending_gain      = 2;
            pending_low       = 32;
            cm_computed       = 0;
            cm_announced      = 0;
            frame_cm          = 0;
            frame_started     = 1'b0;
            sample_pending    = 0;
            expected_jc       = '0;
            underrun_total    = 0;
            frame_error_total = 0;
            framer_started    = 1'b0;
            framer_pre        = 0;
            requests_in_frame = 0;
            framer_length     = 952;
        end

        begin
            // Sample point two cycles after its request: fill, pending set, Cm
            if (sample_pending > 0) begin
                sample_pending--;
                if (sample_pending == 0) begin
                    pending_p    = written_p;
                    pending_min  = written_min;
                    pending_max  = written_max;
                    pending_gain = written_gain;
                    pending_low  = written_low;
                    cm_computed  = minimum(pending_max, pending_min + store_word.size() * (1 << pending_gain));
                end
            end

            // Read decision for the request of two cycles ago
            if (decision_valid[(cycle + 6) % 8]) begin
                answer.due      = cycle + 4;
                answer.data     = decision_data[(cycle + 6) % 8];
                answer.fill     = 1'b0;
                answer.underrun = 1'b0;
                answer.plain    = '0;
                answer.sent     = '0;
                if (answer.data) begin
                    data_answers++;
                    if (store_word.size() > 0) begin
                        answer.plain = store_word.pop_front();
                    end else begin
                        answer.fill = 1'b1;
                        if (last_flag) begin
                            answer.plain = FLAG_WORD;
                            fill_after_flag++;
                        end else if (last_escape) begin
                            answer.plain    = FLAG_WORD;
                            answer.underrun = 1'b1;
                            fill_after_escape++;
                        end else begin
                            answer.plain    = ABORT_WORD;
                            answer.underrun = 1'b1;
                            fill_abort++;
                        end
                    end
                    if (answer.underrun) begin
                        underrun_total++;
                    end
                    last_flag   = (answer.plain[127:120] == 8'h7E);
                    last_escape = (answer.plain[127:120] == 8'h7D);
                    scramble_serial(answer.plain, answer.sent);
                end
                answers.push_back(answer);
            end
            decision_valid[(cycle + 6) % 8] = 1'b0;

            // Writes of this cycle
            if (count >= 2'd1) begin
                store_word.push_back(word0);
            end
            if (count == 2'd2) begin
                store_word.push_back(word1);
                double_writes++;
            end

            // Request of this cycle: position and sigma-delta. A request sampled
            // with rst_n high is answered, as stuff while stage 2 is in reset.
            if (request && rst_n) begin
                logic data;
                int   step;
                data = 1'b0;
                if (!rst_n_last) begin
                    requests_answered_in_release++;
                end else if (start) begin
                    if (frame_started) begin
                        if (frame_position != frame_p) begin
                            frame_error_total++;
                            frame_errors_seen++;
                            frame_error_due[(cycle + 2) % 8] = 1'b1;
                        end else begin
                            full_frames++;
                            if (frame_data_count != minimum(frame_cm, frame_p)) begin
                                fail($sformatf("frame carried %0d data positions for Cm %0d", frame_data_count, frame_cm));
                            end
                            if (frame_data_count == frame_p) begin
                                full_data_frames++;
                            end
                            frames_checked++;
                        end
                    end
                    frame_started    = 1'b1;
                    frame_p          = pending_p;
                    frame_cm         = cm_announced;
                    cm_announced     = cm_computed;
                    expected_jc      = jc_expected(cm_computed);
                    frame_position   = 0;
                    frame_data_count = 0;
                end
                if (rst_n_last && frame_started && frame_position < frame_p) begin
                    step = minimum(frame_cm, frame_p);
                    data = (((frame_position + 1) * step) / frame_p) != ((frame_position * step) / frame_p);
                    if (frame_position == frame_p - 16) begin
                        sample_expected[(cycle + 2) % 8] = 1'b1;
                        sample_pending = 2;
                        sample_request = cycle;
                    end
                end
                if (rst_n_last && frame_started) begin
                    frame_position++;
                end
                if (data) begin
                    frame_data_count++;
                end
                decision_valid[cycle % 8] = 1'b1;
                decision_data[cycle % 8]  = data;
            end

            // Register writes landing at the next edge
            if (u_registers.write_strobe) begin
                logic [31:0] value;
                value = u_registers.execute_data;
                last_write_position = frame_position;
                case (u_registers.execute_address)
                    8'h04: written_p    = int'(value[13:0]);
                    8'h05: written_min  = int'(value[13:0]);
                    8'h06: written_max  = int'(value[13:0]);
                    8'h07: written_gain = int'(value[2:0]);
                    8'h08: written_low  = int'(value[8:0]);
                    default: ;
                endcase
            end

            cycle++;
        end
    end

    // ========================================================================
    // Register access on the core side
    // ========================================================================

    task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
        int wait_cycles;
        @(negedge clk);
        access_write      = write;
        access_address    = address;
        access_write_data = data;
        @(negedge clk);
        access_request = 1'b1;
        wait_cycles    = 0;
        while (!access_acknowledge && wait_cycles < 50) begin
            @(negedge clk);
            wait_cycles++;
        end
        if (!access_acknowledge) begin
            fail("register access not acknowledged");
        end
        value          = access_read_data;
        access_request = 1'b0;
        while (access_acknowledge) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_frames(input int count);
        repeat (count) begin
            @(negedge clk);
            while (!(odu_slot_req && odu_frame_start)) begin
                @(negedge clk);
            end
        end
    endtask

    task automatic wait_position(input int position);
        @(negedge clk);
        while (frame_position != position) begin
            @(negedge clk);
        end
    endtask

    // ========================================================================
    // Scenario
    // ========================================================================

    initial begin
        logic [31:0] value;

        // Reset, then stuff positions before the first frame start
        wait_cycles(10);
        write_mode  = 1;
        fill_target = 120;
        wait_frames(4);

        // Framer at 72 %
        request_percent = 72;
        wait_frames(2);
        request_percent = 100;

        // Underruns after a flag, after an escape and after another byte
        starve_byte = 8'h7E;
        wait_frames(2);
        write_mode = 1;
        wait_frames(2);
        starve_byte = 8'h7D;
        wait_frames(2);
        write_mode = 1;
        wait_frames(2);
        starve_byte = 8'h41;
        wait_frames(2);
        write_mode = 1;
        wait_frames(2);

        // Gain and limits
        register_access(1'b1, 8'h07, 32'd1, value);
        register_access(1'b1, 8'h05, 32'd100, value);
        register_access(1'b1, 8'h06, 32'd700, value);
        wait_frames(3);

        // P written from 952 to 900 at position 910
        wait_position(903);
        register_access(1'b1, 8'h04, 32'd900, value);
        $display("GMP_P write landed at position %0d", last_write_position);
        if (last_write_position < 905 || last_write_position > 920) begin
            fail("P write did not land near position 910");
        end
        wait_frames(3);

        // Frames of P - 1 and P + 1 requests
        frame_adjust = -1;
        wait_frames(2);
        frame_adjust = 1;
        wait_frames(2);

        // Cm above P, and the largest gain
        register_access(1'b1, 8'h05, 32'd1000, value);
        register_access(1'b1, 8'h06, 32'd16383, value);
        wait_frames(3);
        register_access(1'b1, 8'h05, 32'd0, value);
        register_access(1'b1, 8'h07, 32'd7, value);
        fill_target = 200;
        wait_frames(3);
        fill_target = 120;
        register_access(1'b1, 8'h07, 32'd0, value);
        wait_frames(3);

        // Every position data with CM_MIN = CM_MAX = P
        register_access(1'b1, 8'h05, 32'd900, value);
        register_access(1'b1, 8'h06, 32'd900, value);
        fill_target = 200;
        wait_frames(4);

        // Counters
        register_access(1'b0, 8'h13, 32'd0, value);
        if (int'(value) != underrun_total) begin
            fail($sformatf("UNDERRUNS %0d expected %0d", value, underrun_total));
        end
        register_access(1'b0, 8'h14, 32'd0, value);
        if (int'(value) != frame_error_total) begin
            fail($sformatf("FRAME_ERRORS %0d expected %0d", value, frame_error_total));
        end
        register_access(1'b0, 8'h0D, 32'd0, value);
        if (value !== {2'd0, cm_next, 2'd0, cm_current}) begin
            fail("CM_STATUS");
        end
        $display("UNDERRUNS %0d FRAME_ERRORS %0d", underrun_total, frame_error_total);

        // Core reset in mid traffic
        request_percent = 85;
        wait_cycles(333);
        reset_cycles = 3;
        wait_cycles(5);
        write_mode  = 1;
        fill_target = 60;
        wait_frames(4);

        // Report
        request_percent = 0;
        write_mode      = 0;
        wait_cycles(20);
        $display("frames checked %0d, all-data frames %0d, data answers %0d, double writes %0d", frames_checked, full_data_frames, data_answers, double_writes);
        $display("fills: after flag %0d, after escape %0d, abort %0d", fill_after_flag, fill_after_escape, fill_abort);
        $display("register-file input changes %0d, requests answered in a reset release %0d", macro_input_changes, requests_answered_in_release);
        if (fill_after_flag == 0 || fill_after_escape == 0 || fill_abort == 0) begin
            fail("an underrun case was not reached");
        end
        if (full_data_frames == 0 || frame_errors_seen != 2 || macro_input_changes == 0 || requests_answered_in_release == 0) begin
            fail("all-data frame or frame errors not reached");
        end
        if (errors == 0) begin
            $display("BENCH PASS back_end");
        end else begin
            $display("BENCH FAIL back_end: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("BENCH FAIL back_end: watchdog");
        $finish;
    end

endmodule
