// ============================================================================
// elastic_store.sv : two-bank stuffed-word store between stuffer and mapper
// ============================================================================

module elastic_store (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Stuffer writes
    input  logic [1:0]   es_write_count,
    input  logic [127:0] es_word0,
    input  logic [127:0] es_word1,

    // Fill
    input  logic [8:0]   low_watermark,
    output logic [8:0]   es_fill,
    output logic [8:0]   es_free_words,
    output logic         es_below_low,

    // Mapper reads
    input  logic         read_request,
    output logic         read_empty,
    output logic [127:0] read_data
);

    // ========================================================================
    // Write steering
    // ========================================================================

    // Word 0 goes to the bank of the write pointer's low bit, word 1 to the
    // other bank, one entry further on when the odd bank took word 0.
    logic [7:0]         write_pointer;
    logic               write_one;
    logic               write_two;
    logic [1:0]         steer_write;
    logic [1:0][6:0]    steer_address;
    logic [1:0][127:0]  steer_data;

    assign write_one = es_write_count[1] | es_write_count[0];
    assign write_two = es_write_count[1];

    assign steer_write[0]   = write_pointer[0] ? write_two : write_one;
    assign steer_write[1]   = write_pointer[0] ? write_one : write_two;
    assign steer_address[0] = write_pointer[7:1] + {6'd0, write_pointer[0]};
    assign steer_address[1] = write_pointer[7:1];
    assign steer_data[0]    = write_pointer[0] ? es_word1 : es_word0;
    assign steer_data[1]    = write_pointer[0] ? es_word0 : es_word1;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 8'd0;
        end else begin
            write_pointer <= write_pointer + {6'd0, es_write_count};
        end
    end

    // ========================================================================
    // Read address
    // ========================================================================

    // A word counted in the fill is already in its bank register, and its
    // macro write comes an edge before the earliest read issued from here,
    // so a read never meets the write of its own entry.
    logic [7:0] read_pointer;
    logic       read_taken;
    logic [6:0] read_address;
    logic [1:0] read_bank_enable;
    logic       capture_enable;
    logic       capture_odd;

    assign read_empty = (es_fill == 9'd0);
    assign read_taken = read_request & ~read_empty;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pointer     <= 8'd0;
            read_bank_enable <= 2'b00;
            capture_enable   <= 1'b0;
            capture_odd      <= 1'b0;
        end else begin
            read_pointer     <= read_pointer + {7'd0, read_taken};
            read_bank_enable <= {read_taken & read_pointer[0], read_taken & ~read_pointer[0]};
            capture_enable   <= read_bank_enable[1] | read_bank_enable[0];
            capture_odd      <= read_bank_enable[1];
        end
    end

    always_ff @(posedge clk) begin
        read_address <= read_pointer[7:1];
    end

    // ========================================================================
    // Fill
    // ========================================================================

    always_ff @(posedge clk) begin
        if (reset) begin
            es_fill       <= 9'd0;
            es_free_words <= 9'd256;
            es_below_low  <= 1'b1;
        end else begin
            es_fill       <= es_fill + {7'd0, es_write_count} - {8'd0, read_taken};
            es_free_words <= es_free_words - {7'd0, es_write_count} + {8'd0, read_taken};
            es_below_low  <= (es_fill < low_watermark);
        end
    end

    // ========================================================================
    // Banks
    // ========================================================================

    // Bank 0 holds even words and bank 1 odd words. Half 0 of a bank holds
    // bits 63:0 of the word and half 1 bits 127:64.
    logic [1:0][127:0] bank_read_data;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank

        logic         write_clk;
        logic         write_enable;
        logic [6:0]   write_address;
        logic [127:0] write_data;

        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (steer_write[bank]),
            .test_enable (scan_en),
            .gated_clk   (write_clk)
        );

        always_ff @(posedge clk) begin
            if (reset) begin
                write_enable <= 1'b0;
            end else begin
                write_enable <= steer_write[bank];
            end
        end

        always_ff @(posedge clk) begin
            write_address <= steer_address[bank];
        end

        always_ff @(posedge write_clk) begin
            write_data <= steer_data[bank];
        end

        for (genvar half = 0; half < 2; half++) begin : g_half
            regfile_128x64 u_regfile (
                .clk           (clk),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    (write_data[64*half +: 64]),
                .read_enable   (read_bank_enable[bank]),
                .read_address  (read_address),
                .read_data     (bank_read_data[bank][64*half +: 64])
            );
        end

    end

    // ========================================================================
    // Read capture
    // ========================================================================

    logic capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= capture_odd ? bank_read_data[1] : bank_read_data[0];
    end

endmodule
