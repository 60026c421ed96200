// ============================================================================
// rules.v : interface rules of the split word, checked or assumed
// ============================================================================

// Words into the segmenter. A split word is a last word with at most four
// empty bytes, it is held without a new word in the cycle of its second
// half, and every word before the last is full.
module split_rule (
    input  wire       clk,
    input  wire       word_valid,
    input  wire       word_split,
    input  wire       word_eop,
    input  wire [3:0] word_empty,
    output wire       holds
);

    reg second_half;

    always @(posedge clk) begin
        second_half <= word_valid && word_split;
    end

    assign holds = (!(word_valid && word_split) || (word_eop && word_empty <= 4'd4))
                && (!second_half || (!word_valid && word_eop && word_empty <= 4'd4))
                && (!(word_valid && !word_eop) || word_empty == 4'd0);

endmodule

// Sideband of a stored word pair, as the ingress port writes it. Each word
// has bit 0 valid, bit 2 end, bits 7 to 4 empty bytes and bits 11 to 8 and
// 15 to 12 the escape bytes of its low and high eight bytes. The head takes
// the first word of every pair that lands, so its valid bit is not read.
// The rule holds for every read of a store that holds only such pairs.
module side_rule (
    input  wire [31:0] side,
    output wire        holds
);

    function word_holds(input [15:0] word);
        reg [4:0] escapes;
        begin
            escapes = word[11:8] + word[15:12];
            word_holds = word[11:8] <= 4'd8 && word[15:12] <= 4'd8
                      && (word[2] ? escapes <= 5'd16 - word[7:4] : word[7:4] == 4'd0);
        end
    endfunction

    assign holds = word_holds(side[15:0]) && (!side[16] || word_holds(side[31:16]));

endmodule

// Scan enable, low in functional operation
module held_low (
    input  wire signal,
    output wire holds
);

    assign holds = !signal;

endmodule

// Segments into the stuffer hold five bytes or more
module length_rule (
    input  wire       seg_valid,
    input  wire [4:0] seg_length,
    output wire       holds
);

    assign holds = !seg_valid || seg_length >= 5'd5;

endmodule

// Sideband written into the store
module side_written_rule (
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [31:0] side,
    output wire        holds
);

    wire stored_holds;

    side_rule stored (.side(side), .holds(stored_holds));

    assign holds = !(chip_enable && write_enable) || stored_holds;

endmodule
