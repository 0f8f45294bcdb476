// ============================================================================
// rse_issue.sv  Recurrence counters, hazard comparator and issue
// ============================================================================

module rse_issue #(
  parameter int NUM_QUEUES = 4
) (
  input  logic        clk,
  input  logic        iterator_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic        running,
  input  logic [15:0] bound0,
  input  logic [15:0] bound1,
  input  logic [15:0] bound2,
  input  logic        emit,
  input  logic        operand_bank,
  output logic        opa_step,
  output logic        opb_step,
  output logic        read_a0,
  output logic        read_a1,
  output logic        read_b0,
  output logic        read_b1,
  output logic        step_valid,
  output logic        step_first,
  output logic        step_pass0,
  output logic        step_push,
  output logic        step_emit,
  output logic        step_last,
  output logic [2:0]  step_queue
);

  localparam int TAGS = 7;

  // ==========================================================================
  // Stage C: next step
  // ==========================================================================

  logic [15:0] count0;
  logic [15:0] count1;
  logic [15:0] count2;
  logic [6:0]  slot;
  logic [2:0]  queue;
  logic        pass0;
  logic        first;
  logic        issued_all;
  logic        last0;
  logic        last1;
  logic        last2;
  logic        next_last;
  logic        next_push;
  logic        next_emit;
  logic [2:0]  queue_next;

  logic [TAGS-1:0]      tag_valid;
  logic [TAGS-1:0][6:0] tag_slot;
  logic [TAGS-1:0]      tag_match;
  logic                 hazard;
  logic                 go;
  logic                 counter_clk;
  logic                 row_clk;
  logic                 plane_clk;

  assign last0     = count0 == 16'd1;
  assign last1     = count1 == 16'd1;
  assign last2     = count2 == 16'd1;
  assign next_last = last0 & last1 & last2;
  assign next_push = !last2;
  assign next_emit = emit | last2;

  assign queue_next = (queue == 3'(NUM_QUEUES - 1)) ? 3'd0 : queue + 3'd1;

  // Hazard comparator
  always_comb begin
    for (int k = 0; k < TAGS; k++) begin
      tag_match[k] = tag_valid[k] & (tag_slot[k] == slot);
    end
  end

  assign hazard = !pass0 & (|tag_match);
  assign go     = running & !start & !issued_all & !hazard;

  // REC counters
  rse_clock_gate u_gate_counters (
    .clk         (iterator_clk),
    .enable      (start | go | reset),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // Outer counters clock only when the level below wraps. Their gates
  // sit beside the level-0 gate, not below it, so that no flop is three
  // gates deep.
  rse_clock_gate u_gate_row (
    .clk         (iterator_clk),
    .enable      (start | (go & last0) | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  rse_clock_gate u_gate_plane (
    .clk         (iterator_clk),
    .enable      (start | (go & last0 & last1) | reset),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      count0     <= '0;
      slot       <= '0;
      queue      <= '0;
      pass0      <= 1'b1;
      first      <= 1'b1;
      issued_all <= 1'b1;
    end else if (start) begin
      count0     <= bound0;
      slot       <= '0;
      queue      <= '0;
      pass0      <= 1'b1;
      first      <= 1'b1;
      issued_all <= 1'b0;
    end else begin
      first      <= 1'b0;
      issued_all <= next_last;
      if (!last0) begin
        count0 <= count0 - 16'd1;
        slot   <= slot + 7'd1;
        queue  <= queue_next;
      end else if (!last1) begin
        count0 <= bound0;
        slot   <= slot + 7'd1;
        queue  <= queue_next;
      end else begin
        count0 <= bound0;
        slot   <= '0;
        queue  <= '0;
        pass0  <= 1'b0;
      end
    end
  end

  always_ff @(posedge row_clk) begin
    if (reset) begin
      count1 <= '0;
    end else if (start) begin
      count1 <= bound1;
    end else if (!last1) begin
      count1 <= count1 - 16'd1;
    end else begin
      count1 <= bound1;
    end
  end

  always_ff @(posedge plane_clk) begin
    if (reset) begin
      count2 <= '0;
    end else if (start) begin
      count2 <= bound2;
    end else begin
      count2 <= last2 ? bound2 : count2 - 16'd1;
    end
  end

  // ==========================================================================
  // Stage I: issue register copies
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      opa_step   <= 1'b0;
      opb_step   <= 1'b0;
      read_a0    <= 1'b0;
      read_a1    <= 1'b0;
      read_b0    <= 1'b0;
      read_b1    <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      opa_step   <= go;
      opb_step   <= go;
      read_a0    <= go & !operand_bank;
      read_a1    <= go & operand_bank;
      read_b0    <= go & !operand_bank;
      read_b1    <= go & operand_bank;
      step_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    step_first <= first;
    step_pass0 <= pass0;
    step_push  <= next_push;
    step_emit  <= next_emit;
    step_last  <= next_last;
    step_queue <= queue;
  end

  // In-flight tags, I to T2
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAGS-2:0], go & next_push};
    end
  end

  always_ff @(posedge clk) begin
    tag_slot <= {tag_slot[TAGS-2:0], slot};
  end

endmodule
