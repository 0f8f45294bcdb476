// ============================================================================
// rse_ctrl.sv  Job and drain control on the core clock
// ============================================================================

module rse_ctrl (
  input  logic       clk,
  input  logic       reset,
  input  logic       cfg_reset,
  input  logic       scan_en,

  // Requests from the register side
  input  logic       start_request,
  input  logic       drain_request,
  input  logic       result_bank,
  input  logic       drain_bank_request,
  input  logic       irq_pending,

  // Stage S and drain engine
  input  logic       word_valid,
  input  logic       word_last,
  input  logic       drain_last,
  input  logic       saturation,

  output logic       job_active,
  output logic       job_waiting,
  output logic       job_running,
  output logic       job_start,
  output logic       drain_active,
  output logic       drain_waiting,
  output logic       drain_running,
  output logic       drain_load,
  output logic       drain_bank,
  output logic [1:0] result_write,

  output logic       job_done_event,
  output logic       saturated_event,
  output logic       drain_done_event,
  output logic       abort_event,
  output logic       done,
  output logic       irq,
  output logic       iterator_clk
);

  // ==========================================================================
  // Request edges
  // ==========================================================================

  // The copies have no reset, so that a request whose first half falls in a
  // core reset is never seen as a rising edge.
  logic start_seen;
  logic drain_seen;

  always_ff @(posedge clk) begin
    start_seen <= start_request;
    drain_seen <= drain_request;
  end

  logic job_accept;
  logic drain_accept;
  logic job_end;
  logic drain_end;
  logic drain_holds_job;
  logic job_holds_drain;
  logic job_blocks_accept;

  // The register side refuses a request while one of its kind is under way
  assign job_accept   = start_request & !start_seen;
  assign drain_accept = drain_request & !drain_seen;
  assign job_end      = job_running & word_valid & word_last & !reset;
  assign drain_end    = drain_running & drain_last;

  assign drain_holds_job   = drain_active & (drain_bank == result_bank);
  assign job_holds_drain   = job_active & (result_bank == drain_bank);
  assign job_blocks_accept = job_active & (result_bank == drain_bank_request);

  // ==========================================================================
  // Job
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active  <= 1'b0;
      job_waiting <= 1'b0;
      job_running <= 1'b0;
      job_start   <= 1'b0;
      done        <= 1'b0;
    end else begin
      job_start <= job_accept;
      done      <= job_end;
      if (job_accept) begin
        job_active  <= 1'b1;
        job_waiting <= drain_holds_job;
        job_running <= !drain_holds_job;
      end else if (job_waiting & !drain_holds_job) begin
        job_waiting <= 1'b0;
        job_running <= 1'b1;
      end else if (job_end) begin
        job_active  <= 1'b0;
        job_running <= 1'b0;
      end
    end
  end

  // Stage S: result bank write
  assign result_write[0] = word_valid & !result_bank;
  assign result_write[1] = word_valid & result_bank;

  // ==========================================================================
  // Drain
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active  <= 1'b0;
      drain_waiting <= 1'b0;
      drain_running <= 1'b0;
      drain_load    <= 1'b0;
      drain_bank    <= 1'b0;
    end else begin
      drain_load <= drain_accept;
      if (drain_accept) begin
        drain_active  <= 1'b1;
        drain_bank    <= drain_bank_request;
        drain_waiting <= job_blocks_accept;
        drain_running <= !job_blocks_accept;
      end else if (drain_waiting & !job_holds_drain) begin
        drain_waiting <= 1'b0;
        drain_running <= 1'b1;
      end else if (drain_end) begin
        drain_active  <= 1'b0;
        drain_running <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Events to the register side, two core cycles each
  // ==========================================================================

  logic job_done_pulse;
  logic drain_done_pulse;
  logic abort_pulse;
  logic abort_trigger;

  // The drain engine reports a last word one cycle after its transfer. A
  // core reset acting in that cycle finds the drain complete, not aborted.
  assign abort_trigger = reset & (job_active | (drain_active & !drain_end));

  always_ff @(posedge clk) begin
    job_done_pulse   <= job_end;
    drain_done_pulse <= drain_end;
    abort_pulse      <= abort_trigger;
    job_done_event   <= job_end | job_done_pulse;
    saturated_event  <= (job_end | job_done_pulse) & saturation;
    drain_done_event <= drain_end | drain_done_pulse;
    abort_event      <= abort_trigger | abort_pulse;
  end

  // Interrupt output
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

  // ==========================================================================
  // Iterator root clock gate
  // ==========================================================================

  rse_clock_gate u_gate_iterators (
    .clk         (clk),
    .enable      (job_active | reset),
    .test_enable (scan_en),
    .gated_clk   (iterator_clk)
  );

endmodule
