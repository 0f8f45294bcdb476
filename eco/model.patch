--- a/model/rse_model.py
+++ b/model/rse_model.py
@@ -12,7 +12,7 @@
 LANES       = 8
 WORDS       = 256
 QUEUE_DEPTH = 16
-ID_PREFIX   = 0x52530100
+ID_PREFIX   = 0x52530200      # [15:8] version 0x02 (revision 1.1)
 
 REG_ID         = 0x000
 REG_CONTROL    = 0x004
@@ -41,6 +41,8 @@
 IRQ_DRAIN_DONE = 1 << 1
 IRQ_REFUSED    = 1 << 2
 IRQ_ABORTED    = 1 << 3
+IRQ_SATURATED  = 1 << 4
+IRQ_BITS       = 0x1F
 
 RESP_OKAY   = 0
 RESP_SLVERR = 2
@@ -59,7 +61,7 @@
 def storage_registers():
     """Byte address -> (writable mask, reset value) of every RW register."""
     registers = {
-        REG_IRQ_ENABLE: (0xF, 0),
+        REG_IRQ_ENABLE: (IRQ_BITS, 0),
         REG_JOB:        (0x111, 0),
         REG_LANE_MASK:  (0xFF, 0xFF),
         REG_DRAIN:      (0x101FFFF, 0),
@@ -120,6 +122,14 @@
     return saturate32(round_half_even(partial)) & 0xFFFFFFFF
 
 
+def saturates(partial):
+    """True when the partial's rounded value takes the overflow case of
+    sat32, that is, lies outside the signed 32-bit range. A result of
+    0x7FFFFFFF or 0x80000000 that is exact does not saturate."""
+    rounded = round_half_even(partial)
+    return rounded != saturate32(rounded)
+
+
 # --------------------------------------------------------------------------
 # Descriptors
 # --------------------------------------------------------------------------
@@ -198,6 +208,9 @@
     reads_a: set = field(default_factory=set)
     reads_b: set = field(default_factory=set)
     peak_queue_fill: int = 0
+    # True when any result that the job wrote took the overflow case of
+    # sat32 (IRQ_STATUS.SATURATED); partials that are not emitted never count
+    saturated: bool = False
 
 
 def run_job(descriptor, words_a, words_b, num_queues):
@@ -237,6 +250,7 @@
             # round, saturate and pair
             if descriptor.emit or last_pass:
                 result = result_of_partial(partial)
+                outcome.saturated |= saturates(partial)
                 outcome.results.append(result)
                 pending.append(result)
                 if len(pending) == 2:
@@ -361,7 +375,7 @@
                 if code:
                     self.registers[address] = previous
         elif address == REG_IRQ_STATUS:
-            self.irq_status &= ~(data & byte_mask & 0xF)
+            self.irq_status &= ~(data & byte_mask & IRQ_BITS)
         elif address == REG_CONTROL and data & byte_mask & 1:
             code = self._request_start()
 
@@ -457,8 +471,11 @@
         self.held_fills = []
         self.last_outcome = outcome
         self.done_count += 1
+        # A job that a cfg reset found under way reports neither bit
         if request.report:
             self.irq_status |= IRQ_JOB_DONE
+            if outcome.saturated:
+                self.irq_status |= IRQ_SATURATED
 
     def _finish_drain(self, request):
         bank = self.result[request.bank]
--- a/model/test_rse_model.py
+++ b/model/test_rse_model.py
@@ -2,6 +2,7 @@
 # test_rse_model.py  Hand-worked checks of the rse reference model
 # ==========================================================================
 
+import dataclasses
 import random
 
 import pytest
@@ -10,11 +11,11 @@
     DRAIN_START_CYCLES, LOOP_LATENCY, ERROR_BOUND_ZERO, ERROR_CORE_RESET,
     ERROR_DRAIN_BUSY, ERROR_DRAIN_COUNT,
     ERROR_JOB_BUSY, ERROR_NONE, ERROR_QUEUE_CAPACITY, IRQ_ABORTED,
-    IRQ_DRAIN_DONE, IRQ_JOB_DONE, IRQ_REFUSED, REG_CONTROL, REG_DRAIN,
+    IRQ_DRAIN_DONE, IRQ_JOB_DONE, IRQ_REFUSED, IRQ_SATURATED, REG_CONTROL, REG_DRAIN,
     REG_ID, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_JOB, REG_LANE_MASK,
     REG_STATUS, RESP_OKAY, RESP_SLVERR, Iterator, JobDescriptor, RseModel,
     descriptor_writes, dot_product, pack_operands, result_of_partial,
-    round_half_even, run_job, wrap48, drain_valid_edge)
+    round_half_even, run_job, saturates, wrap48, drain_valid_edge)
 
 FULL_NEGATIVE = -0x8000
 FULL_POSITIVE = 0x7FFF
