// ============================================================================
// rse_regs.sv  AXI4-Lite registers, request checks and shadows
// ============================================================================

module rse_regs #(
  parameter int NUM_QUEUES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,

  // Core state, read live
  input  logic                   core_reset,
  input  logic                   job_waiting,
  input  logic                   job_running,
  input  logic                   drain_waiting,
  input  logic                   drain_running,
  input  logic                   job_done_event,
  input  logic                   saturated_event,
  input  logic                   drain_done_event,
  input  logic                   abort_event,

  output logic                   start_request,
  output logic                   drain_request,
  output logic [7:0]             drain_first,
  output logic [8:0]             drain_count,
  output logic                   drain_bank,
  output logic                   irq_pending,

  // Shadow descriptors: OPA, OPB, RES, then REC for the bounds
  output logic                   shadow_operand_bank,
  output logic                   shadow_result_bank,
  output logic                   shadow_emit,
  output logic [7:0]             shadow_lane_mask,
  output logic [2:0][7:0]        shadow_base,
  output logic [2:0][2:0][7:0]   shadow_stride,
  output logic [3:0][2:0][15:0]  shadow_bound
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_JOB        = 12'h014;
  localparam logic [11:0] ADDR_LANE_MASK  = 12'h018;
  localparam logic [11:0] ADDR_DRAIN      = 12'h01C;
  localparam logic [11:0] ADDR_ITERATOR   = 12'h040;

  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h02, 8'(NUM_QUEUES)};

  localparam logic [3:0] CODE_BOUND_ZERO     = 4'd1;
  localparam logic [3:0] CODE_QUEUE_CAPACITY = 4'd2;
  localparam logic [3:0] CODE_JOB_BUSY       = 4'd3;
  localparam logic [3:0] CODE_CORE_RESET     = 4'd4;
  localparam logic [3:0] CODE_DRAIN_BUSY     = 4'd5;
  localparam logic [3:0] CODE_DRAIN_COUNT    = 4'd6;

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [3:0]  strobe);
    for (int i = 0; i < 4; i++) begin
      merge[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  // ==========================================================================
  // AXI input registers
  // ==========================================================================

  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_addr;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;

  rse_clock_gate u_gate_aw (
    .clk         (clk),
    .enable      (s_axil_awvalid | reset),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  rse_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (s_axil_wvalid | reset),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  rse_clock_gate u_gate_ar (
    .clk         (clk),
    .enable      (s_axil_arvalid | reset),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    write_addr <= s_axil_awaddr;
  end

  always_ff @(posedge w_clk) begin
    write_data   <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    read_addr <= s_axil_araddr;
  end

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  logic write_pending;
  logic write_error;
  logic read_pending;
  logic refused;
  logic write_start;

  // Each ready rises for one cycle, and the master holds its valids until
  // that handshake, so a high ready means the transfer completes.
  assign write_start = s_axil_awvalid & s_axil_wvalid & !s_axil_awready &
                       !write_pending & !s_axil_bvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_awready  <= 1'b0;
      s_axil_wready   <= 1'b0;
      write_pending   <= 1'b0;
      s_axil_bvalid   <= 1'b0;
      write_error     <= 1'b0;
      s_axil_arready  <= 1'b0;
      read_pending    <= 1'b0;
      s_axil_rvalid   <= 1'b0;
    end else begin
      s_axil_awready <= write_start;
      s_axil_wready  <= write_start;
      write_pending  <= s_axil_awready;
      if (write_pending) begin
        s_axil_bvalid <= 1'b1;
        write_error   <= refused;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      s_axil_arready <= s_axil_arvalid & !s_axil_arready & !read_pending & !s_axil_rvalid;
      read_pending   <= s_axil_arready;
      if (read_pending) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Reads always answer OKAY, and writes OKAY or SLVERR
  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_rresp = 2'b00;

  // ==========================================================================
  // Storage registers
  // ==========================================================================

  logic                  register_clk;
  logic [4:0]            irq_enable;
  logic [2:0]            job;
  logic [7:0]            lane_mask;
  logic [24:0]           drain;
  logic [2:0][7:0]       base;
  logic [2:0][2:0][7:0]  stride;
  logic [3:0][2:0][15:0] bound;
  logic                  drain_accept;

  rse_clock_gate u_gate_registers (
    .clk         (clk),
    .enable      (write_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // Control registers
  logic        irq_enable_clk;
  logic        job_clk;
  logic        lane_mask_clk;
  logic        drain_clk;
  logic [31:0] irq_enable_merged;
  logic [31:0] job_merged;
  logic [31:0] lane_mask_merged;
  logic [31:0] drain_merged;

  assign irq_enable_merged = merge({27'd0, irq_enable}, write_data, write_strobe);
  assign job_merged        = merge({23'd0, job[2], 3'd0, job[1], 3'd0, job[0]}, write_data, write_strobe);
  assign lane_mask_merged  = merge({24'd0, lane_mask}, write_data, write_strobe);
  assign drain_merged      = merge({7'd0, drain}, write_data, write_strobe);

  rse_clock_gate u_gate_irq_enable (
    .clk         (register_clk),
    .enable      ((write_pending & (write_addr == ADDR_IRQ_ENABLE)) | reset),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  rse_clock_gate u_gate_job (
    .clk         (register_clk),
    .enable      ((write_pending & (write_addr == ADDR_JOB)) | reset),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  rse_clock_gate u_gate_lane_mask (
    .clk         (register_clk),
    .enable      ((write_pending & (write_addr == ADDR_LANE_MASK)) | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_mask_clk)
  );

  rse_clock_gate u_gate_drain (
    .clk         (register_clk),
    .enable      (drain_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (reset) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= irq_enable_merged[4:0];
    end
  end

  always_ff @(posedge job_clk) begin
    if (reset) begin
      job <= '0;
    end else begin
      job <= {job_merged[8], job_merged[4], job_merged[0]};
    end
  end

  always_ff @(posedge lane_mask_clk) begin
    if (reset) begin
      lane_mask <= 8'hFF;
    end else begin
      lane_mask <= lane_mask_merged[7:0];
    end
  end

  always_ff @(posedge drain_clk) begin
    if (reset) begin
      drain <= '0;
    end else begin
      drain <= drain_merged[24:0];
    end
  end

  assign drain_first = drain[7:0];
  assign drain_count = drain[16:8];
  assign drain_bank  = drain[24];

  // Iterator descriptors
  for (genvar k = 0; k < 4; k++) begin : g_iterator
    localparam logic [11:0] BLOCK = ADDR_ITERATOR + 12'(32 * k);

    if (k < 3) begin : g_affine
      logic        base_clk;
      logic        stride_clk;
      logic [7:0]  base_value;
      logic [23:0] stride_value;
      logic [31:0] base_merged;
      logic [31:0] stride_merged;

      assign base_merged   = merge({24'd0, base_value}, write_data, write_strobe);
      assign stride_merged = merge({8'd0, stride_value}, write_data, write_strobe);

      rse_clock_gate u_gate_base (
        .clk         (register_clk),
        .enable      ((write_pending & (write_addr == BLOCK)) | reset),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
      );

      rse_clock_gate u_gate_stride (
        .clk         (register_clk),
        .enable      ((write_pending & (write_addr == BLOCK + 12'h004)) | reset),
        .test_enable (scan_en),
        .gated_clk   (stride_clk)
      );

      always_ff @(posedge base_clk) begin
        if (reset) begin
          base_value <= '0;
        end else begin
          base_value <= base_merged[7:0];
        end
      end

      always_ff @(posedge stride_clk) begin
        if (reset) begin
          stride_value <= '0;
        end else begin
          stride_value <= stride_merged[23:0];
        end
      end

      assign base[k]   = base_value;
      assign stride[k] = stride_value;
    end

    for (genvar j = 0; j < 3; j++) begin : g_bound
      logic        bound_clk;
      logic [15:0] bound_value;
      logic [31:0] bound_merged;

      assign bound_merged = merge({16'd0, bound_value}, write_data, write_strobe);

      rse_clock_gate u_gate_bound (
        .clk         (register_clk),
        .enable      ((write_pending & (write_addr == BLOCK + 12'(8 + 4 * j))) | reset),
        .test_enable (scan_en),
        .gated_clk   (bound_clk)
      );

      always_ff @(posedge bound_clk) begin
        if (reset) begin
          bound_value <= '0;
        end else begin
          bound_value <= bound_merged[15:0];
        end
      end

      assign bound[k][j] = bound_value;
    end
  end

  // ==========================================================================
  // START and drain-start checks
  // ==========================================================================

  logic [3:0]  start_code;
  logic [3:0]  drain_code;
  logic [11:0] bound_zeros;
  logic        queue_overflow;
  logic [13:0] pass_slots;
  logic [8:0]  new_count;
  logic        job_busy;
  logic        drain_busy;
  logic        shadow_load;
  logic        start_write;
  logic        drain_write;
  logic        start_accept;
  logic        inflight_abort;
  logic [3:0]  error_code;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 3; j++) begin
        bound_zeros[3*k + j] = bound[k][j] == 16'd0;
      end
    end
  end

  // ceil(n0 * n1 / NUM_QUEUES) > 16 taken as n0 * n1 > 16 * NUM_QUEUES
  assign pass_slots     = bound[3][0][6:0] * bound[3][1][6:0];
  assign queue_overflow = (bound[3][2] > 16'd1) &
                          ((|bound[3][0][15:7]) | (|bound[3][1][15:7]) |
                           (pass_slots > 14'(16 * NUM_QUEUES)));

  assign job_busy   = job_waiting | job_running | shadow_load | start_request;
  assign drain_busy = drain_waiting | drain_running | drain_request;
  assign new_count  = drain_merged[16:8];

  always_comb begin
    if (core_reset) begin
      start_code = CODE_CORE_RESET;
    end else if (job_busy) begin
      start_code = CODE_JOB_BUSY;
    end else if (|bound_zeros) begin
      start_code = CODE_BOUND_ZERO;
    end else if (queue_overflow) begin
      start_code = CODE_QUEUE_CAPACITY;
    end else begin
      start_code = '0;
    end
  end

  always_comb begin
    if (core_reset) begin
      drain_code = CODE_CORE_RESET;
    end else if (drain_busy) begin
      drain_code = CODE_DRAIN_BUSY;
    end else if ((new_count == 9'd0) | (new_count > 9'd256)) begin
      drain_code = CODE_DRAIN_COUNT;
    end else begin
      drain_code = '0;
    end
  end

  assign start_write  = write_pending & (write_addr == ADDR_CONTROL) &
                        write_strobe[0] & write_data[0];
  assign drain_write  = write_pending & (write_addr == ADDR_DRAIN);
  assign start_accept = start_write & (start_code == 4'd0);
  assign drain_accept = drain_write & (drain_code == 4'd0);
  assign refused      = (start_write & (start_code != 4'd0)) |
                        (drain_write & (drain_code != 4'd0));

  always_ff @(posedge register_clk) begin
    if (reset) begin
      error_code <= '0;
    end else if (refused) begin
      error_code <= start_write ? start_code : drain_code;
    end
  end

  // ==========================================================================
  // Requests to the core
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_load   <= 1'b0;
      drain_request <= 1'b0;
    end else begin
      shadow_load   <= start_accept;
      drain_request <= drain_accept;
    end
  end

  // No reset, so that a START accepted just before a cfg reset still reaches
  // the core. A core reset seen while the shadows load cancels the request.
  always_ff @(posedge clk) begin
    start_request <= shadow_load & !core_reset;
  end

  logic shadow_clk;

  rse_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_load | reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // The shadows keep their values through a cfg reset for the running job
  always_ff @(posedge shadow_clk) begin
    if (shadow_load) begin
      shadow_operand_bank <= job[0];
      shadow_result_bank  <= job[1];
      shadow_emit         <= job[2];
      shadow_lane_mask    <= lane_mask;
      shadow_base         <= base;
      shadow_stride       <= stride;
      shadow_bound        <= bound;
    end
  end

  // ==========================================================================
  // Interrupt status
  // ==========================================================================

  logic [4:0] irq_status;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  logic job_orphan;
  logic drain_orphan;

  // A job or drain that a cfg reset found under way still ends, but sets no
  // IRQ_STATUS bit.
  always_ff @(posedge clk) begin
    if (reset) begin
      job_orphan   <= job_waiting | job_running | shadow_load | start_request;
      drain_orphan <= drain_waiting | drain_running | drain_request;
    end else begin
      job_orphan   <= job_orphan & (job_waiting | job_running | start_request);
      drain_orphan <= drain_orphan & (drain_waiting | drain_running);
    end
  end

  assign inflight_abort = core_reset & (shadow_load | start_request | drain_request);
  assign irq_set        = {saturated_event & !job_orphan, abort_event | inflight_abort, refused,
                           drain_done_event & !drain_orphan, job_done_event & !job_orphan};
  assign irq_clear      = {5{write_pending & (write_addr == ADDR_IRQ_STATUS) & write_strobe[0]}} &
                          write_data[4:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign irq_pending = |(irq_status & irq_enable);

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic [31:0] status;
  logic        rdata_clk;

  assign status = {20'd0, error_code, 3'd0, core_reset, drain_running, drain_waiting,
                   job_running, job_waiting};

  always_comb begin
    read_value = {32{read_addr == ADDR_ID}} & ID_VALUE;
    read_value |= {32{read_addr == ADDR_STATUS}} & status;
    read_value |= {32{read_addr == ADDR_IRQ_STATUS}} & {27'd0, irq_status};
    read_value |= {32{read_addr == ADDR_IRQ_ENABLE}} & {27'd0, irq_enable};
    read_value |= {32{read_addr == ADDR_JOB}} & {23'd0, job[2], 3'd0, job[1], 3'd0, job[0]};
    read_value |= {32{read_addr == ADDR_LANE_MASK}} & {24'd0, lane_mask};
    read_value |= {32{read_addr == ADDR_DRAIN}} & {7'd0, drain};
    for (int k = 0; k < 3; k++) begin
      read_value |= {32{read_addr == ADDR_ITERATOR + 12'(32 * k)}} & {24'd0, base[k]};
      read_value |= {32{read_addr == ADDR_ITERATOR + 12'(32 * k + 4)}} & {8'd0, stride[k]};
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 3; j++) begin
        read_value |= {32{read_addr == ADDR_ITERATOR + 12'(32 * k + 8 + 4 * j)}} &
                      {16'd0, bound[k][j]};
      end
    end
  end

  rse_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s_axil_rdata <= read_value;
  end

endmodule
