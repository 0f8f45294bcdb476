# ============================================================================
# metal.mk  Metal-only changes on the spare cells of the routed layout
# ============================================================================
# Included from the project's Makefile after flow/flow.mk.

# ----------------------------------------------------------------------------
# Readiness trial
# ----------------------------------------------------------------------------

METAL_BUILD          ?= build/metal_trial
METAL_START          ?= $(LAYOUT_BUILD)/final.odb
METAL_PATCH          ?= eco/readiness_patch.tcl
METAL_SIGNOFF        ?= signoff/rse_metal_trial.toml
METAL_SIGNOFF_OUT    ?= build/signoff/metal_trial
METAL_SIGNOFF_CORES  ?= 4
METAL_INPUTS          = $(LAYOUT_DIR)/metal_eco.tcl $(LAYOUT_COMMON) $(METAL_PATCH) $(FLOW_SDC_FILE) $(SDC_FILE)
METAL_ENV             = BUILD_DIR=$(METAL_BUILD) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) FLOW_SDC_FILE=$(FLOW_SDC_FILE) \
                        PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) \
                        METAL_INPUT=$(METAL_BUILD)/start.odb METAL_PATCH=$(METAL_PATCH)

.PHONY: metal-trial signoff-metal-trial

# The start database is read, never made, here. Named as a prerequisite
# it would pull in the stamps of every layout stage, so its content goes
# into the trial's stamp alone. The stage runs on a copy.
$(METAL_BUILD)/final.stamp: layout-force
	@test -f $(METAL_START) || { echo "missing $(METAL_START): route the layout first"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(METAL_INPUTS) $(METAL_START); echo "$(LAYOUT_VARS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_BUILD)/final.odb: $(METAL_BUILD)/final.stamp
	@rm -f $@ $(METAL_BUILD)/final.def $(METAL_BUILD)/final.v $(METAL_BUILD)/final.spef
	@mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports
	cp $(METAL_START) $(METAL_BUILD)/start.odb
	@echo "[metal] $(METAL_PATCH) on a copy of $(METAL_START)"
	@start=$$(date +%s); \
	$(METAL_ENV) $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/metal_eco.tcl > $(METAL_BUILD)/logs/metal_eco.log 2>&1 \
	    || { tail -n 25 $(METAL_BUILD)/logs/metal_eco.log; echo "[metal] failed, log $(METAL_BUILD)/logs/metal_eco.log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	touch $(METAL_BUILD)/reports/runtime.txt; sed -i '/^metal_eco /d' $(METAL_BUILD)/reports/runtime.txt; \
	echo "metal_eco $$seconds" >> $(METAL_BUILD)/reports/runtime.txt; \
	echo "[metal] done in $$seconds s"
	@test -f $@

$(METAL_BUILD)/final.def $(METAL_BUILD)/final.v: $(METAL_BUILD)/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(METAL_BUILD)/final.gds.stamp: $(METAL_BUILD)/final.def layout-force
	@{ sha256sum scripts/merge_gds.py $(METAL_BUILD)/final.def $(GDS_LEFS) $(GDS_LIBRARIES); echo "$(GDS_TOOL)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.gds.stamp
	@echo "[metal] GDS"
	@start=$$(date +%s); \
	$(GDS_TOOL) -zz -r scripts/merge_gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(METAL_BUILD)/final.def -rd top_name=rse -rd out_file=$@.part \
	    -rd lefs_given="$(GDS_LEFS)" -rd gds_given="$(GDS_LIBRARIES)" -rd empty_given="$(LAYOUT_MACROS)" \
	    > $(METAL_BUILD)/logs/gds.log 2>&1 || { tail -n 25 $(METAL_BUILD)/logs/gds.log; exit 1; }; \
	mv $@.part $@; \
	seconds=$$(( $$(date +%s) - start )); \
	sed -i '/^gds /d' $(METAL_BUILD)/reports/runtime.txt; echo "gds $$seconds" >> $(METAL_BUILD)/reports/runtime.txt; \
	echo "[metal] GDS done in $$seconds s"

metal-trial: $(METAL_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Sign-off of the trial
# ----------------------------------------------------------------------------

signoff-metal-trial: metal-trial
	signoff run $(METAL_SIGNOFF) -j $(METAL_SIGNOFF_CORES) --out $(METAL_SIGNOFF_OUT)
