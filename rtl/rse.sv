// ============================================================================
// rse.sv  Recurrence stream engine, block top level
// ============================================================================

module rse #(
  parameter int NUM_QUEUES = 6
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [9:0]   fill_addr,
  input  logic [127:0] fill_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [63:0]  drain_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic         done,
  output logic         irq,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  logic core_reset;
  logic cfg_reset;

  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset <= !cfg_rst_n;
  end

  // The scan chains are stitched by the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                  job_active;
  logic                  job_waiting;
  logic                  job_running;
  logic                  job_start;
  logic                  drain_active;
  logic                  drain_waiting;
  logic                  drain_running;
  logic                  drain_load;
  logic                  drain_bank;
  logic                  job_done_event;
  logic                  saturated_event;
  logic                  saturation;
  logic                  drain_done_event;
  logic                  abort_event;
  logic                  start_request;
  logic                  drain_request;
  logic [7:0]            drain_first;
  logic [8:0]            drain_count;
  logic                  drain_bank_request;
  logic                  irq_pending;
  logic                  operand_bank;
  logic                  result_bank;
  logic                  emit;
  logic [7:0]            lane_mask;
  logic [2:0][7:0]       base;
  logic [2:0][2:0][7:0]  stride;
  logic [3:0][2:0][15:0] bound;

  rse_regs #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_regs (
    .clk                 (cfg_clk),
    .reset               (cfg_reset),
    .scan_en             (scan_en),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .core_reset          (core_reset),
    .job_waiting         (job_waiting),
    .job_running         (job_running),
    .drain_waiting       (drain_waiting),
    .drain_running       (drain_running),
    .job_done_event      (job_done_event),
    .saturated_event     (saturated_event),
    .drain_done_event    (drain_done_event),
    .abort_event         (abort_event),
    .start_request       (start_request),
    .drain_request       (drain_request),
    .drain_first         (drain_first),
    .drain_count         (drain_count),
    .drain_bank          (drain_bank_request),
    .irq_pending         (irq_pending),
    .shadow_operand_bank (operand_bank),
    .shadow_result_bank  (result_bank),
    .shadow_emit         (emit),
    .shadow_lane_mask    (lane_mask),
    .shadow_base         (base),
    .shadow_stride       (stride),
    .shadow_bound        (bound)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        drain_last;
  logic [1:0]  result_write;
  logic        iterator_clk;

  rse_ctrl u_ctrl (
    .clk                (core_clk),
    .reset              (core_reset),
    .cfg_reset          (cfg_reset),
    .scan_en            (scan_en),
    .start_request      (start_request),
    .drain_request      (drain_request),
    .result_bank        (result_bank),
    .drain_bank_request (drain_bank_request),
    .irq_pending        (irq_pending),
    .word_valid         (word_valid),
    .word_last          (word_last),
    .drain_last         (drain_last),
    .saturation         (saturation),
    .job_active         (job_active),
    .job_waiting        (job_waiting),
    .job_running        (job_running),
    .job_start          (job_start),
    .drain_active       (drain_active),
    .drain_waiting      (drain_waiting),
    .drain_running      (drain_running),
    .drain_load         (drain_load),
    .drain_bank         (drain_bank),
    .result_write       (result_write),
    .job_done_event     (job_done_event),
    .saturated_event    (saturated_event),
    .drain_done_event   (drain_done_event),
    .abort_event        (abort_event),
    .done               (done),
    .irq                (irq),
    .iterator_clk       (iterator_clk)
  );

  // ==========================================================================
  // Issue and iterators
  // ==========================================================================

  logic       opa_step;
  logic       opb_step;
  logic       read_a0;
  logic       read_a1;
  logic       read_b0;
  logic       read_b1;
  logic       step_valid;
  logic       step_first;
  logic       step_pass0;
  logic       step_push;
  logic       step_emit;
  logic       step_last;
  logic [2:0] step_queue;
  logic [7:0] opa_address;
  logic [7:0] opb_address;
  logic [7:0] res_address;

  rse_issue #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_issue (
    .clk          (core_clk),
    .iterator_clk (iterator_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .start        (job_start),
    .running      (job_running),
    .bound0       (bound[3][0]),
    .bound1       (bound[3][1]),
    .bound2       (bound[3][2]),
    .emit         (emit),
    .operand_bank (operand_bank),
    .opa_step     (opa_step),
    .opb_step     (opb_step),
    .read_a0      (read_a0),
    .read_a1      (read_a1),
    .read_b0      (read_b0),
    .read_b1      (read_b1),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_pass0   (step_pass0),
    .step_push    (step_push),
    .step_emit    (step_emit),
    .step_last    (step_last),
    .step_queue   (step_queue)
  );

  rse_iterator u_iter_opa (
    .clk     (iterator_clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .load    (job_start),
    .step    (opa_step),
    .base    (base[0]),
    .stride0 (stride[0][0]),
    .stride1 (stride[0][1]),
    .stride2 (stride[0][2]),
    .bound0  (bound[0][0]),
    .bound1  (bound[0][1]),
    .bound2  (bound[0][2]),
    .value   (opa_address)
  );

  rse_iterator u_iter_opb (
    .clk     (iterator_clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .load    (job_start),
    .step    (opb_step),
    .base    (base[1]),
    .stride0 (stride[1][0]),
    .stride1 (stride[1][1]),
    .stride2 (stride[1][2]),
    .bound0  (bound[1][0]),
    .bound1  (bound[1][1]),
    .bound2  (bound[1][2]),
    .value   (opb_address)
  );

  rse_iterator u_iter_res (
    .clk     (iterator_clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .load    (job_start),
    .step    (word_valid),
    .base    (base[2]),
    .stride0 (stride[2][0]),
    .stride1 (stride[2][1]),
    .stride2 (stride[2][2]),
    .bound0  (bound[2][0]),
    .bound1  (bound[2][1]),
    .bound2  (bound[2][2]),
    .value   (res_address)
  );

  // ==========================================================================
  // Fill and drain
  // ==========================================================================

  logic [3:0]   fill_write;
  logic [7:0]   fill_address;
  logic [127:0] fill_word;
  logic [1:0]   drain_read;
  logic [7:0]   drain_address;
  logic [63:0]  result_data0;
  logic [63:0]  result_data1;

  rse_fill u_fill (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .job_active    (job_active),
    .operand_bank  (operand_bank),
    .write_enable  (fill_write),
    .write_address (fill_address),
    .write_data    (fill_word)
  );

  rse_drain u_drain (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .active       (drain_active),
    .load         (drain_load),
    .running      (drain_running),
    .first        (drain_first),
    .count        (drain_count),
    .bank         (drain_bank),
    .read_enable  (drain_read),
    .read_address (drain_address),
    .bank0_data   (result_data0),
    .bank1_data   (result_data1),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .last_taken   (drain_last)
  );

  // ==========================================================================
  // SRAM banks
  // ==========================================================================

  logic [127:0] opa_data0;
  logic [127:0] opa_data1;
  logic [127:0] opb_data0;
  logic [127:0] opb_data1;

  rse_operand_ram u_ram_a0 (
    .clk           (core_clk),
    .read_enable   (read_a0),
    .read_address  (opa_address),
    .write_enable  (fill_write[0]),
    .write_address (fill_address),
    .write_data    (fill_word),
    .read_data     (opa_data0)
  );

  rse_operand_ram u_ram_a1 (
    .clk           (core_clk),
    .read_enable   (read_a1),
    .read_address  (opa_address),
    .write_enable  (fill_write[1]),
    .write_address (fill_address),
    .write_data    (fill_word),
    .read_data     (opa_data1)
  );

  rse_operand_ram u_ram_b0 (
    .clk           (core_clk),
    .read_enable   (read_b0),
    .read_address  (opb_address),
    .write_enable  (fill_write[2]),
    .write_address (fill_address),
    .write_data    (fill_word),
    .read_data     (opb_data0)
  );

  rse_operand_ram u_ram_b1 (
    .clk           (core_clk),
    .read_enable   (read_b1),
    .read_address  (opb_address),
    .write_enable  (fill_write[3]),
    .write_address (fill_address),
    .write_data    (fill_word),
    .read_data     (opb_data1)
  );

  rse_result_ram u_ram_r0 (
    .clk           (core_clk),
    .read_enable   (drain_read[0]),
    .read_address  (drain_address),
    .write_enable  (result_write[0]),
    .write_address (res_address),
    .write_data    (word_data),
    .read_data     (result_data0)
  );

  rse_result_ram u_ram_r1 (
    .clk           (core_clk),
    .read_enable   (drain_read[1]),
    .read_address  (drain_address),
    .write_enable  (result_write[1]),
    .write_address (res_address),
    .write_data    (word_data),
    .read_data     (result_data1)
  );

  // ==========================================================================
  // Datapath, stages R to P
  // ==========================================================================

  rse_datapath #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_datapath (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .step_valid     (step_valid),
    .step_first     (step_first),
    .step_pass0     (step_pass0),
    .step_push      (step_push),
    .step_emit      (step_emit),
    .step_last      (step_last),
    .step_queue     (step_queue),
    .operand_bank   (operand_bank),
    .lane_mask      (lane_mask),
    .job_start      (job_start),
    .opa_bank0_data (opa_data0),
    .opa_bank1_data (opa_data1),
    .opb_bank0_data (opb_data0),
    .opb_bank1_data (opb_data1),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .saturation     (saturation),
    .busy           ()
  );

endmodule
