# ============================================================================
# metal.mk  Metal-only changes on the spare cells of the routed layout
# ============================================================================
# Included from the project's Makefile after flow/flow.mk.

METAL_ENV     = NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) FLOW_SDC_FILE=$(FLOW_SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
                PNR_HOOKS=$(PNR_HOOKS)
METAL_COMMON  = $(LAYOUT_DIR)/metal_eco.tcl $(LAYOUT_DIR)/metal_function.tcl $(LAYOUT_DIR)/metal_route.tcl \
                $(LAYOUT_DIR)/metal_final.tcl scripts/metal_splice.py $(LAYOUT_COMMON) $(FLOW_SDC_FILE) $(SDC_FILE)

# ----------------------------------------------------------------------------
# One change: $(1) build folder, $(2) patch, $(3) start database, $(4) mode
# ----------------------------------------------------------------------------

# The start database is read, never made, here. Named as a prerequisite
# it would pull in the stamps of every layout stage, so its content goes
# into the change's stamp alone. The stage runs on a copy.
#
# The function mode edits the database (metal_eco.tcl), cuts the held
# nets at their removed pins, routes the touched nets with every other
# wire held (metal_route.tcl), splices that wiring into the edited DEF
# and checks the result (metal_final.tcl). The move mode is release
# 1.4's stage, which routes in the database and frees the touched nets
# to M7.
define metal_change
$(1)/final.stamp: layout-force
	@test -f $(3) || { echo "missing $(3): route the layout first"; exit 1; }
	@mkdir -p $$(@D)
	@{ sha256sum $(METAL_COMMON) $(2) $(3); echo "$(LAYOUT_VARS) $(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/final.odb: $(1)/final.stamp
	@rm -f $$@ $(1)/final.def $(1)/final.v $(1)/final.spef $(1)/metal_*
	@mkdir -p $(1)/logs $(1)/reports
	cp $(3) $(1)/start.odb
	@echo "[metal] $(2) on a copy of $(3), $(4) mode"
	@start=$$$$(date +%s); \
	env BUILD_DIR=$(1) $(METAL_ENV) METAL_INPUT=$(1)/start.odb METAL_PATCH=$(2) METAL_MODE=$(4) \
	    $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/metal_eco.tcl > $(1)/logs/metal_eco.log 2>&1 \
	    || { tail -n 25 $(1)/logs/metal_eco.log; echo "[metal] failed, log $(1)/logs/metal_eco.log"; exit 1; }; \
	if [ "$(4)" = function ]; then \
	  $(PYTHON) scripts/metal_splice.py cut --edited $(1)/metal_patched.def --plan $(1)/metal_nets.txt \
	      --out $(1)/metal_cut.def --report $(1)/reports/metal_cut.rpt || exit 1; \
	  env BUILD_DIR=$(1) $(METAL_ENV) $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/metal_route.tcl > $(1)/logs/metal_route.log 2>&1 \
	      || { tail -n 25 $(1)/logs/metal_route.log; echo "[metal] route failed, log $(1)/logs/metal_route.log"; exit 1; }; \
	  $(PYTHON) scripts/metal_splice.py splice --edited $(1)/metal_cut.def --routed $(1)/metal_routed.def \
	      --plan $(1)/metal_nets.txt --branches $(1)/metal_branches.txt \
	      --out $(1)/metal_spliced.def --report $(1)/reports/metal_splice.rpt || exit 1; \
	  env BUILD_DIR=$(1) $(METAL_ENV) $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/metal_final.tcl > $(1)/logs/metal_final.log 2>&1 \
	      || { tail -n 25 $(1)/logs/metal_final.log; rm -f $(1)/final.odb $(1)/final.def; \
	           echo "[metal] checks failed, log $(1)/logs/metal_final.log"; exit 1; }; \
	fi; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	touch $(1)/reports/runtime.txt; sed -i '/^metal_eco /d' $(1)/reports/runtime.txt; \
	echo "metal_eco $$$$seconds" >> $(1)/reports/runtime.txt; \
	echo "[metal] done in $$$$seconds s"
	@test -f $$@

$(1)/final.def $(1)/final.v $(1)/final.spef: $(1)/final.odb

$(1)/final.gds.stamp: $(1)/final.def layout-force
	@{ sha256sum scripts/merge_gds.py $(1)/final.def $(GDS_LEFS) $(GDS_LIBRARIES); echo "$(GDS_TOOL)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/final.gds: $(1)/final.gds.stamp
	@echo "[metal] GDS of $(1)"
	@start=$$$$(date +%s); \
	$(GDS_TOOL) -zz -r scripts/merge_gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(1)/final.def -rd top_name=rse -rd out_file=$$@.part \
	    -rd lefs_given="$(GDS_LEFS)" -rd gds_given="$(GDS_LIBRARIES)" -rd empty_given="$(LAYOUT_MACROS)" \
	    > $(1)/logs/gds.log 2>&1 || { tail -n 25 $(1)/logs/gds.log; exit 1; }; \
	mv $$@.part $$@; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	sed -i '/^gds /d' $(1)/reports/runtime.txt; echo "gds $$$$seconds" >> $(1)/reports/runtime.txt; \
	echo "[metal] GDS done in $$$$seconds s"
endef

# ----------------------------------------------------------------------------
# Readiness trial
# ----------------------------------------------------------------------------

METAL_BUILD          ?= build/metal_trial
METAL_START          ?= $(LAYOUT_BUILD)/final.odb
METAL_PATCH          ?= eco/readiness_patch.tcl
METAL_MODE           ?= function
METAL_SIGNOFF        ?= signoff/rse_metal_trial.toml
METAL_SIGNOFF_OUT    ?= build/signoff/metal_trial
METAL_SIGNOFF_CORES  ?= 4

$(eval $(call metal_change,$(METAL_BUILD),$(METAL_PATCH),$(METAL_START),$(METAL_MODE)))

.PHONY: metal-trial signoff-metal-trial

metal-trial: $(METAL_BUILD)/final.gds

signoff-metal-trial: metal-trial
	signoff run $(METAL_SIGNOFF) -j $(METAL_SIGNOFF_CORES) --out $(METAL_SIGNOFF_OUT)
