// ============================================================================
// rse_lane.sv  Multiplier lane with operand isolation
// ============================================================================

module rse_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic [4:0]  stage_valid,    // I, R, M1, M2, M3
  input  logic [4:0]  stage_first,
  input  logic        operand_bank,
  input  logic [15:0] a_bank0,
  input  logic [15:0] a_bank1,
  input  logic [15:0] b_bank0,
  input  logic [15:0] b_bank1,
  output logic [31:0] product
);

  logic [4:0]  stage_load;
  logic        root_enable;
  logic        lane_clk;
  logic        operand_clk;
  logic [15:0] operand_a;
  logic [15:0] operand_b;

  // A disabled lane still loads with the job's first step, which carries
  // zeros through it and clears the product of the previous job.
  assign stage_load = stage_valid & (stage_first | {5{lane_enable}});

  // Root gate
  always_ff @(posedge clk) begin
    root_enable <= |stage_load[3:0];
  end

  rse_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // R  bank select and isolation
  rse_clock_gate u_operand_gate (
    .clk         (lane_clk),
    .enable      (stage_load[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= (operand_bank ? a_bank1 : a_bank0) & {16{lane_enable}};
    operand_b <= (operand_bank ? b_bank1 : b_bank0) & {16{lane_enable}};
  end

  // M1 to M3
  rse_booth_multiplier u_multiplier (
    .clk          (lane_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .stage_load   (stage_load[4:2]),
    .multiplicand (operand_a),
    .multiplier   (operand_b),
    .product      (product)
  );

endmodule
