// ============================================================================
// cells.sv : black boxes of the kit cell and memories for proofs
// ============================================================================

(* blackbox *)
module ICGx2_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
endmodule

// Cut out of every proof, so that its pins become ports of the scope
(* blackbox *)
module regfile_128x64 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);
endmodule

(* blackbox *)
module fakeram7_256x32 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [31:0] wd_in,
    output logic [31:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);
endmodule
