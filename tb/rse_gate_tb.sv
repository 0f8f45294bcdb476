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
