--- a/rtl/rse.sv
+++ b/rtl/rse.sv
@@ -77,6 +77,8 @@
   logic                  drain_load;
   logic                  drain_bank;
   logic                  job_done_event;
+  logic                  saturated_event;
+  logic                  saturation;
   logic                  drain_done_event;
   logic                  abort_event;
   logic                  start_request;
@@ -122,6 +124,7 @@
     .drain_waiting       (drain_waiting),
     .drain_running       (drain_running),
     .job_done_event      (job_done_event),
+    .saturated_event     (saturated_event),
     .drain_done_event    (drain_done_event),
     .abort_event         (abort_event),
     .start_request       (start_request),
@@ -163,6 +166,7 @@
     .word_valid         (word_valid),
     .word_last          (word_last),
     .drain_last         (drain_last),
+    .saturation         (saturation),
     .job_active         (job_active),
     .job_waiting        (job_waiting),
     .job_running        (job_running),
@@ -174,6 +178,7 @@
     .drain_bank         (drain_bank),
     .result_write       (result_write),
     .job_done_event     (job_done_event),
+    .saturated_event    (saturated_event),
     .drain_done_event   (drain_done_event),
     .abort_event        (abort_event),
     .done               (done),
@@ -414,6 +419,7 @@
     .step_queue     (step_queue),
     .operand_bank   (operand_bank),
     .lane_mask      (lane_mask),
+    .job_start      (job_start),
     .opa_bank0_data (opa_data0),
     .opa_bank1_data (opa_data1),
     .opb_bank0_data (opb_data0),
@@ -421,6 +427,7 @@
     .word_valid     (word_valid),
     .word_data      (word_data),
     .word_last      (word_last),
+    .saturation     (saturation),
     .busy           ()
   );
 
--- a/rtl/rse_ctrl.sv
+++ b/rtl/rse_ctrl.sv
@@ -19,6 +19,7 @@
   input  logic       word_valid,
   input  logic       word_last,
   input  logic       drain_last,
+  input  logic       saturation,
 
   output logic       job_active,
   output logic       job_waiting,
@@ -32,6 +33,7 @@
   output logic [1:0] result_write,
 
   output logic       job_done_event,
+  output logic       saturated_event,
   output logic       drain_done_event,
   output logic       abort_event,
   output logic       done,
@@ -147,6 +149,7 @@
     drain_done_pulse <= drain_end;
     abort_pulse      <= abort_trigger;
     job_done_event   <= job_end | job_done_pulse;
+    saturated_event  <= (job_end | job_done_pulse) & saturation;
     drain_done_event <= drain_end | drain_done_pulse;
     abort_event      <= abort_trigger | abort_pulse;
   end
--- a/rtl/rse_datapath.sv
+++ b/rtl/rse_datapath.sv
@@ -17,6 +17,7 @@
   input  logic [2:0]   step_queue,
   input  logic         operand_bank,
   input  logic [7:0]   lane_mask,
+  input  logic         job_start,
   input  logic [127:0] opa_bank0_data,
   input  logic [127:0] opa_bank1_data,
   input  logic [127:0] opb_bank0_data,
@@ -24,6 +25,7 @@
   output logic         word_valid,
   output logic [63:0]  word_data,
   output logic         word_last,
+  output logic         saturation,
   output logic         busy
 );
 
@@ -196,10 +198,12 @@
     .result_next  (stage_valid[StageA] & stage_tag[StageA][TagEmit]),
     .result_valid (stage_valid[StageW] & stage_tag[StageW][TagEmit]),
     .result_last  (stage_tag[StageW][TagLast]),
+    .job_start    (job_start),
     .partial      (partial),
     .word_valid   (word_valid),
     .word_data    (word_data),
     .word_last    (word_last),
+    .saturation   (saturation),
     .busy         (result_busy)
   );
 
--- a/rtl/rse_regs.sv
+++ b/rtl/rse_regs.sv
@@ -34,6 +34,7 @@
   input  logic                   drain_waiting,
   input  logic                   drain_running,
   input  logic                   job_done_event,
+  input  logic                   saturated_event,
   input  logic                   drain_done_event,
   input  logic                   abort_event,
 
@@ -64,7 +65,7 @@
   localparam logic [11:0] ADDR_DRAIN      = 12'h01C;
   localparam logic [11:0] ADDR_ITERATOR   = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h01, 8'(NUM_QUEUES)};
