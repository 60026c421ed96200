// ============================================================================
// register_block.sv : registers, shadows, counters and core-side handshake
// ============================================================================

module register_block (
    input  logic        clk,
    input  logic        reset,

    // Access from the register port
    input  logic        access_request,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_write_data,
    output logic        access_acknowledge,
    output logic [31:0] access_read_data,
    output logic        core_running,

    // Frame events
    input  logic        frame_start,
    input  logic        sample_point,

    // Status
    input  logic [8:0]  es_fill,
    input  logic [8:0]  ingress_entries,
    input  logic [13:0] cm_current,
    input  logic [13:0] cm_next,

    // Counter events
    input  logic        count_packet,
    input  logic        count_errored,
    input  logic        count_dropped,
    input  logic        count_underrun,
    input  logic        count_frame_error,

    // Pending set
    output logic [13:0] gmp_p_pending,
    output logic [13:0] cm_min_pending,
    output logic [13:0] cm_max_pending,
    output logic [2:0]  cm_gain_pending,

    // Active set
    output logic [8:0]  low_watermark,
    output logic [9:0]  start_threshold
);

    localparam logic [7:0]  ADDRESS_ID               = 8'h00;
    localparam logic [7:0]  ADDRESS_SCRATCH          = 8'h01;
    localparam logic [7:0]  ADDRESS_GMP_P            = 8'h04;
    localparam logic [7:0]  ADDRESS_CM_MIN           = 8'h05;
    localparam logic [7:0]  ADDRESS_CM_MAX           = 8'h06;
    localparam logic [7:0]  ADDRESS_CM_GAIN          = 8'h07;
    localparam logic [7:0]  ADDRESS_ES_LOW_WATERMARK = 8'h08;
    localparam logic [7:0]  ADDRESS_START_THRESHOLD  = 8'h09;
    localparam logic [7:0]  ADDRESS_STATUS           = 8'h0C;
    localparam logic [7:0]  ADDRESS_CM_STATUS        = 8'h0D;
    localparam logic [7:0]  ADDRESS_PACKETS          = 8'h10;
    localparam logic [7:0]  ADDRESS_ERRORED_PACKETS  = 8'h11;
    localparam logic [7:0]  ADDRESS_DROPPED_WORDS    = 8'h12;
    localparam logic [7:0]  ADDRESS_UNDERRUNS        = 8'h13;
    localparam logic [7:0]  ADDRESS_FRAME_ERRORS     = 8'h14;

    localparam logic [31:0] BLOCK_ID                 = 32'h484D_0001;
    localparam logic [13:0] RESET_GMP_P              = 14'd952;
    localparam logic [13:0] RESET_CM_MIN             = 14'd0;
    localparam logic [13:0] RESET_CM_MAX             = 14'd952;
    localparam logic [2:0]  RESET_CM_GAIN            = 3'd2;
    localparam logic [8:0]  RESET_LOW_WATERMARK      = 9'd32;
    localparam logic [9:0]  RESET_START_THRESHOLD    = 10'd64;

    // ========================================================================
    // Handshake
    // ========================================================================

    // After a core reset an access runs only once the request has been seen
    // low, so an access acknowledged before the reset is not run again under
    // the port's capture of its read data. The request synchronizer has no
    // reset, so it shows the port's real level as soon as the reset ends.
    logic        request_sync;
    logic        access_start;
    logic        access_execute;
    logic        execute_write;
    logic [7:0]  execute_address;
    logic [31:0] execute_data;

    synchronizer u_request_sync (
        .clk      (clk),
        .reset    (1'b0),
        .async_in (access_request),
        .sync_out (request_sync)
    );

    assign access_start = core_running & request_sync & ~access_acknowledge & ~access_execute;

    always_ff @(posedge clk) begin
        if (reset) begin
            core_running       <= 1'b0;
            access_execute     <= 1'b0;
            access_acknowledge <= 1'b0;
        end else begin
            if (!request_sync) begin
                core_running <= 1'b1;
            end
            access_execute <= access_start;
            if (access_execute) begin
                access_acknowledge <= 1'b1;
            end else if (!request_sync) begin
                access_acknowledge <= 1'b0;
            end
        end
    end

    // Access fields, held by the port while its request is up
    always_ff @(posedge clk) begin
        if (access_start) begin
            execute_write   <= access_write;
            execute_address <= access_address;
            execute_data    <= access_write_data;
        end
    end

    // ========================================================================
    // Configuration registers
    // ========================================================================

    logic        write_strobe;
    logic [31:0] scratch;
    logic [13:0] gmp_p_written;
    logic [13:0] cm_min_written;
    logic [13:0] cm_max_written;
    logic [2:0]  cm_gain_written;
    logic [8:0]  low_watermark_written;
    logic [9:0]  start_threshold_written;
    logic [8:0]  low_watermark_pending;
    logic [9:0]  start_threshold_pending;

    assign write_strobe = access_execute & execute_write;

    always_ff @(posedge clk) begin
        if (reset) begin
            scratch                 <= 32'd0;
            gmp_p_written           <= RESET_GMP_P;
            cm_min_written          <= RESET_CM_MIN;
            cm_max_written          <= RESET_CM_MAX;
            cm_gain_written         <= RESET_CM_GAIN;
            low_watermark_written   <= RESET_LOW_WATERMARK;
            start_threshold_written <= RESET_START_THRESHOLD;
        end else if (write_strobe) begin
            case (execute_address)
                ADDRESS_SCRATCH:          scratch                 <= execute_data;
                ADDRESS_GMP_P:            gmp_p_written           <= execute_data[13:0];
                ADDRESS_CM_MIN:           cm_min_written          <= execute_data[13:0];
                ADDRESS_CM_MAX:           cm_max_written          <= execute_data[13:0];
                ADDRESS_CM_GAIN:          cm_gain_written         <= execute_data[2:0];
                ADDRESS_ES_LOW_WATERMARK: low_watermark_written   <= execute_data[8:0];
                ADDRESS_START_THRESHOLD:  start_threshold_written <= execute_data[9:0];
                default:                  ;
            endcase
        end
    end

    // Pending set, copied at the sample point
    always_ff @(posedge clk) begin
        if (reset) begin
            gmp_p_pending           <= RESET_GMP_P;
            cm_min_pending          <= RESET_CM_MIN;
            cm_max_pending          <= RESET_CM_MAX;
            cm_gain_pending         <= RESET_CM_GAIN;
            low_watermark_pending   <= RESET_LOW_WATERMARK;
            start_threshold_pending <= RESET_START_THRESHOLD;
        end else if (sample_point) begin
            gmp_p_pending           <= gmp_p_written;
            cm_min_pending          <= cm_min_written;
            cm_max_pending          <= cm_max_written;
            cm_gain_pending         <= cm_gain_written;
            low_watermark_pending   <= low_watermark_written;
            start_threshold_pending <= start_threshold_written;
        end
    end

    // Active set, taken at the frame start
    // P and the Cm limits act only through the pending set, so they have none.
    always_ff @(posedge clk) begin
        if (reset) begin
            low_watermark   <= RESET_LOW_WATERMARK;
            start_threshold <= RESET_START_THRESHOLD;
        end else if (frame_start) begin
            low_watermark   <= low_watermark_pending;
            start_threshold <= start_threshold_pending;
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    // Any write clears a counter, and wins over an increment in its cycle.
    // Each counter is two 16-bit halves, and a flag that the low half is all
    // ones lets the high half step in the same cycle without a 32-bit carry.
    logic [4:0]       count_event;
    logic [4:0][31:0] counter;

    assign count_event = {count_frame_error, count_underrun, count_dropped, count_errored, count_packet};

    for (genvar index = 0; index < 5; index++) begin : g_counter

        logic        clear;
        logic [15:0] count_low;
        logic [15:0] count_high;
        logic        low_full;

        assign clear = write_strobe & (execute_address == ADDRESS_PACKETS + 8'(index));

        always_ff @(posedge clk) begin
            if (reset || clear) begin
                count_low  <= 16'd0;
                count_high <= 16'd0;
                low_full   <= 1'b0;
            end else if (count_event[index]) begin
                count_low <= count_low + 16'd1;
                low_full  <= (count_low == 16'hFFFE);
                if (low_full) begin
                    count_high <= count_high + 16'd1;
                end
            end
        end

        assign counter[index] = {count_high, count_low};

    end

    // ========================================================================
    // Read data
    // ========================================================================

    // The holding register has no reset, so a read done just before a core
    // reset still returns its value.
    logic [31:0] read_value;

    always_comb begin
        case (execute_address)
            ADDRESS_ID:               read_value = BLOCK_ID;
            ADDRESS_SCRATCH:          read_value = scratch;
            ADDRESS_GMP_P:            read_value = {18'd0, gmp_p_written};
            ADDRESS_CM_MIN:           read_value = {18'd0, cm_min_written};
            ADDRESS_CM_MAX:           read_value = {18'd0, cm_max_written};
            ADDRESS_CM_GAIN:          read_value = {29'd0, cm_gain_written};
            ADDRESS_ES_LOW_WATERMARK: read_value = {23'd0, low_watermark_written};
            ADDRESS_START_THRESHOLD:  read_value = {22'd0, start_threshold_written};
            ADDRESS_STATUS:           read_value = {7'd0, ingress_entries, 7'd0, es_fill};
            ADDRESS_CM_STATUS:        read_value = {2'd0, cm_next, 2'd0, cm_current};
            ADDRESS_PACKETS:          read_value = counter[0];
            ADDRESS_ERRORED_PACKETS:  read_value = counter[1];
            ADDRESS_DROPPED_WORDS:    read_value = counter[2];
            ADDRESS_UNDERRUNS:        read_value = counter[3];
            ADDRESS_FRAME_ERRORS:     read_value = counter[4];
            default:                  read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (access_execute & ~execute_write) begin
            access_read_data <= read_value;
        end
    end

endmodule
