// ============================================================================
// rse_datapath.sv  Lanes, tree, accumulator, queue store and results
// ============================================================================

module rse_datapath #(
  parameter int NUM_QUEUES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         step_valid,
  input  logic         step_first,
  input  logic         step_pass0,
  input  logic         step_push,
  input  logic         step_emit,
  input  logic         step_last,
  input  logic [2:0]   step_queue,
  input  logic         operand_bank,
  input  logic [7:0]   lane_mask,
  input  logic         job_start,
  input  logic [127:0] opa_bank0_data,
  input  logic [127:0] opa_bank1_data,
  input  logic [127:0] opb_bank0_data,
  input  logic [127:0] opb_bank1_data,
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic         word_last,
  output logic         saturation,
  output logic         busy
);

  // ==========================================================================
  // Step pipeline: valid bits and tags
  // ==========================================================================

  // Stages I, R, M1, M2, M3, T1, T2, A, W in order
  localparam int StageI  = 0;
  localparam int StageR  = 1;
  localparam int StageM3 = 4;
  localparam int StageT1 = 5;
  localparam int StageT2 = 6;
  localparam int StageA  = 7;
  localparam int StageW  = 8;

  localparam int TagFirst = 7;
  localparam int TagPass0 = 6;
  localparam int TagPush  = 5;
  localparam int TagEmit  = 4;
  localparam int TagLast  = 3;

  logic [StageW:StageR] valid_q;
  logic [StageW:StageI] stage_valid;
  logic [7:0]           stage_tag [StageI:StageW];

  assign stage_valid       = {valid_q, step_valid};
  assign stage_tag[StageI] = {step_first, step_pass0, step_push, step_emit, step_last, step_queue};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid[StageA:StageI];
    end
  end

  // Each stage's tags load with the valid bit of the step entering it
  for (genvar s = StageR; s <= StageW; s++) begin : g_stage
    logic       tag_clk;
    logic [7:0] tag;

    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s-1] | reset),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= stage_tag[s-1];
    end

    assign stage_tag[s] = tag;
  end

  // ==========================================================================
  // Lanes: R, M1, M2, M3
  // ==========================================================================

  logic [4:0]   lane_first;
  logic [255:0] products;

  for (genvar s = StageI; s <= StageM3; s++) begin : g_first
    assign lane_first[s] = stage_tag[s][TagFirst];
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane
    rse_lane u_lane (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .lane_enable  (lane_mask[l]),
      .stage_valid  (stage_valid[StageM3:StageI]),
      .stage_first  (lane_first),
      .operand_bank (operand_bank),
      .a_bank0      (opa_bank0_data[16*l +: 16]),
      .a_bank1      (opa_bank1_data[16*l +: 16]),
      .b_bank0      (opb_bank0_data[16*l +: 16]),
      .b_bank1      (opb_bank1_data[16*l +: 16]),
      .product      (products[32*l +: 32])
    );
  end

  // ==========================================================================
  // Adder tree and accumulator: T1, T2, A
  // ==========================================================================

  logic        tree_enable;
  logic        tree_clk;
  logic [34:0] dot;
  logic [47:0] read_data;
  logic [47:0] partial;

  always_ff @(posedge clk) begin
    tree_enable <= stage_valid[StageM3] | stage_valid[StageT1] | stage_valid[StageT2];
  end

  rse_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  rse_adder_tree u_tree (
    .clk       (tree_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .save_load (stage_valid[StageT1]),
    .dot_load  (stage_valid[StageT2]),
    .products  (products),
    .dot       (dot)
  );

  rse_accumulator u_accum (
    .clk       (tree_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .dot_valid (stage_valid[StageT2]),
    .dot_pass0 (stage_tag[StageT2][TagPass0]),
    .dot       (dot),
    .sum_valid (stage_valid[StageA]),
    .read_data (read_data),
    .partial   (partial)
  );

  // ==========================================================================
  // Queue store: pop read in T1, push in W
  // ==========================================================================

  // Every step after pass 0 pops its queue, so the head is read in T1 and
  // held in A's head register from the end of T2
  logic read_next;
  logic write_next;

  assign read_next  = stage_valid[StageM3] & ~stage_tag[StageM3][TagPass0];
  assign write_next = stage_valid[StageA] & stage_tag[StageA][TagPush];

  rse_queue_store #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_queues (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .read_next   (read_next),
    .read_queue  (stage_tag[StageT1][2:0]),
    .write_next  (write_next),
    .write_queue (stage_tag[StageW][2:0]),
    .write_data  (partial),
    .read_data   (read_data)
  );

  // ==========================================================================
  // Results: W, P
  // ==========================================================================

  logic result_busy;

  rse_result u_result (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .result_next  (stage_valid[StageA] & stage_tag[StageA][TagEmit]),
    .result_valid (stage_valid[StageW] & stage_tag[StageW][TagEmit]),
    .result_last  (stage_tag[StageW][TagLast]),
    .job_start    (job_start),
    .partial      (partial),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .saturation   (saturation),
    .busy         (result_busy)
  );

  assign busy = (|valid_q) | result_busy;

endmodule
