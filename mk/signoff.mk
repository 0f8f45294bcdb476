# ============================================================================
# signoff.mk  Own checks beside the sign-off command
# ============================================================================
# Included from the project's Makefile after tools/tools.mk. Override
# OWN_DEF and OWN_NETLIST (and OWN_SPEF) to judge the routed layout. A
# level with other macros or layout settings gives its own OWN_MACROS,
# OWN_MODELS, OWN_SETTINGS and OWN_SPARE_PLAN, and its own OWN_KEY, the
# prefix of its result keys.

OWN_BUILD     ?= build/own
OWN_KEY       ?= rse
OWN_LAYOUT    ?= build/flow
OWN_DEF       ?= $(OWN_LAYOUT)/9_place.def
OWN_NETLIST   ?= $(OWN_BUILD)/layout/rse.v
OWN_CHAINS    ?= $(OWN_LAYOUT)/8_scan_chains.txt
OWN_START     ?= $(OWN_LAYOUT)/1_floorplan.def
OWN_SPEF      ?=
OWN_SDC       ?= constraints/func.sdc
OWN_BENCH     ?= tb/rse_tb.sv
OWN_PYTHON    ?= python3
OWN_THREADS   ?= 4
OWN_OPENROAD  ?= openroad -no_splash -exit -threads $(OWN_THREADS)

# Layout settings of the level; the sessions take load.tcl beside them
OWN_SETTINGS   ?= flow/settings.tcl
OWN_SPARE_PLAN ?= flow/spare_plan.tcl
OWN_SCRIPTS    := $(patsubst %/,%,$(dir $(OWN_SETTINGS)))

