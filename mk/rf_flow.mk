# ============================================================================
# rf_flow.mk  Layout stages of the derivative rse_rf
# ============================================================================
# Included from the project's Makefile after flow/flow.mk. The derivative
# runs the stages of flow/flow.mk in a sub-make whose scripts are flow/*.tcl
# with rf/flow/*.tcl laid over them, so the 1.4 scripts and build/flow
# stay as they are.

RF_NETLIST      ?= build/rf/synth/rse.v
RF_SDC_FILE     ?= $(SDC_FILE)
RF_FLOW_SDC     ?= $(FLOW_SDC_FILE)
RF_MACROS       := fakeram_256x128 fakeram_256x64 fakeregfile_128x64

# A variant of the floorplan appends rf/flow/variants/NAME.tcl to the
# settings. Variants, and the layout with RF_SPARES=0, take the plan
# without spares and build in folders of their own.
RF_VARIANT      ?=
RF_SPARES       ?= 1
RF_SUFFIX       := $(if $(RF_VARIANT),_$(RF_VARIANT))$(if $(filter 0,$(RF_SPARES)),_nospares)
RF_LAYOUT_BUILD := build/rf/flow$(RF_SUFFIX)
RF_SCRIPTS      := build/rf/scripts$(RF_SUFFIX)
RF_VARIANT_FILE := $(if $(RF_VARIANT),rf/flow/variants/$(RF_VARIANT).tcl)
RF_SPARE_PLAN   := $(if $(RF_SUFFIX),rf/flow/spare_plan_none.tcl,$(firstword $(wildcard rf/flow/spare_plan.tcl) \
                   rf/flow/spare_plan_none.tcl))

