# ============================================================================
# eco3.mk  Engineering change 3, port handshakes at reset onset
# ============================================================================
# Included from the project's Makefile after mk/rf.mk. The released
# sources stay as they are: each level's copy (1.4 from the checkout,
# 1.5 and rse_rf from their own copies) gets the patches of eco3/ under
# build/eco3/LEVEL/src, and the change goes onto each level's routed
# database in metal alone.

ECO3_BUILD    := build/eco3
ECO3_PATCHES  := $(wildcard eco3/rtl.patch eco3/tb.patch)
ECO3_WRITER   := scripts/copy_design.py
ECO3_LEVELS   := rse rse_eco2 rse_rf
ECO3_COPIED   := design.json rtl model tb tests sim

# Copy of each level's sources before the change
ECO3_BASE_rse      := .
ECO3_BASE_rse_eco2 := $(ECO2_SRC)
ECO3_BASE_rse_rf   := $(RF_SRC)
ECO3_MAKE_rse      :=
ECO3_MAKE_rse_eco2 := eco2-src
ECO3_MAKE_rse_rf   := rf-src

.PHONY: eco3-src eco3-force

eco3-force:

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# Redone when a copied file or a patch changes. The stamp is written
# under a name of each shell's own, since the levels' rules may run side
# by side.
define eco3_copy
$(ECO3_BUILD)/$(1)/src.sha256: $(ECO3_MAKE_$(1)) eco3-force
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; \
	  ( cd $(ECO3_BASE_$(1)) && find $(ECO3_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum ) > $$$$new; \
	  sha256sum $(ECO3_PATCHES) $(ECO3_WRITER) >> $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi

$(ECO3_BUILD)/$(1)/src/applied.txt: $(ECO3_BUILD)/$(1)/src.sha256
	@rm -rf $(ECO3_BUILD)/$(1)/src
	@mkdir -p $(ECO3_BUILD)/$(1)/src
	@cd $(ECO3_BASE_$(1)) && cp -r $(ECO3_COPIED) $(CURDIR)/$(ECO3_BUILD)/$(1)/src/
	@find $(ECO3_BUILD)/$(1)/src -name __pycache__ -prune -exec rm -rf {} +
	@rm -f $$@.part
	@for patch in $(ECO3_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO3_BUILD)/$(1)/src < $$$$patch \
	    || { echo "eco3: $$$$patch does not apply to $(1)"; exit 1; }; \
	  echo "$$$$patch" >> $$@.part; \
	done
	$(PYTHON) $(ECO3_WRITER) $(ECO3_BASE_$(1))/design.json --from-dir $(ECO3_BASE_$(1)) --to-dir $(ECO3_BUILD)/$(1)/src \
	  -o $(ECO3_BUILD)/$(1)/src/design.json
	@mv $$@.part $$@
	@echo "[eco3] $(1) copy in $(ECO3_BUILD)/$(1)/src: $$$$(tr '\n' ' ' < $$@)"

eco3-src-$(1): $(ECO3_BUILD)/$(1)/src/applied.txt
endef

$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_copy,$(level))))

eco3-src: $(foreach level,$(ECO3_LEVELS),eco3-src-$(level))

# ----------------------------------------------------------------------------
# Synthesis of each patched copy, the reference for equivalence
# ----------------------------------------------------------------------------

ECO3_SUBMAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO3_BUILD)/$(1)/src/design.json SYNTH_DIR=$(ECO3_BUILD)/$(1)/synth

# Release 1.5's spare flops that took registers, for its level
ECO3_PAIRS_rse      :=
ECO3_PAIRS_rse_eco2 := $(ECO2_LAYOUT)/metal_registers.txt
ECO3_PAIRS_rse_rf   :=

# ----------------------------------------------------------------------------
# Metal-only change on each level's routed database
# ----------------------------------------------------------------------------

# The change runs in the make of the level's layout scripts: this one for
# 1.4 and 1.5, the derivative's (mk/rf_flow.mk) for rse_rf
ECO3_PATCH          := eco3/reset_edge_patch.tcl
ECO3_START_rse      := build/flow/final.odb
ECO3_START_rse_eco2 := $(ECO2_LAYOUT)/final.odb
ECO3_START_rse_rf   := $(RF_LAYOUT_BUILD)/final.odb
ECO3_ROUTED_rse      := layout-locked
ECO3_ROUTED_rse_eco2 := eco2-routed
ECO3_ROUTED_rse_rf   := rf-routed

ifeq ($(LAYOUT_DIR),flow)
$(eval $(call metal_change,$(ECO3_BUILD)/rse/flow,$(ECO3_PATCH),$(ECO3_START_rse),function))
$(eval $(call metal_change,$(ECO3_BUILD)/rse_eco2/flow,$(ECO3_PATCH),$(ECO3_START_rse_eco2),function))
endif
ifeq ($(LAYOUT_DIR),$(RF_SCRIPTS))
$(eval $(call metal_change,$(ECO3_BUILD)/rse_rf/flow,$(ECO3_PATCH),$(ECO3_START_rse_rf),function))
endif

ECO3_MAKE_LAYOUT_rse      = $(MAKE) --no-print-directory
ECO3_MAKE_LAYOUT_rse_eco2 = $(MAKE) --no-print-directory
ECO3_MAKE_LAYOUT_rse_rf   = $(RF_FLOW_MAKE)
ECO3_SCRIPTS_rse          := flow
ECO3_SCRIPTS_rse_eco2     := flow
ECO3_SCRIPTS_rse_rf        = $(RF_SCRIPTS)
ECO3_NETLIST_rse          := build/synth/rse.v
ECO3_NETLIST_rse_eco2     := build/synth/rse.v
ECO3_NETLIST_rse_rf       := $(RF_NETLIST)
ECO3_MACROS_rse           := fakeram_256x128 fakeram_256x64
ECO3_MACROS_rse_eco2      := fakeram_256x128 fakeram_256x64
ECO3_MACROS_rse_rf        := $(RF_MACROS)

