// ============================================================================
// fakeram_256x64.sv  Simulation model of the 256 x 64 SRAM
// ============================================================================

module fakeram_256x64 #(
  parameter int BITS       = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  ce_in,
  input  logic                  we_in,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic [BITS-1:0]       wd_in,
  output logic [BITS-1:0]       rd_out
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // Read data is unknown except in the cycle after an enabled read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
