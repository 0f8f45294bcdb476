# ============================================================================
# tb.mk  Testbench build and run rules
# ============================================================================
#
# Include from the project's root Makefile, or run from the root with
# "make -f tb/tb.mk tb-all". Every run prints BENCH PASS as its last line
# when it passes; a run target fails otherwise.
#
# The four-state simulator's command comes from the tools make include as a
# function of the file list, the top and the seed:
#   TB_SIM4_RUN = <simulator command with file list $(1), top $(2), seed $(3)>

TB_BUILD    ?= build/tb
TB_TOP      := rse_tb
TB_RUNS     := workload idle two_lane lone random model conflicts errors stalls core_reset cfg_reset both_resets
TB_PERIOD   ?= 1
TB_SEED     ?= 1
TB_JOBS     ?= 4
TB_PYTHON   ?= python3

TB_PLUSARGS_workload    := +test=workload
TB_PLUSARGS_idle        := +test=idle
TB_PLUSARGS_two_lane    := +test=two_lane
TB_PLUSARGS_lone        := +test=lone
TB_PLUSARGS_random      := +test=random +seed=$(TB_SEED)
TB_PLUSARGS_model       := +test=model
TB_PLUSARGS_conflicts   := +test=conflicts
TB_PLUSARGS_errors      := +test=errors
TB_PLUSARGS_stalls      := +test=stalls
TB_PLUSARGS_core_reset  := +test=core_reset
TB_PLUSARGS_cfg_reset   := +test=cfg_reset
TB_PLUSARGS_both_resets := +test=both_resets

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

TB_RTL      ?= $(shell $(TB_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
TB_MODELS   := sim/fakeram_256x128.sv sim/fakeram_256x64.sv
TB_BENCH    := tb/rse_tb.sv
TB_SOURCES   = $(TB_RTL) $(TB_MODELS) $(TB_BENCH)
TB_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

.PHONY: tb-files tb-build tb-all tb-sim4-all

$(TB_BUILD):
	mkdir -p $@

tb-files: $(TB_BUILD)/files.f

$(TB_BUILD)/files.f: $(wildcard design.json) tb/tb.mk | $(TB_BUILD)
	@test -n "$(TB_RTL)" || { echo "tb.mk: no RTL files (design.json missing or unreadable)"; exit 1; }
	printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_KIT_CELLS) $(TB_BENCH) > $@

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                      --top-module $(TB_TOP) -j $(TB_JOBS) --build-jobs $(TB_JOBS)

$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_BUILD)/files.f $(TB_SOURCES)
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_BUILD)/verilator -f $(TB_BUILD)/files.f \
	  > $(TB_BUILD)/verilator.build.log 2>&1 || { tail -30 $(TB_BUILD)/verilator.build.log; exit 1; }

tb-build: $(TB_BUILD)/verilator/V$(TB_TOP)

# One run: tb-run-NAME; the log is build/tb/NAME.log
tb-run-%: $(TB_BUILD)/verilator/V$(TB_TOP)
	@start=$$(date +%s.%N); \
	$(TB_BUILD)/verilator/V$(TB_TOP) $(TB_PLUSARGS_$*) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -v -E '^(- |FIGURE )' $(TB_BUILD)/$*.log | grep -v '^\s*$$' | tail -1); \
	printf '%-12s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$verdict"; \
	grep '^FIGURE' $(TB_BUILD)/$*.log | sed 's/^/             /'; \
	! grep -q 'BENCH FAIL' $(TB_BUILD)/$*.log && test "$$verdict" = "BENCH PASS"

tb-all: $(addprefix tb-run-,$(TB_RUNS))

# ----------------------------------------------------------------------------
# Clock gate checks
# ----------------------------------------------------------------------------

.PHONY: tb-gates tb-gates-build

TB_GATE_TOP     := rse_gate_tb
TB_GATE_RUNS    ?= $(TB_RUNS)
TB_GATE_BENCH   := tb/rse_tb.sv tb/rse_gate_checks.sv tb/rse_gate_tb.sv
TB_GATE_BUILD   := $(TB_BUILD)/gates
TB_GATE_SOURCES  = $(TB_RTL) $(TB_MODELS) $(TB_GATE_BENCH)

$(TB_GATE_BUILD)/files.f: $(wildcard design.json) tb/tb.mk | $(TB_BUILD)
	@test -n "$(TB_RTL)" || { echo "tb.mk: no RTL files (design.json missing or unreadable)"; exit 1; }
	mkdir -p $(TB_GATE_BUILD)
	printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_KIT_CELLS) $(TB_GATE_BENCH) > $@

$(TB_GATE_BUILD)/verilator/V$(TB_GATE_TOP): $(TB_GATE_BUILD)/files.f $(TB_GATE_SOURCES)
	verilator $(subst --top-module $(TB_TOP),--top-module $(TB_GATE_TOP),$(TB_VERILATOR_FLAGS)) \
	  --Mdir $(TB_GATE_BUILD)/verilator -f $(TB_GATE_BUILD)/files.f \
	  > $(TB_GATE_BUILD)/verilator.build.log 2>&1 || { tail -30 $(TB_GATE_BUILD)/verilator.build.log; exit 1; }

tb-gates-build: $(TB_GATE_BUILD)/verilator/V$(TB_GATE_TOP)

# One run: tb-gates-run-NAME; the log is build/tb/gates/NAME.log
tb-gates-run-%: $(TB_GATE_BUILD)/verilator/V$(TB_GATE_TOP)
	@start=$$(date +%s.%N); \
	$(TB_GATE_BUILD)/verilator/V$(TB_GATE_TOP) $(TB_PLUSARGS_$*) +period_ns=$(TB_PERIOD) > $(TB_GATE_BUILD)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -v -E '^(- |FIGURE )' $(TB_GATE_BUILD)/$*.log | grep -v '^\s*$$' | tail -1); \
	printf '%-12s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$verdict"; \
	! grep -q -E 'BENCH FAIL|%Error' $(TB_GATE_BUILD)/$*.log && test "$$verdict" = "BENCH PASS"

tb-gates: $(addprefix tb-gates-run-,$(TB_GATE_RUNS))

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------

tb-sim4-%: $(TB_BUILD)/files.f $(TB_SOURCES)
	@test -n '$(value TB_SIM4_RUN)' || { echo "tb.mk: TB_SIM4_RUN is not set (tools make include)"; exit 1; }
	@start=$$(date +%s.%N); \
	$(call TB_SIM4_RUN,$(TB_BUILD)/files.f,$(TB_TOP),$(TB_SEED)) $(TB_PLUSARGS_$*) +period_ns=$(TB_PERIOD) \
	  > $(TB_BUILD)/$*.sim4.log 2>&1; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -v -E '^(- |FIGURE )' $(TB_BUILD)/$*.sim4.log | grep -v '^\s*$$' | tail -1); \
	printf '%-12s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$verdict"; \
	! grep -q 'BENCH FAIL' $(TB_BUILD)/$*.sim4.log && test "$$verdict" = "BENCH PASS"

tb-sim4-all: $(addprefix tb-sim4-,$(TB_RUNS))
