// ============================================================================
// regfile_128x64.sv : elastic-store register file with falling-edge inputs
// ============================================================================

module regfile_128x64 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);

    // Macro inputs
    // Launched on the falling edge to give the macro's hold half a cycle of
    // margin. The macro samples them at the next rising edge.
    logic        write_enable_fall;
    logic [6:0]  write_address_fall;
    logic [63:0] write_data_fall;
    logic        read_enable_fall;
    logic [6:0]  read_address_fall;

    always_ff @(negedge clk) begin
        write_enable_fall  <= write_enable;
        write_address_fall <= write_address;
        write_data_fall    <= write_data;
        read_enable_fall   <= read_enable;
        read_address_fall  <= read_address;
    end

    // Macro
    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .wen_in    (write_enable_fall),
        .waddr_in  (write_address_fall),
        .wdata_in  (write_data_fall),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable_fall),
        .raddr_in  (read_address_fall),
        .rdata_out (read_data)
    );

endmodule
