// ============================================================================
// rse_result.sv  Result rounding, saturation and word pairing
// ============================================================================

module rse_result (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        result_next,    // an emitting step is in A
  input  logic        result_valid,   // an emitting step is in W
  input  logic        result_last,
  input  logic        job_start,
  input  logic [47:0] partial,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  output logic        saturation,
  output logic        busy
);

  // Root gate
  logic root_enable;
  logic result_clk;
  logic rounded_valid;

  always_ff @(posedge clk) begin
    root_enable <= result_next | result_valid;
  end

  rse_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ==========================================================================
  // W  Round half to even and saturate
  // ==========================================================================

  logic [32:0] truncated;
  logic        round_up;
  logic [33:0] widened;
  logic        overflow;
  logic [31:0] saturated;
  logic        round_clk;
  logic [31:0] rounded;
  logic        rounded_last;

  assign truncated = partial[47:15];
  assign round_up  = partial[14] & (partial[15] | (|partial[13:0]));
  assign widened   = {truncated[32], truncated} + 34'(round_up);
  assign overflow  = (widened[33:31] != 3'b000) & (widened[33:31] != 3'b111);
  assign saturated = overflow ? {widened[33], {31{~widened[33]}}} : widened[31:0];

  rse_clock_gate u_round_gate (
    .clk         (result_clk),
    .enable      (result_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded      <= saturated;
    rounded_last <= result_last;
  end

  // Saturation seen in this job. It runs free on clk, because the result
  // gates pass no edge in the START cycle and would lose the clear.
  always_ff @(posedge clk) begin
    if (reset | job_start) begin
      saturation <= 1'b0;
    end else if (result_valid & overflow) begin
      saturation <= 1'b1;
    end
  end

  // ==========================================================================
  // P  Pairing into words
  // ==========================================================================

  logic        odd;
  logic        low_load;
  logic        high_load;
  logic        low_clk;
  logic        high_clk;
  logic [31:0] word_low;
  logic [31:0] word_high;

  assign low_load  = rounded_valid & ~odd;
  assign high_load = rounded_valid & (odd | rounded_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      rounded_valid <= 1'b0;
      word_valid    <= 1'b0;
      word_last     <= 1'b0;
    end else begin
      rounded_valid <= result_valid;
      word_valid    <= high_load;
      word_last     <= rounded_valid & rounded_last;
    end
  end

  always_ff @(posedge result_clk) begin
    if (reset) begin
      odd <= 1'b0;
    end else if (rounded_valid) begin
      odd <= ~odd & ~rounded_last;
    end
  end

  // The low half doubles as the holding register of an even result
  rse_clock_gate u_low_gate (
    .clk         (result_clk),
    .enable      (low_load | reset),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  rse_clock_gate u_high_gate (
    .clk         (result_clk),
    .enable      (high_load | reset),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    word_low <= rounded;
  end

  always_ff @(posedge high_clk) begin
    word_high <= rounded & {32{odd}};
  end

  assign word_data = {word_high, word_low};
  assign busy      = rounded_valid;

endmodule
