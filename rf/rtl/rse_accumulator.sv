// ============================================================================
// rse_accumulator.sv  Re-injection step A with one head register
// ============================================================================

module rse_accumulator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        dot_valid,     // step in T2
  input  logic        dot_pass0,
  input  logic [34:0] dot,
  input  logic        sum_valid,     // step in A
  input  logic [47:0] read_data,     // queue head read in T1
  output logic [47:0] partial
);

  // Head register
  // A pass-0 step loads zero: the register would otherwise hold the last
  // head read, from this job or the one before.
  logic [47:0] head;
  logic        head_clk;

  rse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (dot_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset || dot_pass0) begin
      head <= '0;
    end else begin
      head <= read_data;
    end
  end

  // A  one adder
  logic partial_clk;

  rse_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (sum_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= head + {{13{dot[34]}}, dot};
  end

endmodule
