# ============================================================================
# eco2_bench.mk  Patched testbench on the patched and 1.4 RTL
# ============================================================================
# Included from the project's Makefile after mk/eco2.mk. Both targets run
# the testbench of the patched copy through tb/tb.mk, each in its own
# build folder.

ECO2_TB_BUILD   := $(ECO2_BUILD)/tb
ECO2_TB14_BUILD := $(ECO2_BUILD)/tb_on_1_4
ECO2_TB_BENCH   := $(ECO2_SRC)/tb/rse_tb.sv
ECO2_TB_CASES   := +test=model +cases=$(ECO2_SRC)/tests/cases/model_jobs.hex
ECO2_TB_RTL      = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')

# Raised so that every failing check of a run is listed
ECO2_TB14_ERRORS := 100000

# Failure messages that differ only in decimal counts and cycles are
# listed once, with their number
ECO2_TB14_DISTINCT := { key = $$0; gsub(/[ (][0-9]+/, " N", key); \
                        if (!(key in count)) { order[++keys] = key; first[key] = $$0 } count[key]++ } \
                      END { for (k = 1; k <= keys; k++) printf "  %6d  %.160s\n", count[order[k]], first[order[k]] }

.PHONY: eco2-tb eco2-tb-on-1.4

# ----------------------------------------------------------------------------
# Patched testbench on the patched RTL: every run must pass
# ----------------------------------------------------------------------------

eco2-tb: eco2-src
	@$(MAKE) --no-print-directory -k -f tb/tb.mk TB_BUILD=$(ECO2_TB_BUILD) TB_RTL="$(ECO2_TB_RTL)" \
	  TB_BENCH=$(ECO2_TB_BENCH) TB_PLUSARGS_model="$(ECO2_TB_CASES)" TB_JOBS=$(TB_JOBS) FLOW_HOME=$(FLOW_HOME) tb-all

# ----------------------------------------------------------------------------
# Patched testbench on the 1.4 RTL: every run must fail
# ----------------------------------------------------------------------------

# The target fails when a run passes. Each failing run's log is
# $(ECO2_TB14_BUILD)/NAME.log, and its distinct failures are listed.
eco2-tb-on-1.4: eco2-src
	@$(MAKE) --no-print-directory -f tb/tb.mk TB_BUILD=$(ECO2_TB14_BUILD) TB_BENCH=$(ECO2_TB_BENCH) \
	  TB_JOBS=$(TB_JOBS) FLOW_HOME=$(FLOW_HOME) tb-build
	@passed=""; \
	$(foreach run,$(TB_RUNS),args_$(run)='$(TB_PLUSARGS_$(run))';) \
	args_model='$(ECO2_TB_CASES)'; \
	for run in $(TB_RUNS); do \
	  eval plusargs=\"\$$args_$$run\"; \
	  log=$(ECO2_TB14_BUILD)/$$run.log; \
	  $(ECO2_TB14_BUILD)/verilator/V$(TB_TOP) $$plusargs +period_ns=$(TB_PERIOD) +max_errors=$(ECO2_TB14_ERRORS) > $$log 2>&1; \
	  verdict=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v '^\s*$$' | tail -1); \
	  if test "$$verdict" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-12s passed on the 1.4 RTL\n' $$run; passed="$$passed $$run"; \
	  else \
	    printf '%-12s fails, %s checks\n' $$run $$(grep -c 'BENCH FAIL' $$log); \
	    grep 'BENCH FAIL' $$log | sed -E 's/^BENCH FAIL [a-z_]+ cycle [0-9]+: //' | awk '$(ECO2_TB14_DISTINCT)'; \
	  fi; \
	done; \
	test -z "$$passed" || { echo "eco2-tb-on-1.4: the patched testbench passed the 1.4 RTL in:$$passed"; exit 1; }