+  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h02, 8'(NUM_QUEUES)};
 
   localparam logic [3:0] CODE_BOUND_ZERO     = 4'd1;
   localparam logic [3:0] CODE_QUEUE_CAPACITY = 4'd2;
@@ -181,7 +182,7 @@
   // ==========================================================================
 
   logic                  register_clk;
-  logic [3:0]            irq_enable;
+  logic [4:0]            irq_enable;
   logic [2:0]            job;
   logic [7:0]            lane_mask;
   logic [24:0]           drain;
@@ -207,7 +208,7 @@
   logic [31:0] lane_mask_merged;
   logic [31:0] drain_merged;
 
-  assign irq_enable_merged = merge({28'd0, irq_enable}, write_data, write_strobe);
+  assign irq_enable_merged = merge({27'd0, irq_enable}, write_data, write_strobe);
   assign job_merged        = merge({23'd0, job[2], 3'd0, job[1], 3'd0, job[0]}, write_data, write_strobe);
   assign lane_mask_merged  = merge({24'd0, lane_mask}, write_data, write_strobe);
   assign drain_merged      = merge({7'd0, drain}, write_data, write_strobe);
@@ -244,7 +245,7 @@
     if (reset) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= irq_enable_merged[3:0];
+      irq_enable <= irq_enable_merged[4:0];
     end
   end
 
@@ -476,9 +477,9 @@
   // Interrupt status
   // ==========================================================================
 
-  logic [3:0] irq_status;
-  logic [3:0] irq_set;
-  logic [3:0] irq_clear;
+  logic [4:0] irq_status;
+  logic [4:0] irq_set;
+  logic [4:0] irq_clear;
 
   logic job_orphan;
   logic drain_orphan;
@@ -496,10 +497,10 @@
   end
 
   assign inflight_abort = core_reset & (shadow_load | start_request | drain_request);
-  assign irq_set        = {abort_event | inflight_abort, refused,
+  assign irq_set        = {saturated_event & !job_orphan, abort_event | inflight_abort, refused,
                            drain_done_event & !drain_orphan, job_done_event & !job_orphan};
-  assign irq_clear      = {4{write_pending & (write_addr == ADDR_IRQ_STATUS) & write_strobe[0]}} &
-                          write_data[3:0];
+  assign irq_clear      = {5{write_pending & (write_addr == ADDR_IRQ_STATUS) & write_strobe[0]}} &
+                          write_data[4:0];
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -525,8 +526,8 @@
   always_comb begin
     read_value = {32{read_addr == ADDR_ID}} & ID_VALUE;
     read_value |= {32{read_addr == ADDR_STATUS}} & status;
-    read_value |= {32{read_addr == ADDR_IRQ_STATUS}} & {28'd0, irq_status};
-    read_value |= {32{read_addr == ADDR_IRQ_ENABLE}} & {28'd0, irq_enable};
+    read_value |= {32{read_addr == ADDR_IRQ_STATUS}} & {27'd0, irq_status};
+    read_value |= {32{read_addr == ADDR_IRQ_ENABLE}} & {27'd0, irq_enable};
     read_value |= {32{read_addr == ADDR_JOB}} & {23'd0, job[2], 3'd0, job[1], 3'd0, job[0]};
     read_value |= {32{read_addr == ADDR_LANE_MASK}} & {24'd0, lane_mask};
     read_value |= {32{read_addr == ADDR_DRAIN}} & {7'd0, drain};
--- a/rtl/rse_result.sv
+++ b/rtl/rse_result.sv
@@ -9,10 +9,12 @@
   input  logic        result_next,    // an emitting step is in A
   input  logic        result_valid,   // an emitting step is in W
   input  logic        result_last,
+  input  logic        job_start,
   input  logic [47:0] partial,
   output logic        word_valid,
   output logic [63:0] word_data,
   output logic        word_last,
+  output logic        saturation,
   output logic        busy
 );
 
@@ -63,6 +65,16 @@
     rounded_last <= result_last;
   end
 
+  // Saturation seen in this job. It runs free on clk, because the result
+  // gates pass no edge in the START cycle and would lose the clear.
+  always_ff @(posedge clk) begin
+    if (reset | job_start) begin
+      saturation <= 1'b0;
+    end else if (result_valid & overflow) begin
+      saturation <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // P  Pairing into words
   // ==========================================================================