# The edit alone, without the route: the nets that the change touches,
# from which each level's sign-off goal on rerouted nets is set
define eco3_level
.PHONY: eco3-synth-$(1) eco3-equivalence-$(1) eco3-edit-$(1) eco3-allowance-$(1) eco3-layout-$(1) \
        eco3-routed-$(1) eco3-clock-report-$(1)

eco3-synth-$(1): eco3-src-$(1)
	$(call ECO3_SUBMAKE,$(1)) synth

eco3-equivalence-$(1): eco3-synth-$(1) eco3-routed-$(1)
	@mkdir -p $(ECO3_BUILD)/$(1)/checked
	@cp $(ECO3_BUILD)/$(1)/flow/final.v $(ECO3_BUILD)/$(1)/checked/final.v
	@$(if $(ECO3_PAIRS_$(1)),cp $(ECO3_PAIRS_$(1)) $(ECO3_BUILD)/$(1)/checked/registers.txt,rm -f $(ECO3_BUILD)/$(1)/checked/registers.txt)
	$(call ECO3_SUBMAKE,$(1)) equivalence EQ_NETLIST=$(ECO3_BUILD)/$(1)/checked/final.v \
	  EQ_STAGES=$(ECO3_BUILD)/$(1)/synth/stages EQ_DIR=$(ECO3_BUILD)/$(1)/eqcheck_final \
	  $(if $(ECO3_PAIRS_$(1)),EQ_PAIRS=$(ECO3_BUILD)/$(1)/checked/registers.txt)

eco3-edit-$(1): $(ECO3_ROUTED_$(1))
	@mkdir -p $(ECO3_BUILD)/$(1)/edit/logs $(ECO3_BUILD)/$(1)/edit/reports
	@cp $(ECO3_START_$(1)) $(ECO3_BUILD)/$(1)/edit/start.odb
	env BUILD_DIR=$(ECO3_BUILD)/$(1)/edit NETLIST=$(ECO3_NETLIST_$(1)) SDC_FILE=$(SDC_FILE) FLOW_SDC_FILE=$(FLOW_SDC_FILE) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) METAL_INPUT=$(ECO3_BUILD)/$(1)/edit/start.odb \
	  METAL_PATCH=$(ECO3_PATCH) METAL_MODE=function $(PNR) $(PNR_FLAGS) $(ECO3_SCRIPTS_$(1))/metal_eco.tcl \
	  > $(ECO3_BUILD)/$(1)/edit/logs/metal_eco.log 2>&1 || { tail -n 25 $(ECO3_BUILD)/$(1)/edit/logs/metal_eco.log; exit 1; }
	@grep '^reset_edge:' $(ECO3_BUILD)/$(1)/edit/logs/metal_eco.log | sort -u

eco3-allowance-$(1): eco3-edit-$(1) scripts/metal_allowance.py
	$(PYTHON) scripts/metal_allowance.py --plan $(ECO3_BUILD)/$(1)/edit/metal_nets.txt \
	  --changes $(ECO3_BUILD)/$(1)/edit/metal_changes.txt --report $(ECO3_BUILD)/$(1)/allowance.rpt
	@cat $(ECO3_BUILD)/$(1)/allowance.rpt

eco3-layout-$(1): $(ECO3_ROUTED_$(1))
	$(ECO3_MAKE_LAYOUT_$(1)) $(ECO3_BUILD)/$(1)/flow/final.gds

# The chain listing of the changed layout, traced from its routed
# netlist, and its insertion delay and skew
$(ECO3_BUILD)/$(1)/flow/scan_chains.txt: $(ECO3_BUILD)/$(1)/flow/final.v scripts/chain_listing.py scripts/netlist.py
	$(PYTHON) scripts/chain_listing.py $$< \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	    $(foreach macro,$(ECO3_MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --settings $(ECO3_SCRIPTS_$(1))/settings.tcl --out $$@ --report $(ECO3_BUILD)/$(1)/flow/reports/scan_chains.rpt

eco3-clock-report-$(1): eco3-layout-$(1)
	@rm -f $(ECO3_BUILD)/$(1)/flow/reports/clock_latency.rpt
	@env BUILD_DIR=$(ECO3_BUILD)/$(1)/flow NETLIST=$(ECO3_NETLIST_$(1)) SDC_FILE=$(SDC_FILE) FLOW_SDC_FILE=$(FLOW_SDC_FILE) \
	    PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(PNR_FLAGS) $(ECO3_SCRIPTS_$(1))/clock_report.tcl \
	    > $(ECO3_BUILD)/$(1)/flow/logs/clock_report.log 2>&1; status=$$$$?; \
	cat $(ECO3_BUILD)/$(1)/flow/reports/clock_latency.rpt 2>/dev/null || tail -n 25 $(ECO3_BUILD)/$(1)/flow/logs/clock_report.log; \
	exit $$$$status

eco3-routed-$(1): eco3-layout-$(1)
	$(MAKE) --no-print-directory $(ECO3_BUILD)/$(1)/flow/scan_chains.txt
	$(MAKE) --no-print-directory eco3-clock-report-$(1)
endef

$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_level,$(level))))

.PHONY: eco3-layout eco3-routed eco3-equivalence
eco3-layout: $(foreach level,$(ECO3_LEVELS),eco3-layout-$(level))
eco3-routed: $(foreach level,$(ECO3_LEVELS),eco3-routed-$(level))
eco3-equivalence: $(foreach level,$(ECO3_LEVELS),eco3-equivalence-$(level))
