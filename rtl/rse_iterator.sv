// ============================================================================
// rse_iterator.sv  Affine address iterator over three loop levels
// ============================================================================

module rse_iterator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        load,
  input  logic        step,
  input  logic [7:0]  base,
  input  logic [7:0]  stride0,
  input  logic [7:0]  stride1,
  input  logic [7:0]  stride2,
  input  logic [15:0] bound0,
  input  logic [15:0] bound1,
  input  logic [15:0] bound2,
  output logic [7:0]  value
);

  // Counters run from the bound down to one
  logic [15:0] count0;
  logic [15:0] count1;
  logic [15:0] count2;
  logic [7:0]  row;
  logic [7:0]  plane;
  logic        last0;
  logic        last1;
  logic        last2;
  logic        gated_clk;
  logic        row_clk;
  logic        plane_clk;

  assign last0 = count0 == 16'd1;
  assign last1 = count1 == 16'd1;
  assign last2 = count2 == 16'd1;

  rse_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | step | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Outer levels clock only when the level below wraps. Their gates sit
  // beside the level-0 gate, not below it, so that no flop is three
  // gates deep: the tree builder balanced such a branch 100 ps late.
  rse_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load | (step & last0) | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  rse_clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (load | (step & last0 & last1) | reset),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  // Level 0
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      count0 <= '0;
      value  <= '0;
    end else if (load) begin
      count0 <= bound0;
      value  <= base;
    end else if (!last0) begin
      count0 <= count0 - 16'd1;
      value  <= value + stride0;
    end else if (!last1) begin
      count0 <= bound0;
      value  <= row + stride1;
    end else if (!last2) begin
      count0 <= bound0;
      value  <= plane + stride2;
    end else begin
      count0 <= bound0;
      value  <= base;
    end
  end

  // Level 1, clocked on a wrap of level 0
  always_ff @(posedge row_clk) begin
    if (reset) begin
      count1 <= '0;
      row    <= '0;
    end else if (load) begin
      count1 <= bound1;
      row    <= base;
    end else if (!last1) begin
      count1 <= count1 - 16'd1;
      row    <= row + stride1;
    end else if (!last2) begin
      count1 <= bound1;
      row    <= plane + stride2;
    end else begin
      count1 <= bound1;
      row    <= base;
    end
  end

  // Level 2, clocked on a wrap of levels 0 and 1
  always_ff @(posedge plane_clk) begin
    if (reset) begin
      count2 <= '0;
      plane  <= '0;
    end else if (load) begin
      count2 <= bound2;
      plane  <= base;
    end else if (!last2) begin
      count2 <= count2 - 16'd1;
      plane  <= plane + stride2;
    end else begin
      count2 <= bound2;
      plane  <= base;
    end
  end

endmodule
