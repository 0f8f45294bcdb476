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
TB_GATE_BENCH   := tb/rse_tb.sv tb/rse_gate_checks.sv tb/rse_saturation_checks.sv tb/rse_gate_tb.sv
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

# The scan_en assertion must fail when scan_en is forced high once
tb-gates-scan-en-selftest: $(TB_GATE_BUILD)/verilator/V$(TB_GATE_TOP)
	@if $(TB_GATE_BUILD)/verilator/V$(TB_GATE_TOP) +test=idle +period_ns=$(TB_PERIOD) +scan_en_high \
	    > $(TB_GATE_BUILD)/scan_en_high.log 2>&1; then echo "the scan_en assertion passed scan_en high"; exit 1; fi
	@grep -q 'scan_en rose in a functional run' $(TB_GATE_BUILD)/scan_en_high.log \
	    || { echo "the scan_en run failed for another reason"; tail -3 $(TB_GATE_BUILD)/scan_en_high.log; exit 1; }
	@echo "the scan_en assertion fails with scan_en forced high, as it must"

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

# ----------------------------------------------------------------------------
# Clock gate and saturation checks on bad copies of the RTL
# ----------------------------------------------------------------------------

# Each case copies rtl/, applies one Perl edit to one file, and runs one run
# of the gate bench on the copy. A case passes only when that run fails
# with the message of the check that its edit breaks. The runs start from
# all ones, so that a lost reset shows at the first reset, and the error
# limit is raised so that an earlier report of another check cannot end
# the run first. The cases build one after another, each with TB_JOBS cores.

.PHONY: tb-gates-selftest

TB_BAD_BUILD ?= build/h_bench_bad
TB_BAD_CASES := flag_reset flag_cfg_reset event_abort status_reset enable_reset \
                flag_gate event_gate status_gate status_clock enable_gate \
                drain_gate drain_full

# core reset no longer clears the saturation flag
TB_BAD_FILE_flag_reset     := rse_result.sv
TB_BAD_EDIT_flag_reset     := s/if \(reset \| job_start\)/if (job_start)/
TB_BAD_RUN_flag_reset      := core_reset
TB_BAD_TEXT_flag_reset     := the job's saturation flag is still set after a cycle of core reset

# cfg reset clears the saturation flag
TB_BAD_FILE_flag_cfg_reset := rse.sv
TB_BAD_EDIT_flag_cfg_reset := s/(\.job_start\s+)\(job_start\)(,\s+\.opa_bank0_data)/$$1(job_start | cfg_reset)$$2/
TB_BAD_RUN_flag_cfg_reset  := cfg_reset
TB_BAD_TEXT_flag_cfg_reset := a cfg reset alone cleared the job's saturation flag

# the core reset that aborts a job raises the saturated event
TB_BAD_FILE_event_abort    := rse_ctrl.sv
TB_BAD_EDIT_event_abort    := s/\(job_end \| job_done_pulse\) & saturation/(job_end | job_done_pulse | abort_trigger) & saturation/
TB_BAD_RUN_event_abort     := core_reset
TB_BAD_TEXT_event_abort    := a job aborted by a core reset raised the saturated event

# cfg reset no longer clears IRQ_STATUS[4]
TB_BAD_FILE_status_reset   := rse_regs.sv
TB_BAD_EDIT_status_reset   := s/irq_status <= \x270;/irq_status <= {irq_status[4], 4\x27d0};/
TB_BAD_RUN_status_reset    := idle
TB_BAD_TEXT_status_reset   := IRQ_STATUS.SATURATED is still set after a cycle of cfg reset

# cfg reset no longer clears IRQ_ENABLE[4]
TB_BAD_FILE_enable_reset   := rse_regs.sv
TB_BAD_EDIT_enable_reset   := s/irq_enable <= \x270;/irq_enable <= {irq_enable[4], 4\x27d0};/
TB_BAD_RUN_enable_reset    := cfg_reset
TB_BAD_TEXT_enable_reset   := IRQ_ENABLE[4] is still set after a cycle of cfg reset

