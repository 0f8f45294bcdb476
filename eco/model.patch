--- a/model/rse_model.py
+++ b/model/rse_model.py
@@ -12,7 +12,7 @@
 LANES       = 8
 WORDS       = 256
 QUEUE_DEPTH = 16
-ID_PREFIX   = 0x52530200      # [15:8] version 0x02 (revision 1.1)
+ID_PREFIX   = 0x52530300      # [15:8] version 0x03 (revision 1.5)
 
 REG_ID         = 0x000
 REG_CONTROL    = 0x004
@@ -42,7 +42,8 @@
 IRQ_REFUSED    = 1 << 2
 IRQ_ABORTED    = 1 << 3
 IRQ_SATURATED  = 1 << 4
-IRQ_BITS       = 0x1F
+IRQ_SOFT       = 1 << 5
+IRQ_BITS       = 0x3F
 
 RESP_OKAY   = 0
 RESP_SLVERR = 2
@@ -376,8 +377,12 @@
                     self.registers[address] = previous
         elif address == REG_IRQ_STATUS:
             self.irq_status &= ~(data & byte_mask & IRQ_BITS)
-        elif address == REG_CONTROL and data & byte_mask & 1:
-            code = self._request_start()
+        elif address == REG_CONTROL:
+            # SOFT_IRQ and START act independently in one write
+            if data & byte_mask & 2:
+                self.irq_status |= IRQ_SOFT
+            if data & byte_mask & 1:
+                code = self._request_start()
 
         return RESP_SLVERR if code else RESP_OKAY
 
--- a/model/test_rse_model.py
+++ b/model/test_rse_model.py
@@ -11,7 +11,7 @@
     DRAIN_START_CYCLES, LOOP_LATENCY, ERROR_BOUND_ZERO, ERROR_CORE_RESET,
     ERROR_DRAIN_BUSY, ERROR_DRAIN_COUNT,
     ERROR_JOB_BUSY, ERROR_NONE, ERROR_QUEUE_CAPACITY, IRQ_ABORTED,
-    IRQ_DRAIN_DONE, IRQ_JOB_DONE, IRQ_REFUSED, IRQ_SATURATED, REG_CONTROL, REG_DRAIN,
+    IRQ_DRAIN_DONE, IRQ_JOB_DONE, IRQ_REFUSED, IRQ_SATURATED, IRQ_SOFT, REG_CONTROL, REG_DRAIN,
     REG_ID, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_JOB, REG_LANE_MASK,
     REG_STATUS, RESP_OKAY, RESP_SLVERR, Iterator, JobDescriptor, RseModel,
     descriptor_writes, dot_product, pack_operands, result_of_partial,
@@ -58,8 +58,8 @@
 
 @pytest.mark.parametrize("num_queues", range(2, 7))
 def test_id_register(num_queues):
-    # revision 1.1: version 0x02
-    assert RseModel(num_queues).read_register(REG_ID) == 0x52530200 | num_queues
+    # revision 1.5: version 0x03
+    assert RseModel(num_queues).read_register(REG_ID) == 0x52530300 | num_queues
 
 
 @pytest.mark.parametrize("num_queues", (1, 7))
@@ -90,7 +90,7 @@
     assert model.read_register(0x044) == 0xFFFFFF
     assert model.read_register(0x048) == 0xFFFF
     assert model.read_register(REG_JOB) == 0x111
-    assert model.read_register(REG_IRQ_ENABLE) == 0x1F
+    assert model.read_register(REG_IRQ_ENABLE) == 0x3F
 
     model.write_register(0x064, 0x00332211)
     model.write_register(0x064, 0xAABBCCDD, strobe=0b0010)
@@ -641,7 +641,7 @@
     model.write_register(REG_IRQ_STATUS, IRQ_JOB_DONE)
     assert not model.irq
     model.write_register(REG_IRQ_ENABLE, 0xFFFFFFFF)
-    assert model.read_register(REG_IRQ_ENABLE) == 0x1F
+    assert model.read_register(REG_IRQ_ENABLE) == 0x3F
     assert model.irq
     model.write_register(REG_IRQ_ENABLE, 0x0F)
     assert not model.irq
@@ -693,3 +693,48 @@
     assert model.start() == ERROR_NONE
     model.run()
     assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED
+
+
+# --------------------------------------------------------------------------
+# Software interrupt (revision 1.5)
+# --------------------------------------------------------------------------
+
+def test_soft_irq_set_and_clear():
+    model = RseModel()
+    assert model.write_register(REG_CONTROL, 0x2) == RESP_OKAY
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_SOFT
+    assert model.read_register(REG_CONTROL) == 0
+    assert not model.irq
+    model.write_register(REG_IRQ_ENABLE, IRQ_SOFT)
+    assert model.read_register(REG_IRQ_ENABLE) == IRQ_SOFT
+    assert model.irq
+    model.write_register(REG_IRQ_STATUS, IRQ_SOFT, strobe=0b1110)
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_SOFT
+    model.write_register(REG_IRQ_STATUS, IRQ_SOFT)
+    assert model.read_register(REG_IRQ_STATUS) == 0
+    assert not model.irq
+
+
+def test_soft_irq_needs_strobe_zero():
+    model = RseModel()
+    model.write_register(REG_CONTROL, 0x2, strobe=0b1110)
+    assert model.read_register(REG_IRQ_STATUS) == 0
+
+
+def test_soft_irq_with_refused_start():
+    model = RseModel()
+    # every bound is zero after reset, so START is refused
+    assert model.write_register(REG_CONTROL, 0x3) == RESP_SLVERR
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_SOFT | IRQ_REFUSED
+
+
+def test_soft_irq_resets():
+    model = RseModel()
+    model.write_register(REG_IRQ_ENABLE, IRQ_SOFT)
+    model.write_register(REG_CONTROL, 0x2)
+    model.set_core_reset(True)
+    model.set_core_reset(False)
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_SOFT
+    model.cfg_reset()
+    assert model.read_register(REG_IRQ_STATUS) == 0
+    assert model.read_register(REG_IRQ_ENABLE) == 0
