// ============================================================================
// rse_queue_ram.sv  Queue store, 128 x 64 two-port register file
// ============================================================================

module rse_queue_ram (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [47:0] read_data,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [47:0] write_data
);

  logic [63:0] read_word;

  // Bits 63:48 are unused and written as zero
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({16'b0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data = read_word[47:0];

endmodule
