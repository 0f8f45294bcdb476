# ============================================================================
# rf_bench.mk  Derivative rse_rf: port traces and gate checks
# ============================================================================
# Included from the project's Makefile after mk/rf.mk and tb/tb.mk. Every
# run uses the four-state simulator of the tools make include.

RF_BUILD       ?= build/rf
RF_SRC         ?= $(RF_BUILD)/src
RF_BENCH_BUILD := $(RF_BUILD)/bench
RF_KIT_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A run that hangs fails, because its trace then has no end line
RF_RUN_SECONDS ?= 300

# Runs as the sign-off configurations give them, without +period_ns, so
# that each bench keeps its own clock
RF_TRACE_RUNS   = $(TB_RUNS) drain_reset
RF_ARGS_drain_reset := +case=all
RF_ARGS = $(if $(filter drain_reset,$(1)),$(RF_ARGS_drain_reset),$(if $(filter model,$(1)),\
          +test=model +cases=$(2)/tests/cases/model_jobs.hex,$(TB_PLUSARGS_$(1))))

.PHONY: rf-trace-1.5 rf-trace-rf rf-trace-late-read rf-trace-compare rf-trace-compare-selftest \
        rf-gate-tb rf-gate-selftest

# ----------------------------------------------------------------------------
# File lists and runs
# ----------------------------------------------------------------------------

