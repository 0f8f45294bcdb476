// ============================================================================
// rse_adder_tree.sv  Eight-product adder tree, stages T1 and T2
// ============================================================================

module rse_adder_tree (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         save_load,
  input  logic         dot_load,
  input  logic [255:0] products,
  output logic [34:0]  dot
);

  function automatic logic [69:0] compress(input logic [34:0] x,
                                           input logic [34:0] y,
                                           input logic [34:0] z);
    logic [34:0] sum;
    logic [34:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // ==========================================================================
  // T1  Eight products to carry-save form
  // ==========================================================================

  logic [34:0] rows [8];
  logic [69:0] level1 [2];
  logic [69:0] level2 [2];
  logic [69:0] level3;
  logic [69:0] level4;
  logic        save_clk;
  logic [34:0] save_sum;
  logic [34:0] save_carry;

  for (genvar l = 0; l < 8; l++) begin : g_row
    assign rows[l] = {{3{products[32*l+31]}}, products[32*l +: 32]};
  end

  assign level1[0] = compress(rows[0], rows[1], rows[2]);
  assign level1[1] = compress(rows[3], rows[4], rows[5]);
  assign level2[0] = compress(level1[0][34:0], level1[0][69:35], level1[1][34:0]);
  assign level2[1] = compress(level1[1][69:35], rows[6], rows[7]);
  assign level3    = compress(level2[0][34:0], level2[0][69:35], level2[1][34:0]);
  assign level4    = compress(level3[34:0], level3[69:35], level2[1][69:35]);

  rse_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_load | reset),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    save_sum   <= level4[34:0];
    save_carry <= level4[69:35];
  end

  // ==========================================================================
  // T2  Carry-propagate add to the dot product
  // ==========================================================================

  logic dot_clk;

  rse_clock_gate u_dot_gate (
    .clk         (clk),
    .enable      (dot_load | reset),
    .test_enable (scan_en),
    .gated_clk   (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    dot <= save_sum + save_carry;
  end

endmodule