OWN_RESULTS   := $(OWN_BUILD)/results
OWN_LOGS      := $(OWN_BUILD)/logs
OWN_PLATFORM  := $(FLOW_HOME)/platforms/asap7
OWN_KIT_CELLS := $(OWN_PLATFORM)/verilog/stdcell
OWN_MACROS    ?= fakeram_256x128 fakeram_256x64
OWN_MODELS    ?= sim/fakeram_256x128.sv sim/fakeram_256x64.sv
OWN_LEF       := $(OWN_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavor,R L SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                 $(foreach macro,$(OWN_MACROS),$(OWN_PLATFORM)/lef/$(macro).lef)
OWN_TT_LIBS   := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                   $(wildcard $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
OWN_SEQ_LIBS  := $(filter %_SEQ_RVT_TT_nldm_220123.lib %_SEQ_LVT_TT_nldm_220123.lib \
                   %_SEQ_SLVT_TT_nldm_220123.lib,$(OWN_TT_LIBS))

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The specification's power budget, section 6.3
OWN_IDLE_MAX_PCT      ?= 12
OWN_TWO_LANE_MAX_PCT  ?= 50
OWN_LANE_MIN_PCT      ?= 66.67
OWN_GATED_MIN_PCT     ?= 92
OWN_SLVT_MAX_PCT      ?= 25
OWN_POWER_VOLTS       := 0.7

# Targets of release 1.3 at 1.2 GHz, against release 1.2's 13.05 pJ a
# cycle and 410 hold cells (specification, section 6.3)
OWN_FULL_MAX_MW       ?= 16.4
OWN_HOLD_MAX          ?= 1240

# The bench's clock for the power runs, which must equal the constraints'
OWN_PERIOD_NS         ?= 0.833

# Outline of the specification, section 5, and the layout settings'
# 54% floorplan share with ten points of growth for scan and repair
OWN_ASPECT            ?= 1.5
OWN_ASPECT_TOL_PCT    ?= 1
OWN_UTIL_MAX_PCT      ?= 64

OWN_CHAIN_COUNT       ?= 8
OWN_SHIFT_EXTRA       := 300

# ----------------------------------------------------------------------------
# Netlist of the layout
# ----------------------------------------------------------------------------

.PHONY: own-checks own-selftest own-power own-hold own-gated own-slvt own-outline own-spares own-reset-x own-scan own-force \
        own-sim4-tool own-chain-listing own-selftest-spares own-selftest-scan own-selftest-hold own-selftest-macros

# The layout's files are read, never made, here: their stamps change
# with their content alone, so no layout stage reruns for these checks
own-force:

define own_stamp
$(OWN_BUILD)/stamps/$(1).sha256: own-force
	@mkdir -p $$(@D)
	@for file in $(2); do test -f $$$$file || { echo "own: missing $$$$file"; exit 1; }; done
	@{ echo "$(2)"; sha256sum $(2) /dev/null; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call own_stamp,def,$(OWN_DEF)))
$(eval $(call own_stamp,chains,$(OWN_CHAINS)))
$(eval $(call own_stamp,spef,$(OWN_SPEF)))
OWN_DEF_DEP    := $(OWN_BUILD)/stamps/def.sha256
OWN_CHAINS_DEP := $(OWN_BUILD)/stamps/chains.sha256
OWN_SPEF_DEP   := $(OWN_BUILD)/stamps/spef.sha256

ifeq ($(OWN_NETLIST),$(OWN_BUILD)/layout/rse.v)
OWN_NETLIST_DEP := $(OWN_NETLIST)
else
$(eval $(call own_stamp,netlist,$(OWN_NETLIST)))
OWN_NETLIST_DEP := $(OWN_BUILD)/stamps/netlist.sha256
endif

$(OWN_BUILD)/layout/rse.v: $(OWN_DEF_DEP) scripts/write_netlist.tcl $(OWN_SCRIPTS)/load.tcl $(OWN_SETTINGS)
	@mkdir -p $(@D) $(OWN_LOGS)
	@DEF=$(OWN_DEF) NETLIST_OUT=$@ BUILD_DIR=$(OWN_BUILD)/layout LAYOUT_SCRIPTS=$(OWN_SCRIPTS) \
	  $(OWN_OPENROAD) scripts/write_netlist.tcl \
	    > $(OWN_LOGS)/netlist.log 2>&1 || { tail -n 20 $(OWN_LOGS)/netlist.log; exit 1; }
	@grep -E '^(WARNING: net|netlist )' $(OWN_LOGS)/netlist.log

# ----------------------------------------------------------------------------
# 1 Power of three workloads
# ----------------------------------------------------------------------------
# The bench runs on the layout's netlist in Verilator with sequential
# cells from Liberty. Each run is simulated twice: in full to check it
# and find its workload window, then again to dump that window alone.

OWN_POWER      := $(OWN_BUILD)/power
OWN_POWER_RUNS := workload idle two_lane
OWN_POWER_FULL := workload
OWN_SCOPE      := rse_tb.dut
OWN_VERILATOR  := verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
                  -j $(OWN_THREADS) --build-jobs $(OWN_THREADS) --top-module rse_tb

$(OWN_POWER)/models/cells.f: $(OWN_NETLIST_DEP) scripts/gate_models.py
	@mkdir -p $(@D)
	@$(OWN_PYTHON) scripts/gate_models.py $(OWN_NETLIST) --kit $(OWN_KIT_CELLS) --macros $(OWN_MACROS) \
	    --liberty $(OWN_SEQ_LIBS) --out $(@D)

$(OWN_POWER)/obj/Vrse_tb: $(OWN_POWER)/models/cells.f $(OWN_MODELS) $(OWN_BENCH) tests/power_window.sv mk/signoff.mk
	@mkdir -p $(OWN_LOGS)
	@{ cat $(OWN_POWER)/models/cells.f; printf '%s\n' $(OWN_MODELS) $(OWN_NETLIST) $(OWN_BENCH) \
	    tests/power_window.sv; } > $(OWN_POWER)/files.f
	@echo "[own] building the gate-level bench"
	@$(OWN_VERILATOR) --Mdir $(OWN_POWER)/obj -f $(OWN_POWER)/files.f > $(OWN_LOGS)/power_build.log 2>&1 \
	    || { tail -n 30 $(OWN_LOGS)/power_build.log; exit 1; }

$(OWN_BUILD)/stamps/period.txt: own-force
	@mkdir -p $(@D)
	@echo "$(OWN_PERIOD_NS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OWN_POWER)/%.window.txt: $(OWN_POWER)/obj/Vrse_tb scripts/bench_window.py $(OWN_BUILD)/stamps/period.txt
	@$(OWN_POWER)/obj/Vrse_tb +test=$* +period_ns=$(OWN_PERIOD_NS) > $(OWN_POWER)/$*.log 2>&1; \
	  $(OWN_PYTHON) scripts/bench_window.py $(OWN_POWER)/$*.log --run test=$* -o $@

.PRECIOUS: $(OWN_POWER)/%.window.txt

# Dump of the window, cut to the netlist's scope, then its power. The
# dumps run to hundreds of megabytes, so they are removed.
$(OWN_POWER)/%.instances.json: $(OWN_POWER)/%.window.txt $(OWN_DEF_DEP) $(OWN_SDC) $(OWN_SPEF_DEP) scripts/power.tcl \
                               scripts/vcd_scope.py $(OWN_SCRIPTS)/load.tcl $(OWN_SETTINGS)
	@rm -f $@
	@from=$$(awk '$$1 == "from_ns" {print $$2}' $<); to=$$(awk '$$1 == "to_ns" {print $$2}' $<); \
	  $(OWN_POWER)/obj/Vrse_tb +test=$* +period_ns=$(OWN_PERIOD_NS) +dump_from_ns=$$from +dump_to_ns=$$to \
	    +dump_file=$(OWN_POWER)/$*.raw.vcd > $(OWN_POWER)/$*.dump.log 2>&1 \
	    || { tail -n 5 $(OWN_POWER)/$*.dump.log; exit 1; }
	@$(OWN_PYTHON) scripts/vcd_scope.py $(OWN_POWER)/$*.raw.vcd --scope $(OWN_SCOPE) -o $(OWN_POWER)/$*.vcd \
	    --clock core_clk --period-out $(OWN_POWER)/$*.clock.txt \
	    && rm -f $(OWN_POWER)/$*.raw.vcd
	@echo "[own] power of test=$*"
	@DEF=$(OWN_DEF) VCD=$(OWN_POWER)/$*.vcd SCOPE=$(subst .,/,$(OWN_SCOPE)) SDC_FILE=$(OWN_SDC) \
	  SPEF="$(OWN_SPEF)" POWER_OUT=$(OWN_POWER)/$* POWER_VOLTS=$(OWN_POWER_VOLTS) BUILD_DIR=$(OWN_POWER)/session \
	  LAYOUT_SCRIPTS=$(OWN_SCRIPTS) $(OWN_OPENROAD) scripts/power.tcl > $(OWN_LOGS)/power_$*.log 2>&1 \
	  || { tail -n 20 $(OWN_LOGS)/power_$*.log; exit 1; }
	@grep '^activity' $(OWN_LOGS)/power_$*.log
	@rm -f $(OWN_POWER)/$*.vcd

OWN_POWER_DATA = $(foreach run,$(OWN_POWER_RUNS),--run $(run) $(OWN_POWER)/$(run)) --full $(OWN_POWER_FULL) \
                 --netlist $(OWN_NETLIST) --lef $(OWN_LEF) --liberty $(OWN_TT_LIBS) --clocks core_clk cfg_clk
OWN_POWER_ARGS = $(OWN_POWER_DATA) --sdc $(OWN_SDC) --key-prefix $(OWN_KEY) \
                 --max-ratio-pct idle $(OWN_IDLE_MAX_PCT) --max-ratio-pct two_lane $(OWN_TWO_LANE_MAX_PCT) \
                 --min-lane-share-pct $(OWN_LANE_MIN_PCT) $(if $(OWN_FULL_MAX_MW),--max-full-mw $(OWN_FULL_MAX_MW)) \
                 $(if $(OWN_MACRO_LIMITS),--macro-limits $(OWN_MACRO_LIMITS) $(OWN_MACRO_ARGS))

# The macros beside the standard cells, for a level that gives the
# specification's limits file with their figures, and in OWN_MACRO_ARGS
# its name and a release to compare with (power_summary.py)
OWN_MACRO_LIMITS ?=
OWN_MACRO_ARGS   ?=

# The breakdown by cell category is written after the verdict, even
# when a limit is missed, and the rule ends with the verdict's status
$(OWN_RESULTS)/power.txt: $(foreach run,$(OWN_POWER_RUNS),$(OWN_POWER)/$(run).instances.json) \
                          scripts/power_summary.py scripts/power_breakdown.py scripts/power_classes.py scripts/netlist.py \
                          $(OWN_MACRO_LIMITS) $(filter %.toml %.tcl,$(OWN_MACRO_ARGS))
	@$(OWN_PYTHON) scripts/power_summary.py $(OWN_POWER_ARGS) --result $@ --report $(OWN_BUILD)/power.rpt; \
	  verdict=$$?; \
	  $(OWN_PYTHON) scripts/power_breakdown.py $(OWN_POWER_DATA) --report $(OWN_BUILD)/power_breakdown.rpt \
	    && $(OWN_PYTHON) scripts/power_classes.py $(OWN_POWER_DATA) --report $(OWN_BUILD)/power_classes.rpt > /dev/null \
	    && exit $$verdict

own-power: $(OWN_RESULTS)/power.txt

# The same layout at release 1.2's clock, with that release's functional
# constraints and the bench at 1.0 ns, for its figure beside that
# release's target. It reads the constraints from the release commit.
OWN_1G0_BUILD   ?= build/own_1g0
OWN_1G0_RELEASE := a30175b
# The routed layout, which own-power would otherwise replace by the
# placed one of its default
OWN_1G0_DEF     ?= $(OWN_LAYOUT)/final.def
OWN_1G0_SPEF    ?= $(OWN_LAYOUT)/final.spef

.PHONY: own-power-1g0
own-power-1g0:
	@mkdir -p $(OWN_1G0_BUILD)
	@git show $(OWN_1G0_RELEASE):constraints/func.sdc > $(OWN_1G0_BUILD)/func_1g0.sdc.new \
	    || { echo "own: release $(OWN_1G0_RELEASE) is not in this checkout's history"; exit 1; }
	@if cmp -s $(OWN_1G0_BUILD)/func_1g0.sdc.new $(OWN_1G0_BUILD)/func_1g0.sdc; then \
	    rm $(OWN_1G0_BUILD)/func_1g0.sdc.new; else mv $(OWN_1G0_BUILD)/func_1g0.sdc.new $(OWN_1G0_BUILD)/func_1g0.sdc; fi
	$(MAKE) --no-print-directory own-power OWN_BUILD=$(OWN_1G0_BUILD) OWN_PERIOD_NS=1.0 \
	    OWN_SDC=$(OWN_1G0_BUILD)/func_1g0.sdc OWN_FULL_MAX_MW= OWN_DEF=$(OWN_1G0_DEF) OWN_SPEF=$(OWN_1G0_SPEF)

# Both modes of release 1.2 (1.0 GHz) timed on the routed layout at SS and
# FF, one session each, on sign-off's extraction when its folder of
# parasitics is given and on the flow's otherwise
OWN_TIMING_ODB      ?= $(OWN_LAYOUT)/final.odb
OWN_TIMING_SPEF     ?= $(OWN_LAYOUT)/final.spef
OWN_TIMING_SPEF_DIR ?=
OWN_1G0_TIMING      := $(OWN_1G0_BUILD)/timing

.PHONY: timing-1g0
timing-1g0:
	@mkdir -p $(OWN_1G0_TIMING)/logs
	@for mode in func shift; do \
	  git show $(OWN_1G0_RELEASE):constraints/$$mode.sdc > $(OWN_1G0_TIMING)/$${mode}_1g0.sdc \
	    || { echo "own: release $(OWN_1G0_RELEASE) is not in this checkout's history"; exit 1; }; \
	done
	@rm -f $(OWN_1G0_TIMING)/*.txt
	@for mode in func shift; do for corner in SS FF; do \
	  spef=$(OWN_TIMING_SPEF); [ -z "$(OWN_TIMING_SPEF_DIR)" ] || spef=$(OWN_TIMING_SPEF_DIR)/$$corner.spef; \
	  BUILD_DIR=$(OWN_1G0_TIMING) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) TIMING_ODB=$(OWN_TIMING_ODB) \
	  TIMING_SPEF=$$spef TIMING_SDC=$(OWN_1G0_TIMING)/$${mode}_1g0.sdc TIMING_CORNER=$$corner \
	  TIMING_OUT=$(OWN_1G0_TIMING)/$${mode}_$$corner $(PNR) $(PNR_FLAGS) scripts/mode_timing.tcl \
	    > $(OWN_1G0_TIMING)/logs/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(OWN_1G0_TIMING)/logs/$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner, parasitics $$spef"; cat $(OWN_1G0_TIMING)/$${mode}_$$corner.txt; \
	done; done

# ----------------------------------------------------------------------------
# 2 to 4 Hold buffers, clock gating, threshold flavors and outline
# ----------------------------------------------------------------------------

$(OWN_RESULTS)/gated_flops.txt: $(OWN_NETLIST_DEP) scripts/gated_flops.py scripts/netlist.py
	@$(OWN_PYTHON) scripts/gated_flops.py $(OWN_NETLIST) --lef $(OWN_LEF) --liberty $(OWN_TT_LIBS) \
	    --min-pct $(OWN_GATED_MIN_PCT) --key $(OWN_KEY)_gated_flops --result $@ --report $(OWN_BUILD)/gated_flops.rpt

$(OWN_RESULTS)/slvt_share.txt: $(OWN_NETLIST_DEP) scripts/slvt_share.py scripts/netlist.py
	@$(OWN_PYTHON) scripts/slvt_share.py $(OWN_NETLIST) --lef $(OWN_LEF) --max-pct $(OWN_SLVT_MAX_PCT) \
	    --key $(OWN_KEY)_slvt_share --result $@ --report $(OWN_BUILD)/slvt_share.rpt

OWN_OUTLINE_ARGS = --lef $(OWN_LEF) --aspect $(OWN_ASPECT) --aspect-tolerance-pct $(OWN_ASPECT_TOL_PCT) \
                   --max-utilization-pct $(OWN_UTIL_MAX_PCT) --key $(OWN_KEY)_outline

$(OWN_RESULTS)/outline.txt: $(OWN_DEF_DEP) scripts/outline.py scripts/netlist.py
	@$(OWN_PYTHON) scripts/outline.py $(OWN_DEF) $(OWN_OUTLINE_ARGS) --result $@ --report $(OWN_BUILD)/outline.rpt

$(OWN_RESULTS)/hold_buffers.txt: $(OWN_NETLIST_DEP) scripts/hold_causes.py scripts/netlist.py scripts/results.py
	@$(OWN_PYTHON) scripts/hold_causes.py $(OWN_NETLIST) --lef $(OWN_LEF) --liberty $(OWN_TT_LIBS) \
	    --max-total $(OWN_HOLD_MAX) --key $(OWN_KEY)_hold_buffers --result $@ --report $(OWN_BUILD)/hold_causes.rpt > $(OWN_LOGS)/hold_causes.log

# Spare cell groups against their plan: reach, units, rows, keep-outs, ties
# A unit with a reach of its own, cut to 5 um in the selftest
OWN_SPARE_TIGHTEN ?=

OWN_SPARE_ARGS = --lef $(OWN_LEF) --settings $(OWN_SETTINGS) --plan $(OWN_SPARE_PLAN) --key $(OWN_KEY)_spare_pool

$(OWN_RESULTS)/spares.txt: $(OWN_DEF_DEP) scripts/spare_check.py scripts/spares.py scripts/check_floorplan.py \
                           scripts/netlist.py $(OWN_SETTINGS) $(OWN_SPARE_PLAN)
	@$(OWN_PYTHON) scripts/spare_check.py $(OWN_DEF) $(OWN_SPARE_ARGS) --result $@ --report $(OWN_BUILD)/spares.rpt

own-hold: $(OWN_RESULTS)/hold_buffers.txt
own-gated: $(OWN_RESULTS)/gated_flops.txt
own-slvt: $(OWN_RESULTS)/slvt_share.txt
own-outline: $(OWN_RESULTS)/outline.txt
own-spares: $(OWN_RESULTS)/spares.txt

# ----------------------------------------------------------------------------
# 5 and 6 Four-state runs: reset from X, scan shift
# ----------------------------------------------------------------------------

OWN_SIM4 := $(OWN_BUILD)/sim4

$(OWN_SIM4)/models/cells.f: $(OWN_NETLIST_DEP) scripts/gate_models.py
	@mkdir -p $(@D)
	@$(OWN_PYTHON) scripts/gate_models.py $(OWN_NETLIST) --kit $(OWN_KIT_CELLS) --macros $(OWN_MACROS) --out $(@D)

$(OWN_SIM4)/%.f: $(OWN_SIM4)/models/cells.f tests/%.sv
	@{ cat $<; printf '%s\n' $(OWN_MODELS) $(OWN_NETLIST) tests/$*.sv; } > $@

own-sim4-tool:
	@test -n "$(if $(value GATE_SIM4_RUN),set)" || { echo "GATE_SIM4_RUN is not set (tools make include)"; exit 1; }

$(OWN_SIM4)/reset_x.log: $(OWN_SIM4)/reset_x_tb.f | own-sim4-tool
	@$(call GATE_SIM4_RUN,$<,reset_x_tb,1) > $@ 2>&1 || true

$(OWN_RESULTS)/reset_x.txt: $(OWN_SIM4)/reset_x.log scripts/sim_result.py
	@$(OWN_PYTHON) scripts/sim_result.py $< --key $(OWN_KEY)_reset_x --result $@

OWN_SHIFT_CYCLES = $$(( $$(awk '$$2 != "lockup" {n[$$1]++} END {for (c in n) if (n[c] > m) m = n[c]; print m + 0}' \
                   $(OWN_CHAINS)) + $(OWN_SHIFT_EXTRA) ))

$(OWN_SIM4)/scan_shift.log: $(OWN_SIM4)/scan_shift_tb.f $(OWN_CHAINS_DEP) | own-sim4-tool
	@$(call GATE_SIM4_RUN,$<,scan_shift_tb,1) +cycles=$(OWN_SHIFT_CYCLES) > $@ 2>&1 || true

OWN_SCAN_ARGS = --chains $(OWN_CHAINS) --netlist $(OWN_NETLIST) --lef $(OWN_LEF) --count $(OWN_CHAIN_COUNT) \
                --key $(OWN_KEY)_scan_shift

$(OWN_RESULTS)/scan_shift.txt: $(OWN_SIM4)/scan_shift.log $(OWN_CHAINS_DEP) scripts/scan_check.py scripts/netlist.py
	@$(OWN_PYTHON) scripts/scan_check.py $< $(OWN_SCAN_ARGS) --result $@ --report $(OWN_BUILD)/scan_shift.rpt

own-reset-x: $(OWN_RESULTS)/reset_x.txt
own-scan: $(OWN_RESULTS)/scan_shift.txt

# ----------------------------------------------------------------------------
# 7 Chain listing of the netlist
# ----------------------------------------------------------------------------
# Traced from scan_in to scan_out in the format of the layout flow's
# listing. After a metal change the scan shift run takes this listing as
# OWN_CHAINS, since the flow's listing still names the moved flops.

OWN_LISTING := $(OWN_BUILD)/chains/scan_chains.txt

$(OWN_LISTING): $(OWN_NETLIST_DEP) scripts/chain_listing.py scripts/netlist.py scripts/check_floorplan.py $(OWN_SETTINGS)
	@mkdir -p $(@D)
	@$(OWN_PYTHON) scripts/chain_listing.py $(OWN_NETLIST) --lef $(OWN_LEF) --settings $(OWN_SETTINGS) \
	    --out $@ --report $(@D)/scan_chains.rpt

own-chain-listing: $(OWN_LISTING)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs even when another misses. A check that leaves no
# result line is written down as one that did not run.

OWN_CHECKS := $(foreach check,power:power_full hold_buffers gated_flops slvt_share outline spares:spare_pool reset_x \
                scan_shift,$(firstword $(subst :, ,$(check))):$(OWN_KEY)_$(lastword $(subst :, ,$(check))))

own-checks:
	@mkdir -p $(OWN_RESULTS) $(OWN_LOGS)
	@rm -f $(OWN_RESULTS)/*.txt
	@for check in $(OWN_CHECKS); do \
	  name=$${check%%:*}; key=$${check##*:}; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(OWN_RESULTS)/$$name.txt > $(OWN_LOGS)/$$name.make.log 2>&1; \
	  if [ ! -s $(OWN_RESULTS)/$$name.txt ]; then \
	    reason=$$(grep -E 'ERROR|[Ee]rror|FAIL|^[a-z_]+: ' $(OWN_LOGS)/$$name.make.log | grep -v '^make' | tail -n 1); \
	    [ -n "$$reason" ] || reason=$$(grep -v '^make' $(OWN_LOGS)/$$name.make.log | tail -n 1); \
	    echo "FAIL $$key did not run: $$(echo "$$reason" | cut -c1-120)" > $(OWN_RESULTS)/$$name.txt; \
	  fi; \
	done
	@{ echo "# generated by mk/signoff.mk (make own-checks)"; \
	   echo "# layout $(OWN_DEF), netlist $(OWN_NETLIST), parasitics $(or $(OWN_SPEF),estimated from placement)"; \
	   cat $(foreach check,$(OWN_CHECKS),$(OWN_RESULTS)/$(firstword $(subst :, ,$(check))).txt); \
	 } > $(OWN_BUILD)/summary.txt
	@{ echo "# generated by mk/signoff.mk (make own-checks): rows for signoff/pending"; \
	   awk '$$1 == "FAIL" { key = $$2; $$1 = ""; $$2 = ""; sub(/^ +/, ""); printf "%-24s %s\n", key, $$0 }' \
	     $(OWN_BUILD)/summary.txt; } > $(OWN_BUILD)/pending_rows.txt
	@cat $(OWN_BUILD)/summary.txt
	@! grep -q '^FAIL' $(OWN_BUILD)/summary.txt

# ----------------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------------
# Every check must miss here. The inputs are copies, spoilt on purpose:
# workload and idle swapped, every cell of the full-load run raised by
# 5% against a target 4% over its figure, every run's clock period read
# as 1.0 ns, every flop clocked from the port, every cell made SLVT,
# every delay cell repeated eight times, the die twice as wide, the
# first spare group taken out, an input of one of its gates moved onto
# scan_en with the output left open, its flop's data pin taken off the
# tie with the flop on no chain, chain 3 cut from its scan_out port,
# both resets one cycle short, one flop taken out of the listing of
# chain 3, and two of its flops swapped. A unit with a reach of its own
# (OWN_SPARE_TIGHTEN) has it cut to 5 um, and a level that prices its
# macros loses the figure of one.

OWN_SELFTEST := $(OWN_BUILD)/selftest

define own_expect_miss
@if $(2) > $(OWN_SELFTEST)/$(1).log 2>&1; then echo "selftest $(1): a bad input passed"; exit 1; fi; \
	  grep '^FAIL' $(OWN_SELFTEST)/$(1).log | grep -qv 'did not run' \
	    || { echo "selftest $(1): no miss reported"; tail -n 3 $(OWN_SELFTEST)/$(1).log; exit 1; }; \
	  ! grep '^FAIL' $(OWN_SELFTEST)/$(1).log | grep -qv '^FAIL $(OWN_KEY)_[a-z]' \
	    || { echo "selftest $(1): a miss without the level's key $(OWN_KEY)_"; exit 1; }; \
	  echo "selftest $(1): $$(grep '^FAIL' $(OWN_SELFTEST)/$(1).log | head -n 1 | cut -c1-160)"
endef

own-selftest: $(foreach run,$(OWN_POWER_RUNS),$(OWN_POWER)/$(run).instances.json) $(OWN_NETLIST_DEP) $(OWN_DEF_DEP) \
              $(OWN_SIM4)/reset_x_tb.f own-selftest-spares own-selftest-scan own-selftest-hold \
              $(if $(OWN_MACRO_LIMITS),own-selftest-macros) | own-sim4-tool
	@mkdir -p $(OWN_SELFTEST)
	$(call own_expect_miss,power,$(OWN_PYTHON) scripts/power_summary.py \
	    $(subst --run workload $(OWN_POWER)/workload --run idle $(OWN_POWER)/idle,\
	      --run workload $(OWN_POWER)/idle --run idle $(OWN_POWER)/workload,$(OWN_POWER_ARGS)) \
	    --result $(OWN_SELFTEST)/power.txt --report $(OWN_SELFTEST)/power.rpt)
	@$(OWN_PYTHON) -c 'import json, sys; sys.path.insert(0, "scripts"); import power_summary; \
	  rows = list(power_summary.read_instances(sys.argv[1]).values()); \
	  [row.update({key: 1.05 * value for key, value in row.items() if key != "name"}) for row in rows]; \
	  json.dump(rows, open(sys.argv[2], "w"))' $(OWN_POWER)/workload.instances.json $(OWN_SELFTEST)/raised.instances.json
	@cp $(OWN_POWER)/workload.ports.tsv $(OWN_SELFTEST)/raised.ports.tsv
	@cp $(OWN_POWER)/workload.window.txt $(OWN_SELFTEST)/raised.window.txt
	@cp $(OWN_POWER)/workload.clock.txt $(OWN_SELFTEST)/raised.clock.txt
	$(call own_expect_miss,power_target,$(OWN_PYTHON) scripts/power_summary.py \
	    $(subst --run workload $(OWN_POWER)/workload,--run workload $(OWN_SELFTEST)/raised,$(OWN_POWER_ARGS)) \
	    --max-full-mw $$($(OWN_PYTHON) -c 'import sys; print(float(sys.argv[1]) * 1.04)' \
	      $$(sed -n 's/^NOTE $(OWN_KEY)_power_full \([0-9.]*\) mW.*/\1/p' $(OWN_RESULTS)/power.txt)) \
	    --result $(OWN_SELFTEST)/power_target.txt --report $(OWN_SELFTEST)/power_target.rpt)
	@for run in $(OWN_POWER_RUNS); do \
	  cp $(OWN_POWER)/$$run.instances.json $(OWN_POWER)/$$run.ports.tsv $(OWN_POWER)/$$run.window.txt $(OWN_SELFTEST)/; \
	  sed 's/^period_ns .*/period_ns  1.0000/' $(OWN_POWER)/$$run.clock.txt > $(OWN_SELFTEST)/$$run.clock.txt; \
	done
	$(call own_expect_miss,power_period,$(OWN_PYTHON) scripts/power_summary.py \
	    $(subst $(OWN_POWER)/,$(OWN_SELFTEST)/,$(OWN_POWER_ARGS)) \
	    --result $(OWN_SELFTEST)/power_period.txt --report $(OWN_SELFTEST)/power_period.rpt)
	@grep -q '^FAIL $(OWN_KEY)_power_period ' $(OWN_SELFTEST)/power_period.log \
	    || { echo "selftest power_period: the period check passed"; exit 1; }
	@sed -E 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(OWN_NETLIST) > $(OWN_SELFTEST)/slvt.v
	$(call own_expect_miss,slvt_share,$(OWN_PYTHON) scripts/slvt_share.py $(OWN_SELFTEST)/slvt.v \
	    --lef $(OWN_LEF) --max-pct $(OWN_SLVT_MAX_PCT) --key $(OWN_KEY)_slvt_share \
	    --result $(OWN_SELFTEST)/slvt_share.txt --report $(OWN_SELFTEST)/slvt_share.rpt)
	@awk '$$1 == "DIEAREA" { $$7 = 2 * $$7 } 1' $(OWN_DEF) > $(OWN_SELFTEST)/wide.def
	$(call own_expect_miss,outline,$(OWN_PYTHON) scripts/outline.py $(OWN_SELFTEST)/wide.def $(OWN_OUTLINE_ARGS) \
	    --result $(OWN_SELFTEST)/outline.txt --report $(OWN_SELFTEST)/outline.rpt)
	@$(call GATE_SIM4_RUN,$(OWN_SIM4)/reset_x_tb.f,reset_x_tb,1) +core_reset_cycles=1 +cfg_reset_cycles=1 \
	    > $(OWN_SELFTEST)/reset_x.sim.log 2>&1 || true
	$(call own_expect_miss,reset_x,$(OWN_PYTHON) scripts/sim_result.py $(OWN_SELFTEST)/reset_x.sim.log \
	    --key $(OWN_KEY)_reset_x --result $(OWN_SELFTEST)/reset_x.txt)

# Checks that tell used spare cells from unused ones
OWN_FLOORPLAN = $(OWN_PYTHON) scripts/check_floorplan.py --settings $(OWN_SETTINGS) --platform $(OWN_PLATFORM) \
                --start $(OWN_START)

own-selftest-spares: $(OWN_NETLIST_DEP) $(OWN_DEF_DEP) $(OWN_START)
	@mkdir -p $(OWN_SELFTEST)
	@awk '$$1 == "-" && $$2 ~ /^spare_g001_/ { skip = 1 } !skip { print } skip && /;[[:space:]]*$$/ { skip = 0 }' \
	    $(OWN_DEF) > $(OWN_SELFTEST)/one_group_less.def
	@! cmp -s $(OWN_DEF) $(OWN_SELFTEST)/one_group_less.def || { echo "selftest spares: no group was removed"; exit 1; }
	$(call own_expect_miss,spares,$(OWN_PYTHON) scripts/spare_check.py $(OWN_SELFTEST)/one_group_less.def \
	    $(OWN_SPARE_ARGS) --result $(OWN_SELFTEST)/spares.txt --report $(OWN_SELFTEST)/spares.rpt)
	@sed -e 's/ ( spare_g001_nand2_1 A )//' -e 's/( PIN scan_en )/& ( spare_g001_nand2_1 A )/' \
	    $(OWN_DEF) > $(OWN_SELFTEST)/half_used.def
	@grep -q '( PIN scan_en ) ( spare_g001_nand2_1 A )' $(OWN_SELFTEST)/half_used.def \
	    || { echo "selftest spares: no input was moved"; exit 1; }
	$(call own_expect_miss,spares_half_used,$(OWN_PYTHON) scripts/spare_check.py $(OWN_SELFTEST)/half_used.def \
	    $(OWN_SPARE_ARGS) --result $(OWN_SELFTEST)/spares_half_used.txt --report $(OWN_SELFTEST)/spares_half_used.rpt)
	@grep -q 'spare_g001_nand2_1 is half used' $(OWN_SELFTEST)/spares_half_used.log \
	    || { echo "selftest spares_half_used: the half used gate passed"; exit 1; }
ifneq ($(OWN_SPARE_TIGHTEN),)
	@sed -E '/^set spare_reach/s/([{ ])$(OWN_SPARE_TIGHTEN) [0-9.]+/\1$(OWN_SPARE_TIGHTEN) 5.0/' $(OWN_SETTINGS) \
	    > $(OWN_SELFTEST)/tight_settings.tcl
	@! cmp -s $(OWN_SETTINGS) $(OWN_SELFTEST)/tight_settings.tcl || { echo "selftest spares_reach: no reach was cut"; exit 1; }
	$(call own_expect_miss,spares_reach,$(OWN_PYTHON) scripts/spare_check.py $(OWN_DEF) \
	    $(subst --settings $(OWN_SETTINGS),--settings $(OWN_SELFTEST)/tight_settings.tcl,$(OWN_SPARE_ARGS)) \
	    --result $(OWN_SELFTEST)/spares_reach.txt --report $(OWN_SELFTEST)/spares_reach.rpt)
	@grep -q 'flops ($(OWN_SPARE_TIGHTEN)) beyond reach' $(OWN_SELFTEST)/spares_reach.log \
	    || { echo "selftest spares_reach: the cut reach of $(OWN_SPARE_TIGHTEN) passed"; exit 1; }
endif
	@sed -E 's/\.CLK\([^)]*\)/.CLK(core_clk)/' $(OWN_NETLIST) > $(OWN_SELFTEST)/ungated.v
	$(call own_expect_miss,gated_flops,$(OWN_PYTHON) scripts/gated_flops.py $(OWN_SELFTEST)/ungated.v \
	    --lef $(OWN_LEF) --liberty $(OWN_TT_LIBS) --min-pct $(OWN_GATED_MIN_PCT) --key $(OWN_KEY)_gated_flops \
	    --result $(OWN_SELFTEST)/gated_flops.txt --report $(OWN_SELFTEST)/gated_flops.rpt)
	@$(OWN_FLOORPLAN) $(OWN_DEF) > $(OWN_SELFTEST)/scan_flops_layout.log 2>&1; \
	  grep -q '^PASS scan_coverage' $(OWN_SELFTEST)/scan_flops_layout.log \
	    || { echo "selftest scan_flops: the layout itself misses scan coverage"; exit 1; }
	@sed 's/ ( spare_g001_flop D )//' $(OWN_DEF) > $(OWN_SELFTEST)/flop_off_tie.def
	@! cmp -s $(OWN_DEF) $(OWN_SELFTEST)/flop_off_tie.def || { echo "selftest scan_flops: no pin was moved"; exit 1; }
	@if $(OWN_FLOORPLAN) $(OWN_SELFTEST)/flop_off_tie.def > $(OWN_SELFTEST)/scan_flops.log 2>&1; then \
	    echo "selftest scan_flops: a bad input passed"; exit 1; fi
	@grep -q '^FAIL scan_coverage' $(OWN_SELFTEST)/scan_flops.log \
	    || { echo "selftest scan_flops: no miss reported"; tail -n 3 $(OWN_SELFTEST)/scan_flops.log; exit 1; }
	@echo "selftest scan_flops: $$(grep '^FAIL scan_coverage' $(OWN_SELFTEST)/scan_flops.log | cut -c1-160)"
	@sed 's/(scan_out\[3\])/(scan_out_cut)/' $(OWN_NETLIST) > $(OWN_SELFTEST)/cut.v
	@! cmp -s $(OWN_NETLIST) $(OWN_SELFTEST)/cut.v || { echo "selftest chain_listing: no chain was cut"; exit 1; }
	@if $(OWN_PYTHON) scripts/chain_listing.py $(OWN_SELFTEST)/cut.v --lef $(OWN_LEF) --settings $(OWN_SETTINGS) \
	    --out $(OWN_SELFTEST)/cut_chains.txt --report $(OWN_SELFTEST)/cut_chains.rpt > $(OWN_SELFTEST)/chain_listing.log 2>&1; \
	  then echo "selftest chain_listing: a cut chain was listed"; exit 1; fi
	@grep -q 'chain 3 stops' $(OWN_SELFTEST)/chain_listing.log \
	    || { echo "selftest chain_listing: no miss reported"; tail -n 3 $(OWN_SELFTEST)/chain_listing.log; exit 1; }
	@echo "selftest chain_listing: $$(head -n 1 $(OWN_SELFTEST)/chain_listing.log | cut -c1-160)"

# Each delay cell eight times over, the copies side by side on its nets.
# The netlist writer puts a delay cell's A and Y pins on two lines.
own-selftest-hold: $(OWN_NETLIST_DEP)
	@mkdir -p $(OWN_SELFTEST)
	@awk '/^ *HB[0-9]+xp67_ASAP7_75t_/ { first = $$0; getline second; \
	      if (second !~ /^ *\.Y\(.*\);$$/) { print "selftest hold_buffers: unread cell " first; exit 1 } \
	      for (copy = 1; copy <= 8; copy++) { line = first; sub(/ \(/, "_" copy " (", line); print line; print second } \
	      next } 1' $(OWN_NETLIST) > $(OWN_SELFTEST)/delayed.v
	@before=$$(grep -cE '^ *HB[0-9]+xp67_ASAP7_75t_' $(OWN_NETLIST)); \
	  after=$$(grep -cE '^ *HB[0-9]+xp67_ASAP7_75t_' $(OWN_SELFTEST)/delayed.v); \
	  test $$before -gt 0 -a $$after -eq $$(( 8 * before )) \
	    || { echo "selftest hold_buffers: $$before delay cells, $$after after the copy"; exit 1; }
	$(call own_expect_miss,hold_buffers,$(OWN_PYTHON) scripts/hold_causes.py $(OWN_SELFTEST)/delayed.v \
	    --lef $(OWN_LEF) --liberty $(OWN_TT_LIBS) --max-total $(OWN_HOLD_MAX) --key $(OWN_KEY)_hold_buffers \
	    --result $(OWN_SELFTEST)/hold_buffers.txt --report $(OWN_SELFTEST)/hold_causes.rpt)

# The limits without the figure of their last macro: the power summary
# must stop rather than leave that macro out
own-selftest-macros: $(foreach run,$(OWN_POWER_RUNS),$(OWN_POWER)/$(run).instances.json)
	@mkdir -p $(OWN_SELFTEST)
	@test -n "$(OWN_MACRO_LIMITS)" || { echo "selftest power_macros: OWN_MACRO_LIMITS is not set"; exit 1; }
	@sed -E '/^macro_mw/s/, *[A-Za-z0-9_]+ *= *[0-9.]+ *\}/ }/' $(OWN_MACRO_LIMITS) > $(OWN_SELFTEST)/macro_limits.toml
	@! cmp -s $(OWN_MACRO_LIMITS) $(OWN_SELFTEST)/macro_limits.toml \
	    || { echo "selftest power_macros: no figure was removed"; exit 1; }
	@if $(OWN_PYTHON) scripts/power_summary.py \
	    $(subst --macro-limits $(OWN_MACRO_LIMITS),--macro-limits $(OWN_SELFTEST)/macro_limits.toml,$(OWN_POWER_ARGS)) \
	    --result $(OWN_SELFTEST)/power_macros.txt --report $(OWN_SELFTEST)/power_macros.rpt \
	    > $(OWN_SELFTEST)/power_macros.log 2>&1; then echo "selftest power_macros: a bad input passed"; exit 1; fi
	@grep -q '^FAIL $(OWN_KEY)_power_macros did not run: .*no power figure for' $(OWN_SELFTEST)/power_macros.log \
	    || { echo "selftest power_macros: no miss reported"; tail -n 3 $(OWN_SELFTEST)/power_macros.log; exit 1; }
	@echo "selftest power_macros: $$(grep '^FAIL' $(OWN_SELFTEST)/power_macros.log | head -n 1 | cut -c1-160)"

own-selftest-scan: $(OWN_SIM4)/scan_shift.log $(OWN_NETLIST_DEP) $(OWN_CHAINS_DEP)
	@mkdir -p $(OWN_SELFTEST)
	@awk '$$1 == 3 && $$2 != "lockup" && !dropped { dropped = 1; next } 1' $(OWN_CHAINS) > $(OWN_SELFTEST)/chains.txt
	$(call own_expect_miss,scan_shift,$(OWN_PYTHON) scripts/scan_check.py $(OWN_SIM4)/scan_shift.log \
	    $(subst --chains $(OWN_CHAINS),--chains $(OWN_SELFTEST)/chains.txt,$(OWN_SCAN_ARGS)) \
	    --result $(OWN_SELFTEST)/scan_shift.txt --report $(OWN_SELFTEST)/scan_shift.rpt)
	@awk '$$1 == 3 && $$2 != "lockup" && held < 2 { line[held++] = $$0; if (held == 2) { print line[1]; print line[0] } next } 1' \
	    $(OWN_CHAINS) > $(OWN_SELFTEST)/swapped.txt
	$(call own_expect_miss,scan_order,$(OWN_PYTHON) scripts/scan_check.py $(OWN_SIM4)/scan_shift.log \
	    $(subst --chains $(OWN_CHAINS),--chains $(OWN_SELFTEST)/swapped.txt,$(OWN_SCAN_ARGS)) \
	    --result $(OWN_SELFTEST)/scan_order.txt --report $(OWN_SELFTEST)/scan_order.rpt)