RF_OWN_SCRIPTS   = $(sort $(wildcard rf/flow/*.tcl))
RF_FLOW_MAKE     = $(MAKE) --no-print-directory LAYOUT_DIR=$(RF_SCRIPTS) LAYOUT_BUILD=$(RF_LAYOUT_BUILD) \
                   NETLIST=$(RF_NETLIST) SDC_FILE=$(RF_SDC_FILE) FLOW_SDC_FILE=$(RF_FLOW_SDC) \
                   LAYOUT_MACROS="$(RF_MACROS)" SPARE_PLAN_SOURCE="the placed layout of rse_rf without spares"

.PHONY: rf-scripts rf-outline rf-layout-floorplan rf-layout-macros rf-layout-pins rf-layout-pdn \
        rf-layout-taps rf-layout-global-place rf-layout-place rf-layout-clock-tree rf-layout-global-route \
        rf-layout-detail-route rf-layout-final rf-layout-gds rf-layout-image rf-layout-route-image \
        rf-layout-check rf-layout-check-selftest rf-layout-route-trial rf-layout-congestion-image \
        rf-layout-routed rf-layout rf-spare-plan rf-spare-plan-write rf-layout-clean

# ----------------------------------------------------------------------------
# Scripts
# ----------------------------------------------------------------------------

# Assembled afresh on every call; a file is rewritten only when its
# content changes, since the stages' stamps hash content alone
rf-scripts:
	@mkdir -p $(RF_SCRIPTS).new
	@rm -f $(RF_SCRIPTS).new/*
	@cp flow/*.tcl $(RF_SCRIPTS).new/
	@cp $(RF_OWN_SCRIPTS) $(RF_SCRIPTS).new/
	@cp $(RF_SPARE_PLAN) $(RF_SCRIPTS).new/spare_plan.tcl
	@if [ -n "$(RF_VARIANT_FILE)" ]; then \
	  test -f "$(RF_VARIANT_FILE)" || { echo "no variant $(RF_VARIANT_FILE)"; exit 1; }; \
	  cat $(RF_VARIANT_FILE) >> $(RF_SCRIPTS).new/settings.tcl; \
	fi
	@mkdir -p $(RF_SCRIPTS)
	@for file in $(RF_SCRIPTS)/*.tcl; do \
	  test -e "$$file" || continue; \
	  test -e $(RF_SCRIPTS).new/$$(basename $$file) || rm -f $$file; \
	done
	@for file in $(RF_SCRIPTS).new/*.tcl; do \
	  cmp -s $$file $(RF_SCRIPTS)/$$(basename $$file) || cp $$file $(RF_SCRIPTS)/; \
	done
	@rm -rf $(RF_SCRIPTS).new

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline of the specification's rule from the synthesized netlist,
# and the operand row against its core width. It writes a report only:
# the frozen outline stands in rf/flow/settings.tcl.
rf-outline: rf-scripts
	@mkdir -p $(RF_LAYOUT_BUILD)/logs $(RF_LAYOUT_BUILD)/reports
	@BUILD_DIR=$(RF_LAYOUT_BUILD) NETLIST=$(RF_NETLIST) SDC_FILE=$(RF_SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PNR_HOOKS=$(PNR_HOOKS) $(PNR) $(PNR_FLAGS) $(RF_SCRIPTS)/outline.tcl > $(RF_LAYOUT_BUILD)/logs/outline.log 2>&1; \
	status=$$?; cat $(RF_LAYOUT_BUILD)/reports/outline.rpt 2>/dev/null || tail -n 25 $(RF_LAYOUT_BUILD)/logs/outline.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

rf-layout-floorplan:     rf-scripts ; @$(RF_FLOW_MAKE) layout-floorplan
rf-layout-macros:        rf-scripts ; @$(RF_FLOW_MAKE) layout-macros
rf-layout-pins:          rf-scripts ; @$(RF_FLOW_MAKE) layout-pins
rf-layout-pdn:           rf-scripts ; @$(RF_FLOW_MAKE) layout-pdn
rf-layout-taps:          rf-scripts ; @$(RF_FLOW_MAKE) layout-taps
rf-layout-global-place:  rf-scripts ; @$(RF_FLOW_MAKE) layout-global-place
rf-layout-place:         rf-scripts ; @$(RF_FLOW_MAKE) layout-place
rf-layout-clock-tree:    rf-scripts ; @$(RF_FLOW_MAKE) layout-clock-tree
rf-layout-global-route:  rf-scripts ; @$(RF_FLOW_MAKE) layout-global-route
rf-layout-detail-route:  rf-scripts ; @$(RF_FLOW_MAKE) layout-detail-route
rf-layout-final:         rf-scripts ; @$(RF_FLOW_MAKE) layout-final
rf-layout-gds:           rf-scripts ; @$(RF_FLOW_MAKE) layout-gds
rf-layout-image:         rf-scripts ; @$(RF_FLOW_MAKE) layout-image
rf-layout-route-image:   rf-scripts ; @$(RF_FLOW_MAKE) layout-route-image
rf-layout-check:         rf-scripts ; @$(RF_FLOW_MAKE) layout-check
rf-layout-routed:        rf-scripts ; @$(RF_FLOW_MAKE) layout-routed
rf-layout-clean:                    ; @$(RF_FLOW_MAKE) layout-clean

# Global routes of the placed layout, before the clock tree, to judge a
# floorplan by its overflow, and the congestion map of those routes
rf-layout-route-trial:       rf-scripts ; @$(RF_FLOW_MAKE) $(RF_LAYOUT_BUILD)/9_route_trial.odb
rf-layout-congestion-image:  rf-scripts ; @$(RF_FLOW_MAKE) $(RF_LAYOUT_BUILD)/9_congestion.png

rf-layout: rf-layout-place rf-layout-image rf-layout-check rf-layout-route-trial rf-layout-congestion-image

# The stock selftest of the floorplan check, then a queue macro turned
# to face away from the accumulator
rf-layout-check-selftest: rf-scripts
	@$(RF_FLOW_MAKE) layout-check-selftest
	@sed -E '/fakeregfile_128x64 \+ FIXED/s/\) FN ;/) N ;/; t; /fakeregfile_128x64 \+ FIXED/s/\) N ;/) FN ;/' \
	    $(RF_LAYOUT_BUILD)/9_place.def > $(RF_LAYOUT_BUILD)/selftest/queue_turned.def
	@! cmp -s $(RF_LAYOUT_BUILD)/9_place.def $(RF_LAYOUT_BUILD)/selftest/queue_turned.def
	@if $(PYTHON) scripts/check_floorplan.py --settings $(RF_SCRIPTS)/settings.tcl --platform $(PLATFORM_DIR) \
	    --start $(RF_LAYOUT_BUILD)/1_floorplan.def $(RF_LAYOUT_BUILD)/selftest/queue_turned.def \
	    > $(RF_LAYOUT_BUILD)/selftest/queue_turned.log 2>&1; then \
	    echo "check_floorplan.py passed a queue macro facing away"; exit 1; \
	fi
	@grep -E 'FAIL macro_queue_orient' $(RF_LAYOUT_BUILD)/selftest/queue_turned.log
	@echo "check_floorplan.py fails the queue macro facing away, as it must"

# ----------------------------------------------------------------------------
# Spare cell plan
# ----------------------------------------------------------------------------

# rf/flow/spare_plan.tcl is generated by this rule and committed, from the
# derivative's placed layout without spares
rf-spare-plan:
	@$(MAKE) --no-print-directory rf-layout-place RF_SPARES=0
	@$(MAKE) --no-print-directory RF_SPARES=0 rf-spare-plan-write

rf-spare-plan-write:
	@$(RF_FLOW_MAKE) spare-plan SPARE_PLAN_DEF=$(RF_LAYOUT_BUILD)/9_place.def
	@cp $(RF_SCRIPTS)/spare_plan.tcl rf/flow/spare_plan.tcl
	@echo "[rf] rf/flow/spare_plan.tcl from $(RF_LAYOUT_BUILD)/9_place.def"

# ----------------------------------------------------------------------------
# Stages of the derivative alone
# ----------------------------------------------------------------------------

ifneq ($(filter build/rf/%,$(LAYOUT_DIR)),)
$(eval $(call layout_stage,9_route_trial,route_trial.tcl,$(LAYOUT_BUILD)/9_place.odb,$(SDC_FILE)))

$(LAYOUT_BUILD)/9_route_trial.def: $(LAYOUT_BUILD)/9_route_trial.odb

$(LAYOUT_BUILD)/9_congestion.png: $(LAYOUT_BUILD)/9_route_trial.def $(LAYOUT_DIR)/congestion_image.tcl
	@echo "[layout] congestion map of 9_route_trial"
	@$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -threads 4 $(LAYOUT_DIR)/congestion_image.tcl \
	    > $(LAYOUT_BUILD)/logs/image_congestion.log 2>&1 || { tail -n 25 $(LAYOUT_BUILD)/logs/image_congestion.log; exit 1; }
	@test -f $@
endif

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# doc/images/rf_*.png are generated by this rule and committed: the two
# arrangements placed without spares (make rf-layout RF_SPARES=0 and
# RF_VARIANT=queue_on_row first), and the kept layout routed
RF_IMAGE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(RF_NETLIST) SDC_FILE=$(RF_SDC_FILE)

.PHONY: rf-doc-images
rf-doc-images:
	@mkdir -p doc/images
	$(RF_IMAGE_ENV) BUILD_DIR=build/rf/flow_nospares IMAGE_NAME=9_place IMAGE_WIDTH=480 \
	  IMAGE_OUT=doc/images/rf_arrangement_1.png $(IMAGE_TOOL) build/rf/scripts_nospares/image.tcl > /dev/null
	$(RF_IMAGE_ENV) BUILD_DIR=build/rf/flow_queue_on_row IMAGE_NAME=9_place IMAGE_WIDTH=480 \
	  IMAGE_OUT=doc/images/rf_arrangement_2.png $(IMAGE_TOOL) build/rf/scripts_queue_on_row/image.tcl > /dev/null
	$(RF_IMAGE_ENV) BUILD_DIR=build/rf/flow IMAGE_NAME=final IMAGE_WIDTH=480 \
	  IMAGE_OUT=doc/images/rf_routed.png $(IMAGE_TOOL) build/rf/scripts/image.tcl > /dev/null
