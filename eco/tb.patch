--- a/tb/rse_tb.sv
+++ b/tb/rse_tb.sv
@@ -31,7 +31,11 @@
   localparam int REFUSED    = 2;
   localparam int ABORTED    = 3;
   localparam int SATURATED  = 4;   // revision 1.1
-  localparam logic [4:0] IRQ_ALL = 5'h1F;
+  localparam int SOFT       = 5;   // revision 1.5
+  localparam logic [5:0] IRQ_ALL = 6'h3F;
+
+  localparam logic [31:0] CONTROL_START    = 32'h1;
+  localparam logic [31:0] CONTROL_SOFT_IRQ = 32'h2;
 
   localparam int KIND_PLAIN = 0;
   localparam int KIND_START = 1;
@@ -222,8 +226,8 @@
   bit           result_known  [0:511];
   logic [31:0]  reg_model     [0:1023];
 
-  logic [4:0]   irq_status    = '0;
-  logic [4:0]   irq_dontcare  = '0;
+  logic [5:0]   irq_status    = '0;
+  logic [5:0]   irq_dontcare  = '0;
   bit           irq_keep_dontcare = 1'b0;
   longint       irq_touched   = 0;
   int           error_code    = 0;
@@ -313,6 +317,7 @@
   longint       drain_latency_due       = 0;
   bit           drain_latency_ready     = 1'b0;
   bit           bvalid_core_previous    = 1'b0;
+  longint       response_sample         = 0;
   bit           irq_seen                = 1'b0;
   longint       irq_rise_cycle          = 0;
   longint       irq_fall_cycle          = 0;
@@ -355,7 +360,7 @@
 
   function automatic logic [31:0] field_mask(logic [11:0] address);
     case (address)
-      ADDR_IRQ_ENABLE:                          return 32'h0000_001F;
+      ADDR_IRQ_ENABLE:                          return 32'h0000_003F;
       ADDR_JOB:                                 return 32'h0000_0111;
       ADDR_LANE_MASK:                           return 32'h0000_00FF;
       ADDR_DRAIN:                               return 32'h011F_FFFF;
@@ -370,7 +375,7 @@
   endfunction
 
   function automatic logic [31:0] id_value();
-    return 32'h5253_0200 | 32'(queues);
+    return 32'h5253_0300 | 32'(queues);
   endfunction
 
   function automatic void registers_reset();
@@ -391,8 +396,8 @@
     irq_touch();
   endfunction
 
-  function automatic logic [4:0] irq_enable();
-    return reg_model[ADDR_IRQ_ENABLE >> 2][4:0];
+  function automatic logic [5:0] irq_enable();
+    return reg_model[ADDR_IRQ_ENABLE >> 2][5:0];
   endfunction
 
   function automatic iter_t iter_from(logic [11:0] address);
@@ -824,6 +829,7 @@
       drain_latency_armed = 1'b1;
       drain_latency_due   = cycle + 4;
     end
