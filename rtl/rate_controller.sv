// ============================================================================
// rate_controller.sv : Cm from the elastic-store fill, JC bytes
// ============================================================================

module rate_controller (
    input  logic        clk,
    input  logic        reset,

    // Framer
    input  logic        odu_slot_req,
    input  logic        odu_frame_start,
    output logic [23:0] odu_jc,

    // Sample point and pending set
    input  logic        sample_point,
    input  logic [8:0]  es_fill,
    input  logic [13:0] cm_min,
    input  logic [13:0] cm_max,
    input  logic [2:0]  cm_gain,

    // Cm of this frame and of the next
    output logic [13:0] cm_current,
    output logic [13:0] cm_next
);

    // ========================================================================
    // Cm at the sample point
    // ========================================================================

    // The pending set loads with the fill, so the gain, minimum and maximum
    // are applied in the three cycles after. Only 14 bits are added, because
    // a larger sum is above any CM_MAX.
    logic [8:0]  fill_sample;
    logic        fill_taken;
    logic [15:0] fill_shifted;
    logic        shift_taken;
    logic [14:0] cm_sum;
    logic        cm_overflow;
    logic        sum_taken;
    logic [13:0] cm_computed;

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_taken  <= 1'b0;
            shift_taken <= 1'b0;
            sum_taken   <= 1'b0;
        end else begin
            fill_taken  <= sample_point;
            shift_taken <= fill_taken;
            sum_taken   <= shift_taken;
        end
    end

    always_ff @(posedge clk) begin
        if (sample_point) begin
            fill_sample <= es_fill;
        end
        if (fill_taken) begin
            fill_shifted <= {7'd0, fill_sample} << cm_gain;
        end
        if (shift_taken) begin
            cm_sum      <= {1'b0, cm_min} + {1'b0, fill_shifted[13:0]};
            cm_overflow <= (fill_shifted[15:14] != 2'b00);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cm_computed <= 14'd0;
        end else if (sum_taken) begin
            cm_computed <= (cm_overflow | cm_sum[14] | (cm_sum[13:0] > cm_max)) ? cm_max : cm_sum[13:0];
        end
    end

    // ========================================================================
    // JC bytes
    // ========================================================================

    // CRC-8 with generator x^8 + x^3 + x^2 + 1 over JC1 and JC2, MSB first
    function automatic logic [7:0] jc_crc(input logic [15:0] message);
        logic [7:0] remainder;
        logic       feedback;
        remainder = 8'd0;
        for (int i = 15; i >= 0; i--) begin
            feedback  = remainder[7] ^ message[i];
            remainder = {remainder[6:0], 1'b0} ^ (feedback ? 8'h0D : 8'h00);
        end
        return remainder;
    endfunction

    // These flops take the frame start straight from the ports, so odu_jc
    // changes in the cycle after the request, before any answer of the frame.
    // The Cm of the frame moves on at the same edge and is kept for CM_STATUS.
    logic       frame_start_request;
    logic [7:0] jc_check;

    assign frame_start_request = odu_slot_req & odu_frame_start;
    assign jc_check            = jc_crc({cm_computed, 2'b00});

    always_ff @(posedge clk) begin
        if (reset) begin
            odu_jc     <= 24'd0;
            cm_current <= 14'd0;
        end else if (frame_start_request) begin
            odu_jc     <= {cm_computed, 2'b00, jc_check};
            cm_current <= odu_jc[23:10];
        end
    end

    assign cm_next = odu_jc[23:10];

endmodule