# the saturation flag behind the result stage's root gate
TB_BAD_FILE_flag_gate      := rse_result.sv
TB_BAD_EDIT_flag_gate      := s/\@\(posedge clk\)(\s+begin\s+if \(reset \| job_start\))/\@(posedge result_clk)$$1/
TB_BAD_RUN_flag_gate       := conflicts
TB_BAD_TEXT_flag_gate      := not cleared in the START cycle, in which the result gates pass no edge

# the saturated event behind the iterators root gate
TB_BAD_FILE_event_gate     := rse_ctrl.sv
TB_BAD_EDIT_event_gate     := s/\n\s*saturated_event  <= ([^;]*);(.*)\nendmodule/$$2\n  always_ff \@(posedge iterator_clk) saturated_event <= $$1;\nendmodule/s
TB_BAD_RUN_event_gate      := conflicts
TB_BAD_TEXT_event_gate     := saturated_event: 1 where done and the saturation flag give 0

# IRQ_STATUS[4] behind the register file root gate
TB_BAD_FILE_status_gate    := rse_regs.sv
TB_BAD_EDIT_status_gate    := s/irq_status <= \x270;/irq_status[3:0] <= \x270;/; \
                              s/irq_status <= \(irq_status & ~irq_clear\) \| irq_set;/irq_status[3:0] <= (irq_status[3:0] & ~irq_clear[3:0]) | irq_set[3:0];/; \
                              s/\nendmodule/\n  always_ff \@(posedge register_clk) irq_status[4] <= !reset & (irq_set[4] | (irq_status[4] & !irq_clear[4]));\nendmodule/
TB_BAD_RUN_status_gate     := conflicts
TB_BAD_TEXT_status_gate    := irq_status[4]: 0 after the edge, where its set, W1C and reset give 1

# IRQ_STATUS[4] on the falling edge of cfg_clk, a core_clk edge
TB_BAD_FILE_status_clock   := rse_regs.sv
TB_BAD_EDIT_status_clock   := s/irq_status <= \x270;/irq_status[3:0] <= \x270;/; \
                              s/irq_status <= \(irq_status & ~irq_clear\) \| irq_set;/irq_status[3:0] <= (irq_status[3:0] & ~irq_clear[3:0]) | irq_set[3:0];/; \
                              s/\nendmodule/\n  always_ff \@(negedge clk) irq_status[4] <= !reset & (irq_set[4] | (irq_status[4] & !irq_clear[4]));\nendmodule/
TB_BAD_RUN_status_clock    := conflicts
TB_BAD_TEXT_status_clock   := irq_status[4]: changed on a core_clk edge with no cfg_clk edge

# IRQ_ENABLE[4] behind the register file root gate
TB_BAD_FILE_enable_gate    := rse_regs.sv
TB_BAD_EDIT_enable_gate    := s/irq_enable <= \x270;/irq_enable[3:0] <= \x270;/; \
                              s/irq_enable <= irq_enable_merged\[4:0\];/irq_enable[3:0] <= irq_enable_merged[3:0];/; \
                              s/\nendmodule/\n  always_ff \@(posedge register_clk) irq_enable[4] <= !reset & irq_enable_merged[4];\nendmodule/
TB_BAD_RUN_enable_gate     := conflicts
TB_BAD_TEXT_enable_gate    := changed on an edge that the IRQ_ENABLE gate did not pass

# drain queue entry 2 clocks for every word from the bank
TB_BAD_FILE_drain_gate     := rse_drain.sv
TB_BAD_EDIT_drain_gate     := s/\(to_entry2 \| reset\)/(in_flight | reset)/
TB_BAD_RUN_drain_gate      := random
TB_BAD_TEXT_drain_gate     := clock gate u_drain.u_gate_entry2: enable 1 where the rule gives 0

