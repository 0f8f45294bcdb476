# ============================================================================
# eco3_signoff.mk  Own checks, hand-off and sign-off after change 3
# ============================================================================
# Included from the project's Makefile after mk/rf_signoff.mk. The rules
# of mk/signoff.mk and mk/handoff.mk run on each level's changed layout,
# in folders of its own under build/eco3/LEVEL.

# ----------------------------------------------------------------------------
# Variables of each level
# ----------------------------------------------------------------------------

define eco3_own_vars
OWN_BUILD=$(ECO3_BUILD)/$(1)/own OWN_LAYOUT=$(ECO3_BUILD)/$(1)/flow OWN_DEF=$(ECO3_BUILD)/$(1)/flow/final.def \
OWN_SPEF=$(ECO3_BUILD)/$(1)/flow/final.spef OWN_CHAINS=$(ECO3_BUILD)/$(1)/flow/scan_chains.txt \
OWN_BENCH=$(ECO3_BUILD)/$(1)/src/tb/rse_tb.sv
endef

ECO3_OWN_rse      = $(call eco3_own_vars,rse) OWN_KEY=rse OWN_START=$(LAYOUT_BUILD)/1_floorplan.def
ECO3_OWN_rse_eco2 = $(call eco3_own_vars,rse_eco2) OWN_KEY=rse_eco2 OWN_START=$(LAYOUT_BUILD)/1_floorplan.def
ECO3_OWN_rse_rf   = $(RF_OWN_VARS) $(call eco3_own_vars,rse_rf)

define eco3_handoff_vars
HANDOFF=$(ECO3_BUILD)/$(1)/handoff HANDOFF_ODB=$(ECO3_BUILD)/$(1)/flow/final.odb \
HANDOFF_DEF=$(ECO3_BUILD)/$(1)/flow/final.def HANDOFF_NETLIST=$(ECO3_BUILD)/$(1)/flow/final.v \
HANDOFF_SPEF=$(ECO3_BUILD)/$(1)/flow/final.spef HANDOFF_GDS=$(ECO3_BUILD)/$(1)/flow/final.gds \
HANDOFF_SPARE_FLAGS=--mark-used $(ECO3_OWN_$(1))
endef

ECO3_HANDOFF_rse      = $(call eco3_handoff_vars,rse)
ECO3_HANDOFF_rse_eco2 = $(call eco3_handoff_vars,rse_eco2)
ECO3_HANDOFF_rse_rf   = LAYOUT_DIR=$(RF_SCRIPTS) LAYOUT_BUILD=$(RF_LAYOUT_BUILD) LAYOUT_MACROS="$(RF_MACROS)" \
                        $(call eco3_handoff_vars,rse_rf)

# Committed views of each level, named with its prefix. rse_eco2 keeps
# the abstract of rse, which it must equal.
ECO3_VIEWS_rse       = $(HANDOFF_VIEWS)
ECO3_VIEWS_rse_eco2  = $(filter-out rse.lef,$(HANDOFF_VIEWS))
ECO3_VIEWS_rse_rf    = $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Rules of each level
# ----------------------------------------------------------------------------

define eco3_signoff_level
.PHONY: eco3-own-$(1) eco3-own-selftest-$(1) eco3-handoff-$(1) eco3-handoff-views-$(1) eco3-views-$(1) \
        eco3-signoff-command-$(1) eco3-signoff-$(1)

eco3-own-$(1): eco3-src-$(1) eco3-routed-$(1)
	$$(MAKE) --no-print-directory own-checks $$(ECO3_OWN_$(1))

# After eco3-own, whose power runs and results the power selftests take
eco3-own-selftest-$(1): eco3-src-$(1) eco3-routed-$(1)
	$$(MAKE) --no-print-directory own-selftest $$(ECO3_OWN_$(1))

eco3-handoff-$(1): eco3-src-$(1) eco3-routed-$(1)
	$$(MAKE) --no-print-directory handoff-level $$(ECO3_HANDOFF_$(1))

eco3-handoff-views-$(1): eco3-routed-$(1)
	$$(MAKE) --no-print-directory handoff-views $$(ECO3_HANDOFF_$(1))

# views/ keeps each level's abstract, timing views and spare list
eco3-views-$(1): eco3-handoff-views-$(1)
	@for file in $$(ECO3_VIEWS_$(1)); do \
	  committed=views/$$$${file/rse/$(1)}; \
	  if cmp -s $(ECO3_BUILD)/$(1)/handoff/$$$$file $$$$committed; then echo "$$$$committed unchanged"; \
	  else cp $(ECO3_BUILD)/$(1)/handoff/$$$$file $$$$committed; echo "$$$$committed updated"; fi; \
	done

eco3-signoff-command-$(1): eco3-src-$(1) eco3-synth-$(1) eco3-routed-$(1) eco3-handoff-views-$(1)
	signoff run signoff/$(1).toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS)

eco3-signoff-$(1):
	@status=0; \
	$$(MAKE) eco3-signoff-command-$(1) || status=1; \
	$$(MAKE) eco3-own-$(1) || status=1; \
	$(if $(filter rse_rf,$(1)),$$(MAKE) eco3-trace-compare || status=1;) \
	exit $$$$status
endef

$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_signoff_level,$(level))))

.PHONY: eco3-views eco3-own eco3-own-selftest
eco3-views: $(foreach level,$(ECO3_LEVELS),eco3-views-$(level))
	@cmp -s $(ECO3_BUILD)/rse_eco2/handoff/rse.lef views/rse.lef && echo "views/rse.lef equals the abstract of rse_eco2" \
	  || { echo "eco3: the abstract of rse_eco2 differs from views/rse.lef"; exit 1; }
eco3-own: $(foreach level,$(ECO3_LEVELS),eco3-own-$(level))
eco3-own-selftest: $(foreach level,$(ECO3_LEVELS),eco3-own-selftest-$(level))

# ----------------------------------------------------------------------------
# Port traces of rse_rf against release 1.5, both after the change
# ----------------------------------------------------------------------------

ECO3_TRACE := $(ECO3_BUILD)/rse_rf/trace

.PHONY: eco3-trace-compare
eco3-trace-compare: eco3-src-rse_eco2 eco3-src-rse_rf
	@echo "[eco3] bench runs with port traces on release 1.5 and on rse_rf"
	$(call rf_trace_runs,$(ECO3_BUILD)/rse_eco2/src,$(ECO3_TRACE)/1.5)
	$(call rf_trace_runs,$(ECO3_BUILD)/rse_rf/src,$(ECO3_TRACE)/rf)
	$(PYTHON) scripts/port_trace_compare.py --reference $(ECO3_TRACE)/1.5 --candidate $(ECO3_TRACE)/rf \
	  --labels 1.5 rse_rf --report $(ECO3_TRACE)/compare.txt $(RF_TRACE_RUNS)

# ----------------------------------------------------------------------------
# The hand-off of the levels
# ----------------------------------------------------------------------------

HANDOFF_LEVELS          := rse rse_eco2 rse_rf
HANDOFF_FOLDER_rse       = $(ECO3_BUILD)/rse/handoff
HANDOFF_FOLDER_rse_eco2  = $(ECO3_BUILD)/rse_eco2/handoff
HANDOFF_FOLDER_rse_rf    = $(ECO3_BUILD)/rse_rf/handoff

handoff: $(foreach level,$(ECO3_LEVELS),eco3-handoff-$(level))
