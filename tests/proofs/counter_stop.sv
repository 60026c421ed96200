// ============================================================================
// counter_stop.sv : counters of the register block stay at all ones
// ============================================================================

module counter_stop (
    input  logic        clk,
    input  logic        reset,
    input  logic        access_request,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_write_data,
    input  logic        frame_start,
    input  logic        sample_point,
    input  logic [8:0]  es_fill,
    input  logic [8:0]  ingress_entries,
    input  logic [13:0] cm_current,
    input  logic [13:0] cm_next,
    input  logic [4:0]  count_event
);

    register_block dut (
        .clk                (clk),
        .reset              (reset),
        .access_request     (access_request),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_acknowledge (),
        .access_read_data   (),
        .core_running       (),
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
        .gmp_p_pending      (),
        .cm_min_pending     (),
        .cm_max_pending     (),
        .cm_gain_pending    (),
        .low_watermark      (),
        .start_threshold    ()
    );

    // The proof starts from any state that keeps the flag invariant rather
    // than from reset, so that a counter can start at all ones and a wrap
    // gives a base-case trace instead of an undecided induction. A reset
    // leads into such a state, so every state after one is covered.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    for (genvar index = 0; index < 5; index++) begin : g_check

        logic full;
        logic invariant;
        logic written;
        logic was_full    = 1'b0;
        logic was_written = 1'b0;
        logic was_reset   = 1'b0;

        assign full      = ({dut.g_counter[index].count_high, dut.g_counter[index].count_low} == 32'hFFFF_FFFF);
        assign invariant = (dut.g_counter[index].low_full == (&dut.g_counter[index].count_low));
        assign written   = dut.access_execute & dut.execute_write
                         & (dut.execute_address == 8'h10 + 8'(index));

        always_ff @(posedge clk) begin
            was_full    <= full;
            was_written <= written;
            was_reset   <= reset;
        end

        // Without the flag invariant the stop is not inductive, because a
        // state with both halves all ones and the flag clear would count on.
        always_comb begin
            if (!started) begin
                assume (invariant);
            end
            assert (invariant);
            if (started && was_full && !full) begin
                assert (was_reset || was_written);
            end
        end

    end

endmodule