# File list of source folder $(1) with the benches $(3), written to $(2):
# the RTL of its design description, its own memory models, the kit's
# sequential cells (clock gates) and the benches. The arguments may be
# shell variables.
RF_FILE_LIST = mkdir -p $$(dirname $(2)) && \
  { $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json \
    && ls $(1)/sim/*.sv && printf '%s\n' $(RF_KIT_CELLS) $(3); } | awk '!seen[$$0]++' > $(2)

define rf_file_list
	@$(call RF_FILE_LIST,$(1),$(2),$(3))
endef

# Bench runs of source folder $(1) with a port trace each, into folder $(2),
# with plusargs $(3) added. A run's log is NAME.log and its trace NAME.trace.
define rf_trace_runs
	@rm -rf $(2) && mkdir -p $(2)
	$(call rf_file_list,$(1),$(2)/bench.f,$(1)/tb/rse_tb.sv rf/tb/rse_port_trace.sv)
	$(call rf_file_list,$(1),$(2)/drain.f,$(1)/tb/rse_drain_reset_tb.sv rf/tb/rse_port_trace.sv)
	@$(foreach run,$(RF_TRACE_RUNS),args_$(run)='$(call RF_ARGS,$(run),$(1))';) \
	for run in $(RF_TRACE_RUNS); do \
	  eval plusargs=\"\$$args_$$run\"; \
	  if test $$run = drain_reset; then top=rse_drain_reset_tb; list=$(2)/drain.f; \
	  else top=rse_tb; list=$(2)/bench.f; fi; \
	  timeout $(RF_RUN_SECONDS) $(call TB_SIM4_RUN,$$list,$$top,$(TB_SEED)) $$plusargs $(3) \
	    +port_trace=$(2)/$$run.trace > $(2)/$$run.log 2>&1; \
	  printf '%-12s %s\n' $$run "$$(grep -v -E '^(- |FIGURE )' $(2)/$$run.log | grep -v '^\s*$$' | tail -1)"; \
	done
endef

# Copy $(2) of source folder $(1) with patch $(3) applied, its design
# description pointing at the copy
define rf_bad_copy
	@rm -rf $(2) && mkdir -p $(2)
	@cp -r $(1)/. $(2)/
	@sed -i 's|$(1)/|$(2)/|g' $(2)/design.json
	@patch -p1 -s --no-backup-if-mismatch -d $(2) < $(3) || { echo "$(3) does not apply to $(1)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Port traces of release 1.5 and of the derivative
# ----------------------------------------------------------------------------

RF_TRACE_BUILD := $(RF_BENCH_BUILD)/trace
RF_LATE_READ   := tests/cases/rf_late_read.patch

rf-trace-1.5: eco2-src
	@echo "[rf] bench runs with port traces on release 1.5 ($(ECO2_SRC))"
	$(call rf_trace_runs,$(ECO2_SRC),$(RF_TRACE_BUILD)/1.5)

rf-trace-rf: rf-src
	@echo "[rf] bench runs with port traces on the derivative ($(RF_SRC))"
	$(call rf_trace_runs,$(RF_SRC),$(RF_TRACE_BUILD)/rf)

# Every port at every core_clk edge of every run, the verdicts and the
# figures must be equal
rf-trace-compare: rf-trace-1.5 rf-trace-rf
	$(PYTHON) scripts/port_trace_compare.py --reference $(RF_TRACE_BUILD)/1.5 --candidate $(RF_TRACE_BUILD)/rf \
	  --labels 1.5 rse_rf --report $(RF_TRACE_BUILD)/compare.txt $(RF_TRACE_RUNS)

# The derivative with its queue read issued a stage late must differ. Its
# runs go on after the bench's first failure, so that the traces differ
# at edges that the bench did not stop at.
rf-trace-late-read: rf-src
	$(call rf_bad_copy,$(RF_SRC),$(RF_BENCH_BUILD)/late_read/src,$(RF_LATE_READ))
	@echo "[rf] bench runs with port traces on the derivative with $(RF_LATE_READ)"
	$(call rf_trace_runs,$(RF_BENCH_BUILD)/late_read/src,$(RF_TRACE_BUILD)/late_read,+max_errors=100000)

rf-trace-compare-selftest: rf-trace-1.5 rf-trace-late-read
	@report=$(RF_TRACE_BUILD)/selftest.txt; \
	if $(PYTHON) scripts/port_trace_compare.py --reference $(RF_TRACE_BUILD)/1.5 \
	    --candidate $(RF_TRACE_BUILD)/late_read --labels 1.5 late_read --report $$report $(RF_TRACE_RUNS) > /dev/null; then \
	  echo "rf-trace-compare-selftest: the comparison passed the late read"; exit 1; fi; \
	found=$$(grep -m1 -E '^[a-z_]+: edge [0-9]+ differs' $$report); \
	if test -z "$$found"; then echo "rf-trace-compare-selftest: no port difference reported; see $$report"; exit 1; fi; \
	echo "the comparison fails on the late read, as it must: $$(grep -c -E '^[a-z_]+: edge [0-9]+ differs' $$report) lines of differing edges, first:"; \
	echo "  $$found" | cut -c1-240

# ----------------------------------------------------------------------------
# Gate-check bench of the derivative
# ----------------------------------------------------------------------------

RF_GATE_BUILD := $(RF_BENCH_BUILD)/gates
RF_GATE_TOP   := rse_gate_tb
RF_GATE_BENCH  = $(1)/tb/rse_tb.sv rf/tb/rse_gate_checks.sv $(1)/tb/rse_saturation_checks.sv $(1)/tb/rse_gate_tb.sv

# A run passes when the simulator exits 0 and the bench's last line is
# BENCH PASS. The logs are NAME.log in the build folder. The queue macro's
# counts are printed after the verdict, and show that the checks had work.
RF_GATE_COUNTS := rse_gate_tb: queue macro

rf-gate-tb: rf-src
	$(call rf_file_list,$(RF_SRC),$(RF_GATE_BUILD)/gates.f,$(call RF_GATE_BENCH,$(RF_SRC)))
	@failed=""; \
	$(foreach run,$(TB_RUNS),args_$(run)='$(call RF_ARGS,$(run),$(RF_SRC))';) \
	for run in $(TB_RUNS); do \
	  eval plusargs=\"\$$args_$$run\"; \
	  log=$(RF_GATE_BUILD)/$$run.log; \
	  timeout $(RF_RUN_SECONDS) $(call TB_SIM4_RUN,$(RF_GATE_BUILD)/gates.f,$(RF_GATE_TOP),$(TB_SEED)) $$plusargs \
	    +queue_counts > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -v -E '^(- |FIGURE |$(RF_GATE_COUNTS))' $$log | grep -v '^\s*$$' | tail -1); \
	  counts=$$(grep -E '^$(RF_GATE_COUNTS)' $$log | sed -E 's/^$(RF_GATE_COUNTS) //'); \
	  printf '%-12s exit %-3s %-12s %s\n' $$run $$status "$$verdict" "$$counts"; \
	  if test $$status != 0 || test "$$verdict" != "BENCH PASS" || grep -q 'BENCH FAIL' $$log; then \
	    grep -m3 -E 'Error|BENCH FAIL' $$log | cut -c1-200 | sed 's/^/    /'; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed" || { echo "rf-gate-tb: failing runs:$$failed (logs in $(RF_GATE_BUILD))"; exit 1; }

# Each case applies its patch to a copy of the derivative and runs one run
# of the gate-check bench, which must report the text of the check that the
# patch breaks. Where a case names the only check that may fail, every
# printed report must be that check's and the bench's data checks must pass.
RF_BAD_CASES := late_read write_gate pointer_gate head_gate head_zero same_cycle late_write stale_head

# the queue read issued in T2 instead of T1
RF_BAD_RUN_late_read     := workload
RF_BAD_TEXT_late_read    := clock gate u_datapath.u_queues.u_read_gate: enable

# the write port clocked for reads too
RF_BAD_RUN_write_gate    := workload
RF_BAD_TEXT_write_gate   := clock gate u_datapath.u_queues.u_write_gate: enable

# the pointer gate opened by writes alone
RF_BAD_RUN_pointer_gate  := workload
RF_BAD_TEXT_pointer_gate := clock gate u_datapath.u_queues.u_pointer_gate: enable

# the head register gated by the step in A instead of T2
RF_BAD_RUN_head_gate     := workload
RF_BAD_TEXT_head_gate    := clock gate u_datapath.u_accum.u_head_gate: enable

# the head register no longer zeroed for a pass-0 step
RF_BAD_RUN_head_zero     := random
RF_BAD_TEXT_head_zero    := after the T2 edge of a pass-0 step, where zero is given

# the macro read at the write address
RF_BAD_RUN_same_cycle    := workload
RF_BAD_TEXT_same_cycle   := read 0 cycles after its write

# the macro's write port four cycles late, so that reads still find
# their data one to four cycles after the write; the queue checker alone
# may report it
RF_BAD_RUN_late_write    := lone
RF_BAD_TEXT_late_write   := cycles after its write, under the 5 of the specification
RF_BAD_ONLY_late_write   := queue macro

# the read pointer never advances
RF_BAD_RUN_stale_head    := workload
RF_BAD_TEXT_stale_head   := with no write since its last read (stale head)

rf-gate-selftest: rf-src
	@failed=""; \
	$(foreach case,$(RF_BAD_CASES),run_$(case)='$(RF_BAD_RUN_$(case))'; text_$(case)='$(RF_BAD_TEXT_$(case))'; \
	  only_$(case)='$(RF_BAD_ONLY_$(case))'; \
	  args_$(case)='$(call RF_ARGS,$(RF_BAD_RUN_$(case)),$(RF_BENCH_BUILD)/bad_$(case)/src)';) \
	for case in $(RF_BAD_CASES); do \
	  eval run=\"\$$run_$$case\"; eval text=\"\$$text_$$case\"; eval plusargs=\"\$$args_$$case\"; \
	  copy=$(RF_BENCH_BUILD)/bad_$$case; src=$$copy/src; log=$$copy/$$run.log; \
	  rm -rf $$copy && mkdir -p $$src && cp -r $(RF_SRC)/. $$src/ && sed -i "s|$(RF_SRC)/|$$src/|g" $$src/design.json; \
	  if ! patch -p1 -s --no-backup-if-mismatch -d $$src < tests/cases/rf_$$case.patch; then \
	    printf '%-13s tests/cases/rf_%s.patch does not apply\n' $$case $$case; failed="$$failed $$case"; continue; fi; \
	  $(call RF_FILE_LIST,$$src,$$copy/gates.f,$(call RF_GATE_BENCH,$$src)); \
	  timeout $(RF_RUN_SECONDS) $(call TB_SIM4_RUN,$$copy/gates.f,$(RF_GATE_TOP),$(TB_SEED)) $$plusargs \
	    +max_errors=100000 > $$log 2>&1; \
	  found=$$(grep -m1 -F "$$text" $$log); \
	  eval only=\"\$$only_$$case\"; \
	  if test -n "$$found" && test -n "$$only"; then \
	    verdict=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v '^\s*$$' | tail -1); \
	    others=$$(grep '^ERROR' $$log | grep -v -c -F "$$only"); \
	    if test "$$verdict" != "BENCH PASS" || test "$$others" != 0; then \
	      printf '%-13s the bench gave "%s" and %s reports of other checks; see %s\n' $$case "$$verdict" $$others $$log; \
	      failed="$$failed $$case"; continue; fi; \
	  fi; \
	  if test -n "$$found"; then printf '%-13s fails as required: %s\n' $$case "$$found" | cut -c1-230; \
	  else printf '%-13s no failure with "%s"; see %s\n' $$case "$$text" $$log; failed="$$failed $$case"; fi; \
	done; \
	test -z "$$failed" || { echo "rf-gate-selftest: no failure as required in:$$failed"; exit 1; }
