// ============================================================================
// rse_accumulator.sv  Re-injection step A with queue head select
// ============================================================================

module rse_accumulator #(
  parameter int NUM_QUEUES = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     dot_valid,     // step in T2
  input  logic                     dot_pass0,
  input  logic [2:0]               dot_queue,
  input  logic [34:0]              dot,
  input  logic                     sum_valid,     // step in A
  input  logic [NUM_QUEUES*48-1:0] heads,
  output logic [NUM_QUEUES-1:0]    pop,
  output logic [47:0]              partial
);

  // Head select, one-hot. It is all zero in pass 0, which zeroes the
  // re-injected head without a mux level on the path through the adder.
  logic [NUM_QUEUES-1:0] next_select;
  logic [NUM_QUEUES-1:0] select;
  logic                  select_clk;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_select
    assign next_select[q] = ~dot_pass0 & (dot_queue == 3'(q));
  end

  rse_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (dot_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select <= next_select;
  end

  assign pop = select & {NUM_QUEUES{sum_valid}};

  // A  select, zeroing and one adder
  logic [47:0] feedback;
  logic        partial_clk;

  always_comb begin
    feedback = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      feedback = feedback | (heads[48*q +: 48] & {48{select[q]}});
    end
  end

  rse_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (sum_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= feedback + {{13{dot[34]}}, dot};
  end

endmodule
