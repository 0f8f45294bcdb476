// ============================================================================
// fakeregfile_128x64.sv  Two-port model of the 128 x 64 register file
// ============================================================================

module fakeregfile_128x64 #(
  parameter int BITS       = 64,
  parameter int WORD_DEPTH = 128,
  parameter int ADDR_WIDTH = 7
) (
  input  logic                  rclk,
  input  logic                  ren_in,
  input  logic [ADDR_WIDTH-1:0] raddr_in,
  output logic [BITS-1:0]       rdata_out,
  input  logic                  wclk,
  input  logic                  wen_in,
  input  logic [ADDR_WIDTH-1:0] waddr_in,
  input  logic [BITS-1:0]       wdata_in,
  input  logic [BITS-1:0]       wmask_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // A write replaces the masked bits of its word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is unknown except after an enabled read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
