// ============================================================================
// scan_shift_tb.sv  Random bits shifted through the eight scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam real PERIOD_NS = 5.0;

  logic              core_clk = 1'b0;
  logic              cfg_clk  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  rse dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_addr      (10'd0),
    .fill_data      (128'd0),
    .drain_valid    (),
    .drain_ready    (1'b0),
    .drain_data     (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .done           (),
    .irq            (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift mode runs both clocks at the same period, edges aligned
  initial forever begin
    #(PERIOD_NS / 2.0);
    core_clk = 1'b1;
    cfg_clk  = 1'b1;
    #(PERIOD_NS / 2.0);
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [31:0] state = 32'h9E37_79B9;
  int          cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +cycles is required");
      $fatal(1);
    end

    // At each falling edge the output left by the last rising edge is
    // read, and the next input bit is applied for the coming one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      $display("SHIFT %0d %b %b", cycle, scan_out, state[CHAINS-1:0]);
      scan_in = state[CHAINS-1:0];
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
