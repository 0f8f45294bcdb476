--- a/design.json
+++ b/design.json
@@ -1,23 +1,23 @@
 {
   "top": "rse",
   "files": [
-    "rtl/rse_clock_gate.sv",
-    "rtl/rse_booth_multiplier.sv",
-    "rtl/rse_lane.sv",
-    "rtl/rse_adder_tree.sv",
-    "rtl/rse_accumulator.sv",
-    "rtl/rse_queue.sv",
-    "rtl/rse_result.sv",
-    "rtl/rse_datapath.sv",
-    "rtl/rse_iterator.sv",
-    "rtl/rse_issue.sv",
-    "rtl/rse_ctrl.sv",
-    "rtl/rse_fill.sv",
-    "rtl/rse_drain.sv",
-    "rtl/rse_operand_ram.sv",
-    "rtl/rse_result_ram.sv",
-    "rtl/rse_regs.sv",
-    "rtl/rse.sv"
+    "build/eco2/src/rtl/rse_clock_gate.sv",
+    "build/eco2/src/rtl/rse_booth_multiplier.sv",
+    "build/eco2/src/rtl/rse_lane.sv",
+    "build/eco2/src/rtl/rse_adder_tree.sv",
+    "build/eco2/src/rtl/rse_accumulator.sv",
+    "build/eco2/src/rtl/rse_queue.sv",
+    "build/eco2/src/rtl/rse_result.sv",
+    "build/eco2/src/rtl/rse_datapath.sv",
+    "build/eco2/src/rtl/rse_iterator.sv",
+    "build/eco2/src/rtl/rse_issue.sv",
+    "build/eco2/src/rtl/rse_ctrl.sv",
+    "build/eco2/src/rtl/rse_fill.sv",
+    "build/eco2/src/rtl/rse_drain.sv",
+    "build/eco2/src/rtl/rse_operand_ram.sv",
+    "build/eco2/src/rtl/rse_result_ram.sv",
+    "build/eco2/src/rtl/rse_regs.sv",
+    "build/eco2/src/rtl/rse.sv"
   ],
   "inc": [],
   "clocks": [
@@ -30,9 +30,9 @@
   ],
   "bench": {
     "top": "rse_tb",
-    "files": ["tb/rse_tb.sv"],
+    "files": ["build/eco2/src/tb/rse_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/eco2/src/tests/cases"],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
@@ -40,7 +40,7 @@
       "+test=two_lane",
       "+test=lone",
       "+test=random +seed=1",
-      "+test=model",
+      "+test=model +cases=build/eco2/src/tests/cases/model_jobs.hex",
       "+test=conflicts",
       "+test=errors",
       "+test=stalls",
@@ -50,7 +50,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/rse_model.py",
+  "model": "build/eco2/src/model/rse_model.py",
   "macros": ["fakeram_256x128", "fakeram_256x64"],
   "platform": "asap7",
   "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
