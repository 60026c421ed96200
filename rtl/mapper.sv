// ============================================================================
// mapper.sv : GMP answer pipeline, scrambler and underrun fill
// ============================================================================

module mapper (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Framer
    input  logic         odu_slot_req,
    input  logic         odu_frame_start,
    output logic [127:0] odu_data,
    output logic         odu_data_valid,

    // Frame control
    input  logic [13:0]  cm_announced,
    input  logic [13:0]  gmp_p_pending,
    output logic         frame_start,
    output logic         sample_point,
    output logic         count_underrun,
    output logic         count_frame_error,

    // Elastic store
    output logic         read_request,
    input  logic         read_empty,
    input  logic [127:0] read_data
);

    localparam logic [127:0] FLAG_WORD  = {16{8'h7E}};
    localparam logic [127:0] ABORT_WORD = {{15{8'h7E}}, 8'h7D};

    // ========================================================================
    // Stage 1: request flops
    // ========================================================================

    // The request flops and the stage-2 valid have no reset. The core reset
    // reaches the other flops two edges after rst_core_n rises, so exactly
    // the requests sampled with rst_core_n high are answered.
    logic request_1;
    logic valid_2;

    always_ff @(posedge clk) begin
        request_1   <= odu_slot_req;
        frame_start <= odu_slot_req & odu_frame_start;
        valid_2     <= request_1;
    end

    // ========================================================================
    // Stage 2: position counter and sigma-delta
    // ========================================================================

    // The position counter runs down from P - 1 after the frame start, so the
    // sample point (position P - 16) is 16 left and the last position is 1 left.
    logic        frame_started;
    logic        frame_overrun;
    logic [13:0] positions_left;
    logic        in_frame;
    logic        data_2;

    assign in_frame = frame_started & (positions_left != 14'd0);

    // Frame start values
    // Formed every cycle from the Cm that odu_jc announces and the pending P,
    // so the flops hold those of the next frame when its start is sampled.
    logic [13:0] start_cm;
    logic [13:0] start_p;
    logic [13:0] start_last;
    logic [14:0] start_difference;
    logic [14:0] start_balance;
    logic        start_data;

    assign start_data = ~start_difference[14];

    always_ff @(posedge clk) begin
        start_cm         <= cm_announced;
        start_p          <= gmp_p_pending;
        start_last       <= gmp_p_pending - 14'd1;
        start_difference <= {1'b0, cm_announced} - {1'b0, gmp_p_pending};
        start_balance    <= {cm_announced, 1'b0} - {1'b0, gmp_p_pending};
    end

    // Sigma-delta
    // The balance is the running sum plus min(Cm, P) minus P for the next
    // position, so its sign bit is the data decision and the loop is two
    // adds side by side and a select. Position 0 is data when Cm >= P, and
    // then every position is; otherwise the balance after it is 2 Cm - P.
    logic [14:0] balance;
    logic [13:0] step;
    logic [14:0] step_minus_p;
    logic        running_data;
    logic [14:0] balance_after_data;
    logic [14:0] balance_after_stuff;

    assign running_data        = ~balance[14];
    assign balance_after_data  = balance + step_minus_p;
    assign balance_after_stuff = balance + {1'b0, step};

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_started     <= 1'b0;
            frame_overrun     <= 1'b0;
            positions_left    <= 14'd0;
            data_2            <= 1'b0;
            sample_point      <= 1'b0;
            count_frame_error <= 1'b0;
        end else begin
            data_2            <= 1'b0;
            sample_point      <= 1'b0;
            count_frame_error <= 1'b0;

            if (frame_start) begin
                frame_started     <= 1'b1;
                frame_overrun     <= 1'b0;
                positions_left    <= start_last;
                data_2            <= start_data;
                count_frame_error <= frame_started & (frame_overrun | (positions_left != 14'd0));
            end else if (request_1 & in_frame) begin
                positions_left    <= positions_left - 14'd1;
                data_2            <= running_data;
                sample_point      <= (positions_left == 14'd16);
            end else if (request_1 & frame_started) begin
                frame_overrun     <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (frame_start) begin
            balance      <= start_data ? 15'd0 : start_balance;
            step         <= start_data ? start_p : start_cm;
            step_minus_p <= start_data ? 15'd0 : start_difference;
        end else if (request_1 & in_frame) begin
            balance      <= running_data ? balance_after_data : balance_after_stuff;
        end
    end

    // ========================================================================
    // Stages 3 to 5: read address, macro read, read capture
    // ========================================================================

    logic valid_3;
    logic data_3;
    logic empty_3;
    logic valid_4;
    logic data_4;
    logic empty_4;
    logic valid_5;
    logic data_5;
    logic empty_5;

    assign read_request = data_2;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_3 <= 1'b0;
            data_3  <= 1'b0;
            empty_3 <= 1'b0;
            valid_4 <= 1'b0;
            data_4  <= 1'b0;
            empty_4 <= 1'b0;
            valid_5 <= 1'b0;
            data_5  <= 1'b0;
            empty_5 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            data_3  <= data_2;
            empty_3 <= data_2 & read_empty;
            valid_4 <= valid_3;
            data_4  <= data_3;
            empty_4 <= empty_3;
            valid_5 <= valid_4;
            data_5  <= data_4;
            empty_5 <= empty_4;
        end
    end

    // ========================================================================
    // Underrun fill
    // ========================================================================

    // The last byte sent on a data position picks the fill of an empty store:
    // flags after a flag or an escape, an abort after anything else.
    logic         previous_flag;
    logic         previous_escape;
    logic [127:0] fill_word;
    logic [127:0] payload;

    assign fill_word = (previous_flag | previous_escape) ? FLAG_WORD : ABORT_WORD;
    assign payload   = empty_5 ? fill_word : read_data;

    // ========================================================================
    // Scrambler
    // ========================================================================

    // x^43 + 1 over data positions in line order, byte 0 first and bit 7 of
    // each byte first. The state holds the last 43 bits sent, oldest first,
    // and the recursion inside the word is unrolled to at most four terms.
    logic [42:0]  scrambler_state;
    logic [127:0] line_in;
    logic [127:0] line_out;
    logic [127:0] scrambled;

    always_comb begin
        for (int n = 0; n < 128; n++) begin
            line_in[n] = payload[8 * (n / 8) + 7 - (n % 8)];
        end
    end

    always_comb begin
        for (int n = 0; n < 43; n++) begin
            line_out[n] = line_in[n] ^ scrambler_state[n];
        end
        for (int n = 43; n < 86; n++) begin
            line_out[n] = line_in[n] ^ line_in[n - 43] ^ scrambler_state[n - 43];
        end
        for (int n = 86; n < 128; n++) begin
            line_out[n] = line_in[n] ^ line_in[n - 43] ^ line_in[n - 86] ^ scrambler_state[n - 86];
        end
    end

    always_comb begin
        for (int n = 0; n < 128; n++) begin
            scrambled[8 * (n / 8) + 7 - (n % 8)] = line_out[n];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            scrambler_state <= 43'd0;
            previous_flag   <= 1'b1;
            previous_escape <= 1'b0;
            count_underrun  <= 1'b0;
        end else begin
            count_underrun <= data_5 & empty_5 & ~previous_flag;
            if (data_5) begin
                scrambler_state <= line_out[127:85];
                previous_flag   <= (payload[127:120] == 8'h7E);
                previous_escape <= (payload[127:120] == 8'h7D);
            end
        end
    end

    // ========================================================================
    // Stage 6: output flops
    // ========================================================================

    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (valid_5),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        odu_data <= data_5 ? scrambled : 128'd0;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            odu_data_valid <= 1'b0;
        end else begin
            odu_data_valid <= valid_5;
        end
    end

endmodule
