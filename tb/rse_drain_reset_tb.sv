// ============================================================================
// rse_drain_reset_tb.sv  Core reset at the last word of a drain
// ============================================================================

`timescale 1ns/1ps

module rse_drain_reset_tb;

  // ==========================================================================
  // Register map and fields
  // ==========================================================================

  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_DRAIN      = 12'h01C;
  localparam logic [11:0] ADDR_OPA        = 12'h040;
  localparam logic [11:0] ADDR_OPB        = 12'h060;
  localparam logic [11:0] ADDR_RES        = 12'h080;
  localparam logic [11:0] ADDR_REC        = 12'h0A8;

  localparam logic [1:0] OKAY = 2'b00;

  localparam int DRAIN_DONE = 1;
  localparam int ABORTED    = 3;
  localparam int DRAIN_WAIT = 2;
  localparam int DRAIN_RUN  = 3;

  localparam int     WORDS     = 4;
  localparam longint NEVER     = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam longint MAX_EDGES = 20000;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk       = 1'b0;
  logic         cfg_clk        = 1'b0;
  logic         core_rst_n     = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  logic         fill_valid     = 1'b0;
  logic         fill_ready;
  logic [9:0]   fill_addr      = '0;
  logic [127:0] fill_data      = '0;
  logic         drain_valid;
  logic         drain_ready    = 1'b0;
  logic [63:0]  drain_data;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         done;
  logic         irq;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  rse dut (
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

  // ==========================================================================
  // Clocks and failures
  // ==========================================================================

  real    period_ns = 0.833;
  string  scenario  = "setup";
  int     failures  = 0;
  longint edge_count = 0;

  // Edges are numbered from 1, and cfg_clk rises with every odd-numbered
  // core_clk edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    $display("BENCH FAIL %s, edge %0d: %s", scenario, edge_count, message);
    failures++;
  endfunction

  function automatic bit cfg_edge(longint number);
    return number % 2 == 1;
  endfunction

  // ==========================================================================
  // Port monitor (rising core_clk edges)
  // ==========================================================================

  // Each sample is taken just ahead of edge k, so the outputs seen were set
  // by edge k - 1 and the inputs are those that edge k takes.
  bit          checks_on      = 1'b0;
  logic [2:0]  reset_low      = '0;
  bit          hold_previous  = 1'b0;
  logic [63:0] hold_data      = '0;
  bit          bvalid_previous = 1'b0;
  longint      bvalid_rise    = -1;
  longint      quiet_from     = NEVER;
  longint      transfer_edge [$];
  logic [63:0] transfer_data [$];

  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    reset_low  = {reset_low[1:0], core_rst_n !== 1'b1};

    if (edge_count > MAX_EDGES) begin
      fail($sformatf("watchdog: the run passed %0d core_clk edges", MAX_EDGES));
      $display("BENCH FAIL watchdog");
      $finish;
    end

    if (checks_on) begin
      if ($isunknown({drain_valid, fill_ready, done, irq}))
        fail("unknown value on drain_valid, fill_ready, done or irq");

      // reset acted on the previous edge
      if (reset_low[2] && (drain_valid || fill_ready || done))
        fail($sformatf("drain_valid %b, fill_ready %b, done %b after an edge on which the core reset acted",
                       drain_valid, fill_ready, done));

      // a word not taken stays shown
      if (hold_previous && !reset_low[2]) begin
        if (drain_valid !== 1'b1) fail("drain_valid fell while its word was not taken");
        else if (drain_data !== hold_data)
          fail($sformatf("drain_data changed from 0x%016h to 0x%016h while not taken", hold_data, drain_data));
      end

      if (edge_count >= quiet_from && drain_valid === 1'b1)
        fail($sformatf("word 0x%016h presented after the drain ended", drain_data));

      if (drain_valid === 1'b1 && drain_ready) begin
        transfer_edge.push_back(edge_count);
        transfer_data.push_back(drain_data);
      end

      if (s_axil_bvalid === 1'b1 && !bvalid_previous) bvalid_rise = edge_count - 1;
    end

    hold_previous   = drain_valid === 1'b1 && !drain_ready;
    hold_data       = drain_data;
    bvalid_previous = s_axil_bvalid === 1'b1;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic core_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // The falling core_clk edge just ahead of a rising cfg_clk edge
  task automatic cfg_wait();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    cfg_wait();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    waited = 0;
    do begin
      cfg_wait();
      waited++;
    end while (s_axil_awready !== 1'b1 && waited < 16);
    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
      fail($sformatf("write to 0x%03h not accepted", address));
    cfg_wait();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    waited = 0;
    while (s_axil_bvalid !== 1'b1 && waited < 16) begin
      cfg_wait();
      waited++;
    end
    if (s_axil_bvalid !== 1'b1) fail($sformatf("no write response for 0x%03h", address));
    response = s_axil_bresp;
    cfg_wait();
    s_axil_bready = 1'b0;
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h answered %b, OKAY expected", data, address, response));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    cfg_wait();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    waited = 0;
    do begin
      cfg_wait();
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < 16);
    if (s_axil_arready !== 1'b1) fail($sformatf("read of 0x%03h not accepted", address));
    cfg_wait();
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < 16) begin
      cfg_wait();
      waited++;
    end
    if (s_axil_rvalid !== 1'b1) fail($sformatf("no read data for 0x%03h", address));
    data = s_axil_rdata;
    cfg_wait();
    s_axil_rready = 1'b0;
  endtask

  task automatic fill_beat(input logic [9:0] address, input logic [127:0] data);
    int waited;
    fill_valid = 1'b1;
    fill_addr  = address;
    fill_data  = data;
    waited = 0;
    while (fill_ready !== 1'b1 && waited < 16) begin
      @(negedge core_clk);
      waited++;
    end
    if (fill_ready !== 1'b1) fail("fill_ready stayed low");
    @(negedge core_clk);
    fill_valid = 1'b0;
  endtask

  // ==========================================================================
  // Drain steps
  // ==========================================================================

  // Result r(k) = k + 1 of the job below, two to a word
  function automatic logic [63:0] result_word(int index);
    return {32'(2 * index + 2), 32'(2 * index + 1)};
  endfunction

  function automatic logic [31:0] drain_value(int first, int count);
    return (32'(count) << 8) | 32'(first);
  endfunction

  task automatic start_drain(input int first, input int count);
    int     waited;
    longint valid_rise;
    write_okay(ADDR_DRAIN, drain_value(first, count));
    waited = 0;
    while (drain_valid !== 1'b1 && waited < 16) begin
      @(negedge core_clk);
      waited++;
    end
    valid_rise = edge_count;
    if (drain_valid !== 1'b1) fail("drain_valid did not rise after the drain-start");
    else if (valid_rise - bvalid_rise != 4)
      fail($sformatf("drain_valid rose %0d core_clk edges after bvalid, 4 expected", valid_rise - bvalid_rise));
    if (drain_data !== result_word(first))
      fail($sformatf("first word 0x%016h, 0x%016h expected", drain_data, result_word(first)));
  endtask

  task automatic check_irq_status(input logic [4:0] expected, input string when);
    logic [31:0] value;
    axi_read(ADDR_IRQ_STATUS, value);
    if (value[4:0] !== expected) begin
      fail($sformatf("IRQ_STATUS 0x%02h %s, 0x%02h expected (DRAIN_DONE %b, ABORTED %b)",
                     value[4:0], when, expected, value[DRAIN_DONE], value[ABORTED]));
    end
  endtask

  task automatic check_idle_status(input string when);
    logic [31:0] value;
    axi_read(ADDR_STATUS, value);
    if (value[4:0] !== 5'h0 || value[11:8] !== 4'h0)
      fail($sformatf("STATUS 0x%08h %s, no job, drain, reset or error expected", value, when));
  endtask

  task automatic check_transfers(input longint edges[$], input int first);
    if (transfer_edge.size() != edges.size()) begin
      fail($sformatf("%0d words transferred, %0d expected", transfer_edge.size(), edges.size()));
      return;
    end
    foreach (edges[i]) begin
      if (transfer_edge[i] != edges[i])
        fail($sformatf("word %0d transferred on edge %0d, edge %0d expected", i, transfer_edge[i], edges[i]));
      if (transfer_data[i] !== result_word(first + i))
        fail($sformatf("word %0d is 0x%016h, 0x%016h expected", i, transfer_data[i], result_word(first + i)));
    end
  endtask

  // ==========================================================================
  // One drain ended by its last transfer on edge t
  // ==========================================================================

  // The kinds are complete (no reset), reset_t (the core reset acts on edge
  // t) and reset_t1 (it acts on edge t + 1). A reset acts on the edge at
  // which its registered copy is high, so core_rst_n is sampled low on the
  // edge before and on that edge, which is its minimum length of two cycles.
  task automatic drain_case(input string kind, input bit on_cfg_edge);
    logic [31:0] value;
    longint      edges [$];
    longint      t;
    longint      reset_edge;
    longint      done_edge;
    bit          resets;
    bit          aborts;
    bit          irq_expected;

    if (on_cfg_edge) scenario = {kind, ", t on a cfg_clk edge"};
    else scenario = {kind, ", t between cfg_clk edges"};
    resets   = kind != "complete";
    aborts   = kind == "reset_t";
    write_okay(ADDR_IRQ_STATUS, 32'h1F);

    // words 0 to 2 stream, word 3 is held
    transfer_edge.delete();
    transfer_data.delete();
    start_drain(0, WORDS);
    core_wait(3);
    axi_read(ADDR_STATUS, value);
    if (value[DRAIN_RUN] !== 1'b1 || value[DRAIN_WAIT] !== 1'b0)
      fail($sformatf("STATUS 0x%08h while a drain streams, DRAIN_RUN alone expected", value));
    drain_ready = 1'b1;
    for (int i = 0; i < WORDS - 1; i++) begin
      edges.push_back(edge_count + 1);
      @(negedge core_clk);
    end
    drain_ready = 1'b0;
    core_wait(2);

    // edge t and the edges that follow
    while (cfg_edge(edge_count + 2) != on_cfg_edge) @(negedge core_clk);
    t          = edge_count + 2;
    reset_edge = kind == "reset_t" ? t : t + 1;
    done_edge  = cfg_edge(t + 2) ? t + 2 : t + 3;
    edges.push_back(t);
    quiet_from = t + 1;
    while (edge_count < t + 16) begin
      core_rst_n  = !(resets && (edge_count + 1 == reset_edge - 1 || edge_count + 1 == reset_edge));
      drain_ready = edge_count + 1 == t || edge_count + 1 >= t + 6;
      if (edge_count + 1 == t && (drain_valid !== 1'b1 || drain_data !== result_word(WORDS - 1)))
        fail("the last word is not shown ahead of edge t");
      @(negedge core_clk);
      if (done !== 1'b0) fail("done rose without a job");

      // DRAIN_DONE is set on done_edge and irq follows one edge later
      irq_expected = !aborts && edge_count > done_edge;
      if (irq !== irq_expected)
        fail($sformatf("irq %b after edge %0d, %b expected (t = %0d, DRAIN_DONE on edge %0d)",
                       irq, edge_count, irq_expected, t, done_edge));
    end
    if (fill_ready !== 1'b1) fail("fill_ready low 14 cycles after edge t");
    core_rst_n = 1'b1;

    // outcome
    check_irq_status(aborts ? 5'h08 : 5'h02, "after the drain");
    check_idle_status("after the drain");
    check_transfers(edges, 0);
    if (irq !== !aborts) fail($sformatf("irq %b after the drain, %b expected", irq, !aborts));
    drain_ready = 1'b0;
    quiet_from  = NEVER;

    // the port recovers with a one-word drain
    write_okay(ADDR_IRQ_STATUS, 32'h1F);
    transfer_edge.delete();
    transfer_data.delete();
    edges.delete();
    start_drain(2, 1);
    drain_ready = 1'b1;
    edges.push_back(edge_count + 1);
    quiet_from = edge_count + 2;
    core_wait(12);
    check_irq_status(5'h02, "after the one-word drain");
    check_idle_status("after the one-word drain");
    check_transfers(edges, 2);
    drain_ready = 1'b0;
    quiet_from  = NEVER;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam string KINDS [3] = '{"complete", "reset_t", "reset_t1"};

  initial begin
    string selected;
    int    cases;
    int    waited;
    if (!$value$plusargs("case=%s", selected)) selected = "all";

    // both resets for four cfg_clk cycles
    @(negedge core_clk);
    core_wait(8);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    core_wait(4);
    checks_on = 1'b1;

    // A words 0 to 7 hold (k + 1) * 2^8 in lane 0 and B word 0 holds 2^7,
    // so result k is k + 1 after rounding
    for (int k = 0; k < 8; k++) fill_beat({1'b0, 1'b0, 8'(k)}, 128'((k + 1) << 8));
    fill_beat({1'b1, 1'b0, 8'd0}, 128'h80);

    // eight results of one pass into words 0 to 3 of result bank 0
    write_okay(ADDR_OPA + 4,  32'd1);
    write_okay(ADDR_OPA + 8,  32'd8);
    write_okay(ADDR_OPA + 12, 32'd1);
    write_okay(ADDR_OPA + 16, 32'd1);
    write_okay(ADDR_OPB + 8,  32'd1);
    write_okay(ADDR_OPB + 12, 32'd1);
    write_okay(ADDR_OPB + 16, 32'd1);
    write_okay(ADDR_RES + 4,  32'd1);
    write_okay(ADDR_RES + 8,  32'(WORDS));
    write_okay(ADDR_RES + 12, 32'd1);
    write_okay(ADDR_RES + 16, 32'd1);
    write_okay(ADDR_REC,      32'd8);
    write_okay(ADDR_REC + 4,  32'd1);
    write_okay(ADDR_REC + 8,  32'd1);
    write_okay(ADDR_IRQ_ENABLE, 32'(1 << DRAIN_DONE));
    write_okay(ADDR_CONTROL, 32'd1);
    waited = 0;
    while (done !== 1'b1 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (done !== 1'b1) fail("the job did not finish");

    cases = 0;
    foreach (KINDS[i]) begin
      if (selected == "all" || selected == KINDS[i]) begin
        drain_case(KINDS[i], 1'b1);
        drain_case(KINDS[i], 1'b0);
        cases += 2;
      end
    end
    if (cases == 0) fail($sformatf("no case named %s", selected));

    scenario = "end";
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