@@ -57,7 +58,8 @@
 
 @pytest.mark.parametrize("num_queues", range(2, 7))
 def test_id_register(num_queues):
-    assert RseModel(num_queues).read_register(REG_ID) == 0x52530100 | num_queues
+    # revision 1.1: version 0x02
+    assert RseModel(num_queues).read_register(REG_ID) == 0x52530200 | num_queues
 
 
 @pytest.mark.parametrize("num_queues", (1, 7))
@@ -88,7 +90,7 @@
     assert model.read_register(0x044) == 0xFFFFFF
     assert model.read_register(0x048) == 0xFFFF
     assert model.read_register(REG_JOB) == 0x111
-    assert model.read_register(REG_IRQ_ENABLE) == 0xF
+    assert model.read_register(REG_IRQ_ENABLE) == 0x1F
 
     model.write_register(0x064, 0x00332211)
     model.write_register(0x064, 0xAABBCCDD, strobe=0b0010)
@@ -540,3 +542,154 @@
 def test_cycle_figures():
     assert LOOP_LATENCY == 8
     assert drain_valid_edge(100) == 100 + DRAIN_START_CYCLES == 104
+
+
+# --------------------------------------------------------------------------
+# Saturation status (revision 1.1)
+# --------------------------------------------------------------------------
+
+@pytest.mark.parametrize("partial, expected", [
+    ((1 << 46) - (1 << 15), False),            # 0x7FFFFFFF exactly
+    ((1 << 46) - (1 << 14) - 1, False),        # rounds down to 0x7FFFFFFF
+    ((1 << 46) - (1 << 14), True),             # tie, rounds to even 2^31
+    ((1 << 46) - 1, True),
+    (1 << 46, True),
+    ((1 << 47) - 1, True),
+    (-(1 << 46), False),                       # 0x80000000 exactly
+    (-(1 << 46) - (1 << 14), False),           # tie, rounds to even -2^31
+    (-(1 << 46) - (1 << 14) - 1, True),        # rounds to -2^31 - 1
+    (-(1 << 46) - (1 << 15), True),
+    (-(1 << 47), True),
+    (0, False), (1 << 33, False), (-(1 << 33), False)])
+def test_saturates_is_the_overflow_case(partial, expected):
+    assert saturates(partial) == expected
+    if expected:
+        assert result_of_partial(partial) in (0x7FFFFFFF, 0x80000000)
+
+
+def saturation_job(passes, b_value, emit=0, rec01=(1, 1)):
+    """Full-scale job over the given passes; returns the model."""
+    a = pack_operands([FULL_NEGATIVE] * 8)
+    b = pack_operands([b_value] * 8)
+    return run_one(make_job(rec=rec01 + (passes,), emit=emit), {0: a}, {0: b})
+
+
+@pytest.mark.parametrize("emit", (0, 1))
+@pytest.mark.parametrize("passes, b_value, expected", [
+    (8191, FULL_NEGATIVE, False), (8192, FULL_NEGATIVE, True),
+    (8192, FULL_POSITIVE, False), (8193, FULL_POSITIVE, True)])
+def test_saturation_limits_set_the_flag(passes, b_value, expected, emit):
+    model = saturation_job(passes, b_value, emit)
+    assert model.last_outcome.saturated == expected
+    irq = model.read_register(REG_IRQ_STATUS)
+    assert irq & IRQ_JOB_DONE
+    assert bool(irq & IRQ_SATURATED) == expected
+    # with EMIT = 1 only the last result saturates at the limit
+    if emit and expected:
+        assert [saturates(p) for p in model.last_outcome.partials].count(True) == 1
+        assert saturates(model.last_outcome.partials[-1])
+
+
+def test_non_emitted_partials_never_count():
+    # pass 8191 reaches 2^46, but with EMIT = 0 only the last pass is a
+    # result, and the last pass takes 2^15 away: 0x7FFFFFFF without overflow
+    a = {0: pack_operands([FULL_NEGATIVE] * 8), 1: lane0(1)}
+    b = {0: pack_operands([FULL_NEGATIVE] * 8), 1: lane0(FULL_NEGATIVE)}
+    job = make_job(rec=(1, 1, 8193), opa=Iterator(0, (0, 0, 1), (1, 8192, 2)),
+                   opb=Iterator(0, (0, 0, 1), (1, 8192, 2)))
+    model = run_one(job, a, b)
+    assert saturates(model.last_outcome.partials[-2])
+    assert model.last_outcome.results == [0x7FFFFFFF]
+    assert not model.last_outcome.saturated
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE
+    # the same job with EMIT = 1 writes the overflowed partial
+    model = run_one(dataclasses.replace(job, emit=1), a, b)
+    assert model.last_outcome.saturated
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED
+
+
+def test_saturation_flag_belongs_to_one_job():
+    model = saturation_job(8192, FULL_NEGATIVE)
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED
+    # a job without saturation leaves the bit as it was
+    load(model, make_job(rec=(1, 1, 2)))
+    assert model.start() == ERROR_NONE
+    model.run()
+    assert not model.last_outcome.saturated
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED
+    # cleared by software, it stays clear after the next clean job
+    assert model.write_register(REG_IRQ_STATUS, IRQ_SATURATED) == RESP_OKAY
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE
+    assert model.start() == ERROR_NONE
+    model.run()
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE
+
+
+def test_saturated_w1c_needs_strobe_0():
+    model = saturation_job(8192, FULL_NEGATIVE)
+    for strobe in (0b0010, 0b0100, 0b1000, 0b1110):
+        model.write_register(REG_IRQ_STATUS, 0xFFFFFFFF, strobe)
+        assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED
+    model.write_register(REG_IRQ_STATUS, IRQ_JOB_DONE, 0b0001)
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_SATURATED
+    model.write_register(REG_IRQ_STATUS, IRQ_SATURATED, 0b0001)
+    assert model.read_register(REG_IRQ_STATUS) == 0
+
+
+def test_irq_enable_bit4_and_irq():
+    model = saturation_job(8192, FULL_NEGATIVE)
+    model.write_register(REG_IRQ_STATUS, IRQ_JOB_DONE)
+    assert not model.irq
+    model.write_register(REG_IRQ_ENABLE, 0xFFFFFFFF)
+    assert model.read_register(REG_IRQ_ENABLE) == 0x1F
+    assert model.irq
+    model.write_register(REG_IRQ_ENABLE, 0x0F)
+    assert not model.irq
+    model.write_register(REG_IRQ_ENABLE, IRQ_SATURATED)
+    assert model.read_register(REG_IRQ_ENABLE) == IRQ_SATURATED
+    assert model.irq
+    model.write_register(REG_IRQ_STATUS, IRQ_SATURATED)
+    assert not model.irq
+
+
+def saturating_descriptor():
+    a = pack_operands([FULL_NEGATIVE] * 8)
+    return make_job(rec=(1, 1, 8192)), {0: a}, {0: a}
+
+
+def test_core_reset_aborts_a_saturating_job():
+    descriptor, words_a, words_b = saturating_descriptor()
+    model = RseModel()
+    for word, data in words_a.items():
+        model.fill(0x000 | word, data)
+    for word, data in words_b.items():
+        model.fill(0x200 | word, data)
+    load(model, descriptor)
+    assert model.start() == ERROR_NONE
+    model.set_core_reset(True)
+    model.set_core_reset(False)
+    assert model.run() == [] and model.done_count == 0
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_ABORTED
+    # the next accepted START begins clean
+    load(model, make_job(rec=(1, 1, 3)))
+    assert model.start() == ERROR_NONE
+    model.run()
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_ABORTED | IRQ_JOB_DONE
+
+
+def test_cfg_reset_during_a_saturating_job():
+    descriptor, words_a, words_b = saturating_descriptor()
+    model = RseModel()
+    model.fill(0x000, words_a[0])
+    model.fill(0x200, words_b[0])
+    load(model, descriptor)
+    assert model.start() == ERROR_NONE
+    model.cfg_reset()
+    model.run()
+    assert model.done_count == 1 and model.last_outcome.saturated
+    assert model.read_register(REG_IRQ_STATUS) == 0 and not model.irq
+    # a later saturating job reports again
+    load(model, descriptor)
+    assert model.start() == ERROR_NONE
+    model.run()
+    assert model.read_register(REG_IRQ_STATUS) == IRQ_JOB_DONE | IRQ_SATURATED
