# ------------------------------------------------------------------
# flow.mk  Layout stages, redone when their inputs' content changes
# ------------------------------------------------------------------

# Each stage's stamp holds the hashes of its script, the settings, the
# previous database and its other inputs. The stamp is rewritten only
# when that content differs, so a stage reruns on changed content and
# never on a new date alone.

LAYOUT_DIR      := flow
LAYOUT_BUILD    ?= build/flow
NETLIST         ?= build/synth/rse.v
SDC_FILE        ?= constraints/func.sdc
FLOW_SDC_FILE   ?= constraints/flow.sdc
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
PYTHON          ?= python3

# Place and route command, named by the tools' make include; the
# scripts take OpenROAD's commands alone, so OpenROAD runs them too
PNR             ?= openroad
PNR_FLAGS       ?= -no_splash -exit -threads 4
IMAGE_TOOL      ?= openroad -no_splash -exit

# Options of the place and route command's own, from the tools' make
# include; OpenROAD runs the scripts without them
PNR_HOOKS       ?=
LAYOUT_COMMON   := $(LAYOUT_DIR)/settings.tcl $(LAYOUT_DIR)/load.tcl $(PNR_HOOKS)
LAYOUT_VARS      = NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) FLOW_SDC_FILE=$(FLOW_SDC_FILE) PLATFORM_DIR=$(PLATFORM_DIR) \
                   PNR=$(PNR) $(PNR_FLAGS)
LAYOUT_ENV       = BUILD_DIR=$(LAYOUT_BUILD) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) FLOW_SDC_FILE=$(FLOW_SDC_FILE) \
                   PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS)

.PHONY: layout layout-floorplan layout-macros layout-pins layout-pdn layout-taps \
        layout-scan-swap layout-global-place layout-scan-stitch layout-spares layout-place \
        layout-clock-tree layout-global-route layout-detail-route layout-eco layout-recover layout-final \
        layout-gds layout-route-image layout-clock-report layout-clock-report-selftest layout-routed \
        layout-image layout-check layout-check-selftest layout-clean layout-force layout-locked

layout-force:

# ------------------------------------------------------------------
# Stage template: name, script, previous database, other inputs
# ------------------------------------------------------------------

define layout_stage
$(LAYOUT_BUILD)/$(1).stamp: $(3) $(4) layout-force
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ sha256sum $(LAYOUT_DIR)/$(2) $(LAYOUT_COMMON) $(3) $(4); echo "$(LAYOUT_VARS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1).odb: $(LAYOUT_BUILD)/$(1).stamp
	@rm -f $$@
	@echo "[layout] $(1)"
	@start=$$$$(date +%s); \
	$(LAYOUT_ENV) $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/$(2) > $(LAYOUT_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -n 25 $(LAYOUT_BUILD)/logs/$(1).log; echo "[layout] $(1) failed, log $(LAYOUT_BUILD)/logs/$(1).log"; exit 1; }; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	touch $(LAYOUT_BUILD)/reports/runtime.txt; sed -i '/^$(1) /d' $(LAYOUT_BUILD)/reports/runtime.txt; \
	echo "$(1) $$$$seconds" >> $(LAYOUT_BUILD)/reports/runtime.txt; \
	echo "[layout] $(1) done in $$$$seconds s"
	@test -f $$@
endef

$(eval $(call layout_stage,1_floorplan,floorplan.tcl,,$(NETLIST) $(SDC_FILE)))
$(eval $(call layout_stage,2_macros,macros.tcl,$(LAYOUT_BUILD)/1_floorplan.odb,))
$(eval $(call layout_stage,3_pins,pins.tcl,$(LAYOUT_BUILD)/2_macros.odb,views/rse.lef))
$(eval $(call layout_stage,4_pdn,pdn.tcl,$(LAYOUT_BUILD)/3_pins.odb,))
$(eval $(call layout_stage,5_taps,taps.tcl,$(LAYOUT_BUILD)/4_pdn.odb,))
$(eval $(call layout_stage,6_scan_swap,scan_swap.tcl,$(LAYOUT_BUILD)/5_taps.odb,))
$(eval $(call layout_stage,7_global_place,global_place.tcl,$(LAYOUT_BUILD)/6_scan_swap.odb,$(SDC_FILE)))
$(eval $(call layout_stage,8_scan_stitch,scan_stitch.tcl,$(LAYOUT_BUILD)/7_global_place.odb,))
$(eval $(call layout_stage,8_spares,spares.tcl,$(LAYOUT_BUILD)/8_scan_stitch.odb,$(LAYOUT_DIR)/spare_plan.tcl))
$(eval $(call layout_stage,9_place,detail_place.tcl,$(LAYOUT_BUILD)/8_spares.odb,$(SDC_FILE)))
$(eval $(call layout_stage,10_clock_tree,clock_tree.tcl,$(LAYOUT_BUILD)/9_place.odb,$(FLOW_SDC_FILE) $(SDC_FILE)))
$(eval $(call layout_stage,11_global_route,global_route.tcl,$(LAYOUT_BUILD)/10_clock_tree.odb,$(FLOW_SDC_FILE) $(SDC_FILE) \
    $(LAYOUT_DIR)/scan_reorder.tcl $(LAYOUT_BUILD)/8_scan_chains.txt))