# a read is issued with one word in flight and the shown word held
TB_BAD_FILE_drain_full     := rse_drain.sv
TB_BAD_EDIT_drain_full     := s/\(in_flight \| entry_valid2\)/entry_valid2/
TB_BAD_RUN_drain_full      := random
TB_BAD_TEXT_drain_full     := a word arrived from the result bank with the drain queue full

tb-gates-selftest:
	@failed=""; \
	for case in $(TB_BAD_CASES); do $(MAKE) -s -f tb/tb.mk tb-gates-bad-$$case || failed="$$failed $$case"; done; \
	test -z "$$failed" || { echo "tb-gates-selftest: no failure as required in:$$failed"; exit 1; }

tb-gates-bad-%:
	@rm -rf $(TB_BAD_BUILD)/$* && mkdir -p $(TB_BAD_BUILD)/$* && cp -r rtl $(TB_BAD_BUILD)/$*/rtl
	@perl -0pi -e '$(TB_BAD_EDIT_$*)' $(TB_BAD_BUILD)/$*/rtl/$(TB_BAD_FILE_$*)
	@! cmp -s rtl/$(TB_BAD_FILE_$*) $(TB_BAD_BUILD)/$*/rtl/$(TB_BAD_FILE_$*) || { echo "$*: the edit changed nothing"; exit 1; }
	@$(MAKE) -s -f tb/tb.mk TB_BUILD=$(TB_BAD_BUILD)/$* TB_RTL="$(addprefix $(TB_BAD_BUILD)/$*/,$(TB_RTL))" \
	  TB_JOBS=$(TB_JOBS) FLOW_HOME=$(FLOW_HOME) tb-gates-build
	@log=$(TB_BAD_BUILD)/$*/$(TB_BAD_RUN_$*).log; \
	$(TB_BAD_BUILD)/$*/gates/verilator/V$(TB_GATE_TOP) $(TB_PLUSARGS_$(TB_BAD_RUN_$*)) +period_ns=$(TB_PERIOD) \
	  +verilator+rand+reset+1 +verilator+error+limit+100 > $$log 2>&1; \
	found=$$(grep -F "$(TB_BAD_TEXT_$*)" $$log | grep -m1 '%Error'); \
	if test -n "$$found"; then printf '%-15s fails as required: %s\n' $* "$$found"; \
	else printf '%-15s no failure with "%s"; see %s\n' $* "$(TB_BAD_TEXT_$*)" $$log; exit 1; fi

# ----------------------------------------------------------------------------
# Core reset at the last transfer of a drain
# ----------------------------------------------------------------------------

.PHONY: tb-drain-reset tb-drain-reset-build tb-drain-reset-selftest

TB_DRAIN_TOP      := rse_drain_reset_tb
TB_DRAIN_BENCH    := tb/rse_drain_reset_tb.sv
TB_DRAIN_BUILD    := $(TB_BUILD)/drain_reset
TB_DRAIN_PLUSARGS := +case=all
TB_DRAIN_SOURCES   = $(TB_RTL) $(TB_MODELS) $(TB_DRAIN_BENCH)

$(TB_DRAIN_BUILD)/files.f: $(wildcard design.json) tb/tb.mk | $(TB_BUILD)
	@test -n "$(TB_RTL)" || { echo "tb.mk: no RTL files (design.json missing or unreadable)"; exit 1; }
	mkdir -p $(TB_DRAIN_BUILD)
	printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_KIT_CELLS) $(TB_DRAIN_BENCH) > $@

$(TB_DRAIN_BUILD)/verilator/V$(TB_DRAIN_TOP): $(TB_DRAIN_BUILD)/files.f $(TB_DRAIN_SOURCES)
	verilator $(subst --top-module $(TB_TOP),--top-module $(TB_DRAIN_TOP),$(TB_VERILATOR_FLAGS)) \
	  --Mdir $(TB_DRAIN_BUILD)/verilator -f $(TB_DRAIN_BUILD)/files.f \
	  > $(TB_DRAIN_BUILD)/verilator.build.log 2>&1 || { tail -30 $(TB_DRAIN_BUILD)/verilator.build.log; exit 1; }

