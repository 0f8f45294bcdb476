// ============================================================================
// rse_gate_checks.sv  Clock gate and queue macro checks of rse_rf
// ============================================================================

`timescale 1ns/1ps

package rse_gate_pkg;

  typedef enum int {
    GATE_UNKNOWN,
    LANE_ROOT,
    LANE_STAGE,
    STAGE_TAG,
    TREE_ROOT,
    TREE_STAGE,
    ACCUM_HEAD,
    ACCUM_PARTIAL,
    QUEUE_READ,
    QUEUE_WRITE,
    QUEUE_POINTER,
    RESULT_ROOT,
    RESULT_ROUND,
    RESULT_LOW,
    RESULT_HIGH,
    ITERATOR_ROOT,
    ITERATOR_LEVEL,
    REC_LEVEL,
    FILL_INPUT,
    FILL_HOLD,
    FILL_ENTRY,
    DRAIN_ROOT,
    DRAIN_ENTRY,
    AXI_INPUT,
    REGISTER_ROOT,
    STORAGE_REGISTER,
    DRAIN_REGISTER,
    SHADOW,
    READ_DATA,
    KIND_COUNT
  } kind_t;

  localparam int MAX_GATES = 400;
  localparam int RAMS      = 6;

  // Gates, filled in by the cell checkers at time zero
  int      gates = 0;
  string   gate_name  [MAX_GATES];
  kind_t   gate_kind  [MAX_GATES];
  int      gate_index [MAX_GATES];
  int      gate_sub   [MAX_GATES];
  bit      gate_cfg   [MAX_GATES];

  // Pins and passed edges, kept by the cell checkers
  bit      enable_pin [MAX_GATES];
  bit      test_pin   [MAX_GATES];
  realtime pass_time  [MAX_GATES];

  // SRAM macros: a0, a1, b0, b1, r0, r1
  string   ram_name [RAMS] = '{"u_ram_a0", "u_ram_a1", "u_ram_b0", "u_ram_b1", "u_ram_r0", "u_ram_r1"};
  int      ram_instances [RAMS];
  bit      ram_read  [RAMS];
  bit      ram_write [RAMS];

  // Queue macro: the last edge of each port that read or wrote, and its word
  localparam int WORDS = 128;
  localparam string QUEUE_MACRO = "u_datapath.u_queues.u_ram.u_macro";
  int          queue_macros       = 0;
  string       queue_macro_name   = "";
  realtime     queue_read_time    = -1.0;
  realtime     queue_write_time   = -1.0;
  logic [6:0]  queue_read_word    = '0;
  logic [6:0]  queue_write_word   = '0;

  // Queue count of the queue store, and the head register of A
  int          queue_stores       = 0;
  int          store_queues       = 0;
  int          heads              = 0;
  logic [47:0] head_value         = '0;

  // Flops of revision 1.1 outside the gate table, kept by the flop checkers
  typedef enum int {
    SATURATION_FLAG,
    SATURATED_EVENT,
    STATUS_SATURATED,
    ENABLE_SATURATED,
    FLOP_COUNT
  } flop_t;

  string   flop_name      [FLOP_COUNT];
  int      flop_instances [FLOP_COUNT];
  bit      flop_value     [FLOP_COUNT];
  bit      flop_term      [FLOP_COUNT];

  // Clock gate wrappers of the RTL, of which a flattened design keeps none
  int      wrappers = 0;

  // The part of an instance path below the design, up to the cell
  function automatic string design_path(string path, string tail);
    int start;
    int stop;
    start = -1;
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.") begin
        start = i + 5;
        break;
      end
    end
    stop = path.len() - tail.len();
    if (start < 0 || stop <= start || path.substr(stop, path.len() - 1) != tail) return path;
    return path.substr(start, stop - 1);
  endfunction

  // Bracketed numbers become '#' and are returned in order
  function automatic string template_of(string name, ref int numbers [$]);
    string result;
    int    value;
    bit    bracket;
    result = "";
    bracket = 1'b0;
    numbers.delete();
    for (int i = 0; i < name.len(); i++) begin
      if (bracket && name[i] >= "0" && name[i] <= "9") begin
        value = 10 * value + int'(name[i] - "0");
      end else begin
        if (bracket) begin
          numbers.push_back(value);
          result = {result, "#"};
          bracket = 1'b0;
        end
        result = {result, string'(name[i])};
        if (name[i] == "[") begin
          bracket = 1'b1;
          value  = 0;
        end
      end
    end
    return result;
  endfunction

  // Rule of each gate in the table of the specification, section 4.2
  function automatic void classify(string name, output kind_t kind, output int index, output int sub,
                                   output bit cfg);
    string template;
    int    numbers [$];
    template = template_of(name, numbers);
    kind  = GATE_UNKNOWN;
    index = numbers.size() > 0 ? numbers[0] : 0;
    sub   = numbers.size() > 1 ? numbers[1] : 0;
    cfg   = 1'b0;
    case (template)
      "u_datapath.g_lane[#].u_lane.u_root_gate":                  kind = LANE_ROOT;
      "u_datapath.g_lane[#].u_lane.u_operand_gate":               begin kind = LANE_STAGE; sub = 1; end
      "u_datapath.g_lane[#].u_lane.u_multiplier.u_booth_gate":    begin kind = LANE_STAGE; sub = 2; end
      "u_datapath.g_lane[#].u_lane.u_multiplier.u_compress_gate": begin kind = LANE_STAGE; sub = 3; end
      "u_datapath.g_lane[#].u_lane.u_multiplier.u_product_gate":  begin kind = LANE_STAGE; sub = 4; end
      "u_datapath.g_stage[#].u_gate":                             kind = STAGE_TAG;
      "u_datapath.u_tree_gate":                                   kind = TREE_ROOT;
      "u_datapath.u_tree.u_save_gate":                            begin kind = TREE_STAGE; index = 5; end
      "u_datapath.u_tree.u_dot_gate":                             begin kind = TREE_STAGE; index = 6; end
      "u_datapath.u_accum.u_head_gate":                           kind = ACCUM_HEAD;
      "u_datapath.u_accum.u_partial_gate":                        kind = ACCUM_PARTIAL;
      "u_datapath.u_queues.u_read_gate":                          kind = QUEUE_READ;
      "u_datapath.u_queues.u_write_gate":                         kind = QUEUE_WRITE;
      "u_datapath.u_queues.u_pointer_gate":                       kind = QUEUE_POINTER;
      "u_datapath.u_result.u_root_gate":                          kind = RESULT_ROOT;
      "u_datapath.u_result.u_round_gate":                         kind = RESULT_ROUND;
      "u_datapath.u_result.u_low_gate":                           kind = RESULT_LOW;
      "u_datapath.u_result.u_high_gate":                          kind = RESULT_HIGH;
      "u_ctrl.u_gate_iterators":                                  kind = ITERATOR_ROOT;
      "u_iter_opa.u_gate":                                        begin kind = ITERATOR_LEVEL; index = 0; sub = 0; end
      "u_iter_opa.u_row_gate":                                    begin kind = ITERATOR_LEVEL; index = 0; sub = 1; end
      "u_iter_opa.u_plane_gate":                                  begin kind = ITERATOR_LEVEL; index = 0; sub = 2; end
      "u_iter_opb.u_gate":                                        begin kind = ITERATOR_LEVEL; index = 1; sub = 0; end
      "u_iter_opb.u_row_gate":                                    begin kind = ITERATOR_LEVEL; index = 1; sub = 1; end
      "u_iter_opb.u_plane_gate":                                  begin kind = ITERATOR_LEVEL; index = 1; sub = 2; end
      "u_iter_res.u_gate":                                        begin kind = ITERATOR_LEVEL; index = 2; sub = 0; end
      "u_iter_res.u_row_gate":                                    begin kind = ITERATOR_LEVEL; index = 2; sub = 1; end
      "u_iter_res.u_plane_gate":                                  begin kind = ITERATOR_LEVEL; index = 2; sub = 2; end
      "u_issue.u_gate_counters":                                  begin kind = REC_LEVEL; index = 0; end
      "u_issue.u_gate_row":                                       begin kind = REC_LEVEL; index = 1; end
      "u_issue.u_gate_plane":                                     begin kind = REC_LEVEL; index = 2; end
      "u_fill.u_gate_input":                                      kind = FILL_INPUT;
      "u_fill.u_gate_hold":                                       kind = FILL_HOLD;
      "u_fill.u_gate_entry0":                                     begin kind = FILL_ENTRY; index = 0; end
      "u_fill.u_gate_entry1":                                     begin kind = FILL_ENTRY; index = 1; end
      "u_drain.u_gate_drain":                                     kind = DRAIN_ROOT;
      "u_drain.u_gate_entry0":                                    begin kind = DRAIN_ENTRY; index = 0; end
      "u_drain.u_gate_entry1":                                    begin kind = DRAIN_ENTRY; index = 1; end
      "u_drain.u_gate_entry2":                                    begin kind = DRAIN_ENTRY; index = 2; end
      "u_regs.u_gate_aw":                                         begin kind = AXI_INPUT; index = 0; end
      "u_regs.u_gate_w":                                          begin kind = AXI_INPUT; index = 1; end
      "u_regs.u_gate_ar":                                         begin kind = AXI_INPUT; index = 2; end
      "u_regs.u_gate_registers":                                  kind = REGISTER_ROOT;
      "u_regs.u_gate_irq_enable":                                 begin kind = STORAGE_REGISTER; index = 'h010; end
      "u_regs.u_gate_job":                                        begin kind = STORAGE_REGISTER; index = 'h014; end
      "u_regs.u_gate_lane_mask":                                  begin kind = STORAGE_REGISTER; index = 'h018; end
      "u_regs.g_iterator[#].g_affine.u_gate_base":                begin kind = STORAGE_REGISTER; index = 'h040 + 32 * index; end
      "u_regs.g_iterator[#].g_affine.u_gate_stride":              begin kind = STORAGE_REGISTER; index = 'h044 + 32 * index; end
      "u_regs.g_iterator[#].g_bound[#].u_gate_bound":             begin kind = STORAGE_REGISTER; index = 'h048 + 32 * index + 4 * sub; end
      "u_regs.u_gate_drain":                                      kind = DRAIN_REGISTER;
      "u_regs.u_gate_shadow":                                     kind = SHADOW;
      "u_regs.u_gate_rdata":                                      kind = READ_DATA;
      default:                                                    kind = GATE_UNKNOWN;
    endcase
    cfg = kind inside {AXI_INPUT, REGISTER_ROOT, STORAGE_REGISTER, DRAIN_REGISTER, SHADOW, READ_DATA};
  endfunction

  function automatic int register_gate(string path);
    int id;
    id = gates;
    if (id >= MAX_GATES) return -1;
    gates++;
    gate_name[id] = design_path(path, ".u_cell.u_gate_check");
    classify(gate_name[id], gate_kind[id], gate_index[id], gate_sub[id], gate_cfg[id]);
    pass_time[id] = -1.0;
    return id;
  endfunction

  function automatic int register_ram(string path);
    string name;
    name = design_path(path, ".u_macro.u_gate_check");
    for (int i = 0; i < RAMS; i++) begin
      if (name == ram_name[i]) begin
        ram_instances[i]++;
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void register_queue_macro(string path);
    queue_macros++;
    queue_macro_name = design_path(path, ".u_queue_check");
  endfunction

  function automatic void register_flop(flop_t flop, string path, string signal);
    int stop;
    stop = path.len();
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        stop = i;
        break;
      end
    end
    flop_instances[flop]++;
    flop_name[flop] = {design_path(path, path.substr(stop, path.len() - 1)), ".", signal};
  endfunction

endpackage

// ============================================================================
// Cell checker, bound into every clock gate cell
// ============================================================================

module rse_gate_cell_check (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  int id = -1;

  initial begin
    id = rse_gate_pkg::register_gate($sformatf("%m"));
    if (id < 0) $error("clock gate checks: no room for %m");
    else begin
      rse_gate_pkg::enable_pin[id] = ENA;
      rse_gate_pkg::test_pin[id]   = SE;
    end
  end

  always @(ENA or SE) begin
    if (id >= 0) begin
      rse_gate_pkg::enable_pin[id] = ENA;
      rse_gate_pkg::test_pin[id]   = SE;
    end
  end

  always @(posedge GCLK) begin
    if (id >= 0) rse_gate_pkg::pass_time[id] = $realtime;
  end

endmodule

// ============================================================================
// SRAM checker, bound into every macro
// ============================================================================

module rse_gate_ram_check (
  input wire clk,
  input wire ce_in,
  input wire we_in
);

  int id = -1;

  initial begin
    id = rse_gate_pkg::register_ram($sformatf("%m"));
    if (id < 0) $error("clock gate checks: no SRAM role for %m");
  end

  always @(ce_in or we_in) begin
    if (id >= 0) begin
      rse_gate_pkg::ram_read[id]  = ce_in & !we_in;
      rse_gate_pkg::ram_write[id] = ce_in & we_in;
    end
  end

endmodule

// ============================================================================
// Queue macro checker, bound into the register file
// ============================================================================

// Each port's clock passes an edge only for a read or a write, and the
// monitor judges the words at the next falling core_clk edge.
module rse_gate_queue_check (
  input wire       rclk,
  input wire       ren_in,
  input wire [6:0] raddr_in,
  input wire       wclk,
  input wire       wen_in,
  input wire [6:0] waddr_in
);

  initial rse_gate_pkg::register_queue_macro($sformatf("%m"));

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rse_gate_pkg::queue_read_time = $realtime;
      rse_gate_pkg::queue_read_word = raddr_in;
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      rse_gate_pkg::queue_write_time = $realtime;
      rse_gate_pkg::queue_write_word = waddr_in;
    end
  end

endmodule

// ============================================================================
// Queue count and head register, bound into the RTL modules
// ============================================================================

module rse_gate_store_check #(
  parameter int QUEUES = 0
);

  initial begin
    rse_gate_pkg::queue_stores++;
    rse_gate_pkg::store_queues = QUEUES;
  end

endmodule

module rse_gate_head_check (
  input wire [47:0] head
);

  initial begin
    rse_gate_pkg::heads++;
    rse_gate_pkg::head_value = head;
  end

  always @(head) rse_gate_pkg::head_value = head;

endmodule

// ============================================================================
// Flop checker, bound beside each flop of revision 1.1
// ============================================================================

// The term is the one input of the flop's next value that the monitor
// cannot form from the ports: the overflow of the result in W for the
// saturation flag, and the set of IRQ_STATUS[4].
module rse_gate_flop_check #(
  parameter rse_gate_pkg::flop_t FLOP   = rse_gate_pkg::SATURATION_FLAG,
  parameter string               SIGNAL = ""
) (
  input wire value,
  input wire term
);

  initial begin
    rse_gate_pkg::register_flop(FLOP, $sformatf("%m"), SIGNAL);
    rse_gate_pkg::flop_value[FLOP] = value;
    rse_gate_pkg::flop_term[FLOP]  = term;
  end

  always @(value or term) begin
    rse_gate_pkg::flop_value[FLOP] = value;
    rse_gate_pkg::flop_term[FLOP]  = term;
  end

endmodule

// ============================================================================
// Wrapper count, bound into every clock gate wrapper
// ============================================================================

module rse_gate_wrapper_check;

  initial rse_gate_pkg::wrappers++;

endmodule

// ============================================================================
// Monitor: the specified activity of every gate, cycle by cycle
// ============================================================================

module rse_gate_monitor (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,
  input logic        scan_en,
  input logic        fill_valid,
  input logic        fill_ready,
  input logic [9:0]  fill_addr,
  input logic        drain_valid,
  input logic        drain_ready,
  input logic        done,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_bvalid,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready
);

  import rse_gate_pkg::*;

  localparam int STAGE_I  = 0;
  localparam int STAGE_M2 = 3;
  localparam int STAGE_M3 = 4;
  localparam int STAGE_T1 = 5;
  localparam int STAGE_T2 = 6;
  localparam int STAGE_A  = 7;
  localparam int STAGE_W  = 8;
  localparam int STAGE_P  = 9;
  localparam int STAGE_S  = 10;
  localparam int STAGES   = 11;

  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_JOB        = 12'h014;
  localparam logic [11:0] ADDR_LANE_MASK  = 12'h018;
  localparam logic [11:0] ADDR_DRAIN      = 12'h01C;
  localparam logic [11:0] ADDR_ITERATOR   = 12'h040;

  localparam int SATURATED = 4;

  localparam int MAX_REPORTS = 20;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       pop;
    logic       push;
    logic       emit;
    logic       odd;
    logic       last_result;
    logic [2:0] queue;
    logic [7:0] mask;
  } step_t;

  typedef struct packed {
    logic [3:0][2:0][15:0] bound;
    logic                  operand_bank;
    logic                  emit;
    logic [7:0]            mask;
  } job_t;

  typedef enum int {IDLE, PENDING, ACTIVE} phase_t;

  // ==========================================================================
  // Reports
  // ==========================================================================

  // Each report names the clock edge that ends the cycle judged
  int      reports         = 0;
  longint  core_cycle      = 0;
  realtime core_judged_edge = 0.0;
  realtime cfg_judged_edge  = 0.0;
  realtime cfg_edge_time    = 0.0;

  function automatic void violation(int id, string what, bit cfg);
    reports++;
    if (reports > MAX_REPORTS) return;
    if (cfg) $error("clock gate %s: %s, cfg_clk edge at %0.1f ns", gate_name[id], what, cfg_judged_edge);
    else $error("clock gate %s: %s, core_clk edge at %0.1f ns", gate_name[id], what, core_judged_edge);
  endfunction

  function automatic void flop_violation(flop_t flop, string what, bit cfg);
    reports++;
    if (reports > MAX_REPORTS) return;
    if (cfg) $error("flop %s: %s, cfg_clk edge at %0.1f ns", flop_name[flop], what, cfg_judged_edge);
    else $error("flop %s: %s, core_clk edge at %0.1f ns", flop_name[flop], what, core_judged_edge);
  endfunction

  function automatic void model_error(string what);
    reports++;
    if (reports <= MAX_REPORTS) $error("clock gate checks: %s, core_clk edge at %0.1f ns", what, core_judged_edge);
  endfunction

  // The enable of cycle k and the edge that ends k are both held to the
  // rule of k, which includes every cycle of the domain's registered reset.
  function automatic void judge(int id, bit rule, bit enable, bit test, bit passed, bit scan, bit cfg);
    if (test !== scan) violation(id, $sformatf("test input %b while scan_en is %b", test, scan), cfg);
    if ((enable | test) !== rule)
      violation(id, $sformatf("enable %b where the rule gives %b", enable, rule), cfg);
    if (passed !== rule)
      violation(id, rule ? "passed no edge where the rule gives one" : "passed an edge where the rule gives none", cfg);
  endfunction

  // ==========================================================================
  // Gate list
  // ==========================================================================

  // A flattened design has no queue store to give its parameter, and then
  // runs with the default of the top level
  localparam int DEFAULT_QUEUES = 6;

  int queues        = 0;
  bit flops_present = 1'b0;
  bit head_present  = 1'b0;

  task automatic gate_list_check();
    int count [KIND_COUNT];
    int expected [KIND_COUNT];
    for (int k = 0; k < KIND_COUNT; k++) count[k] = 0;
    for (int id = 0; id < gates; id++) begin
      count[gate_kind[id]]++;
      if (gate_kind[id] == GATE_UNKNOWN) violation(id, "no rule in the specification's table for this gate", 1'b0);
    end
    queues = queue_stores > 0 ? store_queues : DEFAULT_QUEUES;
    for (int k = 0; k < KIND_COUNT; k++) expected[k] = 1;
    expected[GATE_UNKNOWN]     = 0;
    expected[LANE_ROOT]        = 8;
    expected[LANE_STAGE]       = 32;
    expected[STAGE_TAG]        = 8;
    expected[TREE_STAGE]       = 2;
    expected[ITERATOR_LEVEL]   = 9;
    expected[REC_LEVEL]        = 3;
    expected[FILL_ENTRY]       = 2;
    expected[DRAIN_ENTRY]      = 3;
    expected[AXI_INPUT]        = 3;
    expected[STORAGE_REGISTER] = 21;
    for (int k = 1; k < KIND_COUNT; k++) begin
      kind_t kind;
      kind = kind_t'(k);
      if (count[k] != expected[k])
        model_error($sformatf("%0d gates of kind %s found, %0d expected", count[k], kind.name(), expected[k]));
    end
    if (queues < 2 || queues > 6) model_error($sformatf("%0d queues found", queues));
    if (queue_macros != 1) model_error($sformatf("queue macro found %0d times", queue_macros));
    else if (queue_macro_name != QUEUE_MACRO)
      model_error($sformatf("queue macro at %s, where %s is given", queue_macro_name, QUEUE_MACRO));
    for (int i = 0; i < RAMS; i++)
      if (ram_instances[i] != 1) model_error($sformatf("SRAM %s found %0d times", ram_name[i], ram_instances[i]));

    // the flop checkers are bound to RTL modules, which only a flattened
    // design lacks, and it has no clock gate wrapper either
    flops_present = wrappers > 0;
    head_present  = flops_present && heads == 1;
    if (flops_present && queue_stores != 1) model_error($sformatf("queue store found %0d times", queue_stores));
    if (flops_present && heads != 1) model_error($sformatf("head register found %0d times", heads));
    if (flops_present && wrappers != gates) model_error($sformatf("%0d clock gate wrappers found for %0d gates", wrappers, gates));
    for (int f = 0; f < FLOP_COUNT; f++) begin
      flop_t flop;
      flop = flop_t'(f);
      if (flop_instances[f] != int'(flops_present))
        model_error($sformatf("flop %s found %0d times, %0d expected", flop.name(), flop_instances[f], int'(flops_present)));
    end
    $display("rse_gate_tb: %0d clock gates of %0d queues, %0d SRAM macros, the queue macro and %0d flops under check",
             gates, queues, RAMS, flops_present ? FLOP_COUNT : 0);
    if (queue_stores == 0) $display("rse_gate_tb: no queue store found, so %0d queues are taken", DEFAULT_QUEUES);
    if (!head_present) $display("rse_gate_tb: the head register is not under check");
    if (!flops_present) $display("rse_gate_tb: the design is flattened, so the flops of revision 1.1 are not under check");
  endtask

  // ==========================================================================
  // Passed edges, taken between edges
  // ==========================================================================

  realtime edge_time = -1.0;
  bit      core_passed [MAX_GATES];
  bit      cfg_passed  [MAX_GATES];
  bit      cfg_edge    = 1'b0;

  always @(negedge core_clk) begin
    for (int id = 0; id < gates; id++) begin
      core_passed[id] = pass_time[id] == edge_time;
      if (cfg_edge) cfg_passed[id] = core_passed[id];
    end
    queue_word_check();
  end

  // ==========================================================================
  // Queue macro words
  // ==========================================================================

  // The edge of each word's last write, and whether a write came after its
  // last read. Edges are counted as core_cycle counts them. A word read in
  // the cycle in which it is written counts as read 0 cycles after it.
  localparam int READ_AFTER_WRITE = 5;

  longint word_written [WORDS];
  bit     word_fresh   [WORDS];
  longint queue_reads  = 0;
  longint queue_writes = 0;
  longint pass0_heads  = 0;

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      word_written[w] = -1;
      word_fresh[w]   = 1'b0;
    end
  end

  function automatic void queue_error(string what);
    reports++;
    if (reports <= MAX_REPORTS) $error("queue macro %s: %s, core_clk edge at %0.1f ns", QUEUE_MACRO, what, edge_time);
  endfunction

  function automatic void queue_word_check();
    int word;
    if (queue_write_time == edge_time) begin
      if ($isunknown(queue_write_word)) queue_error("write to an unknown word");
      else begin
        word = int'(queue_write_word);
        queue_writes++;
        word_written[word] = core_cycle;
        word_fresh[word]   = 1'b1;
      end
    end
    if (queue_read_time == edge_time) begin
      if ($isunknown(queue_read_word)) queue_error("read of an unknown word");
      else begin
        word = int'(queue_read_word);
        queue_reads++;
        if (!word_fresh[word]) queue_error($sformatf("word %0d read with no write since its last read (stale head)", word));
        else if (core_cycle - word_written[word] < READ_AFTER_WRITE)
          queue_error($sformatf("word %0d read %0d cycles after its write, under the %0d of the specification",
                                word, core_cycle - word_written[word], READ_AFTER_WRITE));
        word_fresh[word] = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Register side (cfg_clk)
  // ==========================================================================

  typedef struct packed {
    logic        reset;
    logic        awvalid;
    logic        wvalid;
    logic        arvalid;
    logic        write_handshake;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic        read_handshake;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        status_saturated;
    logic        saturated_set;
    logic        enable_saturated;
  } cfg_raw_t;

  logic [31:0] registers [0:1023];
  logic [31:0] drain_merged    = '0;
  logic [11:0] pending_address = '0;
  logic [31:0] pending_data    = '0;
  logic [3:0]  pending_strobe  = '0;
  bit          write_pending  = 1'b0;
  bit          read_pending   = 1'b0;
  bit          cfg_reset_flop = 1'b0;
  bit          cfg_started    = 1'b0;
  cfg_raw_t    cfg_now      = '0;
  cfg_raw_t    cfg_previous = '0;
  bit          cfg_enable [MAX_GATES];
  bit          cfg_test   [MAX_GATES];
  bit          cfg_scan   = 1'b0;
  bit          shadow_window = 1'b0;
  bit          shadow_passed_before = 1'b0;
  bit          start_pending_previous = 1'b0;
  int          irq_enable_gate = -1;

  // Accepted requests for the core side, with the core cycle of the response
  bit          start_event = 1'b0;
  bit          drain_event = 1'b0;
  job_t        start_job;
  logic [8:0]  drain_words_requested;

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    for (int i = 0; i < 4; i++) if (strobe[i]) old_value[8*i +: 8] = new_value[8*i +: 8];
    return old_value;
  endfunction

  function automatic void registers_reset();
    for (int i = 0; i < 1024; i++) registers[i] = '0;
    registers[ADDR_LANE_MASK >> 2] = 32'hFF;
  endfunction

  function automatic job_t job_from_registers();
    job_t value;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 3; j++)
        value.bound[k][j] = registers[(ADDR_ITERATOR + 32 * k + 8 + 4 * j) >> 2][15:0];
    value.operand_bank = registers[ADDR_JOB >> 2][0];
    value.emit         = registers[ADDR_JOB >> 2][8];
    value.mask         = registers[ADDR_LANE_MASK >> 2][7:0];
    return value;
  endfunction

  initial registers_reset();

  task automatic cfg_sample();
    cfg_now.reset            = cfg_reset_flop;
    cfg_reset_flop           = !cfg_rst_n;
    cfg_now.awvalid          = s_axil_awvalid;
    cfg_now.wvalid           = s_axil_wvalid;
    cfg_now.arvalid          = s_axil_arvalid;
    cfg_now.write_handshake  = s_axil_awvalid & s_axil_awready & s_axil_wvalid & s_axil_wready;
    cfg_now.address          = s_axil_awaddr;
    cfg_now.data             = s_axil_wdata;
    cfg_now.strobe           = s_axil_wstrb;
    cfg_now.read_handshake   = s_axil_arvalid & s_axil_arready;
    cfg_now.bvalid           = s_axil_bvalid;
    cfg_now.bresp            = s_axil_bresp;
    cfg_now.status_saturated = flop_value[STATUS_SATURATED];
    cfg_now.saturated_set    = flop_term[STATUS_SATURATED];
    cfg_now.enable_saturated = flop_value[ENABLE_SATURATED];
  endtask

  // Cycle j is judged once cycle j+1 is known, which holds its response
  task automatic cfg_judge();
    bit start_write;
    bit drain_write;
    bit responded;
    bit accepted;
    bit rule;
    bit start_pending;
    bit shadow_allowed;

    responded     = cfg_now.bvalid & !cfg_previous.bvalid;
    accepted      = responded & (cfg_now.bresp == 2'b00);
    start_write   = pending_address == ADDR_CONTROL && pending_strobe[0] && pending_data[0];
    drain_write   = pending_address == ADDR_DRAIN;
    start_pending = write_pending & start_write & accepted;

    // the shadows load once for an accepted START, in its pending cycle or
    // the next, because the table does not fix which
    shadow_allowed = start_pending | start_pending_previous;

    for (int id = 0; id < gates; id++) begin
      if (!gate_cfg[id]) continue;
      case (gate_kind[id])
        AXI_INPUT:        rule = gate_index[id] == 0 ? cfg_previous.awvalid :
                                 gate_index[id] == 1 ? cfg_previous.wvalid : cfg_previous.arvalid;
        REGISTER_ROOT:    rule = write_pending;
        STORAGE_REGISTER: rule = write_pending && pending_address == 12'(gate_index[id]);
        DRAIN_REGISTER:   rule = write_pending & drain_write & accepted;
        READ_DATA:        rule = read_pending;
        default:          rule = 1'b0;
      endcase
      rule = rule | cfg_previous.reset;
      if (gate_kind[id] == SHADOW) begin
        if (cfg_test[id] !== cfg_scan) violation(id, $sformatf("test input %b while scan_en is %b", cfg_test[id], cfg_scan), 1'b1);
        if (cfg_previous.reset) begin
          if (!cfg_passed[id]) violation(id, "passed no edge in a cfg reset cycle", 1'b1);
        end else begin
          if (cfg_passed[id] && !shadow_allowed) violation(id, "passed an edge with no START accepted", 1'b1);
          if (start_pending_previous && (int'(cfg_passed[id]) + int'(shadow_passed_before)) != 1)
            violation(id, "passed no edge, or two, for an accepted START", 1'b1);
        end
        shadow_passed_before = cfg_passed[id];
        continue;
      end
      judge(id, rule, cfg_enable[id], cfg_test[id], cfg_passed[id], cfg_scan, 1'b1);
    end
    if (flops_present) cfg_flop_judge();
    start_pending_previous = start_pending & !cfg_previous.reset;

    // requests handed to the core
    if (accepted && write_pending && start_write) begin
      start_event = 1'b1;
      start_job   = job_from_registers();
    end
    if (accepted && write_pending && drain_write) begin
      drain_event = 1'b1;
      registers[ADDR_DRAIN >> 2] = drain_merged;
      drain_words_requested = drain_merged[16:8];
    end
  endtask

  // IRQ_STATUS[4] runs free on cfg_clk like bits 3:0, so it takes its set,
  // its W1C and the reset on every edge. IRQ_ENABLE[4] sits behind the gate
  // of IRQ_ENABLE and changes only on an edge that the gate passes.
  task automatic cfg_flop_judge();
    bit clear;
    bit write;
    bit expected;

    clear    = write_pending && pending_address == ADDR_IRQ_STATUS && pending_strobe[0] && pending_data[SATURATED];
    expected = !cfg_previous.reset & (cfg_previous.saturated_set | (cfg_previous.status_saturated & !clear));
    if (cfg_now.status_saturated !== expected)
      flop_violation(STATUS_SATURATED, $sformatf("%b after the edge, where its set, W1C and reset give %b",
                                                 cfg_now.status_saturated, expected), 1'b1);

    write    = write_pending && pending_address == ADDR_IRQ_ENABLE && pending_strobe[0];
    expected = !cfg_previous.reset & (write ? pending_data[SATURATED] : cfg_previous.enable_saturated);
    if (irq_enable_gate >= 0 && !cfg_passed[irq_enable_gate] && cfg_now.enable_saturated !== cfg_previous.enable_saturated)
      flop_violation(ENABLE_SATURATED, "changed on an edge that the IRQ_ENABLE gate did not pass", 1'b1);
    else if (cfg_now.enable_saturated !== expected)
      flop_violation(ENABLE_SATURATED, $sformatf("%b after the edge, where the IRQ_ENABLE write and reset give %b",
                                                 cfg_now.enable_saturated, expected), 1'b1);
  endtask

  // A write is pending in the cycle after its handshake. Register writes are
  // applied then, a drain-start only once it is accepted.
  task automatic cfg_advance();
    if (cfg_previous.reset) registers_reset();
    write_pending = cfg_previous.write_handshake & !cfg_previous.reset;
    read_pending  = cfg_previous.read_handshake & !cfg_previous.reset;
    if (write_pending) begin
      pending_address = cfg_previous.address;
      pending_data    = cfg_previous.data;
      pending_strobe  = cfg_previous.strobe;
      if (pending_address == ADDR_DRAIN) drain_merged = merge(registers[ADDR_DRAIN >> 2], pending_data, pending_strobe);
      else if (pending_address[1:0] == 2'b00)
        registers[pending_address >> 2] = merge(registers[pending_address >> 2], pending_data, pending_strobe);
    end
  endtask

  // ==========================================================================
  // Core side (core_clk)
  // ==========================================================================

  typedef struct packed {
    logic       reset;
    logic       operand_read;
    logic       result_read;
    logic       operand_write;
    logic       fill_transfer;
    logic       fill_bank;
    logic       drain_valid;
    logic       drain_ready;
    logic       done;
    logic       scan;
    logic       saturation;
    logic       overflow;
    logic       saturated_event;
    logic [47:0] head;
  } core_raw_t;

  core_raw_t  core_now  = '0;
  core_raw_t  core_next = '0;
  bit         core_reset_flop = 1'b0;
  bit         core_started    = 1'b0;
  bit         core_primed     = 1'b0;
  bit         enable_now  [MAX_GATES];
  bit         enable_next [MAX_GATES];
  bit         test_now    [MAX_GATES];
  bit         test_next   [MAX_GATES];

  // job
  phase_t     job_phase       = IDLE;
  longint     job_response    = 0;
  bit         job_reset_seen  = 1'b0;
  job_t       job_pending_job;
  job_t       job;
  bit         job_load        = 1'b0;
  longint     job_steps       = 0;
  longint     job_distance    = 1;
  longint     job_results     = 0;
  longint     issued          = 0;
  longint     emitted         = 0;

  // pipeline I to S, and its state one cycle earlier
  step_t      stage      [STAGES];
  step_t      stage_last [STAGES];

  // queues
  int         queue_count [6];

  // iterators OPA, OPB, RES and REC, counts of the two inner levels
  int         level0 [4];
  int         level1 [4];

  // fill
  bit         fill_input_valid = 1'b0;
  bit         fill_input_bank  = 1'b0;
  int         fill_count       = 0;
  bit         fill_bank [2];
  bit         fill_write_entry = 1'b0;
  bit         fill_read_entry  = 1'b0;

  // drain
  phase_t     drain_phase      = IDLE;
  longint     drain_response   = 0;
  bit         drain_reset_seen = 1'b0;
  int         drain_words      = 0;
  int         drain_taken      = 0;
  bit         drain_ending     = 1'b0;
  bit         drain_arriving   = 1'b0;
  bit         drain_ready_last = 1'b0;
  bit         drain_entry [3]  = '{1'b0, 1'b0, 1'b0};

  initial begin
    for (int s = 0; s < STAGES; s++) begin
      stage[s]      = '0;
      stage_last[s] = '0;
    end
    for (int q = 0; q < 6; q++) begin
      queue_count[q] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      level0[i] = -1;
      level1[i] = -1;
    end
    fill_bank[0] = 1'b0;
    fill_bank[1] = 1'b0;
  end

  task automatic core_sample();
    core_next.reset           = core_reset_flop;
    core_reset_flop           = !core_rst_n;
    core_next.operand_read    = ram_read[0] | ram_read[1];
    core_next.result_read     = ram_read[4] | ram_read[5];
    core_next.operand_write   = ram_write[0] | ram_write[1] | ram_write[2] | ram_write[3];
    core_next.fill_transfer   = fill_valid & fill_ready;
    core_next.fill_bank       = fill_addr[8];
    core_next.drain_valid     = drain_valid;
    core_next.drain_ready     = drain_ready;
    core_next.done            = done;
    core_next.scan            = scan_en;
    core_next.saturation      = flop_value[SATURATION_FLAG];
    core_next.overflow        = flop_term[SATURATION_FLAG];
    core_next.saturated_event = flop_value[SATURATED_EVENT];
    core_next.head            = head_value;
    for (int id = 0; id < gates; id++) begin
      enable_next[id] = enable_pin[id];
      test_next[id]   = test_pin[id];
    end
  endtask

  function automatic int gate_of(kind_t kind);
    for (int id = 0; id < gates; id++) if (gate_kind[id] == kind) return id;
    return -1;
  endfunction

  function automatic int storage_gate_of(logic [11:0] address);
    for (int id = 0; id < gates; id++)
      if (gate_kind[id] == STORAGE_REGISTER && gate_index[id] == int'(address)) return id;
    return -1;
  endfunction

  int iterator_root = -1;
  int drain_root    = -1;
  int result_root   = -1;

  // Job phases: the core takes an accepted START within four core_clk
  // cycles of its response, which is when the iterator root opens, and the
  // job ends with the cycle before done.
  task automatic job_phase_step();
    bit root_open;
    job_load  = 1'b0;
    root_open = enable_now[iterator_root] & !core_now.reset;
    if (job_phase == ACTIVE && core_now.done) job_phase = IDLE;
    if (job_phase == PENDING) begin
      if (core_now.reset) job_reset_seen = 1'b1;
      if (core_cycle > job_response && root_open) begin
        job_phase    = ACTIVE;
        job          = job_pending_job;
        job_load     = 1'b1;
        job_distance = longint'(job.bound[3][0]) * longint'(job.bound[3][1]);
        job_steps    = job_distance * longint'(job.bound[3][2]);
        job_results  = job.emit ? job_steps : job_distance;
        issued       = 0;
        emitted      = 0;
      end else if (core_cycle > job_response + 4) begin
        if (!job_reset_seen) model_error("the iterator root did not open within four cycles of an accepted START");
        job_phase = IDLE;
      end
    end
    if (start_event) begin
      start_event = 1'b0;
      if (job_phase != IDLE) model_error("START accepted while a job is waiting or running");
      job_phase       = PENDING;
      job_pending_job = start_job;
      job_response    = core_cycle;
      job_reset_seen  = 1'b0;
    end
  endtask

  task automatic drain_phase_step();
    bit root_open;
    root_open = enable_now[drain_root] & !core_now.reset;
    if (drain_phase == PENDING) begin
      if (core_now.reset) drain_reset_seen = 1'b1;
      if (core_cycle > drain_response && root_open) begin
        drain_phase = ACTIVE;
        drain_taken = 0;
      end else if (core_cycle > drain_response + 4) begin
        if (!drain_reset_seen) model_error("the drain root did not open within four cycles of an accepted drain-start");
        drain_phase = IDLE;
      end
    end
    if (drain_event) begin
      drain_event = 1'b0;
      if (drain_phase != IDLE) model_error("drain-start accepted while a drain is waiting or running");
      drain_phase      = PENDING;
      drain_words      = int'(drain_words_requested);
      drain_response   = core_cycle;
      drain_reset_seen = 1'b0;
    end
  endtask

  // Step t of a job: slot t mod D, pass t div D, queue slot mod NUM_QUEUES
  function automatic step_t issue_step();
    step_t  step;
    longint slot;
    longint pass;
    longint result;
    step = '0;
    if (job_phase != ACTIVE || issued >= job_steps) begin
      model_error("operand read with no step of a job left to issue");
      return step;
    end
    slot = issued % job_distance;
    pass = issued / job_distance;
    step.valid = 1'b1;
    step.first = issued == 0;
    step.pop   = pass > 0;
    step.push  = pass < longint'(job.bound[3][2]) - 1;
    step.emit  = job.emit || pass == longint'(job.bound[3][2]) - 1;
    step.queue = 3'(slot % queues);
    step.mask  = job.mask;
    if (step.emit) begin
      result           = emitted;
      step.odd         = result[0];
      step.last_result = result == job_results - 1;
      emitted++;
    end
    issued++;
    return step;
  endfunction

  function automatic bit lane_loads(step_t step, int lane);
    return step.valid & (step.mask[lane] | step.first);
  endfunction

  // Levels below the given one are all at their last count
  function automatic bit wraps(int iterator, int level);
    if (level == 0) return 1'b1;
    if (level0[iterator] != int'(job.bound[iterator][0]) - 1) return 1'b0;
    if (level == 1) return 1'b1;
    return level1[iterator] == int'(job.bound[iterator][1]) - 1;
  endfunction

  function automatic void iterator_advance(int iterator);
    if (level0[iterator] < 0) return;
    level0[iterator]++;
    if (level0[iterator] >= int'(job.bound[iterator][0])) begin
      level0[iterator] = 0;
      level1[iterator]++;
      if (level1[iterator] >= int'(job.bound[iterator][1])) level1[iterator] = 0;
    end
  endfunction

  // The saturation flag must see its clear in the START cycle, in which the
  // result stage's gates pass no edge, and its set on every valid result
  // with overflow in W. The saturated event is high with done and in the
  // cycle after, stretched like the job-done event, with the flag of the
  // cycle before. Both run free on core_clk.
  bit core_history    = 1'b0;
  bit done_last       = 1'b0;
  bit saturation_last = 1'b0;

  task automatic core_flop_judge();
    bit set;
    bit expected;
    bit result_edge;

    set         = stage[STAGE_W].valid & stage[STAGE_W].emit & core_now.overflow;
    expected    = !core_now.reset & !job_load & (set | core_now.saturation);
    result_edge = result_root >= 0 && core_passed[result_root];
    if (core_next.saturation !== expected) begin
      if (core_now.reset) flop_violation(SATURATION_FLAG, "not cleared in a cycle of core reset", 1'b0);
      else if (job_load && !result_edge)
        flop_violation(SATURATION_FLAG, "not cleared in the START cycle, in which the result gates pass no edge", 1'b0);
      else if (job_load) flop_violation(SATURATION_FLAG, "not cleared in the START cycle", 1'b0);
      else if (set) flop_violation(SATURATION_FLAG, "not set by a valid result with overflow in W", 1'b0);
      else flop_violation(SATURATION_FLAG, $sformatf("changed to %b with no START, core reset or overflowing result",
                                                    core_next.saturation), 1'b0);
    end

    if (core_history) begin
      expected = (core_now.done | done_last) & saturation_last;
      if (core_now.saturated_event !== expected)
        flop_violation(SATURATED_EVENT, $sformatf("%b where done and the saturation flag give %b", core_now.saturated_event, expected),
                       1'b0);
    end
    core_history    = 1'b1;
    done_last       = core_now.done;
    saturation_last = core_now.saturation;
  endtask

  // Cycle k is judged once cycle k+1 is known, which tells whether the
  // decision registered in stage C of cycle k issued a step.
  task automatic core_judge();
    bit    rule;
    bit    issue_next;
    bit    push [6];
    bit    pop [6];
    bit    queue_read;
    bit    queue_write;
    bit    fill_pop, fill_direct, fill_push, fill_stall;
    bit    fill_owned_input, fill_owned_head;
    bit    drain_advance, drain_held, drain_shown, drain_load [3];
    bit    iterator_step [3];

    job_phase_step();
    drain_phase_step();

    // stage I of cycle k
    stage[STAGE_I] = core_now.operand_read ? issue_step() : step_t'('0);
    issue_next = core_next.operand_read & !core_now.reset;

    // queues: the head is read at the end of T1 and taken in A, and a push
    // is written in W
    for (int q = 0; q < 6; q++) begin
      pop[q]  = stage[STAGE_A].valid & stage[STAGE_A].pop & (int'(stage[STAGE_A].queue) == q);
      push[q] = stage[STAGE_W].valid & stage[STAGE_W].push & (int'(stage[STAGE_W].queue) == q);
      if (pop[q] && queue_count[q] == 0 && !core_now.reset) model_error($sformatf("queue %0d popped while empty", q));
    end
    queue_read  = stage[STAGE_T1].valid & stage[STAGE_T1].pop;
    queue_write = stage[STAGE_W].valid & stage[STAGE_W].push;

    // fill path: held beats leave in order once their bank is free, and a
    // beat to a free bank goes straight to its SRAM when none leaves
    fill_owned_input = job_phase == ACTIVE && fill_input_bank == job.operand_bank;
    fill_owned_head  = job_phase == ACTIVE && fill_bank[fill_read_entry] == job.operand_bank;
    fill_pop    = fill_count > 0 && !fill_owned_head;
    fill_direct = fill_input_valid && !fill_owned_input && !fill_pop;
    fill_push   = fill_input_valid && !fill_direct && (fill_count < 2 || fill_pop);
    fill_stall  = fill_input_valid && !fill_direct && !fill_push;
    if (!core_now.reset && (fill_pop | fill_direct) != core_now.operand_write)
      model_error($sformatf("operand SRAM write %b where the fill model gives %b", core_now.operand_write, fill_pop | fill_direct));

    // drain output queue: entry 0 holds the word shown in the previous
    // cycle, and the port shows entry 1 once that word was taken or if none
    // was shown. A word from the bank goes to entry 2 while the shown word
    // stays, else to entry 1, and entry 2 moves up when entry 1 does.
    drain_advance = drain_ready_last | !drain_entry[0];
    drain_held    = !drain_advance;
    drain_shown   = drain_advance ? drain_entry[1] : drain_entry[0];
    drain_load[0] = drain_advance & drain_entry[1];
    drain_load[2] = drain_arriving & drain_held;
    drain_load[1] = (drain_advance & drain_entry[2]) | (drain_arriving & !drain_load[2]);
    if (!core_now.reset && drain_arriving && drain_held && drain_entry[2])
      model_error("a word arrived from the result bank with the drain queue full");
    if (!core_now.reset && core_now.drain_valid !== drain_shown)
      model_error($sformatf("drain_valid %b where the drain queue gives %b", core_now.drain_valid, drain_shown));

    iterator_step[0] = stage[STAGE_I].valid;
    iterator_step[1] = stage[STAGE_I].valid;
    iterator_step[2] = stage[STAGE_S].valid;

    for (int id = 0; id < gates; id++) begin
      if (gate_cfg[id]) continue;
      case (gate_kind[id])
        LANE_ROOT: begin
          rule = 1'b0;
          for (int s = STAGE_I; s <= STAGE_M2; s++) rule |= lane_loads(stage_last[s], gate_index[id]);
        end
        LANE_STAGE:     rule = lane_loads(stage[gate_sub[id]], gate_index[id]);
        STAGE_TAG:      rule = stage[gate_index[id] - 1].valid;
        TREE_ROOT:      rule = stage_last[STAGE_M3].valid | stage_last[STAGE_T1].valid | stage_last[STAGE_T2].valid;
        TREE_STAGE:     rule = stage[gate_index[id]].valid;
        ACCUM_HEAD:     rule = stage[STAGE_T2].valid;
        ACCUM_PARTIAL:  rule = stage[STAGE_A].valid;
        QUEUE_READ:     rule = queue_read;
        QUEUE_WRITE:    rule = queue_write;
        QUEUE_POINTER:  rule = queue_read | queue_write;
        RESULT_ROOT:    rule = (stage_last[STAGE_A].valid & stage_last[STAGE_A].emit) |
                               (stage_last[STAGE_W].valid & stage_last[STAGE_W].emit);
        RESULT_ROUND:   rule = stage[STAGE_W].valid & stage[STAGE_W].emit;
        RESULT_LOW:     rule = stage[STAGE_P].valid & !stage[STAGE_P].odd;
        RESULT_HIGH:    rule = stage[STAGE_P].valid & (stage[STAGE_P].odd | stage[STAGE_P].last_result);
        ITERATOR_ROOT:  rule = job_phase == ACTIVE;
        ITERATOR_LEVEL: rule = job_load | (iterator_step[gate_index[id]] & wraps(gate_index[id], gate_sub[id]));
        REC_LEVEL:      rule = job_load | (issue_next & wraps(3, gate_index[id]));
        FILL_INPUT:     rule = core_now.fill_transfer;
        FILL_HOLD:      rule = fill_input_valid;
        FILL_ENTRY:     rule = fill_push && fill_write_entry == gate_index[id][0];
        DRAIN_ROOT:     rule = drain_phase == ACTIVE;
        DRAIN_ENTRY:    rule = drain_load[gate_index[id]];
        default:        rule = 1'b0;
      endcase
      // The macro's port clocks gate no flop, so a core reset need not open
      // them. Their enables are unknown in the first cycle of the reset after
      // power-up, so only the test input is judged in a reset cycle.
      if (!(gate_kind[id] inside {QUEUE_READ, QUEUE_WRITE})) rule = rule | core_now.reset;
      else if (core_now.reset) begin
        if (test_now[id] !== core_now.scan)
          violation(id, $sformatf("test input %b while scan_en is %b", test_now[id], core_now.scan), 1'b0);
        continue;
      end
      judge(id, rule, enable_now[id], test_now[id], core_passed[id], core_now.scan, 1'b0);
    end
    if (flops_present) core_flop_judge();

    // A pass-0 step adds nothing, so its head is zero after T2
    if (head_present && stage[STAGE_T2].valid && !stage[STAGE_T2].pop) pass0_heads++;
    if (head_present && stage[STAGE_T2].valid && !stage[STAGE_T2].pop && core_next.head !== '0) begin
      reports++;
      if (reports <= MAX_REPORTS)
        $error("head register u_datapath.u_accum: 0x%012h after the T2 edge of a pass-0 step, where zero is given, core_clk edge at %0.1f ns",
               core_next.head, core_judged_edge);
    end

    // queues
    for (int q = 0; q < 6; q++) begin
      if (core_now.reset) begin
        queue_count[q] = 0;
      end else begin
        queue_count[q] = queue_count[q] + int'(push[q]) - int'(pop[q]);
      end
    end

    // iterators
    for (int i = 0; i < 3; i++) begin
      if (job_load) begin
        level0[i] = 0;
        level1[i] = 0;
      end else if (iterator_step[i]) iterator_advance(i);
    end
    if (job_load) begin
      level0[3] = 0;
      level1[3] = 0;
    end else if (issue_next) iterator_advance(3);
    if (core_now.reset) begin
      for (int i = 0; i < 4; i++) begin
        level0[i] = -1;
        level1[i] = -1;
      end
    end

    // fill
    if (fill_push) begin
      fill_bank[fill_write_entry] = fill_input_bank;
      fill_write_entry = !fill_write_entry;
    end
    if (fill_pop) fill_read_entry = !fill_read_entry;
    fill_count = fill_count + int'(fill_push) - int'(fill_pop);
    fill_input_valid = core_now.fill_transfer | fill_stall;
    if (core_now.fill_transfer) fill_input_bank = core_now.fill_bank;
    if (core_now.reset) begin
      fill_input_valid = 1'b0;
      fill_count       = 0;
      fill_write_entry = 1'b0;
      fill_read_entry  = 1'b0;
    end

    // drain, which ends in the cycle after its last transfer, when the
    // registered ready shows it
    if (drain_ending) begin
      drain_ending = 1'b0;
      drain_phase  = IDLE;
    end
    if (drain_phase == ACTIVE && core_now.drain_valid && core_now.drain_ready) begin
      drain_taken++;
      if (drain_taken >= drain_words) drain_ending = 1'b1;
    end
    drain_entry[1] = drain_arriving | (drain_advance ? drain_entry[2] : drain_entry[1]);
    drain_entry[2] = drain_load[2] | (drain_held & drain_entry[2]);
    drain_entry[0] = drain_shown;
    drain_arriving   = core_now.result_read;
    drain_ready_last = core_now.drain_ready;
    if (core_now.reset) begin
      drain_ending   = 1'b0;
      drain_arriving = 1'b0;
      for (int e = 0; e < 3; e++) drain_entry[e] = 1'b0;
    end

    // job and pipeline, into cycle k+1
    if (core_now.reset) begin
      job_phase   = IDLE;
      drain_phase = IDLE;
    end
    for (int s = 0; s < STAGES; s++) stage_last[s] = stage[s];
    for (int s = STAGES - 1; s > STAGE_I; s--) stage[s] = core_now.reset ? step_t'('0) : stage_last[s - 1];
    stage[STAGE_P].valid = !core_now.reset & stage_last[STAGE_W].valid & stage_last[STAGE_W].emit;
    stage[STAGE_S].valid = !core_now.reset & stage_last[STAGE_P].valid &
                           (stage_last[STAGE_P].odd | stage_last[STAGE_P].last_result);
  endtask

  // Counts on request, since the bench's verdict must stay its last line
  final begin
    if ($test$plusargs("queue_counts"))
      $display("rse_gate_tb: queue macro %0d reads and %0d writes checked, head register %0d pass-0 steps",
               queue_reads, queue_writes, pass0_heads);
  end

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  bit cfg_flop_sample [2];

  always @(posedge core_clk) begin
    core_judged_edge = edge_time;
    edge_time        = $realtime;

    // the cfg_clk flops hold on the core_clk edges between cfg_clk edges
    if (core_primed && flops_present && cfg_started && !cfg_edge) begin
      if (flop_value[STATUS_SATURATED] !== cfg_flop_sample[0])
        flop_violation(STATUS_SATURATED, "changed on a core_clk edge with no cfg_clk edge", 1'b0);
      if (flop_value[ENABLE_SATURATED] !== cfg_flop_sample[1])
        flop_violation(ENABLE_SATURATED, "changed on a core_clk edge with no cfg_clk edge", 1'b0);
    end
    cfg_flop_sample[0] = flop_value[STATUS_SATURATED];
    cfg_flop_sample[1] = flop_value[ENABLE_SATURATED];
    cfg_edge           = cfg_clk;

    if (!core_primed) begin
      gate_list_check();
      iterator_root   = gate_of(ITERATOR_ROOT);
      drain_root      = gate_of(DRAIN_ROOT);
      result_root     = gate_of(RESULT_ROOT);
      irq_enable_gate = storage_gate_of(ADDR_IRQ_ENABLE);
      core_primed     = 1'b1;
    end

    // register side first, so that an accepted request reaches the core
    // side in the cycle of its response
    if (cfg_clk) begin
      cfg_judged_edge = cfg_edge_time;
      cfg_edge_time   = $realtime;
      cfg_sample();
      if (cfg_previous.reset) cfg_started = 1'b1;
      if (cfg_started) cfg_judge();
      cfg_advance();
      cfg_previous = cfg_now;
      for (int id = 0; id < gates; id++) begin
        cfg_enable[id] = enable_pin[id];
        cfg_test[id]   = test_pin[id];
      end
      cfg_scan = scan_en;
    end

    core_sample();
    if (core_now.reset) core_started = 1'b1;
    if (core_started && iterator_root >= 0 && drain_root >= 0) core_judge();
    core_now = core_next;
    for (int id = 0; id < gates; id++) begin
      enable_now[id] = enable_next[id];
      test_now[id]   = test_next[id];
    end
    core_cycle++;
  end

endmodule

// ============================================================================
// Checkers of the derivative's queue store
// ============================================================================

bind fakeregfile_128x64 rse_gate_queue_check u_queue_check (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);

// A flattened design has neither module, and the monitor then takes the
// default queue count and leaves the head register out
bind rse_queue_store rse_gate_store_check #(.QUEUES(NUM_QUEUES)) u_store_check ();

bind rse_accumulator rse_gate_head_check u_head_check (
  .head (head)
);