+    if (s_axil_bvalid === 1'b1 && !bvalid_core_previous) response_sample = cycle;
     bvalid_core_previous = (s_axil_bvalid === 1'b1);
 
     // fill
@@ -840,7 +846,7 @@
 
     // irq follows IRQ_STATUS and IRQ_ENABLE
     if (cycle > irq_touched + 6 && cfg_history == 4'hF && cycle > cfg_release_cycle + 6 &&
-        (irq_enable() & irq_dontcare) == 5'h0) begin
+        (irq_enable() & irq_dontcare) == 6'h0) begin
       if (irq !== |(irq_status & irq_enable()))
         fail($sformatf("irq %b with IRQ_STATUS 0x%h and IRQ_ENABLE 0x%h", irq, irq_status, irq_enable()));
     end
@@ -953,9 +959,12 @@
     mask = field_mask(address) & byte_mask(strobe);
     if (mask != 0) reg_model[address >> 2] = (reg_model[address >> 2] & ~mask) | (data & mask);
     if (address == ADDR_IRQ_STATUS && strobe[0]) begin
-      irq_status   = irq_status & ~data[4:0];
-      if (!irq_keep_dontcare) irq_dontcare = irq_dontcare & ~data[4:0];
+      irq_status   = irq_status & ~data[5:0];
+      if (!irq_keep_dontcare) irq_dontcare = irq_dontcare & ~data[5:0];
     end
+
+    // SOFT_IRQ acts whatever START does
+    if (address == ADDR_CONTROL && strobe[0] && data[1]) irq_status[SOFT] = 1'b1;
     irq_touch();
     last_handshake_edge = cycle + 1;
     if (kind == KIND_START) begin
@@ -1075,7 +1084,7 @@
   function automatic logic [31:0] model_read(logic [11:0] address);
     case (address)
       ADDR_ID:         return id_value();
-      ADDR_IRQ_STATUS: return {27'h0, irq_status};
+      ADDR_IRQ_STATUS: return {26'h0, irq_status};
       default:         return reg_model[address >> 2] & field_mask(address);
     endcase
   endfunction
@@ -1203,6 +1212,7 @@
   job_t        write_job;
   bit          write_all      = 1'b0;
   logic [1:0]  write_response = '0;
+  logic [31:0] start_control  = CONTROL_START;
 
   bit          read_lock      = 1'b0;
   bit          read_pending   = 1'b0;
@@ -1369,7 +1379,7 @@
           start_reset_seen = 1'b0;
           kind = KIND_START;
           addresses.push_back(ADDR_CONTROL);
-          values.push_back(32'h1);
+          values.push_back(start_control);
         end
         OP_DRAIN: begin
           while (cycle < drain_done_cycle + 6) core_tick();
@@ -1444,7 +1454,7 @@
       read_response = response;
       if (read_checked && response !== OKAY) fail($sformatf("read of 0x%03h answered %b", read_address, response));
       if (read_op == OP_CHECK) begin
-        mask = (read_address == ADDR_IRQ_STATUS) ? ~{27'h0, irq_dontcare} : 32'hFFFF_FFFF;
+        mask = (read_address == ADDR_IRQ_STATUS) ? ~{26'h0, irq_dontcare} : 32'hFFFF_FFFF;
         if ((data & mask) !== (model_read(read_address) & mask))
           fail($sformatf("register 0x%03h reads 0x%08h, model 0x%08h", read_address, data, model_read(read_address)));
       end
@@ -1571,8 +1581,8 @@
     reg_read(ADDR_ID, id);
     if ($isunknown(id) || id[7:0] < 2 || id[7:0] > 6) queues = 4;
     else queues = int'(id[7:0]);
-    if (id[31:16] !== 16'h5253 || id[15:8] !== 8'h02 || id[7:0] < 2 || id[7:0] > 6)
-      fail($sformatf("ID reads 0x%08h, 0x5253020N (version 0x02) expected", id));
+    if (id[31:16] !== 16'h5253 || id[15:8] !== 8'h03 || id[7:0] < 2 || id[7:0] > 6)
+      fail($sformatf("ID reads 0x%08h, 0x5253030N (version 0x03) expected", id));
     for (int stream = 0; stream < 2; stream++)
       for (int bank = 0; bank < 2; bank++) fill_bank_random(stream, bank);
     wait_fill();
@@ -1900,11 +1910,11 @@
                      what, model_sat_first, pending_results));
   endfunction
 
-  task automatic irq_expect(logic [4:0] mask, logic [4:0] value, string what);
+  task automatic irq_expect(logic [5:0] mask, logic [5:0] value, string what);
     logic [31:0] data;
     reg_read(ADDR_IRQ_STATUS, data);
-    if ((data[4:0] & mask) !== (value & mask))
-      fail($sformatf("%s: IRQ_STATUS 0x%02h, bits under 0x%02h should be 0x%02h", what, data[4:0], mask, value & mask));
+    if ((data[5:0] & mask) !== (value & mask))
+      fail($sformatf("%s: IRQ_STATUS 0x%02h, bits under 0x%02h should be 0x%02h", what, data[5:0], mask, value & mask));
   endtask
 
   // Negative core_clk edge at which the cycle count is target
@@ -1961,7 +1971,7 @@
     return job_start_cycle + offset + 8 * (longint'(j.rec[2]) - 2);
   endfunction
 
-  function automatic void irq_model_set(logic [4:0] value);
+  function automatic void irq_model_set(logic [5:0] value);
     irq_keep_dontcare = 1'b0;
     irq_dontcare      = '0;
     irq_status        = value;
@@ -2226,7 +2236,7 @@
         job_pending = 1'b0;
         own_valid   = 1'b0;
       end
-      irq_model_set(data[4:0]);
+      irq_model_set(data[5:0]);
       irq_clear();
     end
     timing_checks = 1'b1;
@@ -2299,6 +2309,268 @@
   endtask
 
   // ==========================================================================
+  // Software interrupt checks of the runs (revision 1.5)
+  // ==========================================================================
+
+  // A write takes effect on the cfg_clk edge that raises its response, the
+  // edge on which a W1C clears bits 4:0, so SOFT changes there and irq one
+  // core_clk cycle later. The monitor first sees bvalid one sample after
+  // that edge, and the irq edge one sample after that.
+  task automatic soft_edge_check(bit rise, int previous, string what);
+    longint expected;
+    core_ticks(12);
+    expected = response_sample + 1;
+    if (rise && (irq_rises != previous + 1 || irq_rise_cycle != expected))
+      fail($sformatf("%s: irq rose %0d times, last at sample %0d, once at %0d expected (bvalid first seen at %0d)",
+                     what, irq_rises - previous, irq_rise_cycle, expected, response_sample));
+    if (!rise && (irq_falls != previous + 1 || irq_fall_cycle != expected))
+      fail($sformatf("%s: irq fell %0d times, last at sample %0d, once at %0d expected (bvalid first seen at %0d)",
+                     what, irq_falls - previous, irq_fall_cycle, expected, response_sample));
+  endtask
+
+  task automatic start_soft(int expected);
+    start_control = CONTROL_START | CONTROL_SOFT_IRQ;
+    start_expect(expected);
+    start_control = CONTROL_START;
+  endtask
+
+  // errors: SOFT_IRQ alone and beside an accepted and a refused START, both
+  // strobe rules, the W1C of bit 5 alone and with other bits, and irq with
+  // IRQ_ENABLE[5]
+  task automatic soft_errors();
+    job_t        good;
+    logic [31:0] data;
+    int          rises, falls;
+
+    irq_clear();
+    reg_write(ADDR_IRQ_ENABLE, 32'(1 << SOFT));
+    reg_read(ADDR_IRQ_ENABLE, data);
+    if (data !== 32'(1 << SOFT)) fail($sformatf("IRQ_ENABLE reads 0x%08h after a write of bit 5 alone", data));
+    core_ticks(12);
+
+    // set by SOFT_IRQ alone, and kept by a second one
+    rises = irq_rises;
+    reg_write(ADDR_CONTROL, CONTROL_SOFT_IRQ);
+    soft_edge_check(1'b1, rises, "CONTROL write of SOFT_IRQ alone");
+    irq_expect(IRQ_ALL, 6'h20, "CONTROL write of SOFT_IRQ alone");
+
+    // IRQ_ENABLE[5] cleared and set again while SOFT is set
+    falls = irq_falls;
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    soft_edge_check(1'b0, falls, "IRQ_ENABLE[5] cleared with SOFT set");
+    rises = irq_rises;
+    reg_write(ADDR_IRQ_ENABLE, 32'(1 << SOFT));
+    soft_edge_check(1'b1, rises, "IRQ_ENABLE[5] set with SOFT set");
+    falls = irq_falls;
+    reg_write(ADDR_CONTROL, CONTROL_SOFT_IRQ);
+    core_ticks(12);
+    if (irq_falls != falls || irq !== 1'b1) fail("SOFT_IRQ write while SOFT is set: irq fell");
+    irq_expect(IRQ_ALL, 6'h20, "SOFT_IRQ write while SOFT is set");
+
+    // WSTRB[0] low: neither the W1C nor SOFT_IRQ acts
+    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'hE);
+    core_ticks(12);
+    if (irq_falls != falls || irq !== 1'b1) fail("W1C of bit 5 without WSTRB[0]: irq fell");
+    irq_expect(IRQ_ALL, 6'h20, "W1C of bit 5 without WSTRB[0]");
+
+    // W1C of bit 5 alone
+    reg_write(ADDR_IRQ_STATUS, 32'(1 << SOFT));
+    soft_edge_check(1'b0, falls, "W1C of bit 5 alone");
+    irq_expect(IRQ_ALL, 6'h00, "W1C of bit 5 alone");
+    rises = irq_rises;
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hE);
+    core_ticks(12);
+    if (irq_rises != rises || irq !== 1'b0) fail("SOFT_IRQ write without WSTRB[0]: irq rose");
+    irq_expect(IRQ_ALL, 6'h00, "SOFT_IRQ and START written without WSTRB[0]");
+    status_check(5'h1F, 5'h00, "SOFT_IRQ and START written without WSTRB[0]");
+
+    // W1C of bit 5 with REFUSED, beside JOB_DONE
+    good = make_job(1, 0, 1, 8'hFF, 8, 1, 2);
+    write_descriptors(good);
+    start_expect(0);
+    wait_job();
+    reg_write(ADDR_CONTROL, CONTROL_SOFT_IRQ);
+    drain_expect(0, 0, 1, 6);
+    core_ticks(12);
+    irq_expect(IRQ_ALL, 6'h25, "SOFT beside JOB_DONE and REFUSED");
+    falls = irq_falls;
+    reg_write(ADDR_IRQ_STATUS, 32'(1 << SOFT | 1 << REFUSED));
+    soft_edge_check(1'b0, falls, "W1C of bits 5 and 2");
+    irq_expect(IRQ_ALL, 6'h01, "W1C of bits 5 and 2 with JOB_DONE set");
+    read_check(ADDR_IRQ_STATUS);
+    drain_check(0, 0, 4);
+    irq_clear();
+    core_ticks(12);
+
+    // START and SOFT_IRQ in one write: accepted, then refused with code 3
+    // while that job runs
+    good = make_job(0, 0, 1, 8'hFF, 8, 2, 100);
+    write_descriptors(good);
+    rises = irq_rises;
+    start_soft(0);
+    soft_edge_check(1'b1, rises, "START and SOFT_IRQ, START accepted");
+    if (!job_pending) fail("bench sequence: the job of the START with SOFT_IRQ has ended");
+    irq_expect(IRQ_ALL, 6'h20, "START and SOFT_IRQ, START accepted and its job running");
+    falls = irq_falls;
+    reg_write(ADDR_IRQ_STATUS, 32'(1 << SOFT));
+    soft_edge_check(1'b0, falls, "W1C of bit 5 during a job");
+    rises = irq_rises;
+    start_soft(3);
+    soft_edge_check(1'b1, rises, "START and SOFT_IRQ, START refused with code 3");
+    if (!job_pending) fail("bench sequence: the job ended before the refused START with SOFT_IRQ");
+    irq_expect(IRQ_ALL, 6'h24, "START and SOFT_IRQ, START refused with code 3");
+    wait_job();
+    core_ticks(12);
+    irq_expect(IRQ_ALL, 6'h25, "job of the START with SOFT_IRQ ended");
+    read_check(ADDR_IRQ_STATUS);
+    drain_check(0, 0, 16);
+    irq_clear();
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // conflicts: SOFT_IRQ taking effect on the edge that sets JOB_DONE, and an
+  // IRQ_STATUS read beside a SOFT_IRQ write
+  task automatic soft_conflicts();
+    job_t        j;
+    logic [31:0] data, old_value;
+    logic [1:0]  write_response, read_response;
+    longint      rise;
+    int          rises;
+
+    j = make_job(0, 1, 0, 8'hFF, 8, 1, 20);
+    end_calibrate(j);
+
+    // With IRQ_ENABLE = SOFT, irq rising on the sample of JOB_DONE's irq
+    // places the set of SOFT on the edge that sets JOB_DONE
+    reg_write(ADDR_IRQ_ENABLE, 32'(1 << SOFT));
+    irq_clear();
+    write_descriptors(j);
+    core_ticks(12);
+    rises = irq_rises;
+    start_expect(0);
+    rise = predicted(cal_rise, j);
+    wait_cycle(rise - cal_clear);
+    reg_write(ADDR_CONTROL, CONTROL_SOFT_IRQ);
+    wait_job();
+    core_ticks(20);
+    if (done_cycle != predicted(cal_done, j))
+      fail($sformatf("bench sequence: done sampled at %0d, the calibration gives %0d", done_cycle, predicted(cal_done, j)));
+    if (irq_rises != rises + 1 || irq_rise_cycle != rise)
+      fail($sformatf("SOFT_IRQ write taking effect as JOB_DONE is set: irq for SOFT rose %0d times, last at sample %0d, once at %0d expected",
+                     irq_rises - rises, irq_rise_cycle, rise));
+    irq_expect(IRQ_ALL, 6'h21, "SOFT_IRQ write taking effect on the edge that sets JOB_DONE");
+    read_check(ADDR_IRQ_STATUS);
+    drain_check(1, 0, 4);
+
+    // read beside a SOFT_IRQ write: the value from before it
+    irq_clear();
+    old_value = {26'h0, irq_status};
+    fork
+      axi_write_raw(ADDR_CONTROL, CONTROL_SOFT_IRQ, 4'hF, write_response);
+      axi_read_raw(ADDR_IRQ_STATUS, data, read_response);
+    join
+    if (write_response !== OKAY || read_response !== OKAY) fail("IRQ_STATUS read beside a SOFT_IRQ write not answered OKAY");
+    if (data !== old_value)
+      fail($sformatf("IRQ_STATUS read beside a SOFT_IRQ write returned 0x%08h, old value 0x%08h", data, old_value));
+    read_check(ADDR_IRQ_STATUS);
+    irq_clear();
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // core_reset: SOFT and irq through a core reset, and SOFT_IRQ beside a
+  // START that the reset refuses
+  task automatic soft_core_resets();
+    int rises, falls;
+
+    reg_write(ADDR_IRQ_ENABLE, 32'(1 << SOFT));
+    irq_clear();
+    core_ticks(12);
+    rises = irq_rises;
+    reg_write(ADDR_CONTROL, CONTROL_SOFT_IRQ);
+    soft_edge_check(1'b1, rises, "SOFT_IRQ write before a core reset");
+    falls = irq_falls;
+    core_reset_pulse(4);
+    core_ticks(20);
+    if (irq_falls != falls || irq !== 1'b1)
+      fail($sformatf("core reset with SOFT set and IRQ_ENABLE[5]: irq %b, %0d falls, none expected", irq, irq_falls - falls));
+    irq_expect(IRQ_ALL, 6'h20, "core reset while SOFT is set");
+    read_check(ADDR_IRQ_ENABLE);
+
+    falls = irq_falls;
+    reg_write(ADDR_IRQ_STATUS, 32'(1 << SOFT));
+    soft_edge_check(1'b0, falls, "W1C of bit 5 after a core reset");
+    core_tick();
+    core_rst_n = 1'b0;
+    core_reset_asserted = 1'b1;
+    core_ticks(4);
+    rises = irq_rises;
+    start_soft(4);
+    soft_edge_check(1'b1, rises, "START and SOFT_IRQ, START refused for the core reset");
+    irq_expect(IRQ_ALL, 6'h24, "START and SOFT_IRQ in a core reset");
+    core_rst_n = 1'b1;
+    core_ticks(6);
+    core_reset_asserted = 1'b0;
+    core_ticks(12);
+    if (irq !== 1'b1) fail("irq low after the core reset with SOFT set and IRQ_ENABLE[5]");
+    irq_expect(IRQ_ALL, 6'h24, "SOFT set in a core reset, after it");
+    irq_clear();
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // cfg_reset: SOFT and IRQ_ENABLE[5] cleared by a cfg reset, and SOFT_IRQ
+  // as the first write after one
+  task automatic soft_cfg_resets();
+    longint low;
+    int     falls;
+
+    reg_write(ADDR_IRQ_ENABLE, 32'(1 << SOFT));
+    read_check(ADDR_IRQ_ENABLE);
+    irq_clear();
+    reg_write(ADDR_CONTROL, CONTROL_SOFT_IRQ);
+    core_ticks(12);
+    irq_expect(IRQ_ALL, 6'h20, "SOFT_IRQ write before a cfg reset");
+    if (irq !== 1'b1) fail("irq low with SOFT set and IRQ_ENABLE[5]");
+
+    // cfg_rst_n driven low at the cfg_clk point of count x is registered
+    // on edge x + 1 and clears the registers on the cfg_clk edge x + 3, so
+    // irq falls on edge x + 2 at the earliest and x + 4 at the latest, and
+    // is first seen low one sample later
+    falls = irq_falls;
+    cfg_tick();
+    low = cycle;
+    cfg_rst_n = 1'b0;
+    cfg_reset_model();
+    cfg_tick();
+    cfg_tick();
+    cfg_rst_n = 1'b1;
+    cfg_release_cycle = cycle + 6;
+    core_ticks(12);
+    if (irq_falls != falls + 1 || irq_fall_cycle < low + 3 || irq_fall_cycle > low + 5 || irq !== 1'b0)
+      fail($sformatf("cfg reset with SOFT set and IRQ_ENABLE[5]: irq %b, %0d falls, last at sample %0d, one in %0d to %0d expected",
+                     irq, irq_falls - falls, irq_fall_cycle, low + 3, low + 5));
+    read_check(ADDR_IRQ_STATUS);
+    read_check(ADDR_IRQ_ENABLE);
+
+    // first write after a cfg reset ends
+    cfg_tick();
+    cfg_rst_n = 1'b0;
+    cfg_reset_model();
+    cfg_tick();
+    cfg_tick();
+    cfg_rst_n = 1'b1;
+    cfg_release_cycle = cycle + 6;
+    reg_write(ADDR_CONTROL, CONTROL_SOFT_IRQ);
+    read_check(ADDR_IRQ_STATUS);
+    reg_write(ADDR_IRQ_ENABLE, 32'(1 << SOFT));
+    core_ticks(12);
+    if (irq !== 1'b1) fail("irq low after SOFT_IRQ as the first write after a cfg reset");
+    irq_clear();
+    core_ticks(12);
+    if (irq !== 1'b0) fail("irq high after the W1C of SOFT");
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // ==========================================================================
   // Run: random
   // ==========================================================================
 
@@ -2368,6 +2640,16 @@
       repeat (random_range(0, 12)) fill_push(random_range(0, 1), random_range(0, 1), random_range(0, 255), random128());
       wait_fill();
 
+      // interrupt traffic under the irq check; REFUSED stays masked because
+      // the bench sets it only once the refused write's response completes
+      case (random_range(0, 7))
+        0, 1:    reg_write(ADDR_IRQ_ENABLE, 32'(random_range(0, 63)) & 32'(1 << JOB_DONE | 1 << DRAIN_DONE | 1 << SOFT));
+        2, 3:    reg_write(ADDR_CONTROL, CONTROL_SOFT_IRQ);
+        4:       reg_write(ADDR_IRQ_STATUS, 32'(random_range(0, 63)));
+        5:       read_check(ADDR_IRQ_STATUS);
+        default: ;
+      endcase
+
       // a refused START now and then
       if (random_range(0, 4) == 0) begin
         bad = j;
@@ -2649,7 +2931,7 @@
     join
     if (data !== old_value) fail($sformatf("read beside a write returned 0x%08h, old value 0x%08h", data, old_value));
     drain_check(1, 3, 1);
-    old_value = {27'h0, irq_status};
+    old_value = {26'h0, irq_status};
     fork
       axi_write_raw(ADDR_IRQ_STATUS, 32'(IRQ_ALL), 4'hF, write_response);
       axi_read_raw(ADDR_IRQ_STATUS, data, read_response);
@@ -2725,6 +3007,9 @@
 
     // revision 1.1: SATURATED against W1C and START
     saturation_conflicts();
+
+    // revision 1.5: SOFT_IRQ against an event and a read
+    soft_conflicts();
   endtask
 
   // ==========================================================================
@@ -2753,6 +3038,7 @@
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
     read_check(ADDR_ID);
     read_check(ADDR_CONTROL);
+    read_check(ADDR_IRQ_STATUS);
     status_check(5'h1F, 5'h00, "after writes to read-only registers");
 
     // fields and byte strobes
@@ -2884,7 +3170,7 @@
 
     // each interrupt source alone
     irq_clear();
-    for (int b = 0; b < 5; b++) begin
+    for (int b = 0; b < 6; b++) begin
       reg_write(ADDR_IRQ_ENABLE, 32'(1 << b));
       write_descriptors(make_job(0, 0, 1, 8'hFF, 8, 2, 20));
       case (b)
@@ -2913,6 +3199,7 @@
           irq_expect(IRQ_ALL, 5'h11, "W1C of IRQ_STATUS without WSTRB[0]");
           drain_check(1, 0, 4);
         end
+        SOFT: reg_write(ADDR_CONTROL, CONTROL_SOFT_IRQ);
         default: begin
           start_expect(0);
           core_ticks(30);
@@ -2941,6 +3228,9 @@
     wait_fill();
     good = make_job(1, 0, 1, 8'hFF, 1, 2, 5);
     run_job(good);
+
+    // revision 1.5: SOFT_IRQ, its strobes and its W1C
+    soft_errors();
   endtask
 
   // ==========================================================================
@@ -3098,6 +3388,9 @@
       drain_check(0, 0, 24);
     end
 
+    // revision 1.5: core resets and SOFT
+    soft_core_resets();
+
     // revision 1.1: core resets and SATURATED
     saturation_core_resets();
   endtask
@@ -3185,6 +3478,9 @@
 
     // revision 1.1: cfg resets and SATURATED
     saturation_cfg_resets();
+
+    // revision 1.5: cfg resets and SOFT
+    soft_cfg_resets();
   endtask
 
   // ==========================================================================
@@ -3204,6 +3500,8 @@
     drain_expect(random_range(0, 255), 150, !busy.resbank, 0);
     repeat (8) fill_push(random_range(0, 1), random_range(0, 1), random_range(0, 255), random128());
     core_ticks(random_range(40, 120));
+    reg_write(ADDR_CONTROL, CONTROL_SOFT_IRQ);
+    read_check(ADDR_IRQ_STATUS);
 
     cfg_tick();
     core_rst_n = 1'b0;
