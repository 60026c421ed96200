// ============================================================================
// hdlc_mapper.sv : HDLC-over-ODU4 transmit mapper top level
// ============================================================================

module hdlc_mapper #(
    parameter int ESCAPE_SLOTS = 16
) (
    // Clocks and resets
    input  logic         clk_core,
    input  logic         clk_cfg,
    input  logic         rst_core_n,
    input  logic         rst_cfg_n,

    // Packet ingress
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [127:0] in_data,
    input  logic         in_sop,
    input  logic         in_eop,
    input  logic [3:0]   in_empty,
    input  logic         in_err,

    // Framer
    input  logic         odu_frame_start,
    input  logic         odu_slot_req,
    output logic [127:0] odu_data,
    output logic         odu_data_valid,
    output logic [23:0]  odu_jc,

    // Register port
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    // Scan
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]   scan_out
);

    // The chains are stitched after placement
    assign scan_out = 8'd0;

    // ========================================================================
    // Resets
    // ========================================================================

    logic core_reset;
    logic cfg_reset;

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

    // ========================================================================
    // Nets
    // ========================================================================

    // Front to stuffer
    logic         seg_valid;
    logic [167:0] seg_data;
    logic [20:0]  seg_flag;
    logic [4:0]   seg_length;

    // Stuffer to elastic store
    logic [1:0]   es_write_count;
    logic [127:0] es_word0;
    logic [127:0] es_word1;

    // Elastic store
    logic [8:0]   es_fill;
    logic [8:0]   es_free_words;
    logic         es_below_low;
    logic         read_request;
    logic         read_empty;
    logic [127:0] read_data;

    // Frame control
    logic         frame_start;
    logic         sample_point;
    logic [13:0]  cm_current;
    logic [13:0]  cm_next;

    // Shadowed values
    logic [13:0]  gmp_p_pending;
    logic [13:0]  cm_min_pending;
    logic [13:0]  cm_max_pending;
    logic [2:0]   cm_gain_pending;
    logic [8:0]   low_watermark;
    logic [9:0]   start_threshold;

    // Counter events and status
    logic         count_packet;
    logic         count_errored;
    logic         count_dropped;
    logic         count_underrun;
    logic         count_frame_error;
    logic [8:0]   ingress_entries;

    // Register port to core
    logic         access_request;
    logic         access_write;
    logic [7:0]   access_address;
    logic [31:0]  access_write_data;
    logic         access_acknowledge;
    logic [31:0]  access_read_data;
    logic         core_running;

    // ========================================================================
    // Data path
    // ========================================================================

    packet_front #(
        .ESCAPE_SLOTS    (ESCAPE_SLOTS)
    ) u_front (
        .clk             (clk_core),
        .reset           (core_reset),
        .scan_en         (scan_en),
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

    stuffer #(
        .ESCAPE_SLOTS   (ESCAPE_SLOTS)
    ) u_stuffer (
        .clk            (clk_core),
        .reset          (core_reset),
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
        .clk            (clk_core),
        .reset          (core_reset),
        .scan_en        (scan_en),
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
        .clk               (clk_core),
        .reset             (core_reset),
        .scan_en           (scan_en),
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
        .clk             (clk_core),
        .reset           (core_reset),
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

    // ========================================================================
    // Registers
    // ========================================================================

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
        .count_packet       (count_packet),
        .count_errored      (count_errored),
        .count_dropped      (count_dropped),
        .count_underrun     (count_underrun),
        .count_frame_error  (count_frame_error),
        .gmp_p_pending      (gmp_p_pending),
        .cm_min_pending     (cm_min_pending),
        .cm_max_pending     (cm_max_pending),
        .cm_gain_pending    (cm_gain_pending),
        .low_watermark      (low_watermark),
        .start_threshold    (start_threshold)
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

endmodule