tb-drain-reset-build: $(TB_DRAIN_BUILD)/verilator/V$(TB_DRAIN_TOP)

# The log is build/tb/drain_reset/run.log
tb-drain-reset: $(TB_DRAIN_BUILD)/verilator/V$(TB_DRAIN_TOP)
	@start=$$(date +%s.%N); \
	$(TB_DRAIN_BUILD)/verilator/V$(TB_DRAIN_TOP) $(TB_DRAIN_PLUSARGS) +period_ns=$(TB_PERIOD) \
	  > $(TB_DRAIN_BUILD)/run.log 2>&1; \
	end=$$(date +%s.%N); \
	verdict=$$(grep -v -E '^(- |FIGURE )' $(TB_DRAIN_BUILD)/run.log | grep -v '^\s*$$' | tail -1); \
	printf '%-12s %6.2f s  %s\n' drain_reset $$(echo "$$end - $$start" | bc) "$$verdict"; \
	! grep -q -E 'BENCH FAIL|%Error' $(TB_DRAIN_BUILD)/run.log && test "$$verdict" = "BENCH PASS"

# The bench must fail on a copy of the RTL with release 1.2's abort term,
# which aborts a drain whose last word transferred on the edge before the
# reset acts.
TB_DRAIN_BAD_BUILD := $(TB_BAD_BUILD)/drain_end
TB_DRAIN_BAD_FILE  := rse_ctrl.sv
TB_DRAIN_BAD_EDIT  := s/\(job_active \| \(drain_active & !drain_end\)\)/(job_active | drain_active)/
TB_DRAIN_BAD_TEXT  := BENCH FAIL reset_t1

tb-drain-reset-selftest:
	@rm -rf $(TB_DRAIN_BAD_BUILD) && mkdir -p $(TB_DRAIN_BAD_BUILD) && cp -r rtl $(TB_DRAIN_BAD_BUILD)/rtl
	@perl -0pi -e '$(TB_DRAIN_BAD_EDIT)' $(TB_DRAIN_BAD_BUILD)/rtl/$(TB_DRAIN_BAD_FILE)
	@! cmp -s rtl/$(TB_DRAIN_BAD_FILE) $(TB_DRAIN_BAD_BUILD)/rtl/$(TB_DRAIN_BAD_FILE) \
	  || { echo "tb-drain-reset-selftest: the edit changed nothing"; exit 1; }
	@$(MAKE) -s -f tb/tb.mk TB_BUILD=$(TB_DRAIN_BAD_BUILD) \
	  TB_RTL="$(addprefix $(TB_DRAIN_BAD_BUILD)/,$(TB_RTL))" \
	  TB_JOBS=$(TB_JOBS) FLOW_HOME=$(FLOW_HOME) tb-drain-reset-build
	@log=$(TB_DRAIN_BAD_BUILD)/run.log; \
	$(TB_DRAIN_BAD_BUILD)/drain_reset/verilator/V$(TB_DRAIN_TOP) $(TB_DRAIN_PLUSARGS) +period_ns=$(TB_PERIOD) \
	  > $$log 2>&1; \
	verdict=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v '^\s*$$' | tail -1); \
	found=$$(grep -m1 -F "$(TB_DRAIN_BAD_TEXT)" $$log); \
	if test "$$verdict" = "BENCH PASS"; then echo "tb-drain-reset-selftest: the bench passed the faulty copy"; exit 1; \
	elif test -n "$$found"; then echo "drain_end fails as required: $$found"; \
	else echo "tb-drain-reset-selftest: no line with \"$(TB_DRAIN_BAD_TEXT)\"; see $$log"; exit 1; fi
