// ============================================================================
// ram_256x32.sv : 256x32 SRAM wrapper with falling-edge input flops
// ============================================================================

module ram_256x32 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        chip_enable_q;
  logic        write_enable_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;

  // Falling-edge launch gives the macro inputs half a cycle of hold margin
  always_ff @(negedge clk) begin
    chip_enable_q  <= chip_enable;
    write_enable_q <= write_enable;
    address_q      <= address;
    write_data_q   <= write_data;
  end

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable_q),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
