--- a/rtl/rse_regs.sv
+++ b/rtl/rse_regs.sv
@@ -65,7 +65,7 @@
   localparam logic [11:0] ADDR_DRAIN      = 12'h01C;
   localparam logic [11:0] ADDR_ITERATOR   = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h02, 8'(NUM_QUEUES)};
+  localparam logic [31:0] ID_VALUE = {16'h5253, 8'h03, 8'(NUM_QUEUES)};
 
   localparam logic [3:0] CODE_BOUND_ZERO     = 4'd1;
   localparam logic [3:0] CODE_QUEUE_CAPACITY = 4'd2;
@@ -182,7 +182,7 @@
   // ==========================================================================
 
   logic                  register_clk;
-  logic [4:0]            irq_enable;
+  logic [5:0]            irq_enable;
   logic [2:0]            job;
   logic [7:0]            lane_mask;
   logic [24:0]           drain;
@@ -208,7 +208,7 @@
   logic [31:0] lane_mask_merged;
   logic [31:0] drain_merged;
 
-  assign irq_enable_merged = merge({27'd0, irq_enable}, write_data, write_strobe);
+  assign irq_enable_merged = merge({26'd0, irq_enable}, write_data, write_strobe);
   assign job_merged        = merge({23'd0, job[2], 3'd0, job[1], 3'd0, job[0]}, write_data, write_strobe);
   assign lane_mask_merged  = merge({24'd0, lane_mask}, write_data, write_strobe);
   assign drain_merged      = merge({7'd0, drain}, write_data, write_strobe);
@@ -245,7 +245,7 @@
     if (reset) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= irq_enable_merged[4:0];
+      irq_enable <= irq_enable_merged[5:0];
     end
   end
 
@@ -477,9 +477,10 @@
   // Interrupt status
   // ==========================================================================
 
-  logic [4:0] irq_status;
-  logic [4:0] irq_set;
-  logic [4:0] irq_clear;
+  logic [5:0] irq_status;
+  logic [5:0] irq_set;
+  logic [5:0] irq_clear;
+  logic       soft_write;
 
   logic job_orphan;
   logic drain_orphan;
@@ -497,10 +498,12 @@
   end
 
   assign inflight_abort = core_reset & (shadow_load | start_request | drain_request);
-  assign irq_set        = {saturated_event & !job_orphan, abort_event | inflight_abort, refused,
+  assign soft_write     = write_pending & (write_addr == ADDR_CONTROL) &
+                          write_strobe[0] & write_data[1];
+  assign irq_set        = {soft_write, saturated_event & !job_orphan, abort_event | inflight_abort, refused,
                            drain_done_event & !drain_orphan, job_done_event & !job_orphan};
-  assign irq_clear      = {5{write_pending & (write_addr == ADDR_IRQ_STATUS) & write_strobe[0]}} &
-                          write_data[4:0];
+  assign irq_clear      = {6{write_pending & (write_addr == ADDR_IRQ_STATUS) & write_strobe[0]}} &
+                          write_data[5:0];
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -526,8 +529,8 @@
   always_comb begin
     read_value = {32{read_addr == ADDR_ID}} & ID_VALUE;
     read_value |= {32{read_addr == ADDR_STATUS}} & status;
-    read_value |= {32{read_addr == ADDR_IRQ_STATUS}} & {27'd0, irq_status};
-    read_value |= {32{read_addr == ADDR_IRQ_ENABLE}} & {27'd0, irq_enable};
+    read_value |= {32{read_addr == ADDR_IRQ_STATUS}} & {26'd0, irq_status};
+    read_value |= {32{read_addr == ADDR_IRQ_ENABLE}} & {26'd0, irq_enable};
     read_value |= {32{read_addr == ADDR_JOB}} & {23'd0, job[2], 3'd0, job[1], 3'd0, job[0]};
     read_value |= {32{read_addr == ADDR_LANE_MASK}} & {24'd0, lane_mask};
     read_value |= {32{read_addr == ADDR_DRAIN}} & {7'd0, drain};
