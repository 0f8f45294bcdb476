// ============================================================================
// reset_x_tb.sv  Control outputs known after both resets, from all X
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  logic         core_clk       = 1'b0;
  logic         cfg_clk        = 1'b0;
  logic         core_rst_n     = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  logic         fill_ready;
  logic         drain_valid;
  logic [63:0]  drain_data;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         done;
  logic         irq;
  logic [7:0]   scan_out;

  rse dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_addr      (10'd0),
    .fill_data      (128'd0),
    .drain_valid    (drain_valid),
    .drain_ready    (1'b0),
    .drain_data     (drain_data),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .done           (done),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk is core_clk divided by two, rising edges aligned
  initial forever begin
    #0.5;
    core_clk = 1'b1;
    cfg_clk  = ~cfg_clk;
    #0.5;
    core_clk = 1'b0;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"fill_ready", "drain_valid", "s_axil_awready", "s_axil_wready",
                             "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "s_axil_bresp[0]",
                             "s_axil_bresp[1]", "done", "irq"};

  function automatic logic [OUTPUTS-1:0] unknown();
    logic [OUTPUTS-1:0] bits;
    bits = {irq, done, s_axil_bresp[1], s_axil_bresp[0], s_axil_rvalid, s_axil_bvalid,
            s_axil_arready, s_axil_wready, s_axil_awready, drain_valid, fill_ready};
    for (int i = 0; i < OUTPUTS; i++) unknown[i] = $isunknown(bits[i]);
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int  core_cycles;
  int  cfg_cycles;
  int  watch_cycles;
  real checked_from;
  real first_seen [OUTPUTS];
  logic [OUTPUTS-1:0] seen = '0;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_cycles)) core_cycles = 2;
    if (!$value$plusargs("cfg_reset_cycles=%d", cfg_cycles)) cfg_cycles = 2;
    if (!$value$plusargs("watch_cycles=%d", watch_cycles)) watch_cycles = 200;

    // Both resets from time zero, each released after its minimum
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #0.25 core_rst_n = 1'b1;
      end
      begin
        repeat (cfg_cycles) @(posedge cfg_clk);
        #0.25 cfg_rst_n = 1'b1;
      end
    join
    checked_from = $realtime;
    if ($test$plusargs("show_start")) $display("reset_x_tb: at release fill_ready=%b done=%b irq=%b", fill_ready, done, irq);

    // Every half cycle while idle
    repeat (2 * watch_cycles) begin
      logic [OUTPUTS-1:0] now;
      now = unknown();
      for (int i = 0; i < OUTPUTS; i++)
        if (now[i] && !seen[i]) begin
          seen[i] = 1'b1;
          first_seen[i] = $realtime;
          $display("reset_x_tb: %s unknown at %.2f ns", names[i], $realtime);
        end
      #0.5;
    end

    if (seen == '0)
      $display("RESULT PASS no control output unknown from %.2f to %.2f ns (core reset %0d cycles, cfg reset %0d cycles)",
               checked_from, $realtime, core_cycles, cfg_cycles);
    else begin
      string list;
      list = "";
      for (int i = 0; i < OUTPUTS; i++) if (seen[i]) list = {list, list == "" ? "" : " ", names[i]};
      $display("RESULT FAIL %0d control outputs unknown after both resets (core %0d cycles, cfg %0d cycles): %s",
               $countones(seen), core_cycles, cfg_cycles, list);
    end
    $finish;
  end

endmodule
