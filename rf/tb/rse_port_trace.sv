// ============================================================================
// rse_port_trace.sv  Port trace of rse, one line per core_clk edge
// ============================================================================

`timescale 1ns/1ps

// Each line holds the ports as they stand before a rising core_clk edge,
// which is when the block and the benches sample them. cfg_clk toggles on
// every such edge, so its value in the line tells which phase it ends.
module rse_port_trace (
  input logic         core_clk,
  input logic         cfg_clk,
  input logic         core_rst_n,
  input logic         cfg_rst_n,
  input logic         fill_valid,
  input logic         fill_ready,
  input logic [9:0]   fill_addr,
  input logic [127:0] fill_data,
  input logic         drain_valid,
  input logic         drain_ready,
  input logic [63:0]  drain_data,
  input logic         s_axil_awvalid,
  input logic         s_axil_awready,
  input logic [11:0]  s_axil_awaddr,
  input logic         s_axil_wvalid,
  input logic         s_axil_wready,
  input logic [31:0]  s_axil_wdata,
  input logic [3:0]   s_axil_wstrb,
  input logic         s_axil_bvalid,
  input logic         s_axil_bready,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_arvalid,
  input logic         s_axil_arready,
  input logic [11:0]  s_axil_araddr,
  input logic         s_axil_rvalid,
  input logic         s_axil_rready,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp,
  input logic         done,
  input logic         irq,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  int      file   = 0;
  longint  edges  = 0;
  realtime traced = -1.0;
  string   path;

  // Header
  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "port trace: cannot open %s", path);
      $fdisplay(file, "# rse port trace");
      $fdisplay(file, "ports core_clk:1 cfg_clk:1 core_rst_n:1 cfg_rst_n:1 fill_valid:1 fill_ready:1 fill_addr:10 fill_data:128 drain_valid:1 drain_ready:1 drain_data:64 s_axil_awvalid:1 s_axil_awready:1 s_axil_awaddr:12 s_axil_wvalid:1 s_axil_wready:1 s_axil_wdata:32 s_axil_wstrb:4 s_axil_bvalid:1 s_axil_bready:1 s_axil_bresp:2 s_axil_arvalid:1 s_axil_arready:1 s_axil_araddr:12 s_axil_rvalid:1 s_axil_rready:1 s_axil_rdata:32 s_axil_rresp:2 done:1 irq:1 scan_en:1 scan_in:8 scan_out:8");
    end
  end

  function automatic void trace_edge();
    $fdisplay(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
              edges, core_clk, cfg_clk, core_rst_n, cfg_rst_n, fill_valid, fill_ready, fill_addr, fill_data,
              drain_valid, drain_ready, drain_data, s_axil_awvalid, s_axil_awready, s_axil_awaddr,
              s_axil_wvalid, s_axil_wready, s_axil_wdata, s_axil_wstrb, s_axil_bvalid, s_axil_bready,
              s_axil_bresp, s_axil_arvalid, s_axil_arready, s_axil_araddr, s_axil_rvalid, s_axil_rready,
              s_axil_rdata, s_axil_rresp, done, irq, scan_en, scan_in, scan_out);
    edges++;
    traced = $realtime;
  endfunction

  // One line per edge
  always @(posedge core_clk) begin
    if (file != 0) trace_edge();
  end

  // A bench that finishes on a rising edge may do so before the line
  // above is written, often at the edge where its first check failed, so
  // that edge is written here. A trace without the end line was cut short.
  final begin
    if (file != 0) begin
      if (core_clk === 1'b1 && $realtime != traced) trace_edge();
      $fdisplay(file, "end %0d", edges);
      $fclose(file);
    end
  end

endmodule

bind rse rse_port_trace u_port_trace (
  .core_clk       (core_clk),
  .cfg_clk        (cfg_clk),
  .core_rst_n     (core_rst_n),
  .cfg_rst_n      (cfg_rst_n),
  .fill_valid     (fill_valid),
  .fill_ready     (fill_ready),
  .fill_addr      (fill_addr),
  .fill_data      (fill_data),
  .drain_valid    (drain_valid),
  .drain_ready    (drain_ready),
  .drain_data     (drain_data),
  .s_axil_awvalid (s_axil_awvalid),
  .s_axil_awready (s_axil_awready),
  .s_axil_awaddr  (s_axil_awaddr),
  .s_axil_wvalid  (s_axil_wvalid),
  .s_axil_wready  (s_axil_wready),
  .s_axil_wdata   (s_axil_wdata),
  .s_axil_wstrb   (s_axil_wstrb),
  .s_axil_bvalid  (s_axil_bvalid),
  .s_axil_bready  (s_axil_bready),
  .s_axil_bresp   (s_axil_bresp),
  .s_axil_arvalid (s_axil_arvalid),
  .s_axil_arready (s_axil_arready),
  .s_axil_araddr  (s_axil_araddr),
  .s_axil_rvalid  (s_axil_rvalid),
  .s_axil_rready  (s_axil_rready),
  .s_axil_rdata   (s_axil_rdata),
  .s_axil_rresp   (s_axil_rresp),
  .done           (done),
  .irq            (irq),
  .scan_en        (scan_en),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);
