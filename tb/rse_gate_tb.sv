// ============================================================================
// rse_gate_tb.sv  Testbench runs under the clock gate checks
// ============================================================================

`timescale 1ns/1ps

module rse_gate_tb;

  rse_tb u_bench ();

  rse_gate_monitor u_monitor (
    .core_clk       (u_bench.core_clk),
    .cfg_clk        (u_bench.cfg_clk),
    .core_rst_n     (u_bench.core_rst_n),
    .cfg_rst_n      (u_bench.cfg_rst_n),
    .scan_en        (u_bench.scan_en),
    .fill_valid     (u_bench.fill_valid),
    .fill_ready     (u_bench.fill_ready),
    .fill_addr      (u_bench.fill_addr),
    .drain_valid    (u_bench.drain_valid),
    .drain_ready    (u_bench.drain_ready),
    .done           (u_bench.done),
    .s_axil_awvalid (u_bench.s_axil_awvalid),
    .s_axil_awready (u_bench.s_axil_awready),
    .s_axil_awaddr  (u_bench.s_axil_awaddr),
    .s_axil_wvalid  (u_bench.s_axil_wvalid),
    .s_axil_wready  (u_bench.s_axil_wready),
    .s_axil_wdata   (u_bench.s_axil_wdata),
    .s_axil_wstrb   (u_bench.s_axil_wstrb),
    .s_axil_bvalid  (u_bench.s_axil_bvalid),
    .s_axil_bresp   (u_bench.s_axil_bresp),
    .s_axil_arvalid (u_bench.s_axil_arvalid),
    .s_axil_arready (u_bench.s_axil_arready)
  );

  // The layout's constraints give paths from scan_en three cycles, which
  // holds only while it stays low in functional operation
  scan_en_low: assert property (@(posedge u_bench.core_clk) u_bench.scan_en == 1'b0)
    else $error("scan_en rose in a functional run");

  // +scan_en_high raises it once, to see the assertion fail
  initial begin
    if ($test$plusargs("scan_en_high")) begin
      #500;
      force u_bench.scan_en = 1'b1;
      #20;
      release u_bench.scan_en;
    end
  end

  // Checkers bound to RTL modules
  initial begin
    #1;
    if (rse_gate_pkg::wrappers == 0)
      $display("rse_gate_tb: the design is flattened, so the reset checks of the saturation flag do not run");
    else if (rse_saturation_pkg::checkers != rse_saturation_pkg::CHECKERS)
      $error("saturation checks: %0d checkers bound, %0d expected", rse_saturation_pkg::checkers, rse_saturation_pkg::CHECKERS);
  end

endmodule

// The mutant runs simulate the design flattened to one module, in which
// only the gate cells and the SRAM macros keep their instance paths, so the
// checkers are bound to those and not to the RTL modules.
bind ICGx1_ASAP7_75t_R rse_gate_cell_check u_gate_check (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);

bind fakeram_256x128 rse_gate_ram_check u_gate_check (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

bind fakeram_256x64 rse_gate_ram_check u_gate_check (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);

// The flops of revision 1.1 lie outside the cells and macros, so their
// checkers are bound to the RTL modules. A flattened design has none of
// these, nor a clock gate wrapper, and the checkers then stand down.
bind rse_clock_gate rse_gate_wrapper_check u_wrapper_check ();

bind rse_result rse_gate_flop_check #(.FLOP(rse_gate_pkg::SATURATION_FLAG), .SIGNAL("saturation")) u_saturation_check (
  .value (saturation),
  .term  (overflow)
);

bind rse_ctrl rse_gate_flop_check #(.FLOP(rse_gate_pkg::SATURATED_EVENT), .SIGNAL("saturated_event")) u_saturated_event_check (
  .value (saturated_event),
  .term  (1'b0)
);

bind rse_regs rse_gate_flop_check #(.FLOP(rse_gate_pkg::STATUS_SATURATED), .SIGNAL("irq_status[4]")) u_irq_status_check (
  .value (irq_status[4]),
  .term  (irq_set[4])
);

bind rse_regs rse_gate_flop_check #(.FLOP(rse_gate_pkg::ENABLE_SATURATED), .SIGNAL("irq_enable[4]")) u_irq_enable_check (
  .value (irq_enable[4]),
  .term  (1'b0)
);

bind rse_ctrl rse_saturation_core_check u_saturation_reset_check (
  .clk             (clk),
  .reset           (reset),
  .cfg_reset       (cfg_reset),
  .job_start       (job_start),
  .job_active      (job_active),
  .saturation      (saturation),
  .saturated_event (saturated_event)
);

bind rse_regs rse_saturation_register_check u_saturation_reset_check (
  .clk              (clk),
  .reset            (reset),
  .status_saturated (irq_status[4]),
  .enable_saturated (irq_enable[4])
);
