// ============================================================================
// rse_booth_multiplier.sv  Radix-4 Booth multiplier, stages M1 to M3
// ============================================================================

module rse_booth_multiplier (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [2:0]  stage_load,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] product
);

  // ==========================================================================
  // M1  Booth recoding and partial products
  // ==========================================================================

  logic [16:0]  recode;
  logic [143:0] digit_terms;
  logic         booth_clk;
  logic [143:0] terms;

  assign recode = {multiplier, 1'b0};

  // Each term is {~sign, low 16 bits, negate}. Flipping the sign bit replaces
  // the sign extension by the constant row added in M2.
  for (genvar j = 0; j < 8; j++) begin : g_digit
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic        negate;
    logic [16:0] selected;
    logic [16:0] term;

    assign triplet  = recode[2*j+2:2*j];
    assign one      = triplet[1] ^ triplet[0];
    assign two      = (triplet == 3'b011) | (triplet == 3'b100);
    assign negate   = triplet[2] & ~(triplet[1] & triplet[0]);
    assign selected = ({17{one}} & {multiplicand[15], multiplicand})
                    | ({17{two}} & {multiplicand, 1'b0});
    assign term     = selected ^ {17{negate}};

    assign digit_terms[18*j +: 18] = {~term[16], term[15:0], negate};
  end

  rse_clock_gate u_booth_gate (
    .clk         (clk),
    .enable      (stage_load[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (booth_clk)
  );

  always_ff @(posedge booth_clk) begin
    terms <= digit_terms;
  end

  // ==========================================================================
  // M2  Compressor tree to carry-save form
  // ==========================================================================

  function automatic logic [63:0] compress(input logic [31:0] x,
                                           input logic [31:0] y,
                                           input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [31:0] rows [9];
  logic [63:0] level1 [3];
  logic [63:0] level2 [2];
  logic [63:0] level3;
  logic [63:0] level4;
  logic        compress_clk;
  logic [31:0] save_sum;
  logic [31:0] save_carry;

  // Row j holds term j at bit 2j and the negate bit of term j-1 at bit 2j-2
  assign rows[0] = 32'(terms[17:1]);
  for (genvar j = 1; j < 8; j++) begin : g_row
    assign rows[j] = 32'({terms[18*j+1 +: 17], 1'b0, terms[18*(j-1)]}) << (2*j - 2);
  end

  // -(2^16 + 2^18 + ... + 2^30) mod 2^32 sets the sign extension
  assign rows[8] = 32'hAAAB_0000 | (32'(terms[126]) << 14);

  assign level1[0] = compress(rows[0], rows[1], rows[2]);
  assign level1[1] = compress(rows[3], rows[4], rows[5]);
  assign level1[2] = compress(rows[6], rows[7], rows[8]);
  assign level2[0] = compress(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
  assign level2[1] = compress(level1[1][63:32], level1[2][31:0], level1[2][63:32]);
  assign level3    = compress(level2[0][31:0], level2[0][63:32], level2[1][31:0]);
  assign level4    = compress(level3[31:0], level3[63:32], level2[1][63:32]);

  rse_clock_gate u_compress_gate (
    .clk         (clk),
    .enable      (stage_load[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (compress_clk)
  );

  always_ff @(posedge compress_clk) begin
    save_sum   <= level4[31:0];
    save_carry <= level4[63:32];
  end

  // ==========================================================================
  // M3  Carry-propagate add
  // ==========================================================================

  logic product_clk;

  rse_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_load[2] | reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= save_sum + save_carry;
  end

endmodule
