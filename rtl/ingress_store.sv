// ============================================================================
// ingress_store.sv : ingress store memories and access control
// ============================================================================

module ingress_store (
  input  logic         clk,
  input  logic         reset,

  input  logic         write_next,
  input  logic         writing,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_side,
  output logic         write_slot_next,

  input  logic         read_ready,
  output logic         read_landing,
  output logic [255:0] read_data,
  output logic [31:0]  read_side,

  output logic         store_room,
  output logic         store_full,
  output logic [8:0]   entries
);

  // Each word accepted but not yet written can still need an entry of its
  // own: port flops, hold register and three pair-buffer slots, plus the two
  // transfers before in_ready falls.
  localparam int ENTRIES    = 256;
  localparam int ROOM_LIMIT = ENTRIES - 7;

  // ==========================================================================
  // Access slots
  // ==========================================================================

  // write_cycle is high in cycles that present a write to the macros, and
  // low in cycles that present a read. The macros therefore write on one
  // rising edge and read on the next.
  logic       write_cycle;
  logic       read_next;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       read_presented;

  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;

  // An entry written in this cycle can be read in the next one
  assign write_slot_next = !write_cycle;
  assign read_next       = write_cycle && (entries != 9'd0 || writing) && read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_cycle    <= 1'b0;
      write_pointer  <= 8'd0;
      read_pointer   <= 8'd0;
      entries        <= 9'd0;
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= 8'd0;
      read_presented <= 1'b0;
      read_landing   <= 1'b0;
    end else begin
      write_cycle    <= !write_cycle;
      read_presented <= read_next;
      read_landing   <= read_presented;
      write_pointer  <= write_pointer + 8'(writing);
      entries        <= entries + 9'(writing) - 9'(read_next);
      if (write_slot_next) begin
        memory_enable  <= write_next;
        memory_write   <= 1'b1;
        memory_address <= write_pointer;
      end else begin
        memory_enable  <= read_next;
        memory_write   <= 1'b0;
        memory_address <= read_pointer;
        read_pointer   <= read_pointer + 8'(read_next);
      end
    end
  end

  assign store_room = entries <= 9'(ROOM_LIMIT);
  assign store_full = !store_room;

  // ==========================================================================
  // Memories
  // ==========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_data
    ram_256x64 u_ram (
      .clk          (clk),
      .chip_enable  (memory_enable),
      .write_enable (memory_write),
      .address      (memory_address),
      .write_data   (write_data[64*i +: 64]),
      .read_data    (read_data[64*i +: 64])
    );
  end

  ram_256x32 u_side_ram (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (write_side),
    .read_data    (read_side)
  );

endmodule
