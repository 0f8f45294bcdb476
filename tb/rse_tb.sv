// ============================================================================
// rse_tb.sv  Self-checking testbench of the recurrence stream engine
// ============================================================================

`timescale 1ns/1ps

module rse_tb;

  // ==========================================================================
  // Register map, responses and codes
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_JOB        = 12'h014;
  localparam logic [11:0] ADDR_LANE_MASK  = 12'h018;
  localparam logic [11:0] ADDR_DRAIN      = 12'h01C;
  localparam logic [11:0] ADDR_OPA        = 12'h040;
  localparam logic [11:0] ADDR_OPB        = 12'h060;
  localparam logic [11:0] ADDR_RES        = 12'h080;
  localparam logic [11:0] ADDR_REC        = 12'h0A8;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int JOB_DONE   = 0;
  localparam int DRAIN_DONE = 1;
  localparam int REFUSED    = 2;
  localparam int ABORTED    = 3;
  localparam int SATURATED  = 4;   // revision 1.1
  localparam logic [4:0] IRQ_ALL = 5'h1F;

  localparam int KIND_PLAIN = 0;
  localparam int KIND_START = 1;
  localparam int KIND_DRAIN = 2;

  localparam int UNCHECKED = -2;
  localparam int PREDICTED = -1;

  localparam int OVERHEAD_MIN = 6;
  localparam int OVERHEAD_MAX = 40;

  typedef struct packed {
    logic [7:0]       base;
    logic [2:0][7:0]  stride;
    logic [2:0][15:0] bound;
  } iter_t;

  typedef struct packed {
    iter_t            opa;
    iter_t            opb;
    iter_t            res;
    logic [2:0][15:0] rec;
    logic             opbank;
    logic             resbank;
    logic             emit;
    logic [7:0]       mask;
  } job_t;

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
  // Run settings, random numbers, failures
  // ==========================================================================

  string       test_name   = "workload";
  int          seed        = 1;
  int          max_errors  = 1;
  longint      max_cycles  = 400000;
  int          failures    = 0;
  int          queues      = 4;
  real         period_ns   = 1.0;
  longint      cycle       = 0;
  logic [63:0] random_state     = 64'h2545F4914F6CDD1D;
  logic [63:0] background_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [31:0] random32();
    random_state = xorshift(random_state);
    return random_state[63:32];
  endfunction

  function automatic logic [31:0] background32();
    background_state = xorshift(background_state);
    return background_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    failures++;
    if (failures >= max_errors) $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles on every core_clk rising edge, so its rising edges fall
  // on the odd-numbered core_clk edges.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  task automatic core_tick();
    @(negedge core_clk);
  endtask

  task automatic core_ticks(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // The negative core_clk edge just before a cfg_clk rising edge
  task automatic cfg_tick();
    do @(negedge core_clk); while (cfg_clk !== 1'b0);
  endtask

  // ==========================================================================
  // Reference state
  // ==========================================================================

  logic [127:0] operand_model [0:1023];
  bit           operand_known [0:1023];
  logic [63:0]  result_model  [0:511];
  bit           result_known  [0:511];
  logic [31:0]  reg_model     [0:1023];

  logic [4:0]   irq_status    = '0;
  logic [4:0]   irq_dontcare  = '0;
  bit           irq_keep_dontcare = 1'b0;
  longint       irq_touched   = 0;
  int           error_code    = 0;
  bit           error_known   = 1'b1;

  bit           checks_on     = 1'b0;
  logic [3:0]   core_history  = '0;
  logic [3:0]   cfg_history   = '0;
  bit           core_reset_asserted = 1'b0;
  longint       fill_grace    = 0;
  longint       cfg_release_cycle   = 0;

  // job
  bit           job_pending        = 1'b0;
  job_t         job_current;
  longint       job_start_cycle    = 0;
  bit           job_cfg_reset      = 1'b0;
  bit           job_waits_drain    = 1'b0;
  int           job_blocking_drain = -1;
  bit           job_maybe_aborted  = 1'b0;
  longint       job_span           = 0;
  longint       job_cycles         = 0;
  real          job_start_ns       = 0.0;
  real          job_done_ns        = 0.0;
  longint       done_cycle         = 0;
  bit           model_saturated    = 1'b0;
  longint       model_sat_first    = -1;
  longint       model_sat_last     = -1;
  int           start_guard        = 6;
  int           done_count         = 0;
  bit           done_previous      = 1'b0;
  int           overhead_reference = -1;
  bit           timing_checks      = 1'b1;
  bit           allow_unknown      = 1'b0;
  bit           model_unknown      = 1'b0;
  logic [7:0]   pending_address [$];
  logic [63:0]  pending_word    [$];
  int           pending_results    = 0;

  // START in flight
  bit           start_in_flight    = 1'b0;
  bit           start_accepting    = 1'b0;
  bit           start_bank         = 1'b0;
  bit           start_reset_seen   = 1'b0;
  longint       start_handshake    = 0;
  real          start_handshake_ns = 0.0;

  // fill
  typedef struct packed {
    logic [9:0]   address;
    logic [127:0] data;
  } beat_t;
  beat_t        fill_queue [$];
  int           fill_gap_percent   = 0;
  bit           fill_commit        = 1'b0;
  bit           own_valid          = 1'b0;
  bit           own_bank           = 1'b0;
  beat_t        held_beats [$];
  longint       first_held_cycle   = 0;
  logic [9:0]   recent_address [4];
  longint       recent_cycle   [4];
  int           beat_count         = 0;

  // drain
  int           drain_mode         = 0;
  bit           drain_active       = 1'b0;
  int           drain_first        = 0;
  int           drain_count        = 0;
  int           drain_bank         = 0;
  int           drain_got          = 0;
  int           drain_serial       = 0;
  bit           drain_wait_job     = 1'b0;
  bit           drain_cfg_reset    = 1'b0;
  bit           tent_valid         = 1'b0;
  bit           tent_promoted      = 1'b0;
  int           tent_first         = 0;
  int           tent_count         = 0;
  int           tent_bank          = 0;
  bit           tent_wait_job      = 1'b0;
  longint       drain_done_cycle   = 0;
  int           drain_done_count   = 0;
  int           drain_words        = 0;
  bit           drain_transfer_previous = 1'b0;
  bit           drain_hold_previous     = 1'b0;
  logic [63:0]  drain_hold_data         = '0;
  bit           drain_latency_armed     = 1'b0;
  longint       drain_latency_due       = 0;
  bit           drain_latency_ready     = 1'b0;
  bit           bvalid_core_previous    = 1'b0;
  bit           irq_seen                = 1'b0;
  longint       irq_rise_cycle          = 0;
  longint       irq_fall_cycle          = 0;
  int           irq_rises               = 0;
  int           irq_falls               = 0;
  longint       last_handshake_edge     = 0;
  int           drain_latency_checked   = 0;
  int           drain_latency_ready_low = 0;

  // AXI monitor
  int           writes_outstanding = 0;
  int           reads_outstanding  = 0;
  bit           awready_previous   = 1'b0;
  bit           bhold_previous     = 1'b0;
  logic [1:0]   bhold_response     = '0;
  bit           rhold_previous     = 1'b0;
  logic [33:0]  rhold_value        = '0;
  int           axi_backpressure   = 0;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      operand_model[i] = '0;
      operand_known[i] = 1'b0;
      reg_model[i]     = '0;
    end
    for (int i = 0; i < 512; i++) begin
      result_model[i] = '0;
      result_known[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      recent_address[i] = '0;
      recent_cycle[i]   = -100;
    end
    job_current = '0;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      ADDR_IRQ_ENABLE:                          return 32'h0000_001F;
      ADDR_JOB:                                 return 32'h0000_0111;
      ADDR_LANE_MASK:                           return 32'h0000_00FF;
      ADDR_DRAIN:                               return 32'h011F_FFFF;
      ADDR_OPA, ADDR_OPB, ADDR_RES:             return 32'h0000_00FF;
      ADDR_OPA + 4, ADDR_OPB + 4, ADDR_RES + 4: return 32'h00FF_FFFF;
      ADDR_OPA + 8, ADDR_OPA + 12, ADDR_OPA + 16,
      ADDR_OPB + 8, ADDR_OPB + 12, ADDR_OPB + 16,
      ADDR_RES + 8, ADDR_RES + 12, ADDR_RES + 16,
      ADDR_REC, ADDR_REC + 4, ADDR_REC + 8:      return 32'h0000_FFFF;
      default:                                  return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] id_value();
    return 32'h5253_0200 | 32'(queues);
  endfunction

  function automatic void registers_reset();
    for (int i = 0; i < 1024; i++) reg_model[i] = '0;
    reg_model[ADDR_LANE_MASK >> 2] = 32'h0000_00FF;
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void irq_touch();
    irq_touched = cycle;
  endfunction

  function automatic void irq_event(int bit_index);
    irq_status[bit_index] = 1'b1;
    irq_touch();
  endfunction

  function automatic logic [4:0] irq_enable();
    return reg_model[ADDR_IRQ_ENABLE >> 2][4:0];
  endfunction

  function automatic iter_t iter_from(logic [11:0] address);
    iter_t value;
    value.base   = reg_model[address >> 2][7:0];
    value.stride = reg_model[(address + 4) >> 2][23:0];
    for (int k = 0; k < 3; k++) value.bound[k] = reg_model[(address + 8 + 4 * k) >> 2][15:0];
    return value;
  endfunction

  function automatic job_t desc_from_registers();
    job_t value;
    value.opa = iter_from(ADDR_OPA);
    value.opb = iter_from(ADDR_OPB);
    value.res = iter_from(ADDR_RES);
    for (int k = 0; k < 3; k++) value.rec[k] = reg_model[(ADDR_REC + 4 * k) >> 2][15:0];
    value.opbank  = reg_model[ADDR_JOB >> 2][0];
    value.resbank = reg_model[ADDR_JOB >> 2][4];
    value.emit    = reg_model[ADDR_JOB >> 2][8];
    value.mask    = reg_model[ADDR_LANE_MASK >> 2][7:0];
    return value;
  endfunction

  // ==========================================================================
  // Reference model of a job
  // ==========================================================================

  function automatic longint wrap48(longint value);
    return (value <<< 16) >>> 16;
  endfunction

  function automatic logic [31:0] round_saturate(longint partial);
    longint quotient;
    longint remainder;
    quotient  = partial >>> 15;
    remainder = partial & 64'h7FFF;
    if (remainder > 64'h4000 || (remainder == 64'h4000 && quotient[0])) quotient = quotient + 1;
    if (quotient > 64'sd2147483647) quotient = 64'sd2147483647;
    if (quotient < -64'sd2147483648) quotient = -64'sd2147483648;
    return quotient[31:0];
  endfunction

  // The overflow case of sat32: the rounded value lies outside 32 bits
  function automatic bit saturates(longint partial);
    longint quotient;
    longint remainder;
    quotient  = partial >>> 15;
    remainder = partial & 64'h7FFF;
    if (remainder > 64'h4000 || (remainder == 64'h4000 && quotient[0])) quotient = quotient + 1;
    return quotient > 64'sd2147483647 || quotient < -64'sd2147483648;
  endfunction

  function automatic longint dot_product(logic [127:0] a, logic [127:0] b, logic [7:0] mask);
    longint sum;
    shortint x;
    shortint y;
    sum = 0;
    for (int lane = 0; lane < 8; lane++) begin
      x = a[16 * lane +: 16];
      y = b[16 * lane +: 16];
      if (mask[lane]) sum = sum + longint'(x) * longint'(y);
    end
    return sum;
  endfunction

  function automatic logic [7:0] iter_value(iter_t it, int c0, int c1, int c2);
    int value;
    value = int'(it.base) + int'(it.stride[0]) * c0 + int'(it.stride[1]) * c1 + int'(it.stride[2]) * c2;
    return value[7:0];
  endfunction

  function automatic void iter_advance(iter_t it, inout int c0, inout int c1, inout int c2);
    c0++;
    if (c0 >= int'(it.bound[0])) begin
      c0 = 0;
      c1++;
      if (c1 >= int'(it.bound[1])) begin
        c1 = 0;
        c2++;
        if (c2 >= int'(it.bound[2])) c2 = 0;
      end
    end
  endfunction

  function automatic longint job_steps(job_t j);
    return longint'(j.rec[0]) * longint'(j.rec[1]) * longint'(j.rec[2]);
  endfunction

  function automatic longint expected_span(job_t j);
    longint distance;
    distance = longint'(j.rec[0]) * longint'(j.rec[1]);
    if (j.rec[2] == 1 || distance >= 8) return job_steps(j);
    return 8 * (longint'(j.rec[2]) - 1) + distance;
  endfunction

  // Results of a job in pending_address and pending_word, in write order
  function automatic void model_job(job_t j);
    int          n0, n1, n2;
    int          r0, r1, r2;
    int          a0, a1, a2;
    int          b0, b1, b2;
    int          w0, w1, w2;
    int          slot, pass, queue;
    longint      steps;
    longint      queue_data [6][16];
    int          queue_head [6];
    int          queue_count [6];
    logic [9:0]  a_index, b_index;
    longint      dot, feed, partial;
    logic [31:0] even_result, result;
    bit          have_even;

    n0 = int'(j.rec[0]);
    n1 = int'(j.rec[1]);
    n2 = int'(j.rec[2]);
    steps = job_steps(j);
    r0 = 0; r1 = 0; r2 = 0;
    a0 = 0; a1 = 0; a2 = 0;
    b0 = 0; b1 = 0; b2 = 0;
    w0 = 0; w1 = 0; w2 = 0;
    for (int q = 0; q < 6; q++) begin
      queue_head[q]  = 0;
      queue_count[q] = 0;
    end
    have_even = 1'b0;
    even_result = '0;
    model_unknown = 1'b0;
    model_saturated = 1'b0;
    model_sat_first = -1;
    model_sat_last  = -1;
    pending_address.delete();
    pending_word.delete();
    pending_results = 0;

    for (longint t = 0; t < steps; t++) begin
      slot = r0 + n0 * r1;
      pass = r2;
      queue = slot % queues;
      a_index = {1'b0, j.opbank, iter_value(j.opa, a0, a1, a2)};
      b_index = {1'b1, j.opbank, iter_value(j.opb, b0, b1, b2)};
      if (!operand_known[a_index] || !operand_known[b_index]) model_unknown = 1'b1;
      dot = dot_product(operand_model[a_index], operand_model[b_index], j.mask);

      feed = 0;
      if (pass > 0) begin
        if (queue_count[queue] == 0) begin
          fail("reference model: pop from an empty queue");
          return;
        end
        feed = queue_data[queue][queue_head[queue]];
        queue_head[queue] = (queue_head[queue] + 1) % 16;
        queue_count[queue]--;
      end
      partial = wrap48(dot + feed);
      if (pass < n2 - 1) begin
        if (queue_count[queue] == 16) begin
          fail("reference model: queue overflow");
          return;
        end
        queue_data[queue][(queue_head[queue] + queue_count[queue]) % 16] = partial;
        queue_count[queue]++;
      end

      if (j.emit || pass == n2 - 1) begin
        result = round_saturate(partial);
        if (saturates(partial)) begin
          model_saturated = 1'b1;
          if (model_sat_first < 0) model_sat_first = pending_results;
          model_sat_last = pending_results;
        end
        pending_results++;
        if (!have_even) begin
          even_result = result;
          have_even = 1'b1;
        end else begin
          pending_address.push_back(iter_value(j.res, w0, w1, w2));
          pending_word.push_back({result, even_result});
          iter_advance(j.res, w0, w1, w2);
          have_even = 1'b0;
        end
      end

      iter_advance(j.opa, a0, a1, a2);
      iter_advance(j.opb, b0, b1, b2);
      r0++;
      if (r0 == n0) begin
        r0 = 0;
        r1++;
        if (r1 == n1) begin
          r1 = 0;
          r2++;
        end
      end
    end
    if (have_even) begin
      pending_address.push_back(iter_value(j.res, w0, w1, w2));
      pending_word.push_back({32'h0, even_result});
    end
  endfunction

  // ==========================================================================
  // Monitors: core_clk side
  // ==========================================================================

  function automatic void mark_recent_unknown();
    for (int i = 0; i < 4; i++) begin
      if (cycle - recent_cycle[i] <= 4) operand_known[recent_address[i]] = 1'b0;
    end
  endfunction

  function automatic void fill_transfer(logic [9:0] address, logic [127:0] data);
    beat_count++;
    if (start_accepting && address[8] == start_bank)
      fail($sformatf("bench sequence: fill to operand bank %0d after its START handshake", start_bank));
    for (int i = 3; i > 0; i--) begin
      recent_address[i] = recent_address[i - 1];
      recent_cycle[i]   = recent_cycle[i - 1];
    end
    recent_address[0] = address;
    recent_cycle[0]   = cycle;
    if (own_valid && address[8] == own_bank) begin
      if (held_beats.size() == 0) first_held_cycle = cycle;
      if (held_beats.size() >= 3)
        fail($sformatf("fill beat %0d accepted to owned bank %0d while the fill buffer already holds %0d beats",
                       beat_count, own_bank, held_beats.size()));
      held_beats.push_back({address, data});
    end else begin
      operand_model[address] = data;
      operand_known[address] = 1'b1;
    end
  endfunction

  function automatic void apply_pending_results(bit known);
    logic [8:0] index;
    for (int i = 0; i < pending_address.size(); i++) begin
      index = {job_current.resbank, pending_address[i]};
      result_model[index] = pending_word[i];
      result_known[index] = known;
    end
    pending_address.delete();
    pending_word.delete();
  endfunction

  function automatic void job_done_event();
    if (!job_pending) begin
      fail("done without an accepted job");
      return;
    end
    if (drain_active && drain_serial == job_blocking_drain)
      fail($sformatf("done before the drain of result bank %0d ended (%0d of %0d words)",
                     drain_bank, drain_got, drain_count));
    apply_pending_results(!model_unknown);
    foreach (held_beats[i]) begin
      operand_model[held_beats[i].address] = held_beats[i].data;
      operand_known[held_beats[i].address] = 1'b1;
    end
    held_beats.delete();
    own_valid   = 1'b0;
    job_pending = 1'b0;
    done_cycle  = cycle;
    done_count++;
    job_done_ns = $realtime - period_ns;
    job_cycles  = cycle - 1 - job_start_cycle;
    fill_grace  = cycle + 10;
    if (!job_cfg_reset) begin
      irq_event(JOB_DONE);
      // SATURATED is set with JOB_DONE when a result of the job saturated
      if (model_saturated) irq_event(SATURATED);
      if (model_unknown) irq_dontcare[SATURATED] = 1'b1;
    end
    if (drain_wait_job && drain_bank == int'(job_current.resbank)) drain_wait_job = 1'b0;
    if (tent_wait_job && tent_bank == int'(job_current.resbank)) tent_wait_job = 1'b0;
    if (timing_checks && !job_waits_drain && !job_maybe_aborted) begin
      longint overhead;
      overhead = job_cycles - job_span;
      if (overhead < OVERHEAD_MIN || overhead > OVERHEAD_MAX)
        fail($sformatf("job of %0d steps took %0d cycles from START to done, issue span %0d, overhead %0d outside %0d..%0d",
                       job_steps(job_current), job_cycles, job_span, overhead, OVERHEAD_MIN, OVERHEAD_MAX));
      else if (overhead_reference < 0)
        overhead_reference = int'(overhead);
      else if (overhead > overhead_reference + 2 || overhead < overhead_reference - 2)
        fail($sformatf("job of %0d steps (D %0d, %0d passes) took %0d cycles, overhead %0d against %0d of the first job; result bank %0d, last drain of bank %0d ended %0d cycles before START",
                       job_steps(job_current), int'(job_current.rec[0]) * int'(job_current.rec[1]),
                       job_current.rec[2], job_cycles, overhead, overhead_reference, job_current.resbank, drain_bank, job_start_cycle - drain_done_cycle));
    end
  endfunction

  function automatic void drain_promote();
    drain_active    = 1'b1;
    drain_first     = tent_first;
    drain_count     = tent_count;
    drain_bank      = tent_bank;
    drain_got       = 0;
    drain_wait_job  = tent_wait_job;
    drain_cfg_reset = 1'b0;
    tent_promoted   = 1'b1;
    drain_serial++;
  endfunction

  function automatic void drain_word(logic [63:0] data);
    logic [8:0] index;
    if (!drain_active) begin
      if (tent_valid && !tent_promoted) drain_promote();
      else begin
        fail($sformatf("drain word 0x%016h without an accepted drain", data));
        return;
      end
    end
    if (drain_wait_job)
      fail("drain of a result bank streamed before the job that writes it ended");
    index = {drain_bank[0], 8'(drain_first + drain_got)};
    if (result_known[index] && data !== result_model[index])
      fail($sformatf("drain of bank %0d word 0x%02h: read 0x%016h, model 0x%016h",
                     drain_bank, index[7:0], data, result_model[index]));
    drain_got++;
    drain_words++;
    if (drain_got == drain_count) begin
      drain_active = 1'b0;
      drain_done_cycle = cycle;
      drain_done_count++;
      if (drain_cfg_reset) begin
        irq_dontcare[DRAIN_DONE] = 1'b1;
        irq_status[DRAIN_DONE] = 1'b1;
        irq_touch();
      end else irq_event(DRAIN_DONE);
    end
  endfunction

  function automatic void core_reset_event();
    bit aborted;
    aborted = 1'b0;
    if (job_pending) begin
      aborted     = 1'b1;
      job_pending = 1'b0;
      for (int i = 0; i < pending_address.size(); i++) result_known[{job_current.resbank, pending_address[i]}] = 1'b0;
      pending_address.delete();
      pending_word.delete();
    end
    if (start_in_flight) start_reset_seen = 1'b1;
    own_valid = 1'b0;
    held_beats.delete();
    if (drain_active) begin
      aborted      = 1'b1;
      drain_active = 1'b0;
    end
    mark_recent_unknown();
    if (aborted) irq_event(ABORTED);
    irq_touch();
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_history = {core_history[2:0], core_rst_n};
    if (cycle[0]) cfg_history = {cfg_history[2:0], cfg_rst_n};
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      $finish;
    end
    if (checks_on) begin
      core_checks();
      if (cycle[0]) cfg_checks();
    end
  end

  function automatic void core_checks();
    bit reset_out;
    bit quiet;
    if ($isunknown({fill_ready, drain_valid, done, irq}))
      fail("unknown value on fill_ready, drain_valid, done or irq");

    // edges of irq, by the sample that first sees them
    if (irq === 1'b1 && !irq_seen) begin
      irq_rise_cycle = cycle;
      irq_rises++;
    end
    if (irq !== 1'b1 && irq_seen) begin
      irq_fall_cycle = cycle;
      irq_falls++;
    end
    irq_seen = (irq === 1'b1);

    // outputs set by an edge at which the registered core reset was high
    reset_out = !core_history[2];
    if (reset_out && (fill_ready || drain_valid || done))
      fail($sformatf("core reset: fill_ready %b, drain_valid %b, done %b not held low", fill_ready, drain_valid, done));

    // done
    if (done === 1'b1) begin
      if (done_previous) fail("done high for more than one cycle");
      else job_done_event();
    end
    done_previous = (done === 1'b1);

    // drain
    if (drain_hold_previous && !reset_out && core_history[1]) begin
      if (drain_valid !== 1'b1) fail("drain_valid dropped without a transfer");
      else if (drain_data !== drain_hold_data)
        fail($sformatf("drain_data changed from 0x%016h to 0x%016h while held", drain_hold_data, drain_data));
    end
    if (drain_valid === 1'b1) begin
      if (!drain_active && !(tent_valid && !tent_promoted)) fail("drain_valid high without an accepted drain");
      else if (drain_ready) drain_word(drain_data);
    end else if (drain_active && drain_transfer_previous && drain_ready && drain_got > 0 && !reset_out && core_history[1])
      fail($sformatf("drain gap after word %0d of %0d while drain_ready stayed high", drain_got, drain_count));
    drain_transfer_previous = drain_valid && drain_ready;
    drain_hold_previous     = drain_valid && !drain_ready;
    drain_hold_data         = drain_data;

    // drain start latency
    // A drain-start to a free bank raises drain_valid on the fourth edge
    // after the one that raised bvalid, and this monitor sees both one edge late.
    if (drain_latency_armed) begin
      if (core_history != 4'hF) drain_latency_armed = 1'b0;
      else if (cycle < drain_latency_due && drain_valid === 1'b1) begin
        fail($sformatf("drain_valid rose %0d core_clk edges after the drain-start response, 4 expected",
                       cycle - (drain_latency_due - 4)));
        drain_latency_armed = 1'b0;
      end else if (cycle == drain_latency_due - 1) begin
        drain_latency_ready = (drain_ready === 1'b1);
      end else if (cycle == drain_latency_due) begin
        if (drain_valid !== 1'b1) fail("drain_valid low on the fourth core_clk edge after the drain-start response");
        drain_latency_armed = 1'b0;
        drain_latency_checked++;
        if (!drain_latency_ready) drain_latency_ready_low++;
      end
    end
    if (s_axil_bvalid === 1'b1 && !bvalid_core_previous && tent_valid && !tent_wait_job &&
        s_axil_bresp === OKAY && core_history == 4'hF && !core_reset_asserted) begin
      drain_latency_armed = 1'b1;
      drain_latency_due   = cycle + 4;
    end
    bvalid_core_previous = (s_axil_bvalid === 1'b1);

    // fill
    if (fill_valid && fill_ready === 1'b1) fill_transfer(fill_addr, fill_data);
    if (held_beats.size() > 0 && cycle >= first_held_cycle + 3 && fill_ready === 1'b1)
      fail($sformatf("fill_ready high %0d cycles after a beat was held for owned bank %0d",
                     cycle - first_held_cycle, own_bank));
    quiet = core_history == 4'hF && held_beats.size() == 0 && cycle > fill_grace;
    if (quiet && fill_ready !== 1'b1) fail("fill_ready low with an empty fill buffer and no core reset");

    // the registered core reset acts on this edge
    if (!core_history[1] && core_history[2]) core_reset_event();
    if (!core_history[1]) fill_grace = cycle + 6;

    // irq follows IRQ_STATUS and IRQ_ENABLE
    if (cycle > irq_touched + 6 && cfg_history == 4'hF && cycle > cfg_release_cycle + 6 &&
        (irq_enable() & irq_dontcare) == 5'h0) begin
      if (irq !== |(irq_status & irq_enable()))
        fail($sformatf("irq %b with IRQ_STATUS 0x%h and IRQ_ENABLE 0x%h", irq, irq_status, irq_enable()));
    end
  endfunction

  // ==========================================================================
  // Monitors: cfg_clk side (rising cfg_clk edges)
  // ==========================================================================

  function automatic void cfg_checks();
    bit reset_out;
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
      fail("unknown value on an AXI ready or valid");
    reset_out = !cfg_history[2];
    if (reset_out) begin
      if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
        fail("AXI ready or valid high during cfg reset");
      writes_outstanding = 0;
      reads_outstanding  = 0;
      awready_previous   = 1'b0;
      bhold_previous     = 1'b0;
      rhold_previous     = 1'b0;
      return;
    end

    // write channels
    if (s_axil_awready !== s_axil_wready)
      fail($sformatf("awready %b and wready %b differ", s_axil_awready, s_axil_wready));
    if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
      fail("awready without both awvalid and wvalid");
    if (s_axil_awready && awready_previous) fail("awready high for two cfg_clk cycles");
    awready_previous = s_axil_awready;
    if (s_axil_bvalid && writes_outstanding == 0) fail("bvalid without an outstanding write");
    if (bhold_previous && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== bhold_response))
      fail("write response not held until bready");
    if (s_axil_bvalid && s_axil_bresp !== OKAY && s_axil_bresp !== SLVERR)
      fail($sformatf("bresp %b", s_axil_bresp));
    bhold_previous = s_axil_bvalid && !s_axil_bready;
    bhold_response = s_axil_bresp;
    if (s_axil_bvalid && s_axil_bready) writes_outstanding--;
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) writes_outstanding++;
    if (writes_outstanding > 1) fail("two writes outstanding");

    // read channels
    if (s_axil_rvalid && reads_outstanding == 0) fail("rvalid without an outstanding read");
    if (rhold_previous && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== rhold_value))
      fail("read data not held until rready");
    if (s_axil_rvalid && $isunknown(s_axil_rdata)) fail("rdata unknown while rvalid is high");
    rhold_previous = s_axil_rvalid && !s_axil_rready;
    rhold_value    = {s_axil_rresp, s_axil_rdata};
    if (s_axil_rvalid && s_axil_rready) reads_outstanding--;
    if (s_axil_arvalid && s_axil_arready) reads_outstanding++;
    if (reads_outstanding > 1) fail("two reads outstanding");
  endfunction

  // ==========================================================================
  // Background drivers
  // ==========================================================================

  // The power runs hold the fill bus between beats, as a DMA engine does,
  // so that only real transfers move it. The other runs drive random
  // values there to check that the block ignores them.
  bit quiet_fill;

  initial begin : fill_driver
    logic [31:0] draw;
    forever begin
      @(negedge core_clk);
      if (fill_valid && fill_commit) begin
        void'(fill_queue.pop_front());
        fill_valid  = 1'b0;
        fill_commit = 1'b0;
      end
      if (!fill_valid) begin
        draw = background32();
        if (!quiet_fill) begin
          fill_addr = draw[9:0];
          fill_data = {draw, ~draw, draw ^ 32'h5A5A_5A5A, draw};
        end
        if (fill_queue.size() > 0 && (fill_gap_percent == 0 || int'(draw[31:24]) % 100 >= fill_gap_percent)) begin
          fill_addr  = fill_queue[0].address;
          fill_data  = fill_queue[0].data;
          fill_valid = 1'b1;
        end
      end
      if (fill_valid && fill_ready === 1'b1) fill_commit = 1'b1;
    end
  end

  initial begin : drain_ready_driver
    logic [31:0] draw;
    forever begin
      @(negedge core_clk);
      draw = background32();
      case (drain_mode)
        0:       drain_ready = 1'b1;
        1:       drain_ready = draw[7];
        2:       drain_ready = (cycle % 8) == 0;
        default: drain_ready = 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  function automatic void write_handshake(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int kind);
    logic [31:0] mask;
    mask = field_mask(address) & byte_mask(strobe);
    if (mask != 0) reg_model[address >> 2] = (reg_model[address >> 2] & ~mask) | (data & mask);
    if (address == ADDR_IRQ_STATUS && strobe[0]) begin
      irq_status   = irq_status & ~data[4:0];
      if (!irq_keep_dontcare) irq_dontcare = irq_dontcare & ~data[4:0];
    end
    irq_touch();
    last_handshake_edge = cycle + 1;
    if (kind == KIND_START) begin
      start_accepting    = 1'b1;
      start_handshake    = cycle + 1;
      start_handshake_ns = $realtime + period_ns / 2.0;
    end
    if (kind == KIND_DRAIN) begin
      tent_valid      = 1'b1;
      tent_promoted   = 1'b0;
      tent_first      = int'(data[7:0]);
      tent_count      = int'(data[16:8]);
      tent_bank       = int'(data[24]);
      tent_wait_job   = job_pending && int'(job_current.resbank) == tent_bank;
    end
  endfunction

  function automatic int hold_cycles();
    if (axi_backpressure == 0) return 0;
    if (random_range(0, 99) >= axi_backpressure) return 0;
    return random_range(1, 4);
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int kind, output logic [1:0] response);
    int waited;
    int hold;
    response = 2'b11;
    cfg_tick();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    waited = 0;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1)) begin
      cfg_tick();
      waited++;
      if (waited > 100) begin
        fail($sformatf("write to 0x%03h not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        return;
      end
    end
    write_handshake(address, data, strobe, kind);
    hold = hold_cycles();
    s_axil_bready = (hold == 0);
    cfg_tick();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_awaddr  = random32();
    s_axil_wdata   = random32();
    s_axil_wstrb   = random32();
    if (s_axil_bvalid !== 1'b0) fail($sformatf("write to 0x%03h: bvalid in the cycle after the handshake", address));
    cfg_tick();
    if (s_axil_bvalid !== 1'b1) begin
      fail($sformatf("write to 0x%03h: no response one cfg_clk cycle after the handshake", address));
      waited = 0;
      while (s_axil_bvalid !== 1'b1 && waited < 20) begin
        cfg_tick();
        waited++;
      end
      if (s_axil_bvalid !== 1'b1) return;
    end
    response = s_axil_bresp;
    for (int k = 0; k < hold; k++) cfg_tick();
    s_axil_bready = 1'b1;
    cfg_tick();
    s_axil_bready = 1'b0;
    if (s_axil_bvalid !== 1'b0) fail($sformatf("write to 0x%03h: bvalid still high after its handshake", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int hold;
    data = 'x;
    response = 2'b11;
    cfg_tick();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1) begin
      cfg_tick();
      waited++;
      if (waited > 100) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    hold = hold_cycles();
    s_axil_rready = (hold == 0);
    cfg_tick();
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = random32();
    if (s_axil_rvalid !== 1'b0) fail($sformatf("read of 0x%03h: rvalid in the cycle after the handshake", address));
    cfg_tick();
    if (s_axil_rvalid !== 1'b1) begin
      fail($sformatf("read of 0x%03h: no data one cfg_clk cycle after the handshake", address));
      waited = 0;
      while (s_axil_rvalid !== 1'b1 && waited < 20) begin
        cfg_tick();
        waited++;
      end
      if (s_axil_rvalid !== 1'b1) return;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    for (int k = 0; k < hold; k++) cfg_tick();
    s_axil_rready = 1'b1;
    cfg_tick();
    s_axil_rready = 1'b0;
    if (s_axil_rvalid !== 1'b0) fail($sformatf("read of 0x%03h: rvalid still high after its handshake", address));
  endtask

  function automatic logic [31:0] model_read(logic [11:0] address);
    case (address)
      ADDR_ID:         return id_value();
      ADDR_IRQ_STATUS: return {27'h0, irq_status};
      default:         return reg_model[address >> 2] & field_mask(address);
    endcase
  endfunction

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  function automatic iter_t make_iter(int base, int s0, int s1, int s2, int n0, int n1, int n2);
    iter_t value;
    value.base      = base[7:0];
    value.stride[0] = s0[7:0];
    value.stride[1] = s1[7:0];
    value.stride[2] = s2[7:0];
    value.bound[0]  = n0[15:0];
    value.bound[1]  = n1[15:0];
    value.bound[2]  = n2[15:0];
    return value;
  endfunction

  // A job over consecutive operand words and result words
  function automatic job_t make_job(int opbank, int resbank, int emit, int mask, int n0, int n1, int n2);
    job_t value;
    value.opa     = make_iter(0, 1, n0, n0 * n1, n0, n1, n2);
    value.opb     = make_iter(128, 1, n0, n0 * n1, n0, n1, n2);
    value.res     = make_iter(0, 1, 0, 0, 256, 256, 1);
    value.rec[0]  = n0[15:0];
    value.rec[1]  = n1[15:0];
    value.rec[2]  = n2[15:0];
    value.opbank  = opbank[0];
    value.resbank = resbank[0];
    value.emit    = emit[0];
    value.mask    = mask[7:0];
    return value;
  endfunction

  function automatic logic [31:0] descriptor_value(job_t j, int index);
    iter_t it;
    if (index < 15) begin
      it = (index < 5) ? j.opa : (index < 10) ? j.opb : j.res;
      case (index % 5)
        0:       return {24'h0, it.base};
        1:       return {8'h0, it.stride};
        default: return {16'h0, it.bound[index % 5 - 2]};
      endcase
    end
    if (index < 18) return {16'h0, j.rec[index - 15]};
    if (index == 18) return {23'h0, j.emit, 3'h0, j.resbank, 3'h0, j.opbank};
    return {24'h0, j.mask};
  endfunction

  function automatic logic [11:0] descriptor_address(int index);
    if (index < 15) return ((index < 5) ? ADDR_OPA : (index < 10) ? ADDR_OPB : ADDR_RES) + 12'(4 * (index % 5));
    if (index < 18) return ADDR_REC + 12'(4 * (index - 15));
    if (index == 18) return ADDR_JOB;
    return ADDR_LANE_MASK;
  endfunction

  function automatic bit any_bound_zero(job_t j);
    for (int k = 0; k < 3; k++) begin
      if (j.opa.bound[k] == 0 || j.opb.bound[k] == 0 || j.res.bound[k] == 0 || j.rec[k] == 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit over_capacity(job_t j);
    longint distance;
    distance = longint'(j.rec[0]) * longint'(j.rec[1]);
    return j.rec[2] > 1 && (distance + queues - 1) / queues > 16;
  endfunction

  function automatic int start_code(job_t j);
    if (core_reset_asserted) return 4;
    if (job_pending) return 3;
    if (any_bound_zero(j)) return 1;
    if (over_capacity(j)) return 2;
    return 0;
  endfunction

  function automatic int drain_code(int count);
    if (core_reset_asserted) return 4;
    if (drain_active || (tent_valid && tent_promoted)) return 5;
    if (count == 0 || count > 256) return 6;
    return 0;
  endfunction

  function automatic void accept_job(job_t j);
    job_pending       = 1'b1;
    job_current       = j;
    job_start_cycle   = start_handshake;
    job_start_ns      = start_handshake_ns;
    job_cfg_reset     = 1'b0;
    job_maybe_aborted = start_reset_seen;
    own_valid         = 1'b1;
    own_bank          = j.opbank;
    job_span          = expected_span(j);
    model_job(j);
    if (model_unknown && !allow_unknown) fail("bench sequence: the job reads an operand word that is not known");
    job_waits_drain = drain_bank == int'(j.resbank) && (drain_active || drain_done_cycle + 4 >= start_handshake);
    job_blocking_drain = (drain_active && drain_bank == int'(j.resbank)) ? drain_serial : -1;
  endfunction

  // ==========================================================================
  // Request servers
  // ==========================================================================

  // Every AXI access runs in one of two server processes, one per channel
  // pair, so the access code is compiled once and reads can overlap writes.
  localparam int OP_WRITE = 0;
  localparam int OP_START = 1;
  localparam int OP_DRAIN = 2;
  localparam int OP_DESC  = 3;
  localparam int OP_READ  = 0;
  localparam int OP_CHECK = 1;
  localparam int OP_STATE = 2;

  bit          write_lock     = 1'b0;
  bit          write_pending  = 1'b0;
  int          write_op       = 0;
  logic [11:0] write_address  = '0;
  logic [31:0] write_data     = '0;
  logic [3:0]  write_strobe   = '0;
  bit          write_checked  = 1'b0;
  int          write_expected = 0;
  job_t        write_job;
  bit          write_all      = 1'b0;
  logic [1:0]  write_response = '0;

  bit          read_lock      = 1'b0;
  bit          read_pending   = 1'b0;
  int          read_op        = 0;
  logic [11:0] read_address   = '0;
  logic [31:0] read_data      = '0;
  logic [1:0]  read_response  = '0;
  bit          read_checked   = 1'b0;
  logic [4:0]  read_mask      = '0;
  logic [4:0]  read_value     = '0;
  string       read_what      = "";

  task automatic write_acquire();
    while (write_lock) @(negedge core_clk);
    write_lock = 1'b1;
  endtask

  task automatic write_run();
    write_pending = 1'b1;
    wait (!write_pending);
    write_lock = 1'b0;
  endtask

  task automatic read_acquire();
    while (read_lock) @(negedge core_clk);
    read_lock = 1'b1;
  endtask

  task automatic read_run();
    read_pending = 1'b1;
    wait (!read_pending);
    read_lock = 1'b0;
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response);
    write_acquire();
    write_op      = OP_WRITE;
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_checked = 1'b0;
    write_run();
    response = write_response;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    write_acquire();
    write_op      = OP_WRITE;
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_checked = 1'b1;
    write_run();
  endtask

  task automatic write_descriptors(job_t j, bit all = 1'b0);
    write_acquire();
    write_op  = OP_DESC;
    write_job = j;
    write_all = all;
    write_run();
  endtask

  // expected: 0 accepted, a code for a refusal, PREDICTED from the model, UNCHECKED
  task automatic start_job(input int expected, output logic [1:0] response);
    write_acquire();
    write_op       = OP_START;
    write_expected = expected;
    write_run();
    response = write_response;
  endtask

  task automatic start_expect(int expected);
    logic [1:0] response;
    start_job(expected, response);
  endtask

  task automatic drain_start(input int first, input int count, input int bank, input int expected,
                             output logic [1:0] response);
    write_acquire();
    write_op       = OP_DRAIN;
    write_data     = {7'h0, bank[0], 7'h0, count[8:0], first[7:0]};
    write_expected = expected;
    write_run();
    response = write_response;
  endtask

  task automatic drain_expect(int first, int count, int bank, int expected);
    logic [1:0] response;
    drain_start(first, count, bank, expected, response);
  endtask

  task automatic irq_clear();
    reg_write(ADDR_IRQ_STATUS, 32'(IRQ_ALL));
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_acquire();
    read_op      = OP_READ;
    read_address = address;
    read_checked = 1'b0;
    read_run();
    data     = read_data;
    response = read_response;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    read_acquire();
    read_op      = OP_READ;
    read_address = address;
    read_checked = 1'b1;
    read_run();
    data = read_data;
  endtask

  task automatic read_check(logic [11:0] address);
    read_acquire();
    read_op      = OP_CHECK;
    read_address = address;
    read_checked = 1'b1;
    read_run();
  endtask

  task automatic status_check(logic [4:0] mask, logic [4:0] value, string what);
    read_acquire();
    read_op      = OP_STATE;
    read_address = ADDR_STATUS;
    read_checked = 1'b1;
    read_mask    = mask;
    read_value   = value;
    read_what    = what;
    read_run();
  endtask

  initial begin : write_server
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [1:0]  response;
    job_t        j;
    int          expected;
    int          kind;
    forever begin
      wait (write_pending);
      addresses.delete();
      values.delete();
      expected = write_expected;
      kind = KIND_PLAIN;
      case (write_op)
        OP_DESC: begin
          for (int index = 0; index < 20; index++) begin
            if (write_all || reg_model[descriptor_address(index) >> 2] !== descriptor_value(write_job, index)) begin
              addresses.push_back(descriptor_address(index));
              values.push_back(descriptor_value(write_job, index));
            end
          end
        end
        OP_START: begin
          while (cycle < done_cycle + start_guard) core_tick();
          j = desc_from_registers();
          if (expected == PREDICTED) expected = start_code(j);
          start_in_flight  = 1'b1;
          start_bank       = j.opbank;
          start_reset_seen = 1'b0;
          kind = KIND_START;
          addresses.push_back(ADDR_CONTROL);
          values.push_back(32'h1);
        end
        OP_DRAIN: begin
          while (cycle < drain_done_cycle + 6) core_tick();
          if (expected == PREDICTED) expected = drain_code(int'(write_data[16:8]));
          kind = KIND_DRAIN;
          addresses.push_back(ADDR_DRAIN);
          values.push_back(write_data);
        end
        default: begin
          addresses.push_back(write_address);
          values.push_back(write_data);
        end
      endcase

      for (int i = 0; i < addresses.size(); i++) begin
        axi_write(addresses[i], values[i], (write_op == OP_WRITE) ? write_strobe : 4'hF, kind, response);
        if ((write_op == OP_DESC || (write_op == OP_WRITE && write_checked)) && response !== OKAY)
          fail($sformatf("write of 0x%08h to 0x%03h answered %b", values[i], addresses[i], response));
      end
      write_response = response;

      if (write_op == OP_START) begin
        start_in_flight = 1'b0;
        start_accepting = 1'b0;
        if (response === OKAY) begin
          accept_job(j);
          if (expected > 0) fail($sformatf("START accepted, code %0d expected", expected));
        end else if (response === SLVERR) begin
          irq_event(REFUSED);
          if (expected == 0) fail("START refused, expected to be accepted");
          if (expected > 0) begin
            error_code  = expected;
            error_known = 1'b1;
          end else error_known = 1'b0;
          if (expected != UNCHECKED) status_check(5'h00, 5'h00, "refused START");
        end else fail($sformatf("START answered %b", response));
      end

      if (write_op == OP_DRAIN) begin
        if (response === OKAY) begin
          if (!tent_promoted) begin
            if (drain_active) fail("drain-start accepted while another drain is active");
            drain_promote();
          end
          if (expected > 0) fail($sformatf("drain-start accepted, code %0d expected", expected));
        end else begin
          if (tent_promoted) fail("refused drain-start produced words");
          if (response === SLVERR) irq_event(REFUSED);
          else fail($sformatf("drain-start answered %b", response));
          if (expected == 0) fail("drain-start refused, expected to be accepted");
          if (expected > 0) begin
            error_code  = expected;
            error_known = 1'b1;
          end else error_known = 1'b0;
          if (expected != UNCHECKED) status_check(5'h00, 5'h00, "refused drain-start");
        end
        tent_valid    = 1'b0;
        tent_promoted = 1'b0;
      end
      write_pending = 1'b0;
    end
  end

  initial begin : read_server
    logic [31:0] data;
    logic [31:0] mask;
    logic [1:0]  response;
    forever begin
      wait (read_pending);
      axi_read(read_address, data, response);
      read_data     = data;
      read_response = response;
      if (read_checked && response !== OKAY) fail($sformatf("read of 0x%03h answered %b", read_address, response));
      if (read_op == OP_CHECK) begin
        mask = (read_address == ADDR_IRQ_STATUS) ? ~{27'h0, irq_dontcare} : 32'hFFFF_FFFF;
        if ((data & mask) !== (model_read(read_address) & mask))
          fail($sformatf("register 0x%03h reads 0x%08h, model 0x%08h", read_address, data, model_read(read_address)));
      end
      if (read_op == OP_STATE) begin
        if ((data[4:0] & read_mask) !== read_value)
          fail($sformatf("%s: STATUS 0x%08h, bits 4:0 under 0x%02h should be 0x%02h", read_what, data, read_mask, read_value));
        if (error_known && data[11:8] !== 4'(error_code))
          fail($sformatf("%s: STATUS.ERROR %0d, model %0d", read_what, data[11:8], error_code));
        if (data[31:12] !== 0 || data[7:5] !== 0)
          fail($sformatf("%s: STATUS 0x%08h has bits outside its fields", read_what, data));
      end
      read_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_job(longint limit = -1);
    longint begin_cycle;
    begin_cycle = cycle;
    if (limit < 0) limit = 8 * job_steps(job_current) + 2000;
    while (job_pending && cycle - begin_cycle <= limit) core_tick();
    if (job_pending) fail($sformatf("job of %0d steps not done after %0d cycles", job_steps(job_current), limit));
  endtask

  task automatic wait_drain(longint limit = 20000);
    longint begin_cycle;
    begin_cycle = cycle;
    while (drain_active && cycle - begin_cycle <= limit) core_tick();
    if (drain_active) fail($sformatf("drain stopped at word %0d of %0d", drain_got, drain_count));
  endtask

  task automatic wait_fill(longint limit = 20000);
    longint begin_cycle;
    begin_cycle = cycle;
    while (fill_queue.size() > 0 && cycle - begin_cycle <= limit) core_tick();
    if (fill_queue.size() > 0)
      fail($sformatf("fill stalled with %0d beats left : fill_valid %b, fill_ready %b, %0d beats held, job pending %b, %0d jobs done",
                     fill_queue.size(), fill_valid, fill_ready, held_beats.size(), job_pending, done_count));
    core_ticks(4);
  endtask

  task automatic drain_check(int bank, int first = 0, int count = 256);
    drain_expect(first, count, bank, 0);
    wait_drain();
  endtask

  task automatic run_job(job_t j, bit drain_all = 1'b1);
    write_descriptors(j);
    start_expect(0);
    wait_job();
    if (drain_all) drain_check(j.resbank);
  endtask

  function automatic void fill_push(int stream, int bank, int word, logic [127:0] data);
    fill_queue.push_back({stream[0], bank[0], word[7:0], data});
  endfunction

  function automatic void fill_bank_random(int stream, int bank);
    for (int word = 0; word < 256; word++) fill_push(stream, bank, word, random128());
  endfunction

  function automatic void refill_unknown();
    for (int i = 0; i < 1024; i++) if (!operand_known[i]) fill_queue.push_back({10'(i), random128()});
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void cfg_reset_model();
    registers_reset();
    irq_status   = '0;
    irq_dontcare = '0;
    error_code   = 0;
    error_known  = 1'b1;
    if (job_pending) job_cfg_reset = 1'b1;
    if (drain_active) drain_cfg_reset = 1'b1;
    irq_touch();
  endfunction

  task automatic core_reset_pulse(int length);
    core_tick();
    core_rst_n = 1'b0;
    core_reset_asserted = 1'b1;
    core_ticks(length);
    core_rst_n = 1'b1;
    core_ticks(2);
    core_reset_asserted = 1'b0;
  endtask

  task automatic cfg_reset_pulse(int length);
    cfg_tick();
    cfg_rst_n = 1'b0;
    cfg_reset_model();
    repeat (length) cfg_tick();
    cfg_rst_n = 1'b1;
    cfg_release_cycle = cycle + 6;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (6) cfg_tick();
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (3) cfg_tick();
    registers_reset();
    cfg_release_cycle   = cycle;
    fill_grace          = cycle + 4;
    irq_touch();
    checks_on = 1'b1;
  endtask

  // ==========================================================================
  // Common start
  // ==========================================================================

  task automatic bench_start();
    logic [31:0] id;
    power_up();
    reg_read(ADDR_ID, id);
    if ($isunknown(id) || id[7:0] < 2 || id[7:0] > 6) queues = 4;
    else queues = int'(id[7:0]);
    if (id[31:16] !== 16'h5253 || id[15:8] !== 8'h02 || id[7:0] < 2 || id[7:0] > 6)
      fail($sformatf("ID reads 0x%08h, 0x5253020N (version 0x02) expected", id));
    for (int stream = 0; stream < 2; stream++)
      for (int bank = 0; bank < 2; bank++) fill_bank_random(stream, bank);
    wait_fill();
  endtask

  // ==========================================================================
  // Run: workload and two_lane
  // ==========================================================================

  task automatic sustained_job(logic [7:0] mask, string figure);
    job_t j;
    real  rate;
    j = make_job(0, 0, 1, mask, 8, 2, 256);
    j.opa = make_iter(0, 1, 8, 16, 8, 2, 16);
    j.opb = make_iter(7, 8'hFF, 8'h11, 3, 16, 16, 16);
    j.res = make_iter(0, 1, 0, 0, 256, 8, 1);
    fill_bank_random(0, 0);
    fill_bank_random(1, 0);
    wait_fill();
    write_descriptors(j);
    irq_clear();
    start_expect(0);
    fill_bank_random(0, 1);
    fill_bank_random(1, 1);
    drain_expect(0, 256, 1, 0);
    wait_job(20000);
    rate = 8.0 * real'(job_steps(j)) / real'(job_cycles);
    $display("FIGURE %s %.3f", figure, rate);
    $display("FIGURE %s_start_ns %.1f", figure, job_start_ns);
    $display("FIGURE %s_end_ns %.1f", figure, job_done_ns);
    if (figure == "macs_per_cycle") $display("FIGURE cycles %0d", job_cycles);
    if (job_cycles > job_steps(j) + OVERHEAD_MAX)
      fail($sformatf("%0d steps took %0d cycles from START to done", job_steps(j), job_cycles));
    wait_drain();
    wait_fill();
    drain_check(0);
  endtask

  task automatic test_workload();
    sustained_job(8'hFF, "macs_per_cycle");
  endtask

  task automatic test_two_lane();
    sustained_job(8'h24, "two_lane_macs_per_cycle");
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  task automatic test_idle();
    job_t j;
    j = make_job(1, 1, 1, 8'hFF, 8, 2, 64);
    write_descriptors(j, 1'b1);
    irq_clear();
    reg_write(ADDR_IRQ_ENABLE, 32'(IRQ_ALL));
    drain_mode = 0;
    core_ticks(20);
    $display("FIGURE idle_start_ns %.1f", $realtime);
    core_ticks(3000);
    $display("FIGURE idle_end_ns %.1f", $realtime);
    if (done_count != 0 || drain_words != 0) fail("activity on done or the drain port while idle");
    status_check(5'h1F, 5'h00, "idle");
    read_check(ADDR_IRQ_STATUS);
    if (irq !== 1'b0) fail("irq high while idle");
  endtask

  // ==========================================================================
  // Run: lone
  // ==========================================================================

  task automatic test_lone();
    job_t j;
    real  per_result;
    j = make_job(1, 0, 1, 8'hFF, 1, 1, 64);
    j.opa = make_iter(10, 0, 0, 3, 1, 1, 64);
    j.opb = make_iter(20, 0, 0, 5, 1, 1, 64);
    j.res = make_iter(40, 1, 0, 0, 32, 1, 1);
    write_descriptors(j);
    start_expect(0);
    wait_job();
    per_result = real'(job_cycles) / 64.0;
    $display("FIGURE lone_cycles_per_result %.3f", per_result);
    if (per_result > 10.0) fail($sformatf("lone recurrence: %.3f cycles per result", per_result));
    if (job_cycles < 8 * 63) fail($sformatf("lone recurrence of 64 steps done in %0d cycles, under L = 8 per step", job_cycles));
    drain_check(0, 40, 32);
  endtask

  // ==========================================================================
  // Run: stalls
  // ==========================================================================

  function automatic logic [127:0] lanes(logic [15:0] value);
    return {8{value}};
  endfunction

  task automatic test_stalls();
    job_t       j;
    int         distance;
    logic [15:0] tie_a [8];
    logic [15:0] tie_b [8];

    // distances below, at and above the loop latency
    j = make_job(0, 0, 1, 8'hFF, 1, 1, 40);
    run_job(j);
    j = make_job(1, 1, 0, 8'h18, 2, 1, 20);
    run_job(j);
    j = make_job(0, 1, 1, 8'hFF, 7, 1, 10);
    run_job(j);
    j = make_job(1, 0, 1, 8'hFF, 4, 2, 10);
    run_job(j);
    j = make_job(0, 0, 0, 8'h81, 3, 3, 10);
    run_job(j);
    j = make_job(1, 1, 1, 8'hFF, 4, 4, 8);
    run_job(j);
    j = make_job(0, 1, 0, 8'h42, 1, 1, 24);
    run_job(j);

    // consecutive pops of one queue: D mod NUM_QUEUES = 1
    distance = queues * ((8 + queues - 1) / queues) + 1;
    j = make_job(1, 0, 1, 8'hFF, distance, 1, 6);
    run_job(j);

    // the largest distance the queues hold
    j = make_job(0, 1, 0, 8'hFF, 16 * queues, 1, 3);
    run_job(j);

    // single pass with rounding ties of both parities and signs
    tie_a[0] = 16'h0001; tie_b[0] = 16'h4000;
    tie_a[1] = 16'h0003; tie_b[1] = 16'h4000;
    tie_a[2] = 16'hFFFF; tie_b[2] = 16'h4000;
    tie_a[3] = 16'hFFFD; tie_b[3] = 16'h4000;
    tie_a[4] = 16'h0005; tie_b[4] = 16'h4000;
    tie_a[5] = 16'hFFFB; tie_b[5] = 16'h4000;
    tie_a[6] = 16'h0007; tie_b[6] = 16'h4000;
    tie_a[7] = 16'hFFF9; tie_b[7] = 16'h4000;
    for (int slot = 0; slot < 8; slot++) begin
      fill_push(0, 1, 200 + slot, {112'h0, tie_a[slot]});
      fill_push(1, 1, 200 + slot, {80'h0, 16'h0001, 16'h0000, 16'h0002, tie_b[slot]});
    end
    fill_push(0, 1, 208, {64'h0, 16'h0001, 32'h0, 16'h0001});
    fill_push(1, 1, 208, {64'h0, 16'h0001, 32'h0, 16'h4000});
    fill_push(0, 1, 209, {64'h0, 16'hFFFF, 32'h0, 16'hFFFF});
    fill_push(1, 1, 209, {64'h0, 16'h0001, 32'h0, 16'h4000});
    wait_fill();
    j = make_job(1, 1, 0, 8'h01, 4, 2, 1);
    j.opa = make_iter(200, 1, 4, 0, 4, 2, 1);
    j.opb = make_iter(200, 1, 4, 0, 4, 2, 1);
    j.res = make_iter(100, 1, 0, 0, 4, 1, 1);
    run_job(j, 1'b0);
    drain_check(1, 100, 4);
    j.mask = 8'hFF;
    j.rec[1] = 16'd2;
    j.rec[0] = 16'd5;
    j.opa = make_iter(200, 1, 5, 0, 5, 2, 1);
    j.opb = make_iter(200, 1, 5, 0, 5, 2, 1);
    run_job(j, 1'b0);
    drain_check(1, 100, 5);

    // saturation at 8,192 and 8,193 passes and the 48-bit wrap at 16,384
    // passes: words 0 to 7 serve passes 0 to 8,191 and words 8 to 15 the rest
    fill_push(0, 0, 0, lanes(16'h8000));  fill_push(1, 0, 0, lanes(16'h8000));
    fill_push(0, 0, 8, lanes(16'h0000));  fill_push(1, 0, 8, lanes(16'h0000));
    fill_push(0, 0, 1, lanes(16'h8000));  fill_push(1, 0, 1, lanes(16'h7FFF));
    fill_push(0, 0, 9, lanes(16'h8000));  fill_push(1, 0, 9, lanes(16'h7FFF));
    fill_push(0, 0, 2, lanes(16'h8000));  fill_push(1, 0, 2, lanes(16'h8000));
    fill_push(0, 0, 10, lanes(16'h8000)); fill_push(1, 0, 10, lanes(16'h8000));
    fill_push(0, 0, 3, lanes(16'h8000));  fill_push(1, 0, 3, lanes(16'h7FFF));
    fill_push(0, 0, 11, lanes(16'h0000)); fill_push(1, 0, 11, lanes(16'h0000));
    fill_push(0, 0, 4, lanes(16'h8000));  fill_push(1, 0, 4, lanes(16'h8001));
    fill_push(0, 0, 12, lanes(16'h0000)); fill_push(1, 0, 12, lanes(16'h0000));
    fill_push(0, 0, 5, lanes(16'h8000));  fill_push(1, 0, 5, lanes(16'h8000));
    fill_push(0, 0, 13, lanes(16'h8000)); fill_push(1, 0, 13, lanes(16'h7FFF));
    fill_push(0, 0, 6, {16'h1234, 16'h8000, 16'h7FFF, 16'h0001, 16'hFFFF, 16'h4000, 16'hC000, 16'h0003});
    fill_push(1, 0, 6, {16'h8000, 16'h8000, 16'h8000, 16'h4000, 16'h4000, 16'hFFFD, 16'h2000, 16'h5555});
    fill_push(0, 0, 14, lanes(16'h8000)); fill_push(1, 0, 14, {16'h8001, {7{16'h8000}}});
    fill_push(0, 0, 7, {{7{16'h8000}}, 16'h0000}); fill_push(1, 0, 7, {{7{16'h8000}}, 16'h0000});
    fill_push(0, 0, 15, lanes(16'h8000)); fill_push(1, 0, 15, lanes(16'h8000));
    wait_fill();
    j = make_job(0, 0, 1, 8'hFF, 8, 1, 16384);
    j.opa = make_iter(0, 1, 0, 8, 8, 8192, 2);
    j.opb = make_iter(0, 1, 0, 8, 8, 8192, 2);
    j.res = make_iter(0, 1, 0, 4, 4, 8193, 2);
    write_descriptors(j);
    irq_clear();
    start_expect(0);
    wait_job(140000);
    core_ticks(12);
    irq_expect(IRQ_ALL, 5'h11, "16,384 passes with saturated results");
    read_check(ADDR_IRQ_STATUS);
    drain_check(0, 0, 8);

    // revision 1.1: the limits and SATURATED
    saturation_limits();
  endtask

  // ==========================================================================
  // Saturation (revision 1.1)
  // ==========================================================================

  // Jobs of eight slots (D = 8, one step per cycle) that reach the limits of
  // section 2.4 in the fewest cycles. A pass takes at least the loop latency
  // of 8 cycles at any D up to 8, so 8,192 passes need about 65,560 cycles
  // whatever the shape, and D = 8 gives eight independent slots for that.
  //   SAT_POS   8,192 passes, EMIT 0: slot 7 adds eight -1.0 x -1.0 products
  //             per pass and reaches 2^46 in the last pass, so the job's only
  //             saturated result is its last one, in its last word; slot 6
  //             ends at 0x7FFFE000 and slots 0 to 5 are random
  //   SAT_NEG   8,193 passes, EMIT 1, D = 7: slot 6 adds eight -1.0 x
  //             (1 - 2^-15) per pass, gives 0x80010000 after 8,192 passes
  //             and saturates in pass 8,193, in the job's last result of
  //             57,351, which is alone in the last word. D = 7 ends the job
  //             on the other core_clk phase than D = 8, so that the event
  //             to cfg_clk is met in both phases.
  //   SAT_EDGE  8,193 passes, EMIT 0; passes 0 to 8,191 read words base to
  //             base + 7 and the last pass base + 8 to base + 15. Results at
  //             the limits without overflow: 0x7FFFFFFF from 2^46 - 2^15 and
  //             from 2^46 - 2^14 - 1, 0x80000000 from -2^46, from the tie
  //             -2^46 - 2^14 and from -2^46 - 2^14 + 1, and 0x80010000 and
  //             0x7FFC0008. Slot 0 passes 2^46 in pass 8,191, which EMIT 0
  //             does not write. SATURATED stays clear.
  //   SAT_TIE   as SAT_EDGE, but slot 0 ends at 2^46 - 2^14, which rounds
  //             half to even to 2^31: the overflow case reached through the
  //             rounding alone, with the result 0x7FFFFFFF. Slots 2 and 6,
  //             whose partials lie below -2^46 before the rounding, end at
  //             -2^46 + 2^31 here, so that no partial is out of range before
  //             the rounding.
  localparam int SAT_POS  = 0;
  localparam int SAT_NEG  = 1;
  localparam int SAT_EDGE = 2;
  localparam int SAT_TIE  = 3;

  // lanes 0 to 4, the others zero
  function automatic logic [127:0] lane_word(logic [15:0] l0, logic [15:0] l1, logic [15:0] l2,
                                             logic [15:0] l3, logic [15:0] l4);
    return {48'h0, l4, l3, l2, l1, l0};
  endfunction

  function automatic void sat_fill(int shape, int bank, int base);
    logic [127:0] a, b, last_a, last_b;
    for (int k = 0; k < 8; k++) begin
      last_a = '0;
      last_b = '0;
      if (shape == SAT_NEG && k == 7) continue;
      if (shape == SAT_POS || shape == SAT_NEG) begin
        a = random128();
        b = random128();
        if (k == ((shape == SAT_NEG) ? 5 : 6)) begin
          a = lanes(16'h8000);
          b = (shape == SAT_POS) ? {{7{16'h8000}}, 16'h8001} : {{7{16'h8000}}, 16'h0000};
        end
        if (k == ((shape == SAT_NEG) ? 6 : 7)) begin
          a = lanes(16'h8000);
          b = (shape == SAT_POS) ? lanes(16'h8000) : lanes(16'h7FFF);
        end
      end else begin
        // passes 0 to 8,191: +2^33 (slots 0, 4, 5), -2^33 + 2^18 (slots 1,
        // 2, 3, 6) or nothing (slot 7) per pass
        a = (k == 7) ? '0 : lanes(16'h8000);
        b = (k == 7) ? '0 : (k == 0 || k == 4 || k == 5) ? lanes(16'h8000) : lanes(16'h7FFF);
        case (k)
          0: begin  // -2^15 (SAT_EDGE) or -2^14 (SAT_TIE)
            last_a = lane_word(16'h0001, 0, 0, 0, 0);
            last_b = lane_word((shape == SAT_TIE) ? 16'hC000 : 16'h8000, 0, 0, 0, 0);
          end
          1: begin  // -2^31
            last_a = lane_word(16'h8000, 16'h8000, 16'h8000, 0, 0);
            last_b = lane_word(16'h7FFF, 16'h7FFF, 16'h0002, 0, 0);
          end
          2: begin  // -2^31 - 2^14
            last_a = lane_word(16'h8000, 16'h8000, 16'h8000, 16'h0001, 0);
            last_b = lane_word(16'h7FFF, 16'h7FFF, 16'h0002, 16'hC000, 0);
          end
          4: begin  // -2^33 + 2^18
            last_a = lanes(16'h8000);
            last_b = lanes(16'h7FFF);
          end
          5: begin  // -2^14 - 1
            last_a = lane_word(16'h0001, 16'h0001, 0, 0, 0);
            last_b = lane_word(16'hC000, 16'hFFFF, 0, 0, 0);
          end
          6: begin  // -2^31 - 2^14 + 1
            last_a = lane_word(16'h8000, 16'h8000, 16'h8000, 16'h0001, 16'h0001);
            last_b = lane_word(16'h7FFF, 16'h7FFF, 16'h0002, 16'hC000, 16'h0001);
          end
          7: begin
            last_a = random128();
            last_b = random128();
          end
          default: ;
        endcase
        if (shape == SAT_TIE && (k == 2 || k == 6)) begin
          last_a = '0;
          last_b = '0;
        end
        fill_push(0, bank, base + 8 + k, last_a);
        fill_push(1, bank, base + 8 + k, last_b);
      end
      fill_push(0, bank, base + k, a);
      fill_push(1, bank, base + k, b);
    end
  endfunction

  function automatic job_t sat_job(int shape, int opbank, int resbank, int base, int rbase);
    job_t j;
    j = make_job(opbank, resbank, (shape == SAT_NEG) ? 1 : 0, 8'hFF, (shape == SAT_NEG) ? 7 : 8, 1,
                 (shape == SAT_POS) ? 8192 : 8193);
    if (shape == SAT_POS || shape == SAT_NEG) begin
      j.opa = make_iter(base, 1, 0, 0, int'(j.rec[0]), 1, 1);
      j.opb = make_iter(base, 1, 0, 0, int'(j.rec[0]), 1, 1);
    end else begin
      j.opa = make_iter(base, 1, 0, 8, 8, 8192, 2);
      j.opb = make_iter(base, 1, 0, 8, 8, 8192, 2);
    end
    j.res = make_iter(rbase, 1, 0, 0, 256, 256, 1);
    return j;
  endfunction

  // The bench model's verdict on the job just accepted, against the intent
  function automatic void sat_intent(bit saturated, bit last_only, string what);
    if (model_saturated != saturated)
      fail($sformatf("bench sequence: %s %s saturate in the bench model", what, saturated ? "does not" : "does"));
    else if (saturated && last_only && (model_sat_first != pending_results - 1))
      fail($sformatf("bench sequence: %s: result %0d of %0d saturates first, the last one alone expected",
                     what, model_sat_first, pending_results));
  endfunction

  task automatic irq_expect(logic [4:0] mask, logic [4:0] value, string what);
    logic [31:0] data;
    reg_read(ADDR_IRQ_STATUS, data);
    if ((data[4:0] & mask) !== (value & mask))
      fail($sformatf("%s: IRQ_STATUS 0x%02h, bits under 0x%02h should be 0x%02h", what, data[4:0], mask, value & mask));
  endtask

  // Negative core_clk edge at which the cycle count is target
  task automatic wait_cycle(longint target);
    while (cycle < target) core_tick();
    if (cycle != target) fail($sformatf("bench sequence: cycle %0d passed before the bench got there", target));
  endtask

  // End of a job, measured on a job of the same shape with two passes, so
  // that the end of the same job with more passes (D = 8: 8 cycles a pass)
  // can be met to the cycle. Offsets from the START handshake edge: to the
  // sample that sees done and to the sample that sees irq rise for JOB_DONE,
  // one core_clk cycle after the register (interface section 5), that is,
  // two after the cfg_clk edge that sets it. For an AXI write issued at a
  // cfg_clk point: the cycles to its handshake edge and to the sample that
  // sees irq fall after a W1C.
  longint cal_done      = 0;
  longint cal_rise      = 0;
  longint cal_handshake = 0;
  longint cal_clear     = 0;

  task automatic end_calibrate(job_t j);
    job_t   c;
    longint issue;
    int     rises, falls;
    c = j;
    c.rec[2] = 2;
    reg_write(ADDR_IRQ_ENABLE, 32'(1 << JOB_DONE));
    irq_clear();
    write_descriptors(c);
    core_ticks(12);
    rises = irq_rises;
    start_expect(0);
    wait_job();
    core_ticks(12);
    if (irq_rises != rises + 1) fail("calibration: irq did not rise once for JOB_DONE");
    cal_done = done_cycle - job_start_cycle;
    cal_rise = irq_rise_cycle - job_start_cycle;
    cfg_tick();
    issue = cycle;
    falls = irq_falls;
    reg_write(ADDR_IRQ_STATUS, 32'(1 << JOB_DONE));
    cal_handshake = last_handshake_edge - issue;
    core_ticks(12);
    if (irq_falls != falls + 1) fail("calibration: irq did not fall after the W1C of JOB_DONE");
    cal_clear = irq_fall_cycle - issue;
    $display("- job end, D = 8: done sampled %0d cycles after the START handshake edge, irq for JOB_DONE %0d; a write issued at a cfg_clk point: handshake edge after %0d cycles, irq down %0d cycles after a W1C",
             cal_done, cal_rise, cal_handshake, cal_clear);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Sample of the accepted job j at the calibrated offset
  function automatic longint predicted(longint offset, job_t j);
    return job_start_cycle + offset + 8 * (longint'(j.rec[2]) - 2);
  endfunction

  function automatic void irq_model_set(logic [4:0] value);
    irq_keep_dontcare = 1'b0;
    irq_dontcare      = '0;
    irq_status        = value;
    irq_touch();
  endfunction

  // ==========================================================================
  // Saturation checks of the runs (revision 1.1)
  // ==========================================================================

  // stalls: both limits, the last word alone, results at the limits that did
  // not overflow, with irq following SATURATED & IRQ_ENABLE[4] throughout
  task automatic saturation_limits();
    job_t j;
    reg_write(ADDR_IRQ_ENABLE, 32'(1 << SATURATED));
    irq_clear();

    // results of 0x7FFFFFFF and 0x80000000 without overflow, and an
    // overflowed partial that EMIT 0 does not write: SATURATED stays clear
    sat_fill(SAT_EDGE, 1, 32);
    wait_fill();
    j = sat_job(SAT_EDGE, 1, 1, 32, 0);
    write_descriptors(j);
    start_expect(0);
    sat_intent(1'b0, 1'b0, "the job with results at the limits");
    wait_job();
    core_ticks(12);
    irq_expect(IRQ_ALL, 5'h01, "8,193 passes to 0x7FFFFFFF and 0x80000000 without overflow");
    read_check(ADDR_IRQ_STATUS);
    drain_check(1, 0, 4);
    irq_clear();

    // positive limit: 8,192 passes of eight -1.0 x -1.0, saturated in the
    // job's last result only, with EMIT 0
    sat_fill(SAT_POS, 0, 48);
    wait_fill();
    j = sat_job(SAT_POS, 0, 0, 48, 20);
    write_descriptors(j);
    start_expect(0);
    sat_intent(1'b1, 1'b1, "the positive limit job");
    wait_job();
    core_ticks(12);
    irq_expect(IRQ_ALL, 5'h11, "positive limit at 8,192 passes, the last result alone saturated");
    if (irq !== 1'b1) fail("irq low with SATURATED set and IRQ_ENABLE[4]");
    read_check(ADDR_IRQ_STATUS);
    drain_check(0, 20, 4);
    irq_clear();
    core_ticks(12);
    if (irq !== 1'b0) fail("irq high after SATURATED was cleared");

    // negative limit: 8,193 passes of eight -1.0 x (1 - 2^-15), with EMIT 1
    // and D = 7, whose 57,351st and last result alone saturates, alone in
    // the last word
    sat_fill(SAT_NEG, 1, 64);
    wait_fill();
    j = sat_job(SAT_NEG, 1, 0, 64, 100);
    write_descriptors(j);
    start_expect(0);
    sat_intent(1'b1, 1'b1, "the negative limit job");
    wait_job();
    core_ticks(12);
    irq_expect(IRQ_ALL, 5'h11, "negative limit at 8,193 passes with EMIT 1, the last result alone saturated");
    read_check(ADDR_IRQ_STATUS);
    drain_check(0);
    irq_clear();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // conflicts: the W1C of SATURATED against its set, a job without
  // saturation after a saturating one, and START in the cycle after JOB_DONE
  task automatic saturation_conflicts();
    job_t   sat, clean;
    longint rise;
    int     rises, falls;

    sat_fill(SAT_POS, 1, 160);
    wait_fill();
    sat = sat_job(SAT_POS, 1, 0, 160, 200);
    clean = sat;
    clean.rec[2] = 24;
    end_calibrate(sat);

    // a write of 1 to bit 4 that lands in the cfg_clk cycle in which
    // SATURATED is set: the bit stays set. With IRQ_ENABLE = SATURATED, irq
    // rises two samples after that edge, and a clear one cfg_clk cycle
    // later would show as irq high for exactly two samples (below).
    reg_write(ADDR_IRQ_ENABLE, 32'(1 << SATURATED));
    irq_clear();
    write_descriptors(sat);
    core_ticks(12);
    rises = irq_rises;
    falls = irq_falls;
    start_expect(0);
    sat_intent(1'b1, 1'b1, "the W1C race job");
    irq_dontcare[SATURATED] = 1'b1;
    irq_keep_dontcare       = 1'b1;
    rise = predicted(cal_rise, sat);
    core_ticks(300);
    reg_write(ADDR_IRQ_STATUS, 32'(1 << SATURATED));   // before the event: no effect
    wait_cycle(rise - cal_clear);
    reg_write(ADDR_IRQ_STATUS, 32'(1 << SATURATED));
    wait_job();
    core_ticks(20);
    if (done_cycle != predicted(cal_done, sat))
      fail($sformatf("bench sequence: done sampled at %0d, the calibration gives %0d", done_cycle, predicted(cal_done, sat)));
    if (irq_rises != rises + 1 || irq_rise_cycle != rise)
      fail($sformatf("irq for SATURATED rose %0d times, last at sample %0d, once at %0d expected (irq for JOB_DONE): SATURATED not set with JOB_DONE, or lost to the W1C landing in its set cycle",
                     irq_rises - rises, irq_rise_cycle, rise));
    if (irq_falls != falls)
      fail($sformatf("W1C of bit 4 in the cfg_clk cycle in which SATURATED is set (handshake edge %0d): irq fell at sample %0d, the bit was cleared",
                     last_handshake_edge, irq_fall_cycle));
    irq_expect(5'h11, 5'h11, "W1C of bit 4 in the cfg_clk cycle in which SATURATED is set");
    irq_model_set(5'h11);

    // a clear at another time clears it
    falls = irq_falls;
    reg_write(ADDR_IRQ_STATUS, 32'(1 << SATURATED));
    core_ticks(12);
    if (irq_falls != falls + 1 || irq !== 1'b0) fail($sformatf("W1C of SATURATED after the event: irq %b, %0d falls, one expected", irq, irq_falls - falls));
    irq_expect(5'h11, 5'h01, "W1C of bit 4 after the event");
    read_check(ADDR_IRQ_STATUS);

    // the W1C one cfg_clk cycle after the set clears the bit: irq high for
    // two samples, which places the write above in the set cycle itself
    irq_clear();
    core_ticks(12);
    rises = irq_rises;
    falls = irq_falls;
    start_expect(0);
    irq_dontcare[SATURATED] = 1'b1;
    irq_keep_dontcare       = 1'b1;
    rise = predicted(cal_rise, sat);
    wait_cycle(rise - cal_clear + 2);
    reg_write(ADDR_IRQ_STATUS, 32'(1 << SATURATED));
    wait_job();
    core_ticks(20);
    if (irq_rises != rises + 1 || irq_rise_cycle != rise)
      fail($sformatf("irq for SATURATED rose at sample %0d (%0d rises), %0d expected", irq_rise_cycle, irq_rises - rises, rise));
    else if (irq_falls != falls + 1 || irq_fall_cycle - irq_rise_cycle != 2)
      fail($sformatf("W1C of bit 4 one cfg_clk cycle after SATURATED was set: irq high for %0d samples (%0d falls), 2 expected",
                     irq_fall_cycle - irq_rise_cycle, irq_falls - falls));
    irq_expect(5'h11, 5'h01, "W1C of bit 4 one cfg_clk cycle after SATURATED was set");
    irq_model_set(5'h01);

    // software has cleared SATURATED: a job without saturation keeps it clear
    irq_clear();
    write_descriptors(clean);
    start_expect(0);
    sat_intent(1'b0, 1'b0, "the job after the saturating one");
    wait_job();
    core_ticks(12);
    irq_expect(5'h11, 5'h01, "job without saturation after a saturating one, SATURATED cleared in between");
    read_check(ADDR_IRQ_STATUS);

    // START accepted in the cycle after JOB_DONE is set for a saturating
    // job: SATURATED stays set until software clears it, and the new job,
    // which does not saturate, does not set it again
    irq_clear();
    write_descriptors(sat);
    core_ticks(12);
    start_expect(0);
    write_descriptors(clean);
    rise = predicted(cal_rise, sat);
    start_guard = -1000;
    wait_cycle(rise - cal_handshake);
    start_expect(0);
    start_guard = 6;
    if (last_handshake_edge != rise)
      fail($sformatf("bench sequence: START handshake on edge %0d, JOB_DONE set on edge %0d", last_handshake_edge, rise - 2));
    if (!job_pending) fail("bench sequence: the job after the saturating one has ended");
    irq_expect(5'h11, 5'h11, "START accepted in the cycle after JOB_DONE of a saturating job");
    read_check(ADDR_IRQ_STATUS);
    reg_write(ADDR_IRQ_STATUS, 32'(1 << SATURATED | 1 << JOB_DONE));
    if (!job_pending) fail("bench sequence: the job after the saturating one ended before software cleared SATURATED");
    wait_job();
    core_ticks(12);
    irq_expect(5'h11, 5'h01, "job without saturation started in the cycle after JOB_DONE of a saturating job");
    read_check(ADDR_IRQ_STATUS);
    drain_check(0, 200, 16);
    irq_clear();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // core_reset: a core reset during a job that has written saturated
  // results, and one acting on each edge around the end of a job whose last
  // result alone saturates
  task automatic saturation_core_resets();
    job_t        sat, long_sat, check;
    logic [31:0] data;
    longint      done_edge;
    int          dones;
    bit          finished [4];

    sat_fill(SAT_POS, 0, 100);
    wait_fill();
    sat = sat_job(SAT_POS, 0, 1, 100, 0);
    check = sat;
    check.rec[2] = 20;

    // a job of 8,200 passes with EMIT 1 saturates from pass 8,192 on; the
    // reset comes once five passes of saturated results are written
    long_sat = sat;
    long_sat.emit   = 1'b1;
    long_sat.rec[2] = 16'd8200;
    reg_write(ADDR_IRQ_ENABLE, 32'(1 << SATURATED));
    irq_clear();
    write_descriptors(long_sat);
    start_expect(0);
    sat_intent(1'b1, 1'b0, "the job of 8,200 passes");
    wait_cycle(job_start_cycle + 8 * 8197);
    if (!job_pending) fail("bench sequence: the saturating job ended before the core reset");
    core_reset_pulse(2);
    core_ticks(20);
    if (irq !== 1'b0) fail("irq high after a core reset aborted a saturating job, with IRQ_ENABLE = SATURATED");
    irq_expect(IRQ_ALL, 5'h08, "core reset during a job that wrote saturated results");
    read_check(ADDR_IRQ_STATUS);
    irq_clear();

    // the next accepted START begins clean
    run_job(check, 1'b0);
    core_ticks(12);
    irq_expect(IRQ_ALL, 5'h01, "job without saturation after an aborted saturating job");
    irq_clear();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // a minimum core reset acting on each edge from two before the one on
    // which done rises to one after: the edge of the last result write is
    // among them, and the job either finished (done, JOB_DONE and
    // SATURATED) or was aborted (ABORTED alone)
    end_calibrate(sat);
    timing_checks = 1'b0;
    for (int offset = -2; offset <= 1; offset++) begin
      write_descriptors(sat);
      irq_clear();
      core_ticks(12);
      dones = done_count;
      irq_dontcare = IRQ_ALL;
      start_expect(0);
      done_edge = predicted(cal_done, sat) - 1;
      // driven low at the negative edge of count c, the registered reset
      // acts on edge c + 2
      wait_cycle(done_edge + offset - 2);
      core_rst_n = 1'b0;
      core_reset_asserted = 1'b1;
      core_ticks(2);
      core_rst_n = 1'b1;
      core_ticks(2);
      core_reset_asserted = 1'b0;
      core_ticks(30);
      reg_read(ADDR_IRQ_STATUS, data);
      finished[offset + 2] = (done_count != dones);
      if (finished[offset + 2]) begin
        if (done_cycle != done_edge + 1)
          fail($sformatf("bench sequence: done sampled at %0d, the calibration gives %0d", done_cycle, done_edge + 1));
        if (data[4:0] !== 5'h11)
          fail($sformatf("core reset acting %0d edges after done rose: IRQ_STATUS 0x%02h, JOB_DONE and SATURATED without ABORTED expected",
                         offset, data[4:0]));
      end else if (data[4:0] !== 5'h08)
        fail($sformatf("core reset acting on edge %0d from the one on which done would rise: no done, IRQ_STATUS 0x%02h, ABORTED alone expected",
                       offset, data[4:0]));
      if (job_pending) begin
        job_pending = 1'b0;
        own_valid   = 1'b0;
      end
      irq_model_set(data[4:0]);
      irq_clear();
    end
    timing_checks = 1'b1;
    if (finished[0] || finished[1] || finished[2] || !finished[3])
      fail($sformatf("core resets around the end of a saturating job: finished %b %b %b %b for edges -2 to +1 of done, 0 0 0 1 expected",
                     finished[0], finished[1], finished[2], finished[3]));
    refill_unknown();
    wait_fill();
    run_job(check, 1'b0);
    core_ticks(12);
    irq_expect(IRQ_ALL, 5'h01, "job without saturation after the core resets");
    irq_clear();
  endtask

  // cfg_reset: a cfg reset during a saturating job, and cfg resets in effect
  // in the cycle in which JOB_DONE and SATURATED would be set
  task automatic saturation_cfg_resets();
    job_t   sat;
    longint set_edge;

    sat_fill(SAT_POS, 1, 120);
    wait_fill();
    sat = sat_job(SAT_POS, 1, 0, 120, 30);

    irq_clear();
    write_descriptors(sat);
    start_expect(0);
    sat_intent(1'b1, 1'b1, "the cfg reset job");
    core_ticks(30000);
    cfg_reset_pulse(2);
    core_ticks(4);
    reg_write(ADDR_IRQ_ENABLE, 32'(IRQ_ALL));
    if (!job_pending) fail("bench sequence: the saturating job ended before the cfg reset");
    wait_job();
    core_ticks(12);
    irq_expect(IRQ_ALL, 5'h00, "cfg reset during a saturating job");
    read_check(ADDR_IRQ_STATUS);
    if (irq !== 1'b0) fail("irq high after a saturating job that a cfg reset found under way");
    drain_check(0, 30, 4);

    // cfg_rst_n driven low at the cfg_clk point of count x for two cfg_clk
    // cycles acts on the cfg_clk edges x + 3 and x + 5; the set edge is the
    // first of them, then the second
    end_calibrate(sat);
    for (int k = 0; k < 2; k++) begin
      write_descriptors(sat);
      irq_clear();
      core_ticks(12);
      start_expect(0);
      set_edge = predicted(cal_rise, sat) - 2;
      wait_cycle(set_edge - 3 - 2 * k);
      cfg_rst_n = 1'b0;
      cfg_reset_model();
      cfg_tick();
      cfg_tick();
      cfg_rst_n = 1'b1;
      cfg_release_cycle = cycle + 6;
      wait_job();
      if (done_cycle != predicted(cal_done, sat))
        fail($sformatf("bench sequence: done sampled at %0d, the calibration gives %0d", done_cycle, predicted(cal_done, sat)));
      core_ticks(12);
      reg_write(ADDR_IRQ_ENABLE, 32'(IRQ_ALL));
      core_ticks(12);
      irq_expect(IRQ_ALL, 5'h00, $sformatf("cfg reset whose %s edge is the one on which JOB_DONE and SATURATED would be set",
                                          k ? "last" : "first"));
      read_check(ADDR_IRQ_STATUS);
      if (irq !== 1'b0) fail("irq high after a cfg reset in effect when JOB_DONE and SATURATED would be set");
    end
    irq_clear();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  function automatic iter_t random_iter();
    int stride [3];
    int bound [3];
    for (int k = 0; k < 3; k++) begin
      case (random_range(0, 5))
        0:       stride[k] = 0;
        1:       stride[k] = 1;
        2:       stride[k] = 255;
        default: stride[k] = random_range(0, 255);
      endcase
      case (random_range(0, 7))
        0:       bound[k] = 1;
        1:       bound[k] = 65535;
        default: bound[k] = random_range(1, 40);
      endcase
    end
    return make_iter(random_range(0, 255), stride[0], stride[1], stride[2], bound[0], bound[1], bound[2]);
  endfunction

  function automatic job_t random_job();
    job_t j;
    int   n0, n1, n2;
    j.opa = random_iter();
    j.opb = random_iter();
    j.res = random_iter();
    j.opbank  = random32() & 1;
    j.resbank = random32() & 1;
    j.emit    = random32() & 1;
    case (random_range(0, 9))
      0, 1, 2, 3: j.mask = 8'hFF;
      4:          j.mask = 8'h00;
      5:          j.mask = 8'h01 << random_range(0, 7);
      default:    j.mask = random32();
    endcase
    if (random_range(0, 3) == 0) begin
      n2 = 1;
      n0 = random_range(1, 60);
      n1 = random_range(1, 6);
    end else begin
      n2 = random_range(2, 12);
      n0 = random_range(1, 16);
      n1 = random_range(1, 16 * queues / n0);
      while (n0 * n1 * n2 > 480 && n2 > 2) n2--;
    end
    j.rec[0] = n0[15:0];
    j.rec[1] = n1[15:0];
    j.rec[2] = n2[15:0];
    return j;
  endfunction

  task automatic test_random();
    job_t j;
    job_t bad;
    int   jobs;
    int   word;
    axi_backpressure = 30;
    fill_gap_percent = 20;
    jobs = 60;
    for (int n = 0; n < jobs; n++) begin
      j = random_job();
      drain_mode = random_range(0, 1);

      // operand words refreshed before the job
      repeat (random_range(0, 12)) fill_push(random_range(0, 1), random_range(0, 1), random_range(0, 255), random128());
      wait_fill();

      // a refused START now and then
      if (random_range(0, 4) == 0) begin
        bad = j;
        if (random32() & 1) begin
          case (random_range(0, 3))
            0: bad.opa.bound[random_range(0, 2)] = 0;
            1: bad.opb.bound[random_range(0, 2)] = 0;
            2: bad.res.bound[random_range(0, 2)] = 0;
            default: bad.rec[random_range(0, 2)] = 0;
          endcase
        end else begin
          bad.rec[0] = 16'(16 * queues + random_range(1, 40));
          bad.rec[1] = 1;
          bad.rec[2] = 16'(random_range(2, 9));
        end
        write_descriptors(bad);
        start_expect(PREDICTED);
      end

      write_descriptors(j);

      // a drain of the job's result bank ahead of the START makes the job wait
      if (random_range(0, 4) == 0 && !drain_active) drain_expect(random_range(0, 255), random_range(1, 48), j.resbank, 0);
      start_expect(0);

      // traffic while the job runs
      if (random_range(0, 1) == 0) begin
        repeat (random_range(1, 20)) fill_push(random_range(0, 1), !j.opbank, random_range(0, 255), random128());
      end
      if (random_range(0, 2) == 0 && !drain_active)
        drain_expect(random_range(0, 255), random_range(1, 64), random_range(0, 3) == 0 ? j.resbank : !j.resbank, 0);
      if (random_range(0, 2) == 0) begin
        core_ticks(random_range(0, 40));
        if (job_pending) begin
          repeat (random_range(1, 5)) fill_push(random_range(0, 1), j.opbank, random_range(0, 255), random128());
        end
      end
      if (random_range(0, 3) == 0) begin
        if (job_pending) status_check(5'h00, 5'h00, "random run");
      end
      wait_job();
      wait_drain();
      wait_fill();

      // results
      if (pending_results > 0 || random_range(0, 1) == 0) begin
        word = random_range(0, 255);
        drain_check(j.resbank, word, random_range(1, 256));
      end
    end
    drain_mode = 0;
    drain_check(0);
    drain_check(1);
  endtask

  // ==========================================================================
  // Run: model
  // ==========================================================================

  localparam int MODEL_WORDS = 1 << 20;
  logic [31:0] model_file [0:MODEL_WORDS - 1];

  task automatic test_model();
    string       path;
    int          handle;
    int          index;
    int          jobs, writes, beats, expected_words;
    int          bank;
    logic [31:0] saturated;
    int          saturated_jobs;
    logic [11:0] address;
    logic [31:0] data;
    logic [7:0]  word;
    logic [63:0] value;
    // The patched copy of the case file lies outside tests/ when the
    // bench runs from the project's root
    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/model_jobs.hex";
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("%s cannot be opened", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < MODEL_WORDS; i++) model_file[i] = 32'hFFFF_FFFF;
    $readmemh(path, model_file);
    allow_unknown = 1'b1;
    saturated_jobs = 0;
    index = 0;
    jobs = int'(model_file[index++]);
    if (jobs <= 0 || jobs > 10000) begin
      fail($sformatf("%s: %0d jobs", path, jobs));
      return;
    end
    for (int n = 0; n < jobs; n++) begin
      writes = int'(model_file[index++]);
      if (writes < 0 || writes > 100000) begin
        fail($sformatf("%s: job %0d has %0d register writes", path, n, writes));
        return;
      end
      for (int k = 0; k < writes; k++) begin
        address = model_file[index][11:0];
        data    = model_file[index + 1];
        index   = index + 2;
        if (address == ADDR_CONTROL || address == ADDR_DRAIN || address == ADDR_IRQ_STATUS) begin
          fail($sformatf("%s: job %0d writes 0x%03h", path, n, address));
          return;
        end
        reg_write(address, data);
      end
      beats = int'(model_file[index++]);
      for (int k = 0; k < beats; k++) begin
        fill_queue.push_back({model_file[index][9:0], model_file[index + 4], model_file[index + 3],
                              model_file[index + 2], model_file[index + 1]});
        index = index + 5;
      end
      wait_fill();
      bank = int'(model_file[index++]);
      expected_words = int'(model_file[index++]);
      if (index + 3 * expected_words + 1 > MODEL_WORDS || bank > 1) begin
        fail($sformatf("%s: job %0d is truncated", path, n));
        return;
      end
      start_expect(0);
      wait_job();
      for (int k = 0; k < expected_words; k++) begin
        word  = model_file[index][7:0];
        value = {model_file[index + 2], model_file[index + 1]};
        if (!result_known[{bank[0], word}] || result_model[{bank[0], word}] !== value)
          fail($sformatf("reference models disagree: job %0d bank %0d word 0x%02h: file 0x%016h, bench model 0x%016h%s",
                         n, bank, word, value, result_model[{bank[0], word}],
                         result_known[{bank[0], word}] ? "" : " (unknown)"));
        result_model[{bank[0], word}] = value;
        result_known[{bank[0], word}] = 1'b1;
        index = index + 3;
      end
      saturated = model_file[index++];
      if (saturated > 1) begin
        fail($sformatf("%s: job %0d has the saturation flag 0x%08h", path, n, saturated));
        return;
      end
      if (saturated[0] !== model_saturated)
        fail($sformatf("reference models disagree on saturation: job %0d: file %0d, bench model %0d", n, saturated, model_saturated));
      core_ticks(12);
      irq_expect(5'h11, {saturated[0], 4'h1}, $sformatf("model job %0d", n));
      read_check(ADDR_IRQ_STATUS);
      irq_clear();
      saturated_jobs += int'(saturated);
      drain_check(bank);
    end
    $display("rse_tb: %0d jobs of the model file compared, %0d of them saturated", jobs, saturated_jobs);
    if (saturated_jobs == 0) fail($sformatf("%s: no job saturates", path));
  endtask

  // ==========================================================================
  // Run: conflicts
  // ==========================================================================

  task automatic test_conflicts();
    job_t        long_job, next_job, stale_job;
    logic [31:0] data, old_value;
    logic [1:0]  write_response, read_response;
    bit          outcome [24];
    int          changes;

    long_job = make_job(0, 0, 1, 8'hFF, 8, 2, 40);
    long_job.opa = make_iter(0, 1, 8, 16, 8, 2, 8);
    long_job.opb = make_iter(64, 1, 8, 16, 8, 2, 8);

    // fill to the owned bank mid-job is held; the other bank is written at once
    write_descriptors(long_job);
    start_expect(0);
    core_ticks(60);
    status_check(5'h03, 5'h02, "job running");
    for (int k = 0; k < 40; k++) fill_push(k & 1, 1, 100 + k, random128());
    wait_fill();
    if (!job_pending) fail("bench sequence: the job ended before its held fills");
    for (int k = 0; k < 6; k++) fill_push(k & 1, 0, k, random128());
    core_ticks(30);
    if (held_beats.size() == 0) fail("no fill beat held for the owned bank");
    wait_job();
    wait_fill();
    drain_check(0);
    run_job(long_job);

    // beats that transfer just before the START handshake reach the job
    for (int k = 0; k < 2; k++) fill_push(k, 0, 0, random128());
    start_expect(0);
    if (operand_known[10'h000] !== 1'b1 || held_beats.size() != 0) fail("bench sequence: beats before START not written at once");
    wait_job();
    drain_check(0);

    // START on a bank being drained waits; fills to its bank are held while
    // it waits; a lane disabled after an eight-lane job gives zero
    stale_job = make_job(1, 0, 0, 8'hFF, 8, 1, 1);
    stale_job.opa = make_iter(30, 1, 0, 0, 8, 1, 1);
    stale_job.opb = make_iter(30, 1, 0, 0, 8, 1, 1);
    for (int k = 30; k < 38; k++) begin
      fill_push(0, 1, k, random128() | {16'h4000, 112'h0});
      fill_push(1, 1, k, random128() | {16'h4000, 112'h0});
    end
    wait_fill();
    run_job(stale_job, 1'b0);
    drain_mode = 2;
    drain_expect(0, 64, 1, 0);
    next_job = stale_job;
    next_job.resbank = 1;
    next_job.mask = 8'h7F;
    write_descriptors(next_job);
    core_ticks(10);
    start_expect(0);
    if (!job_waits_drain) fail("bench sequence: the drain ended before the START");
    status_check(5'h0F, 5'h09, "START on a bank being drained");
    for (int k = 0; k < 4; k++) fill_push(k & 1, 1, 30 + k, random128());
    core_ticks(40);
    if (held_beats.size() == 0) fail("no fill beat held while the job waits for a drain");
    if (!drain_active) fail("bench sequence: the slow drain ended early");
    wait_drain();
    drain_mode = 0;
    wait_job();
    wait_fill();
    drain_check(1, 0, 8);
    run_job(next_job, 1'b0);
    drain_check(1, 0, 8);

    // drain of the bank a job writes waits for the job
    long_job.resbank = 1;
    write_descriptors(long_job);
    start_expect(0);
    drain_expect(0, 256, 1, 0);
    status_check(5'h0F, 5'h06, "drain of a bank a job writes");
    wait_drain();
    if (job_pending) fail("drain ended before the job it waited for");

    // descriptor writes during a job take effect at the next START
    long_job.resbank = 0;
    write_descriptors(long_job);
    start_expect(0);
    next_job = random_job();
    next_job.rec[0] = 5;
    next_job.rec[1] = 3;
    next_job.rec[2] = 4;
    write_descriptors(next_job);
    if (!job_pending) fail("bench sequence: the job ended before its descriptors were rewritten");
    start_expect(3);
    wait_job();
    start_expect(0);
    wait_job();
    drain_check(next_job.resbank);

    // drain-start during a running or waiting drain is refused
    drain_mode = 2;
    drain_expect(10, 100, 0, 0);
    core_ticks(20);
    drain_expect(0, 10, 1, 5);
    drain_expect(0, 0, 1, 5);
    status_check(5'h0C, 5'h08, "drain running");
    wait_drain();
    drain_mode = 0;
    write_descriptors(long_job);
    start_expect(0);
    drain_expect(0, 20, 0, 0);
    drain_expect(0, 20, 1, 5);
    wait_job();
    wait_drain();

    // read and write in the same cycle: the read returns the old value
    old_value = reg_model[ADDR_LANE_MASK >> 2];
    fork
      axi_write_raw(ADDR_LANE_MASK, ~old_value, 4'hF, write_response);
      axi_read_raw(ADDR_LANE_MASK, data, read_response);
    join
    if (write_response !== OKAY || read_response !== OKAY) fail("read beside a write not answered OKAY");
    if (data !== old_value) fail($sformatf("read beside a write returned 0x%08h, old value 0x%08h", data, old_value));
    read_check(ADDR_LANE_MASK);
    old_value = reg_model[ADDR_RES >> 2];
    fork
      axi_write_raw(ADDR_RES, old_value + 32'h5, 4'hF, write_response);
      axi_read_raw(ADDR_RES, data, read_response);
    join
    if (data !== old_value) fail($sformatf("read beside a write returned 0x%08h, old value 0x%08h", data, old_value));
    drain_check(1, 3, 1);
    old_value = {27'h0, irq_status};
    fork
      axi_write_raw(ADDR_IRQ_STATUS, 32'(IRQ_ALL), 4'hF, write_response);
      axi_read_raw(ADDR_IRQ_STATUS, data, read_response);
    join
    if (data !== old_value) fail($sformatf("IRQ_STATUS read beside its clear returned 0x%08h, old value 0x%08h", data, old_value));
    read_check(ADDR_IRQ_STATUS);

    // same operand words refilled and one result bank reused by three jobs
    next_job = make_job(1, 1, 1, 8'hFF, 4, 2, 3);
    next_job.opa = make_iter(240, 1, 4, 0, 4, 2, 3);
    next_job.opb = make_iter(240, 1, 4, 0, 4, 2, 3);
    next_job.res = make_iter(60, 1, 0, 0, 12, 1, 1);
    for (int round = 0; round < 3; round++) begin
      for (int k = 240; k < 248; k++) begin
        fill_push(0, 1, k, random128());
        fill_push(1, 1, k, random128());
      end
      wait_fill();
      run_job(next_job, 1'b0);
      drain_check(1, 60, 12);
    end

    // IRQ_STATUS written in the cycle of an event: the event's bit stays set
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    next_job = make_job(0, 1, 0, 8'hFF, 8, 1, 1);
    write_descriptors(next_job);
    for (int offset = 0; offset < 24; offset++) begin
      drain_expect(0, 0, 0, 6);
      start_expect(0);
      repeat (offset) cfg_tick();
      reg_write(ADDR_IRQ_STATUS, 32'h4);
      wait_job();
      core_ticks(12);
      read_check(ADDR_IRQ_STATUS);
      irq_clear();
    end
    for (int offset = 0; offset < 24; offset++) begin
      start_expect(0);
      repeat (offset) cfg_tick();
      irq_dontcare[JOB_DONE] = 1'b1;
      reg_write(ADDR_IRQ_STATUS, 32'h1);
      irq_dontcare[JOB_DONE] = 1'b1;
      wait_job();
      irq_dontcare[JOB_DONE] = 1'b1;
      core_ticks(12);
      reg_read(ADDR_IRQ_STATUS, data);
      outcome[offset] = data[JOB_DONE];
      irq_clear();
    end
    changes = 0;
    for (int offset = 1; offset < 24; offset++) begin
      if (outcome[offset] && !outcome[offset - 1]) fail("JOB_DONE set again by a later W1C offset");
      if (outcome[offset] != outcome[offset - 1]) changes++;
    end
    if (!outcome[0] || outcome[23] || changes != 1) fail("W1C of JOB_DONE around the event: outcomes not set then clear");
    for (int offset = 0; offset < 16; offset++) begin
      drain_expect(0, 0, 0, 6);
      drain_mode = 3;
      drain_expect(offset, 1, 0, 0);
      core_ticks(10);
      fork
        reg_write(ADDR_IRQ_STATUS, 32'h4);
        begin
          core_ticks(offset);
          drain_mode = 0;
        end
      join
      wait_drain();
      core_ticks(12);
      read_check(ADDR_IRQ_STATUS);
      irq_clear();
    end

    // revision 1.1: SATURATED against W1C and START
    saturation_conflicts();
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic test_errors();
    job_t        good, bad;
    logic [31:0] data;
    logic [11:0] unused [14];
    logic [11:0] address;

    // reset values
    for (int a = 0; a < 12'h0C0; a += 4) read_check(12'(a));
    status_check(5'h1F, 5'h00, "after reset");

    // addresses that no register uses
    unused = '{12'h020, 12'h03C, 12'h054, 12'h058, 12'h05C, 12'h074, 12'h078, 12'h07C,
               12'h094, 12'h0A0, 12'h0A4, 12'h0B4, 12'h100, 12'hFFC};
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      read_check(unused[i]);
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_check(ADDR_ID);
    read_check(ADDR_CONTROL);
    status_check(5'h1F, 5'h00, "after writes to read-only registers");

    // fields and byte strobes
    for (int a = 12'h010; a < 12'h0C0; a += 4) begin
      address = 12'(a);
      if (field_mask(address) == 0 || address == ADDR_DRAIN) continue;
      reg_write(address, 32'hFFFF_FFFF);
      read_check(address);
      reg_write(address, 32'h0);
      read_check(address);
      for (int b = 0; b < 4; b++) begin
        reg_write(address, 32'hA5C3_5AB4 + 32'(b), 4'(1 << b));
        read_check(address);
      end
    end
    reg_write(ADDR_IRQ_ENABLE, 32'(1 << SATURATED));
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data !== 32'(1 << SATURATED)) fail($sformatf("IRQ_ENABLE reads 0x%08h after a write of bit 4 alone", data));
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    irq_clear();

    // a START and a drain that are accepted
    good = make_job(0, 0, 1, 8'hFF, 8, 1, 2);
    write_descriptors(good, 1'b1);
    start_expect(0);
    wait_job();
    drain_check(0, 0, 8);
    read_check(ADDR_DRAIN);
    read_check(ADDR_IRQ_STATUS);

    // bound of zero, each of the twelve
    for (int k = 0; k < 12; k++) begin
      bad = good;
      case (k / 3)
        0: bad.opa.bound[k % 3] = 0;
        1: bad.opb.bound[k % 3] = 0;
        2: bad.res.bound[k % 3] = 0;
        default: bad.rec[k % 3] = 0;
      endcase
      write_descriptors(bad);
      start_expect(1);
    end
    read_check(ADDR_IRQ_STATUS);

    // queue capacity
    bad = make_job(0, 0, 0, 8'hFF, 16 * queues + 1, 1, 2);
    write_descriptors(bad);
    start_expect(2);
    bad = make_job(0, 0, 0, 8'hFF, 256, 256, 2);
    write_descriptors(bad);
    start_expect(2);
    bad = make_job(0, 0, 0, 8'hFF, 65535, 65535, 65535);
    write_descriptors(bad);
    start_expect(2);
    bad = make_job(0, 0, 0, 8'hFF, 2 * queues + 1, 8, 3);
    write_descriptors(bad);
    start_expect(2);
    bad = make_job(0, 0, 0, 8'hFF, 16 * queues + 1, 1, 2);
    bad.opb.bound[1] = 0;
    write_descriptors(bad);
    start_expect(1);
    good = make_job(0, 1, 0, 8'hFF, 16 * queues, 1, 2);
    write_descriptors(good);
    start_expect(0);
    wait_job();
    good = make_job(1, 1, 0, 8'hFF, 4 * queues, 4, 2);
    write_descriptors(good);
    start_expect(0);
    wait_job();
    good = make_job(1, 0, 1, 8'hFF, 16 * queues + 1, 1, 1);
    write_descriptors(good);
    start_expect(0);
    wait_job();
    drain_check(0);
    status_check(5'h1F, 5'h00, "after accepted jobs");

    // job busy, ranked above bound and capacity
    good = make_job(0, 0, 1, 8'hFF, 8, 2, 100);
    write_descriptors(good);
    start_expect(0);
    start_expect(3);
    bad = good;
    bad.rec[2] = 0;
    write_descriptors(bad);
    start_expect(3);
    bad = make_job(0, 0, 0, 8'hFF, 16 * queues + 1, 1, 2);
    write_descriptors(bad);
    start_expect(3);

    // drain busy and count
    drain_expect(0, 0, 1, 6);
    drain_expect(0, 257, 1, 6);
    drain_expect(0, 511, 1, 6);
    drain_expect(0, 10, 0, 0);
    drain_expect(0, 10, 1, 5);
    drain_expect(0, 0, 1, 5);
    status_check(5'h07, 5'h06, "drain waiting for a job");
    wait_job();
    wait_drain();
    drain_mode = 2;
    drain_expect(0, 40, 1, 0);
    drain_expect(0, 300, 0, 5);
    drain_mode = 0;
    wait_drain();
    drain_expect(0, 1, 1, 0);
    wait_drain();
    status_check(5'h1F, 5'h00, "after a refusal and an accepted drain");

    // core in reset, ranked above every other code
    good = make_job(0, 0, 0, 8'hFF, 8, 1, 2);
    write_descriptors(good);
    core_tick();
    core_rst_n = 1'b0;
    core_reset_asserted = 1'b1;
    core_ticks(4);
    status_check(5'h1F, 5'h10, "core reset");
    start_expect(4);
    drain_expect(0, 4, 0, 4);
    drain_expect(0, 0, 0, 4);
    bad = good;
    bad.opa.bound[0] = 0;
    write_descriptors(bad);
    start_expect(4);
    core_rst_n = 1'b1;
    core_ticks(6);
    core_reset_asserted = 1'b0;
    status_check(5'h1F, 5'h00, "after core reset");
    read_check(ADDR_IRQ_STATUS);

    // each interrupt source alone
    irq_clear();
    for (int b = 0; b < 5; b++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'(1 << b));
      write_descriptors(make_job(0, 0, 1, 8'hFF, 8, 2, 20));
      case (b)
        JOB_DONE: begin
          start_expect(0);
          wait_job();
        end
        DRAIN_DONE: begin
          drain_expect(0, 2, 1, 0);
          wait_drain();
        end
        REFUSED: drain_expect(0, 0, 1, 6);
        SATURATED: begin
          // overflow through the rounding alone; W1C needs WSTRB[0]
          sat_fill(SAT_TIE, 1, 180);
          wait_fill();
          write_descriptors(sat_job(SAT_TIE, 1, 1, 180, 0));
          start_expect(0);
          sat_intent(1'b1, 1'b0, "the rounding tie job");
          wait_job();
          core_ticks(12);
          irq_expect(IRQ_ALL, 5'h11, "2^46 - 2^14 rounded half to even to 2^31");
          reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'hE);
          reg_write(ADDR_IRQ_STATUS, 32'h0);
          core_ticks(12);
          irq_expect(IRQ_ALL, 5'h11, "W1C of IRQ_STATUS without WSTRB[0]");
          drain_check(1, 0, 4);
        end
        default: begin
          start_expect(0);
          core_ticks(30);
          core_reset_pulse(3);
        end
      endcase
      core_ticks(12);
      if (irq !== 1'b1) fail($sformatf("irq low with IRQ_STATUS bit %0d set and enabled", b));
      read_check(ADDR_IRQ_STATUS);
      reg_write(ADDR_IRQ_STATUS, 32'(IRQ_ALL) ^ (1 << b));
      reg_write(ADDR_IRQ_STATUS, 32'h0);
      core_ticks(12);
      read_check(ADDR_IRQ_STATUS);
      if (irq !== 1'b1) fail($sformatf("irq dropped after a W1C of other bits than %0d", b));
      reg_write(ADDR_IRQ_ENABLE, 32'(~(1 << b) & IRQ_ALL));
      core_ticks(12);
      if (irq !== 1'b0) fail($sformatf("irq high with bit %0d masked", b));
      reg_write(ADDR_IRQ_ENABLE, 32'(IRQ_ALL));
      reg_write(ADDR_IRQ_STATUS, 32'(1 << b));
      core_ticks(12);
      read_check(ADDR_IRQ_STATUS);
      if (irq !== 1'b0) fail($sformatf("irq high after IRQ_STATUS bit %0d was cleared", b));
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
    end
    refill_unknown();
    wait_fill();
    good = make_job(1, 0, 1, 8'hFF, 1, 2, 5);
    run_job(good);
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  int sweep_refused = 0;
  int sweep_finished = 0;
  int sweep_aborted = 0;

  task automatic start_against_reset(int offset, int kind);
    logic [1:0]  response;
    logic [31:0] data;
    int          done_before, drains_before;
    done_before   = done_count;
    drains_before = drain_done_count;
    irq_dontcare[ABORTED] = 1'b1;
    fork
      begin
        if (offset < 0) core_ticks(-offset);
        if (kind == 0) start_job(UNCHECKED, response);
        else drain_start(0, 2, 0, UNCHECKED, response);
      end
      begin
        cfg_tick();
        if (offset > 0) core_ticks(offset);
        core_rst_n = 1'b0;
        core_ticks(2);
        core_rst_n = 1'b1;
      end
    join
    core_ticks(80);
    reg_read(ADDR_IRQ_STATUS, data);
    if (response === SLVERR) sweep_refused++;
    else if ((kind == 0 && done_count == done_before) || (kind == 1 && drain_done_count == drains_before)) sweep_aborted++;
    else sweep_finished++;
    if (response === SLVERR) begin
      error_code  = 4;
      error_known = 1'b1;
      status_check(5'h1F, 5'h00, $sformatf("refused request %0d cycles before a core reset", offset));
      if (data[ABORTED]) fail($sformatf("ABORTED set by a refused request, reset at offset %0d", offset));
    end else if (kind == 0) begin
      if (done_count == done_before) begin
        if (!data[ABORTED]) fail($sformatf("START lost: OKAY, no done and no ABORTED, reset at offset %0d", offset));
        if (job_pending) begin
          job_pending = 1'b0;
          own_valid   = 1'b0;
          for (int i = 0; i < pending_address.size(); i++) result_known[{job_current.resbank, pending_address[i]}] = 1'b0;
        end
      end else if (data[ABORTED]) fail($sformatf("ABORTED set although the job finished, reset at offset %0d", offset));
    end else begin
      if (drain_done_count == drains_before) begin
        if (!data[ABORTED]) fail($sformatf("drain-start lost: OKAY, no words and no ABORTED, reset at offset %0d", offset));
        drain_active = 1'b0;
      end
    end
    irq_clear();
    irq_dontcare = '0;
  endtask

  task automatic test_core_reset();
    job_t       busy, check, quick;
    logic [1:0] response;
    logic [31:0] data;

    // mid-traffic: partials queued, fills and a drain running
    busy = make_job(0, 0, 1, 8'hFF, 16, 1, 100);
    busy.opa = make_iter(0, 1, 16, 7, 16, 1, 100);
    busy.opb = make_iter(0, 3, 16, 5, 16, 1, 100);
    write_descriptors(busy);
    irq_clear();
    start_expect(0);
    core_ticks(200);
    drain_mode = 1;
    drain_expect(0, 200, 1, 0);
    for (int k = 0; k < 10; k++) fill_push(k & 1, 1, k, random128());
    for (int k = 0; k < 5; k++) fill_push(k & 1, 0, 50 + k, random128());
    core_ticks(30);
    if (held_beats.size() == 0 || !drain_active || !job_pending) fail("bench sequence: traffic not running before the core reset");
    core_reset_pulse(2);
    if (job_pending || drain_active) fail("bench sequence: job or drain not ended by the core reset");
    drain_mode = 0;
    core_ticks(20);
    read_check(ADDR_IRQ_STATUS);
    status_check(5'h1F, 5'h00, "after core reset");
    for (int a = 12'h010; a < 12'h0C0; a += 4) if (field_mask(12'(a)) != 0) read_check(12'(a));
    wait_fill();
    refill_unknown();
    wait_fill();
    irq_clear();

    // the next jobs find empty queues
    check = make_job(0, 0, 1, 8'hFF, 1, 1, 20);
    check.opa = make_iter(50, 1, 0, 0, 5, 1, 1);
    check.opb = make_iter(50, 1, 0, 0, 5, 1, 1);
    run_job(check);
    check = make_job(0, 1, 0, 8'hFF, 16, 1, 4);
    run_job(check);

    // a long core reset refuses START and drain-start
    core_tick();
    core_rst_n = 1'b0;
    core_reset_asserted = 1'b1;
    core_ticks(4);
    start_expect(4);
    drain_expect(0, 4, 1, 4);
    core_rst_n = 1'b1;
    core_ticks(2);
    core_reset_asserted = 1'b0;

    // a minimum core reset in each cycle of the START and drain-start transfers
    quick = make_job(1, 0, 0, 8'hFF, 8, 1, 1);
    quick.res = make_iter(0, 1, 0, 0, 4, 1, 1);
    write_descriptors(quick);
    timing_checks = 1'b0;
    for (int offset = -6; offset < 24; offset++) start_against_reset(offset, 0);
    for (int offset = -6; offset < 20; offset++) start_against_reset(offset, 1);
    timing_checks = 1'b1;
    $display("rse_tb: requests against a core reset: %0d refused, %0d finished, %0d aborted",
             sweep_refused, sweep_finished, sweep_aborted);
    refill_unknown();
    wait_fill();
    error_known = 1'b0;

    // an access on each port in the first cycle after a core reset
    for (int phase = 0; phase < 2; phase++) begin
      quick = make_job(0, 0, 1, 8'hFF, 8, 1, 3);
      quick.opa = make_iter(70, 1, 0, 0, 8, 1, 3);
      quick.opb = make_iter(70, 1, 0, 0, 8, 1, 3);
      write_descriptors(quick);
      cfg_tick();
      if (phase == 1) core_tick();
      core_rst_n = 1'b0;
      core_ticks(2);
      core_rst_n = 1'b1;
      fill_push(phase, 1, 77, random128());
      fork
        start_expect(0);
        begin
          core_ticks(phase + 1);
          reg_read(ADDR_ID, data);
          if (data !== id_value()) fail($sformatf("ID reads 0x%08h after a core reset", data));
        end
      join
      drain_expect(0, 8, 1, 0);
      wait_job();
      wait_drain();
      wait_fill();
      if (!operand_known[{phase[0], 1'b1, 8'd77}]) fail("fill beat after the core reset not recorded");
      quick = make_job(1, 1, 0, 8'hFF, 1, 1, 1);
      quick.opa = make_iter(77, 0, 0, 0, 1, 1, 1);
      quick.opb = make_iter(77, 0, 0, 0, 1, 1, 1);
      run_job(quick, 1'b0);
      drain_check(1, 0, 1);
      drain_check(0, 0, 24);
    end

    // revision 1.1: core resets and SATURATED
    saturation_core_resets();
  endtask

  // ==========================================================================
  // Run: cfg_reset
  // ==========================================================================

  task automatic reset_values_check(string what);
    for (int a = 12'h00C; a < 12'h0C0; a += 4) read_check(12'(a));
    status_check(5'h00, 5'h00, what);
  endtask

  task automatic test_cfg_reset();
    job_t        busy, waiting, other;
    logic [31:0] data;

    // cfg reset alone in the middle of a job
    busy = make_job(0, 0, 1, 8'hFF, 16, 1, 60);
    write_descriptors(busy);
    reg_write(ADDR_IRQ_ENABLE, 32'(IRQ_ALL));
    irq_clear();
    start_expect(0);
    start_expect(3);
    core_ticks(100);
    cfg_reset_pulse(2);
    core_ticks(4);
    if (irq !== 1'b0) fail("irq high after cfg reset");
    reset_values_check("cfg reset during a job");
    status_check(5'h03, 5'h02, "job running after cfg reset");
    wait_job();
    core_ticks(12);
    read_check(ADDR_IRQ_STATUS);
    if (irq !== 1'b0) fail("irq high after a job that outlived a cfg reset");
    drain_check(0);

    // cfg reset while a START waits for a drain: the job keeps its copy
    other = make_job(1, 1, 0, 8'hFF, 8, 1, 2);
    run_job(other, 1'b0);
    waiting = make_job(1, 1, 1, 8'h3C, 4, 4, 5);
    waiting.opa = make_iter(17, 3, 0, 1, 16, 2, 3);
    waiting.opb = make_iter(99, 5, 7, 0, 4, 4, 5);
    waiting.res = make_iter(20, 1, 0, 0, 50, 1, 1);
    drain_mode = 2;
    drain_expect(0, 100, 1, 0);
    write_descriptors(waiting);
    start_expect(0);
    if (!job_waits_drain) fail("bench sequence: the drain ended before the START");
    other = random_job();
    write_descriptors(other);
    cfg_reset_pulse(2);
    start_expect(3);
    status_check(5'h0F, 5'h09, "job waiting after cfg reset");
    wait_drain();
    drain_mode = 0;
    wait_job();
    drain_check(1, 20, 50);
    irq_dontcare = '0;
    irq_clear();
    read_check(ADDR_IRQ_STATUS);

    // first access after a cfg reset ends
    cfg_tick();
    cfg_rst_n = 1'b0;
    cfg_reset_model();
    cfg_tick();
    cfg_tick();
    cfg_rst_n = 1'b1;
    cfg_release_cycle = cycle + 6;
    reg_read(ADDR_ID, data);
    if (data !== id_value()) fail($sformatf("ID reads 0x%08h in the first access after cfg reset", data));
    reg_write(ADDR_OPA + 12'h8, 32'h0000_1234);
    read_check(ADDR_OPA + 12'h8);
    reset_values_check("second cfg reset");
    cfg_tick();
    cfg_rst_n = 1'b0;
    cfg_reset_model();
    cfg_tick();
    cfg_tick();
    cfg_rst_n = 1'b1;
    reg_write(ADDR_LANE_MASK, 32'h0000_0011);
    read_check(ADDR_LANE_MASK);
    other = make_job(0, 1, 1, 8'h11, 3, 3, 3);
    run_job(other);

    // revision 1.1: cfg resets and SATURATED
    saturation_cfg_resets();
  endtask

  // ==========================================================================
  // Run: both_resets
  // ==========================================================================

  task automatic test_both_resets();
    job_t busy, check;
    busy = random_job();
    busy.rec[0] = 16;
    busy.rec[1] = 1;
    busy.rec[2] = 40;
    write_descriptors(busy);
    reg_write(ADDR_IRQ_ENABLE, 32'(IRQ_ALL));
    start_expect(0);
    drain_mode = 1;
    drain_expect(random_range(0, 255), 150, !busy.resbank, 0);
    repeat (8) fill_push(random_range(0, 1), random_range(0, 1), random_range(0, 255), random128());
    core_ticks(random_range(40, 120));

    cfg_tick();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    cfg_reset_model();
    cfg_tick();
    cfg_tick();
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    cfg_release_cycle = cycle + 6;
    core_ticks(4);
    if (job_pending || drain_active) fail("bench sequence: job or drain not ended by the resets");
    drain_mode = 0;
    irq_status   = '0;
    irq_dontcare = '0;
    irq_touch();
    core_ticks(20);
    reset_values_check("both resets");
    status_check(5'h1F, 5'h00, "both resets");
    if (irq !== 1'b0) fail("irq high after both resets");
    wait_fill();
    refill_unknown();
    wait_fill();

    check = make_job(1, 0, 1, 8'hFF, 2, 3, 6);
    run_job(check);
    check = random_job();
    run_job(check);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 64'h1;
    quiet_fill = test_name inside {"workload", "idle", "two_lane"};
    if (test_name inside {"stalls", "conflicts", "core_reset", "cfg_reset"}) max_cycles = 800000;
    else max_cycles = 300000;

    bench_start();
    case (test_name)
      "workload":     test_workload();
      "idle":         test_idle();
      "two_lane":     test_two_lane();
      "lone":         test_lone();
      "random":       test_random();
      "model":        test_model();
      "conflicts":    test_conflicts();
      "errors":       test_errors();
      "stalls":       test_stalls();
      "core_reset":   test_core_reset();
      "cfg_reset":    test_cfg_reset();
      "both_resets":  test_both_resets();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    core_ticks(20);
    if (job_pending) fail("a job is still pending at the end of the run");
    if (drain_active) fail("a drain is still active at the end of the run");
    $display("rse_tb: %0d jobs, %0d drained words, %0d fill beats, %0d core cycles, overhead %0d cycles",
             done_count, drain_words, beat_count, cycle, overhead_reference);
    $display("rse_tb: drain start latency checked on %0d drain-starts, %0d of them with drain_ready low",
             drain_latency_checked, drain_latency_ready_low);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