$(eval $(call layout_stage,12_detail_route,detail_route.tcl,$(LAYOUT_BUILD)/11_global_route.odb,$(FLOW_SDC_FILE) $(SDC_FILE)))
$(eval $(call layout_stage,13_eco,eco.tcl,$(LAYOUT_BUILD)/12_detail_route.odb,$(FLOW_SDC_FILE) $(SDC_FILE)))
$(eval $(call layout_stage,14_recover,recover.tcl,$(LAYOUT_BUILD)/13_eco.odb,$(FLOW_SDC_FILE) $(SDC_FILE)))
$(eval $(call layout_stage,final,final.tcl,$(LAYOUT_BUILD)/14_recover.odb,$(FLOW_SDC_FILE) $(SDC_FILE)))

# The floorplan, placement and final stages write DEF beside their
# database, the final stage its netlist too, and the scan stages list
# their chains
$(LAYOUT_BUILD)/1_floorplan.def: $(LAYOUT_BUILD)/1_floorplan.odb
$(LAYOUT_BUILD)/9_place.def: $(LAYOUT_BUILD)/9_place.odb
$(LAYOUT_BUILD)/8_scan_chains.txt: $(LAYOUT_BUILD)/8_scan_stitch.odb
$(LAYOUT_BUILD)/11_scan_chains.txt: $(LAYOUT_BUILD)/11_global_route.odb
$(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/final.v: $(LAYOUT_BUILD)/final.odb

layout-floorplan:    $(LAYOUT_BUILD)/1_floorplan.odb
layout-macros:       $(LAYOUT_BUILD)/2_macros.odb
layout-pins:         $(LAYOUT_BUILD)/3_pins.odb
layout-pdn:          $(LAYOUT_BUILD)/4_pdn.odb
layout-taps:         $(LAYOUT_BUILD)/5_taps.odb
layout-scan-swap:    $(LAYOUT_BUILD)/6_scan_swap.odb
layout-global-place: $(LAYOUT_BUILD)/7_global_place.odb
layout-scan-stitch:  $(LAYOUT_BUILD)/8_scan_stitch.odb
layout-spares:       $(LAYOUT_BUILD)/8_spares.odb
layout-place:        $(LAYOUT_BUILD)/9_place.odb
layout-clock-tree:   $(LAYOUT_BUILD)/10_clock_tree.odb
layout-global-route: $(LAYOUT_BUILD)/11_global_route.odb
layout-detail-route: $(LAYOUT_BUILD)/12_detail_route.odb
layout-eco:          $(LAYOUT_BUILD)/13_eco.odb
layout-recover:      $(LAYOUT_BUILD)/14_recover.odb
layout-final:        $(LAYOUT_BUILD)/final.odb

# ------------------------------------------------------------------
# Spare cell plan
# ------------------------------------------------------------------

# flow/spare_plan.tcl is generated by this rule and committed. It was made
# from the placed layout of release 1.3 (commit cf6aefd), and the plan
# must not follow its own spares: rebuild that layout to 9_place.def,
# then give its DEF as SPARE_PLAN_DEF.
SPARE_PLAN_DEF    ?= $(LAYOUT_BUILD)/9_place.def
SPARE_PLAN_SOURCE ?= the placed layout of release 1.3 (commit cf6aefd)
SPARE_PLAN_MARGIN := 1.0

.PHONY: spare-plan
spare-plan:
	@! grep -q ' spare_g' $(SPARE_PLAN_DEF) || { echo "$(SPARE_PLAN_DEF) holds spares already"; exit 1; }
	$(PYTHON) scripts/spare_plan.py $(SPARE_PLAN_DEF) --lef $(GDS_LEFS) --settings $(LAYOUT_DIR)/settings.tcl \
	    --margin $(SPARE_PLAN_MARGIN) --source "$(SPARE_PLAN_SOURCE)" -o $(LAYOUT_DIR)/spare_plan.tcl

# ------------------------------------------------------------------
# Pictures and floorplan check
# ------------------------------------------------------------------

define layout_image
$(LAYOUT_BUILD)/$(1).png.stamp: $(LAYOUT_BUILD)/$(1).odb layout-force
	@{ sha256sum $(LAYOUT_DIR)/image.tcl $(LAYOUT_COMMON) $(LAYOUT_BUILD)/$(1).def; echo "$(IMAGE_TOOL)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1).png: $(LAYOUT_BUILD)/$(1).png.stamp
	@echo "[layout] picture of $(1)"
	@$(LAYOUT_ENV) IMAGE_NAME=$(1) QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) $(LAYOUT_DIR)/image.tcl \
	    > $(LAYOUT_BUILD)/logs/image_$(1).log 2>&1 || { tail -n 25 $(LAYOUT_BUILD)/logs/image_$(1).log; exit 1; }
	@test -f $$@
endef

$(eval $(call layout_image,9_place))
$(eval $(call layout_image,final))

layout-image: $(LAYOUT_BUILD)/9_place.png
layout-route-image: $(LAYOUT_BUILD)/final.png

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings $(LAYOUT_DIR)/settings.tcl \
                  --platform $(PLATFORM_DIR) --start $(LAYOUT_BUILD)/1_floorplan.def

layout-check: $(LAYOUT_BUILD)/9_place.def $(LAYOUT_BUILD)/1_floorplan.def
	@$(CHECK_FLOORPLAN) $(LAYOUT_BUILD)/9_place.def > $(LAYOUT_BUILD)/reports/check_floorplan.rpt; \
	status=$$?; cat $(LAYOUT_BUILD)/reports/check_floorplan.rpt; exit $$status

# The check must fail a layout whose first macro is turned R90, and one
# whose outline is moved by a row and two sites
layout-check-selftest: $(LAYOUT_BUILD)/9_place.def $(LAYOUT_BUILD)/1_floorplan.def
	@mkdir -p $(LAYOUT_BUILD)/selftest
	@awk '$$1 == "DIEAREA" { $$7 += 108; $$8 += 270 } 1' $(LAYOUT_BUILD)/9_place.def > $(LAYOUT_BUILD)/selftest/moved.def
	@if $(CHECK_FLOORPLAN) $(LAYOUT_BUILD)/selftest/moved.def > $(LAYOUT_BUILD)/selftest/moved.log 2>&1; then \
	    echo "check_floorplan.py passed a moved outline"; exit 1; \
	fi
	@grep -E 'FAIL (die|core)_area' $(LAYOUT_BUILD)/selftest/moved.log
	@echo "check_floorplan.py fails the moved outline, as it must"
	@sed -E '0,/(fakeram_[0-9x]+ \+ FIXED \( [0-9]+ [0-9]+ \)) F?N ;/s//\1 W ;/' \
	    $(LAYOUT_BUILD)/9_place.def > $(LAYOUT_BUILD)/selftest/turned.def
	@grep -q 'FIXED ( [0-9]* [0-9]* ) W ;' $(LAYOUT_BUILD)/selftest/turned.def
	@if $(CHECK_FLOORPLAN) $(LAYOUT_BUILD)/selftest/turned.def > $(LAYOUT_BUILD)/selftest/check.log 2>&1; then \
	    echo "check_floorplan.py passed a macro turned R90"; exit 1; \
	fi
	@grep FAIL $(LAYOUT_BUILD)/selftest/check.log
	@echo "check_floorplan.py fails the turned macro, as it must"

layout: layout-place layout-image layout-check

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The cells' layouts from the platform; the SRAMs have none and stay
# black boxes drawn as their LEF pins
GDS_TOOL        ?= klayout
LAYOUT_FLAVORS  := R L SL
LAYOUT_MACROS   := fakeram_256x128 fakeram_256x64
GDS_LEFS         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavor,$(LAYOUT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                   $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_LIBRARIES    = $(foreach flavor,$(LAYOUT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(LAYOUT_BUILD)/final.gds.stamp: $(LAYOUT_BUILD)/final.def layout-force
	@{ sha256sum scripts/merge_gds.py $(LAYOUT_BUILD)/final.def $(GDS_LEFS) $(GDS_LIBRARIES); echo "$(GDS_TOOL)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_BUILD)/final.gds: $(LAYOUT_BUILD)/final.gds.stamp
	@echo "[layout] GDS"
	@start=$$(date +%s); \
	$(GDS_TOOL) -zz -r scripts/merge_gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(LAYOUT_BUILD)/final.def -rd top_name=rse -rd out_file=$@.part \
	    -rd lefs_given="$(GDS_LEFS)" -rd gds_given="$(GDS_LIBRARIES)" -rd empty_given="$(LAYOUT_MACROS)" \
	    > $(LAYOUT_BUILD)/logs/gds.log 2>&1 || { tail -n 25 $(LAYOUT_BUILD)/logs/gds.log; exit 1; }; \
	mv $@.part $@; \
	seconds=$$(( $$(date +%s) - start )); \
	sed -i '/^gds /d' $(LAYOUT_BUILD)/reports/runtime.txt; echo "gds $$seconds" >> $(LAYOUT_BUILD)/reports/runtime.txt; \
	echo "[layout] GDS done in $$seconds s"

layout-gds: $(LAYOUT_BUILD)/final.gds

# ------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------

# Insertion delay and skew on the extracted final layout; fails over the
# specification's limits
CLOCK_REPORT_RUN = $(LAYOUT_ENV) $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/clock_report.tcl

layout-clock-report: $(LAYOUT_BUILD)/final.odb
	@rm -f $(LAYOUT_BUILD)/reports/clock_latency.rpt
	@$(CLOCK_REPORT_RUN) > $(LAYOUT_BUILD)/logs/clock_report.log 2>&1; status=$$?; \
	cat $(LAYOUT_BUILD)/reports/clock_latency.rpt 2>/dev/null || tail -n 25 $(LAYOUT_BUILD)/logs/clock_report.log; \
	exit $$status

# The report must fail a core_clk limit below the tree's latency
layout-clock-report-selftest: $(LAYOUT_BUILD)/final.odb
	@mkdir -p $(LAYOUT_BUILD)/selftest
	@rm -f $(LAYOUT_BUILD)/selftest/clock_latency.rpt
	@if CLOCK_LATENCY_LIMITS="core_clk 200 cfg_clk 420" CLOCK_REPORT=$(LAYOUT_BUILD)/selftest/clock_latency.rpt \
	    $(CLOCK_REPORT_RUN) > $(LAYOUT_BUILD)/selftest/clock_report.log 2>&1; then \
	    echo "clock_report.tcl passed a core_clk limit of 200 ps"; exit 1; \
	fi
	@grep FAIL $(LAYOUT_BUILD)/selftest/clock_latency.rpt
	@echo "clock_report.tcl fails the lowered limit, as it must"

layout-routed: layout-final layout-gds layout-route-image layout-clock-report

# ------------------------------------------------------------------
# Routed layout for makes side by side
# ------------------------------------------------------------------

# The halves of make signoff may run as two makes at once, and both
# reach the netlist and the routed layout through this rule alone. It
# holds a lock on the layout folder while it brings them up to date, and
# only the holder rewrites stamps and runs stages. A make that waited
# finds every stamp unchanged and runs no stage again.
LAYOUT_LOCK := $(LAYOUT_BUILD)/.lock

layout-locked:
	@mkdir -p $(LAYOUT_BUILD) && flock $(LAYOUT_LOCK) \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth layout-routed

layout-clean:
	rm -f $(LAYOUT_BUILD)/*.odb $(LAYOUT_BUILD)/*.def $(LAYOUT_BUILD)/*.stamp $(LAYOUT_BUILD)/*.png \
	    $(LAYOUT_BUILD)/*.spef $(LAYOUT_BUILD)/*.guide $(LAYOUT_BUILD)/final.v $(LAYOUT_BUILD)/final.gds \
	    $(LAYOUT_BUILD)/8_scan_chains.txt $(LAYOUT_BUILD)/11_scan_chains.txt
	rm -rf $(LAYOUT_BUILD)/logs $(LAYOUT_BUILD)/reports $(LAYOUT_BUILD)/selftest
