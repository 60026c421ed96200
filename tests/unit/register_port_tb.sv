// ============================================================================
// register_port_tb.sv : register port and register block unit test
// ============================================================================

`timescale 1ps/1ps

module register_port_tb;

    localparam int          CORE_PERIOD    = 889;
    localparam int          CFG_PERIOD     = 5003;
    localparam int          WATCHDOG_NS    = 3000000;
    localparam logic [31:0] BLOCK_ID       = 32'h484D_0001;

    // Access outcomes
    localparam int          ACKNOWLEDGED   = 0;
    localparam int          ABANDONED      = 1;
    localparam int          TIMED_OUT      = 2;

    // ========================================================================
    // Clocks and stimulus
    // ========================================================================

    logic        clk_core          = 1'b0;
    logic        clk_cfg           = 1'b0;
    logic        rst_core_n        = 1'b0;
    logic        rst_cfg_n         = 1'b0;
    logic        cfg_req           = 1'b0;
    logic        cfg_write         = 1'b0;
    logic [7:0]  cfg_addr          = 8'd0;
    logic [31:0] cfg_wdata         = 32'd0;
    logic        frame_start       = 1'b0;
    logic        sample_point      = 1'b0;
    logic [8:0]  es_fill           = 9'd17;
    logic [8:0]  ingress_entries   = 9'd301;
    logic [13:0] cm_current        = 14'd900;
    logic [13:0] cm_next           = 14'd12345;
    logic [4:0]  count_event       = 5'd0;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #1717;
        forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
    end

    // ========================================================================
    // Units under test
    // ========================================================================

    logic        core_reset;
    logic        cfg_reset;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        access_request;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_write_data;
    logic        access_acknowledge;
    logic [31:0] access_read_data;
    logic        core_running;
    logic [13:0] gmp_p_pending;
    logic [13:0] cm_min_pending;
    logic [13:0] cm_max_pending;
    logic [2:0]  cm_gain_pending;
    logic [8:0]  low_watermark;
    logic [9:0]  start_threshold;

    reset_synchronizer u_core_reset_sync (
        .clk           (clk_core),
        .async_reset_n (rst_core_n),
        .reset         (core_reset)
    );

    reset_synchronizer u_cfg_reset_sync (
        .clk           (clk_cfg),
        .async_reset_n (rst_cfg_n),
        .reset         (cfg_reset)
    );

    config_port u_config_port (
        .clk                (clk_cfg),
        .reset              (cfg_reset),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_acknowledge (access_acknowledge),
        .access_read_data   (access_read_data),
        .core_running       (core_running)
    );

    register_block u_registers (
        .clk                (clk_core),
        .reset              (core_reset),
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
        .ingress_entries    (ingress_entries),
        .cm_current         (cm_current),
        .cm_next            (cm_next),
        .count_packet       (count_event[0]),
        .count_errored      (count_event[1]),
        .count_dropped      (count_event[2]),
        .count_underrun     (count_event[3]),
        .count_frame_error  (count_event[4]),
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

    int          errors        = 0;
    int          accesses      = 0;
    int          resets        = 0;
    logic [31:0] random_state  = 32'h2468_ACE1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t ps: %s", $time, message);
        end
    endtask

    function automatic int random_below(input int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return int'(random_state % 32'(limit));
    endfunction

    function automatic logic [31:0] random_data();
        return {16'(random_below(65536)), 16'(random_below(65536))};
    endfunction

    // ========================================================================
    // Reference register model
    // ========================================================================

    logic [31:0] scratch;
    logic [13:0] written_p;
    logic [13:0] written_min;
    logic [13:0] written_max;
    logic [2:0]  written_gain;
    logic [8:0]  written_low;
    logic [9:0]  written_start;
    logic [13:0] pending_p;
    logic [13:0] pending_min;
    logic [13:0] pending_max;
    logic [2:0]  pending_gain;
    logic [8:0]  pending_low;
    logic [9:0]  pending_start;
    logic [8:0]  active_low;
    logic [9:0]  active_start;
    logic [31:0] counter [5];
    logic [31:0] last_read_value;

    task automatic reference_reset();
        scratch       = 32'd0;
        written_p     = 14'd952;
        written_min   = 14'd0;
        written_max   = 14'd952;
        written_gain  = 3'd2;
        written_low   = 9'd32;
        written_start = 10'd64;
        pending_p     = 14'd952;
        pending_min   = 14'd0;
        pending_max   = 14'd952;
        pending_gain  = 3'd2;
        pending_low   = 9'd32;
        pending_start = 10'd64;
        active_low    = 9'd32;
        active_start  = 10'd64;
        for (int i = 0; i < 5; i++) begin
            counter[i] = 32'd0;
        end
    endtask

    function automatic logic [31:0] reference_read(input logic [7:0] address);
        case (address)
            8'h00:   return BLOCK_ID;
            8'h01:   return scratch;
            8'h04:   return {18'd0, written_p};
            8'h05:   return {18'd0, written_min};
            8'h06:   return {18'd0, written_max};
            8'h07:   return {29'd0, written_gain};
            8'h08:   return {23'd0, written_low};
            8'h09:   return {22'd0, written_start};
            8'h0C:   return {7'd0, ingress_entries, 7'd0, es_fill};
            8'h0D:   return {2'd0, cm_next, 2'd0, cm_current};
            8'h10:   return counter[0];
            8'h11:   return counter[1];
            8'h12:   return counter[2];
            8'h13:   return counter[3];
            8'h14:   return counter[4];
            default: return 32'd0;
        endcase
    endfunction

    // ========================================================================
    // Core cycle process
    // ========================================================================

    int   counting          = 0;
    int   sample_requests   = 0;
    int   frame_requests    = 0;
    logic sample_with_write = 1'b0;
    logic pulse_with_clear  = 1'b0;
    int   collisions        = 0;

    initial begin
        reference_reset();
    end

    // Checks the core outputs of the cycle, records the value of a read the
    // core runs now, drives the inputs of the next edge and updates the model.
    always @(negedge clk_core) begin
        logic [4:0] pulse;
        logic       sample;
        logic       start;
        logic [7:0] address;
        logic       strobe;

        if (!core_reset) begin
            if (gmp_p_pending !== pending_p || cm_min_pending !== pending_min || cm_max_pending !== pending_max || cm_gain_pending !== pending_gain) begin
                fail("pending set");
            end
            if (low_watermark !== active_low || start_threshold !== active_start) begin
                fail("active set");
            end
        end

        if (u_registers.access_execute && !u_registers.execute_write) begin
            last_read_value = reference_read(u_registers.execute_address);
        end

        // Inputs of this cycle
        strobe  = u_registers.write_strobe;
        address = u_registers.execute_address;
        pulse   = 5'd0;
        if (counting > 0) begin
            pulse = 5'(random_below(32)) & 5'(random_below(32));
        end
        sample = 1'b0;
        start  = 1'b0;
        if (sample_requests > 0 && (!sample_with_write || strobe)) begin
            sample = 1'b1;
            sample_requests--;
        end else if (frame_requests > 0) begin
            start = 1'b1;
            frame_requests--;
        end
        if (pulse_with_clear && strobe && address >= 8'h10 && address <= 8'h14) begin
            pulse[address - 8'h10] = 1'b1;
            collisions++;
        end
        count_event  = pulse;
        sample_point = sample;
        frame_start  = start;

        // Model
        if (core_reset) begin
            reference_reset();
        end else begin
            if (start) begin
                active_low   = pending_low;
                active_start = pending_start;
            end
            if (sample) begin
                pending_p     = written_p;
                pending_min   = written_min;
                pending_max   = written_max;
                pending_gain  = written_gain;
                pending_low   = written_low;
                pending_start = written_start;
            end
            for (int i = 0; i < 5; i++) begin
                if (strobe && address == 8'(8'h10 + i)) begin
                    counter[i] = 32'd0;
                end else if (pulse[i]) begin
                    counter[i] = counter[i] + 32'd1;
                end
            end
            if (strobe) begin
                case (address)
                    8'h01: scratch       = u_registers.execute_data;
                    8'h04: written_p     = u_registers.execute_data[13:0];
                    8'h05: written_min   = u_registers.execute_data[13:0];
                    8'h06: written_max   = u_registers.execute_data[13:0];
                    8'h07: written_gain  = u_registers.execute_data[2:0];
                    8'h08: written_low   = u_registers.execute_data[8:0];
                    8'h09: written_start = u_registers.execute_data[9:0];
                    default: ;
                endcase
            end
        end
        if (counting > 0) begin
            counting--;
        end
    end

    // ========================================================================
    // Reset checks on the register port clock
    // ========================================================================

    // cfg_ack is low from the first clk_cfg edge of a register port reset. In
    // a core reset it falls three clk_cfg edges after the core status flop,
    // which falls on the first clk_core edge of the reset.
    int      core_reset_edges = 0;
    int      cfg_reset_edges  = 0;
    longint  core_reset_time  = 0;
    longint  slowest_fall     = 0;
    logic    fall_pending     = 1'b0;

    always @(negedge rst_core_n) begin
        core_reset_time = $time;
        fall_pending    = cfg_ack;
    end

    always @(negedge cfg_ack) begin
        if (fall_pending && !rst_core_n) begin
            fall_pending = 1'b0;
            if ($time - core_reset_time > slowest_fall) begin
                slowest_fall = $time - core_reset_time;
            end
        end
    end

    always @(negedge clk_cfg) begin
        if (!rst_cfg_n) begin
            cfg_reset_edges++;
            if (cfg_reset_edges >= 2 && cfg_ack !== 1'b0) begin
                fail("cfg_ack high in register port reset");
            end
        end else begin
            cfg_reset_edges = 0;
        end
        if (!rst_core_n) begin
            core_reset_edges++;
            if (core_reset_edges >= 5 && cfg_ack !== 1'b0) begin
                fail("cfg_ack high in core reset");
            end
        end else begin
            core_reset_edges = 0;
        end
    end

    // The core runs an access at most once for each rise of the request
    // level, so the read data cannot change under the port's capture.
    int executions_in_level = 0;

    always @(negedge clk_core) begin
        if (!access_request) begin
            executions_in_level = 0;
        end else if (u_registers.access_execute) begin
            executions_in_level++;
            if (executions_in_level > 1) begin
                fail("access run twice under one request level");
            end
        end
    end

    // Handshake paths taken
    int   retries            = 0;
    int   suspensions        = 0;
    int   late_acknowledges  = 0;
    logic [2:0] previous_state = 3'd0;

    always @(negedge clk_cfg) begin
        if (previous_state == 3'd1 && u_config_port.state == 3'd4) begin
            retries++;
        end
        if (previous_state == 3'd2 && u_config_port.state == 3'd3) begin
            suspensions++;
        end
        if (previous_state == 3'd1 && u_config_port.state == 3'd2 && !core_running) begin
            late_acknowledges++;
        end
        previous_state = u_config_port.state;
    end

    // ========================================================================
    // Requester
    // ========================================================================

    logic [31:0] expected_read;

    // Four-phase access on clk_cfg, driven and sampled on the falling edge.
    // With aligned set, the request is raised at once.
    task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data, input logic aligned, output logic [31:0] value, output int outcome);
        int cycles;
        if (!aligned) begin
            @(negedge clk_cfg);
        end
        cfg_write = write;
        cfg_addr  = address;
        cfg_wdata = data;
        cfg_req   = 1'b1;
        outcome   = TIMED_OUT;
        cycles    = 0;
        while (cycles < 400) begin
            @(negedge clk_cfg);
            cycles++;
            if (!rst_cfg_n) begin
                outcome = ABANDONED;
                break;
            end
            if (cfg_ack) begin
                value   = cfg_rdata;
                outcome = ACKNOWLEDGED;
                break;
            end
        end
        cfg_req = 1'b0;
        if (outcome == ACKNOWLEDGED) begin
            while (cfg_ack && rst_cfg_n) begin
                @(negedge clk_cfg);
            end
        end else if (outcome == ABANDONED) begin
            while (!rst_cfg_n) begin
                @(negedge clk_cfg);
            end
        end else begin
            fail($sformatf("access to %h timed out", address));
        end
        accesses++;
    endtask

    // Access whose read data is checked against the model
    task automatic checked_access(input logic write, input logic [7:0] address, input logic [31:0] data, input logic aligned, output int outcome);
        logic [31:0] value;
        cfg_access(write, address, data, aligned, value, outcome);
        if (outcome == ACKNOWLEDGED && !write) begin
            if (value !== last_read_value) begin
                fail($sformatf("read of %h gave %h, model %h", address, value, last_read_value));
            end
            if (address == 8'h00 && value !== BLOCK_ID) begin
                fail($sformatf("ID read as %h", value));
            end
        end
    endtask

    task automatic read_check(input logic [7:0] address);
        int outcome;
        checked_access(1'b0, address, 32'd0, 1'b0, outcome);
        if (outcome != ACKNOWLEDGED) begin
            fail("read not acknowledged");
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        int outcome;
        checked_access(1'b1, address, data, 1'b0, outcome);
        if (outcome != ACKNOWLEDGED) begin
            fail("write not acknowledged");
        end
    endtask

    // Port still in step: a scratch write is read back, then the ID
    task automatic in_step_check();
        logic [31:0] data;
        logic [31:0] value;
        int          outcome;
        data = random_data();
        write_register(8'h01, data);
        cfg_access(1'b0, 8'h01, 32'd0, 1'b0, value, outcome);
        if (outcome != ACKNOWLEDGED || value !== data) begin
            fail($sformatf("scratch read back %h, written %h", value, data));
        end
        read_check(8'h00);
    endtask

    // ========================================================================
    // Reset at a phase of an access
    // ========================================================================

    localparam int PHASES = 8;

    task automatic wait_phase(input int phase);
        case (phase)
            0: @(negedge clk_cfg);
            1: wait (cfg_req && u_config_port.state == 3'd0);
            2: wait (u_config_port.state == 3'd1 && !u_registers.access_acknowledge && !u_registers.access_execute);
            3: wait (u_registers.access_acknowledge && !u_config_port.u_acknowledge_sync.first_stage);
            4: wait (u_config_port.u_acknowledge_sync.first_stage && !u_config_port.acknowledge_sync);
            5: wait (cfg_ack);
            6: wait (u_config_port.state == 3'd4 && u_registers.access_acknowledge);
            default: wait (u_config_port.state == 3'd4 && !u_registers.access_acknowledge);
        endcase
    endtask

    // One access with one reset dropped in at the given phase, then an access
    // in the first clk_cfg cycle after the reset ends
    task automatic reset_at_phase(input logic core, input int phase, input logic [7:0] address, input logic write, input int hold);
        int outcome;
        int first_outcome;
        fork
            begin
                checked_access(write, address, random_data(), 1'b0, first_outcome);
            end
            begin
                wait_phase(phase);
                #(random_below(phase == 4 ? 4000 : 1500));
                if (core) begin
                    rst_core_n = 1'b0;
                end else begin
                    rst_cfg_n = 1'b0;
                end
                resets++;
                #(hold);
                if (core) begin
                    rst_core_n = 1'b1;
                end else begin
                    rst_cfg_n = 1'b1;
                end
            end
        join
        if (core && first_outcome != ACKNOWLEDGED) begin
            fail($sformatf("access not completed over a core reset at phase %0d", phase));
        end
        wait (rst_core_n && rst_cfg_n);
        #1;
        checked_access(1'b0, 8'h00, 32'd0, 1'b1, outcome);
        if (outcome != ACKNOWLEDGED) begin
            fail("access in the first cycle after a reset");
        end
        in_step_check();
    endtask

    // ========================================================================
    // Scenario
    // ========================================================================

    initial begin
        int          outcome;

        // Resets released apart
        #20000;
        rst_cfg_n = 1'b1;
        #7777;
        rst_core_n = 1'b1;
        #1;
        checked_access(1'b0, 8'h00, 32'd0, 1'b1, outcome);

        // Whole map
        for (int address = 0; address < 256; address++) begin
            read_check(8'(address));
        end
        for (int address = 0; address < 256; address++) begin
            if (!(address inside {8'h00, 8'h01, [8'h04:8'h09], 8'h0C, 8'h0D, [8'h10:8'h14]})) begin
                write_register(8'(address), random_data());
            end
        end
        for (int address = 0; address < 256; address++) begin
            read_check(8'(address));
        end

        // Masks and written values
        for (int address = 1; address < 10; address++) begin
            write_register(8'(address), 32'hFFFF_FFFF);
            read_check(8'(address));
        end
        write_register(8'h04, 32'd1000);
        write_register(8'h05, 32'd10);
        write_register(8'h06, 32'd2000);
        write_register(8'h07, 32'd5);
        write_register(8'h08, 32'd50);
        write_register(8'h09, 32'd100);
        for (int address = 4; address < 10; address++) begin
            read_check(8'(address));
        end
        read_check(8'h0C);
        read_check(8'h0D);

        // Shadows: pending at the sample point, active at the frame start
        repeat (20) @(negedge clk_core);
        sample_requests = 1;
        repeat (20) @(negedge clk_core);
        frame_requests = 1;
        repeat (20) @(negedge clk_core);
        write_register(8'h08, 32'd77);
        frame_requests = 1;
        repeat (20) @(negedge clk_core);
        if (active_low != 9'd50 || pending_low != 9'd50) begin
            fail("shadowed write took effect before the sample point");
        end

        // A write in the cycle of the sample point leaves the pending set old
        sample_with_write = 1'b1;
        sample_requests   = 1;
        write_register(8'h04, 32'd900);
        repeat (20) @(negedge clk_core);
        sample_with_write = 1'b0;
        if (pending_p != 14'd1000) begin
            fail("pending set took a write of the sample-point cycle");
        end
        sample_requests = 1;
        repeat (20) @(negedge clk_core);
        frame_requests = 1;
        repeat (20) @(negedge clk_core);

        // Counters, read while counting and after
        counting = 3000;
        for (int address = 8'h10; address <= 8'h14; address++) begin
            read_check(8'(address));
        end
        wait (counting == 0);
        for (int address = 8'h10; address <= 8'h14; address++) begin
            read_check(8'(address));
            if (last_read_value == 32'd0) begin
                fail("counter did not count");
            end
        end

        // A write clears a counter and wins over an increment in its cycle
        pulse_with_clear = 1'b1;
        for (int address = 8'h10; address <= 8'h14; address++) begin
            write_register(8'(address), random_data());
            read_check(8'(address));
            if (last_read_value != 32'd0) begin
                fail("counter not cleared");
            end
        end
        pulse_with_clear = 1'b0;
        if (collisions != 5) begin
            fail("clear and increment did not meet");
        end

        // Counter wrap, from a value set while nothing counts
        @(negedge clk_core);
        force u_registers.g_counter[0].count_high = 16'hFFFF;
        force u_registers.g_counter[1].count_high = 16'hFFFF;
        force u_registers.g_counter[2].count_high = 16'hFFFF;
        force u_registers.g_counter[3].count_high = 16'hFFFF;
        force u_registers.g_counter[4].count_high = 16'hFFFF;
        force u_registers.g_counter[0].count_low  = 16'hFFF8;
        force u_registers.g_counter[1].count_low  = 16'hFFF8;
        force u_registers.g_counter[2].count_low  = 16'hFFF8;
        force u_registers.g_counter[3].count_low  = 16'hFFF8;
        force u_registers.g_counter[4].count_low  = 16'hFFF8;
        @(negedge clk_core);
        release u_registers.g_counter[0].count_high;
        release u_registers.g_counter[1].count_high;
        release u_registers.g_counter[2].count_high;
        release u_registers.g_counter[3].count_high;
        release u_registers.g_counter[4].count_high;
        release u_registers.g_counter[0].count_low;
        release u_registers.g_counter[1].count_low;
        release u_registers.g_counter[2].count_low;
        release u_registers.g_counter[3].count_low;
        release u_registers.g_counter[4].count_low;
        for (int i = 0; i < 5; i++) begin
            counter[i] = 32'hFFFF_FFF8;
        end
        counting = 400;
        wait (counting == 0);
        for (int address = 8'h10; address <= 8'h14; address++) begin
            read_check(8'(address));
            if (last_read_value >= 32'h0000_0100) begin
                fail("counter did not wrap");
            end
        end

        // Each reset alone at each phase of an access
        for (int core = 1; core >= 0; core--) begin
            for (int phase = 0; phase < PHASES; phase++) begin
                reset_at_phase(core[0], phase, 8'h00, 1'b0, 22000);
                reset_at_phase(core[0], phase, 8'h01, 1'b1, 22000);
                counting = 300;
                reset_at_phase(core[0], phase, 8'h10, 1'b0, 22000);
                reset_at_phase(core[0], phase, 8'h00, 1'b0, 600 + random_below(4000));
            end
        end

        // Core reset between the two clk_cfg edges that carry the acknowledge
        for (int trial = 0; trial < 20; trial++) begin
            reset_at_phase(1'b1, 4, 8'h00, 1'b0, 1000 + random_below(30000));
        end

        // Random resets over random accesses
        for (int trial = 0; trial < 60; trial++) begin
            reset_at_phase(1'(random_below(2)), random_below(PHASES), 8'(random_below(24)), 1'(random_below(2)), 500 + random_below(40000));
        end

        $display("accesses %0d, resets %0d, clear collisions %0d, slowest cfg_ack fall in a core reset %0d ps", accesses, resets, collisions, slowest_fall);
        $display("retries %0d, suspensions %0d, acknowledges of an access done before a core reset %0d", retries, suspensions, late_acknowledges);
        if (retries == 0 || suspensions == 0 || late_acknowledges == 0) begin
            fail("a handshake path was not taken");
        end
        if (errors == 0) begin
            $display("BENCH PASS register_port");
        end else begin
            $display("BENCH FAIL register_port: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(longint'(WATCHDOG_NS) * 1000);
        $display("BENCH FAIL register_port: watchdog");
        $finish;
    end

endmodule
