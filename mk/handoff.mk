# ============================================================================
# handoff.mk  Hand-off views of the routed rse block
# ============================================================================
# Included from the project's Makefile after flow/flow.mk and mk/signoff.mk.

HANDOFF          ?= build/handoff
HANDOFF_CORNERS  := SS TT FF
HANDOFF_COMMIT   := views
HANDOFF_HEADER   := Generated from the routed layout by mk/handoff.mk (make eco3-views)

# The routed layout is read and never made here: the stamps below change
# with its content alone, so no layout stage reruns for the views
HANDOFF_ODB      := $(LAYOUT_BUILD)/final.odb
HANDOFF_DEF      := $(LAYOUT_BUILD)/final.def
HANDOFF_NETLIST  := $(LAYOUT_BUILD)/final.v
HANDOFF_SPEF     := $(LAYOUT_BUILD)/final.spef
HANDOFF_GDS      := $(LAYOUT_BUILD)/final.gds
HANDOFF_MODES    := func shift
HANDOFF_SDC_HELP := /opt/signoff/sdc.tcl
HANDOFF_SPARE_FLAGS ?=

HANDOFF_ENV       = BUILD_DIR=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_ODB=$(HANDOFF_ODB) \
                    HANDOFF_SPEF=$(HANDOFF_SPEF)
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_LOGS     := $(HANDOFF)/logs

HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),rse_$(corner).lib)
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),rse_$(corner).spef)
HANDOFF_VIEWS    := rse.lef $(HANDOFF_LIBS) rse_spares.csv
HANDOFF_FILES    := rse.gds rse.lef $(HANDOFF_LIBS) rse.v rse_physical.v rse_spares.csv $(HANDOFF_SPEFS) \
                    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),rse_$(mode)_$(corner).sdc)) \
                    rse_power_TT.rpt

.PHONY: handoff handoff-level handoff-views handoff-parent handoff-force

handoff-force:

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# Name, files, other words, prerequisites. A stamp holds the hashes of its
# files and the words, and is rewritten only when they change.

define handoff_stamp
$(HANDOFF)/stamps/$(1).sha256: handoff-force $(4)
	@mkdir -p $$(@D)
	@for file in $(2); do test -f $$$$file || { echo "handoff: missing $$$$file"; exit 1; }; done
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The writer's stamp line gives way to the project's header: header,
# written file, result
handoff_header = { echo '$(1)'; sed '1{/generated-by/d}' $(2); } > $(3).part && ! grep -q 'generated-by' $(3).part \
                 && mv $(3).part $(3) || { echo "handoff: $(3) not written without the writer's stamp"; exit 1; }

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The SRAMs stay abstracts, as in sign-off. A merge older than the DEF
# is refused rather than handed off.
$(eval $(call handoff_stamp,gds,$(HANDOFF_GDS) $(HANDOFF_DEF)))

$(HANDOFF)/rse.gds: $(HANDOFF)/stamps/gds.sha256
	@grep -qxF "$$(sha256sum $(HANDOFF_DEF))" $(HANDOFF_GDS).stamp \
	    || { echo "handoff: $(HANDOFF_GDS) was merged from another $(HANDOFF_DEF), see make layout-gds"; exit 1; }
	@cp $(HANDOFF_GDS) $@.part && mv $@.part $@
	@echo "[handoff] GDS"

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

$(eval $(call handoff_stamp,abstract,$(LAYOUT_DIR)/handoff_abstract.tcl $(LAYOUT_COMMON) $(HANDOFF_ODB),$(PNR) $(PNR_FLAGS)))

$(HANDOFF)/rse.lef $(HANDOFF)/rse_physical.v &: $(HANDOFF)/stamps/abstract.sha256
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@echo "[handoff] abstract and netlist with physical cells"
	@$(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_WORK)/rse.lef HANDOFF_VERILOG=$(HANDOFF)/rse_physical.v \
	    $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@$(call handoff_header,# $(HANDOFF_HEADER),$(HANDOFF_WORK)/rse.lef,$(HANDOFF)/rse.lef)

# The final netlist without fill, decap and taps, as the final stage wrote it
$(eval $(call handoff_stamp,netlist,$(HANDOFF_NETLIST)))

$(HANDOFF)/rse.v: $(HANDOFF)/stamps/netlist.sha256
	@cp $(HANDOFF_NETLIST) $@.part && mv $@.part $@
	@echo "[handoff] netlist"

# The spare cells with their groups, places and clock leaves
$(eval $(call handoff_stamp,spares,$(HANDOFF_DEF) scripts/spare_list.py scripts/spares.py scripts/check_floorplan.py))

$(HANDOFF)/rse_spares.csv: $(HANDOFF)/stamps/spares.sha256
	@mkdir -p $(HANDOFF_LOGS)
	@$(PYTHON) scripts/spare_list.py $(HANDOFF_DEF) --lef $(GDS_LEFS) --header "$(HANDOFF_HEADER) with scripts/spare_list.py" $(HANDOFF_SPARE_FLAGS) \
	    -o $@.part > $(HANDOFF_LOGS)/spares.log 2>&1 || { cat $(HANDOFF_LOGS)/spares.log; exit 1; }
	@mv $@.part $@
	@echo "[handoff] spare cells: $$(tail -n 1 $(HANDOFF_LOGS)/spares.log)"

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The views are written without the input drive: the model would count
# the clock port's driving cell, a cell of the slow library, into every
# arc (25 ps on ASAP7)
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/func_views.sdc

$(eval $(call handoff_stamp,view_sdc,constraints/func.sdc))

$(HANDOFF_VIEW_SDC): $(HANDOFF)/stamps/view_sdc.sha256
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' constraints/func.sdc > $@.part
	@! grep -q 'set_driving_cell' $@.part || { echo "handoff: a set_driving_cell is left in $@"; exit 1; }
	@mv $@.part $@

# One session a corner, with only that corner's libraries loaded
HANDOFF_TIMING_INPUTS := $(LAYOUT_DIR)/handoff_timing.tcl $(LAYOUT_COMMON) $(HANDOFF_ODB) $(HANDOFF_SPEF) \
                         $(HANDOFF_VIEW_SDC) $(HANDOFF_SDC_HELP)

define handoff_timing
$(eval $(call handoff_stamp,timing_$(1),$(HANDOFF_TIMING_INPUTS),$(PNR) $(PNR_FLAGS),$(HANDOFF_VIEW_SDC)))

$(HANDOFF)/rse_$(1).lib: $(HANDOFF)/stamps/timing_$(1).sha256
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@echo "[handoff] timing view at $(1)"
	@$(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_LIB=$(HANDOFF_WORK)/rse_$(1).lib \
	    $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/handoff_timing.tcl > $(HANDOFF_LOGS)/timing_$(1).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/timing_$(1).log; exit 1; }
	@test "$$$$(grep -c 'timing_type : max_clock_tree_path' $(HANDOFF_WORK)/rse_$(1).lib)" = 2 \
	    || { echo "handoff: rse_$(1).lib lacks the insertion delay of both clocks"; exit 1; }
	@$(call handoff_header,/* $(HANDOFF_HEADER) */,$(HANDOFF_WORK)/rse_$(1).lib,$(HANDOFF)/rse_$(1).lib)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(corner))))

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The ASAP7 kit has one set of extraction rules, so the final stage's
# one extraction stands for every corner. Each corner still gets a file
# of its own, as integration reads one a corner.
#
# The extraction writes no net that has neither wire nor load: at 1.4
# these are two clock buffers left without loads by the clock tree stage
# and fifteen unused adder outputs. They are added with zero parasitics,
# so that a reader finds every net of the layout annotated. A routed or
# loaded net without parasitics fails the hand-off.
HANDOFF_SPEF_NETS = $(PYTHON) scripts/spef_nets.py $(HANDOFF_DEF) $(1) --lef $(GDS_LEFS)

$(eval $(call handoff_stamp,spef,$(HANDOFF_SPEF) $(HANDOFF_DEF) scripts/spef_nets.py scripts/netlist.py))

$(addprefix $(HANDOFF)/,$(HANDOFF_SPEFS)) &: $(HANDOFF)/stamps/spef.sha256
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@$(call HANDOFF_SPEF_NETS,$(HANDOFF_SPEF)) -o $(HANDOFF_WORK)/rse.spef > $(HANDOFF_LOGS)/spef.log 2>&1 \
	    || { cat $(HANDOFF_LOGS)/spef.log; exit 1; }
	@$(call HANDOFF_SPEF_NETS,$(HANDOFF_WORK)/rse.spef) >> $(HANDOFF_LOGS)/spef.log 2>&1 \
	    || { cat $(HANDOFF_LOGS)/spef.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_WORK)/rse.spef $(HANDOFF)/rse_$$corner.spef.part && mv $(HANDOFF)/rse_$$corner.spef.part $(HANDOFF)/rse_$$corner.spef; \
	done
	@echo "[handoff] parasitics, $$(sed -n '2s/^spef_nets: \([^:]*\).*/\1/p' $(HANDOFF_LOGS)/spef.log)"

# The writer must fail the final extraction with its first net taken out
.PHONY: handoff-spef-selftest

handoff-spef-selftest: $(HANDOFF)/stamps/spef.sha256
	@mkdir -p $(HANDOFF_WORK)/selftest
	@awk '/^\*D_NET/ && !done { cut = 1 } cut && /^\*END/ { cut = 0; done = 1; next } !cut' $(HANDOFF_SPEF) \
	    > $(HANDOFF_WORK)/selftest/cut.spef
	@! cmp -s $(HANDOFF_SPEF) $(HANDOFF_WORK)/selftest/cut.spef
	@if $(call HANDOFF_SPEF_NETS,$(HANDOFF_WORK)/selftest/cut.spef) -o $(HANDOFF_WORK)/selftest/out.spef \
	    > $(HANDOFF_WORK)/selftest/cut.log 2>&1; then \
	    echo "spef_nets.py passed a SPEF without the parasitics of a routed net"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_WORK)/selftest/cut.log
	@echo "spef_nets.py fails the SPEF without that net, as it must"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# One file a mode and corner, each resolved in a session with that
# corner's libraries alone: the mean arrivals that the mode files take
# from the sign-off helper become numbers, so integration reads the file
# without the helper and without ::clock_tree_built. The sessions run in
# OpenROAD on the routed netlist, as sign-off's do: OpenROAD cannot read
# the router's database, and the router's version of the helper picks
# another register, which moved the input slack at SS by 0.25 ps.
HANDOFF_SDCS      := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),rse_$(mode)_$(corner).sdc))
HANDOFF_SDC_TOOL  ?= openroad -no_splash -exit -threads 4
HANDOFF_SDC_SLACK := 0.1
HANDOFF_SDC_ENV    = $(HANDOFF_ENV) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_NETLIST=$(HANDOFF_NETLIST)
HANDOFF_SDC_INPUTS = $(LAYOUT_DIR)/handoff_sdc.tcl $(LAYOUT_COMMON) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
                     $(HANDOFF_SDC_HELP)
handoff_sdc_mode   = $(word 1,$(subst _, ,$(1)))
handoff_sdc_corner = $(word 2,$(subst _, ,$(1)))

# Hand-off file $(1) at corner $(2) against the figures $(3) of its mode
# file with the helper: nothing of the helper is left, and in a fresh
# session on the routed netlist and its SPEF its six worst slacks are
# numbers within $(HANDOFF_SDC_SLACK) ps of those
handoff_sdc_check = \
	if grep -nE '^[[:space:]]*source([[:space:]]|$$)|at_mean_arrival|mean_clock_arrival|clock_tree_built' $(1); then \
	  echo "handoff: $(1) still needs the sign-off helper"; exit 1; \
	fi; \
	$(HANDOFF_SDC_ENV) HANDOFF_SDC_STEP=time HANDOFF_CORNER=$(2) HANDOFF_SDC=$(1) HANDOFF_FIGURES=$(basename $(1)).read.txt \
	  $(HANDOFF_SDC_TOOL) $(LAYOUT_DIR)/handoff_sdc.tcl > $(basename $(1)).read.log 2>&1 \
	  || { tail -n 20 $(basename $(1)).read.log; echo "handoff: $(1) was not timed"; exit 1; }; \
	awk -v limit=$(HANDOFF_SDC_SLACK) -v file=$(1) ' \
	  FNR == NR { want[$$1] = $$2; wanted++; next } \
	  { seen++; \
	    if (!($$1 in want) || $$2 !~ /^-?[0-9.]+$$/ || want[$$1] !~ /^-?[0-9.]+$$/) { \
	      printf "handoff: %s %s is %s, with the helper %s\n", file, $$1, $$2, want[$$1]; bad = 1; next } \
	    gap = $$2 - want[$$1]; \
	    if (gap > limit || -gap > limit) { \
	      printf "handoff: %s %s is %s ps, with the helper %s ps\n", file, $$1, $$2, want[$$1]; bad = 1 } } \
	  END { if (wanted != 6 || seen != 6) { print "handoff: " file " lacks figures"; bad = 1 } exit bad }' \
	  $(3) $(basename $(1)).read.txt

$(foreach name,$(basename $(HANDOFF_SDCS)),$(eval $(call handoff_stamp,sdc_$(name),$(HANDOFF_SDC_INPUTS) \
    constraints/$(call handoff_sdc_mode,$(name:rse_%=%)).sdc,$(HANDOFF_SDC_TOOL))))

$(addprefix $(HANDOFF)/,$(HANDOFF_SDCS)): $(HANDOFF)/rse_%.sdc: $(HANDOFF)/stamps/sdc_rse_%.sha256
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@echo "[handoff] constraints of $(call handoff_sdc_mode,$*) at $(call handoff_sdc_corner,$*)"
	@$(HANDOFF_SDC_ENV) HANDOFF_SDC_STEP=resolve HANDOFF_MODE=$(call handoff_sdc_mode,$*) \
	    HANDOFF_CORNER=$(call handoff_sdc_corner,$*) HANDOFF_MODE_SDC=constraints/$(call handoff_sdc_mode,$*).sdc \
	    HANDOFF_SDC_OUT=$(HANDOFF_WORK)/rse_$*.sdc HANDOFF_FIGURES=$(HANDOFF_WORK)/rse_$*.helper.txt \
	    HANDOFF_SDC_HEADER="Generated from the routed layout by mk/handoff.mk (make handoff)" \
	    $(HANDOFF_SDC_TOOL) $(LAYOUT_DIR)/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }
	@$(call handoff_sdc_check,$(HANDOFF_WORK)/rse_$*.sdc,$(call handoff_sdc_corner,$*),$(HANDOFF_WORK)/rse_$*.helper.txt)
	@cp $(HANDOFF_WORK)/rse_$*.sdc $@.part && mv $@.part $@

# The check must fail a file with the helper sourced again, and one whose
# late core_clk arrival is 20 ps off
HANDOFF_SDC_BAD := $(HANDOFF_WORK)/selftest

.PHONY: handoff-sdc-selftest

handoff-sdc-selftest: $(HANDOFF)/rse_func_SS.sdc
	@mkdir -p $(HANDOFF_SDC_BAD)
	@awk '/^set_input_delay/ && !done { print "source $(HANDOFF_SDC_HELP)"; done = 1 } 1' $< > $(HANDOFF_SDC_BAD)/sourced.sdc
	@if ( $(call handoff_sdc_check,$(HANDOFF_SDC_BAD)/sourced.sdc,SS,$(HANDOFF_WORK)/rse_func_SS.helper.txt) ) > $(HANDOFF_SDC_BAD)/sourced.log 2>&1; then \
	    echo "the hand-off check passed a file that sources the helper"; exit 1; \
	fi
	@grep 'handoff:' $(HANDOFF_SDC_BAD)/sourced.log
	@echo "the hand-off check fails the file that sources the helper, as it must"
	@awk '$$1 == "set" && $$2 == "core_late" { $$3 = sprintf("%.3f", $$3 + 20) } 1' $< > $(HANDOFF_SDC_BAD)/late.sdc
	@! cmp -s $< $(HANDOFF_SDC_BAD)/late.sdc
	@if ( $(call handoff_sdc_check,$(HANDOFF_SDC_BAD)/late.sdc,SS,$(HANDOFF_WORK)/rse_func_SS.helper.txt) ) > $(HANDOFF_SDC_BAD)/late.log 2>&1; then \
	    echo "the hand-off check passed a core_clk arrival 20 ps late"; exit 1; \
	fi
	@grep 'handoff:' $(HANDOFF_SDC_BAD)/late.log
	@echo "the hand-off check fails the late core_clk arrival, as it must"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The own checks' rule runs on the routed layout and reruns the
# simulation only where it finds its inputs changed. Its status is not
# taken as the verdict here, since a missed power limit still leaves a
# report. The report is copied only if that rule's stamps name this
# layout and its parasitics and the report is newer than them and than
# every run's activity.
HANDOFF_POWER_RULE ?= $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-power \
                      OWN_DEF=$(HANDOFF_DEF) OWN_SPEF=$(HANDOFF_SPEF)
HANDOFF_POWER_AFTER = $(OWN_BUILD)/stamps/def.sha256 $(OWN_BUILD)/stamps/spef.sha256 \
                      $(foreach run,$(OWN_POWER_RUNS),$(OWN_POWER)/$(run).instances.json)

$(HANDOFF)/rse_power_TT.rpt: handoff-force
	@$(HANDOFF_POWER_RULE) || echo "handoff: the power rule ended with status $$?"
	@grep -qxF "$$(sha256sum $(HANDOFF_DEF))" $(OWN_BUILD)/stamps/def.sha256 \
	    && grep -qxF "$$(sha256sum $(HANDOFF_SPEF))" $(OWN_BUILD)/stamps/spef.sha256 \
	    || { echo "handoff: the power rule's stamps name another layout than $(HANDOFF_DEF)"; exit 1; }
	@for file in $(HANDOFF_POWER_AFTER); do \
	  test $(OWN_BUILD)/power.rpt -nt $$file || { echo "handoff: $(OWN_BUILD)/power.rpt is older than $$file"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@{ echo "ESTIMATE: these figures rest on the SRAM views and models, and leave the SRAM macros out."; \
	   cat $(OWN_BUILD)/power.rpt; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "[handoff] power"; fi

# ----------------------------------------------------------------------------
# All views
# ----------------------------------------------------------------------------

# One level's files, in the folder that HANDOFF names
handoff-level: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > manifest.sha256
	@echo "[handoff] $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $(HANDOFF)/manifest.sha256"

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Each level of the hand-off names its folder and its list of files, and
# makes handoff depend on the rule that builds it (mk/eco3_signoff.mk,
# which hands off the levels after engineering change 3)
HANDOFF_LIST_rse      = $(HANDOFF_FILES)
HANDOFF_LIST_rse_eco2 = $(HANDOFF_FILES)
HANDOFF_LIST_rse_rf   = $(HANDOFF_FILES)

# Level $(1) with folder $(2) and list $(3): every file is there, is not
# empty, and is as the level's manifest gives it
handoff_level_check = \
	test -n "$(strip $(2))" -a -n "$(strip $(3))" || { echo "handoff: level $(1) has no folder or no list of files"; exit 1; }; \
	faults=0; \
	for file in $(3); do \
	  if [ ! -e $(2)/$$file ]; then echo "handoff: $(1) lacks $(2)/$$file"; faults=$$((faults + 1)); \
	  elif [ ! -s $(2)/$$file ]; then echo "handoff: $(1) has an empty $(2)/$$file"; faults=$$((faults + 1)); fi; \
	done; \
	[ $$faults = 0 ] || { echo "handoff: $(1) has $$faults of its $(words $(3)) files missing or empty"; exit 1; }; \
	[ "$$(awk '{ print $$2 }' $(2)/manifest.sha256 2>/dev/null | sort)" = "$$(printf '%s\n' $(3) | sort)" ] \
	  || { echo "handoff: $(2)/manifest.sha256 does not list the files of $(1)"; exit 1; }; \
	(cd $(2) && sha256sum --quiet -c manifest.sha256) \
	  || { echo "handoff: $(1) differs from $(2)/manifest.sha256"; exit 1; }; \
	echo "[handoff] $(1): $(words $(3)) files in $(2)"

handoff_levels_check = \
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),\
	  ( $(call handoff_level_check,$(level),$(HANDOFF_FOLDER_$(level)),$(HANDOFF_LIST_$(level))) ) || status=1;) \
	exit $$status

.PHONY: handoff-check handoff-check-selftest

handoff:
	@$(handoff_levels_check)

handoff-check:
	@$(handoff_levels_check)

# The check must fail a copy of a level with one file taken out, and one
# with a file emptied
HANDOFF_CHECK_LEVEL ?= rse
HANDOFF_CHECK_BAD   := build/handoff_selftest
handoff_check_copy   = $(call handoff_level_check,$(HANDOFF_CHECK_LEVEL),$(HANDOFF_CHECK_BAD)/$(1),$(HANDOFF_LIST_$(HANDOFF_CHECK_LEVEL)))

handoff-check-selftest:
	@rm -rf $(HANDOFF_CHECK_BAD)
	@mkdir -p $(HANDOFF_CHECK_BAD)/whole
	@cp $(addprefix $(HANDOFF_FOLDER_$(HANDOFF_CHECK_LEVEL))/,manifest.sha256 $(HANDOFF_LIST_$(HANDOFF_CHECK_LEVEL))) \
	    $(HANDOFF_CHECK_BAD)/whole/
	@( $(call handoff_check_copy,whole) ) || { echo "the copy of $(HANDOFF_CHECK_LEVEL) fails before any change"; exit 1; }
	@cp -r $(HANDOFF_CHECK_BAD)/whole $(HANDOFF_CHECK_BAD)/missing
	@rm $(HANDOFF_CHECK_BAD)/missing/$(lastword $(HANDOFF_LIST_$(HANDOFF_CHECK_LEVEL)))
	@if ( $(call handoff_check_copy,missing) ) > $(HANDOFF_CHECK_BAD)/missing.log 2>&1; then \
	    echo "the hand-off check passed a level without $(lastword $(HANDOFF_LIST_$(HANDOFF_CHECK_LEVEL)))"; exit 1; \
	fi
	@grep 'handoff:' $(HANDOFF_CHECK_BAD)/missing.log
	@echo "the hand-off check fails the level with a file taken out, as it must"
	@cp -r $(HANDOFF_CHECK_BAD)/whole $(HANDOFF_CHECK_BAD)/empty
	@: > $(HANDOFF_CHECK_BAD)/empty/$(firstword $(HANDOFF_LIST_$(HANDOFF_CHECK_LEVEL)))
	@if ( $(call handoff_check_copy,empty) ) > $(HANDOFF_CHECK_BAD)/empty.log 2>&1; then \
	    echo "the hand-off check passed a level with an empty $(firstword $(HANDOFF_LIST_$(HANDOFF_CHECK_LEVEL)))"; exit 1; \
	fi
	@grep 'handoff:' $(HANDOFF_CHECK_BAD)/empty.log
	@echo "the hand-off check fails the level with an empty file, as it must"

# The views that sign-off compares with the committed ones
handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

# ----------------------------------------------------------------------------
# Parent load test
# ----------------------------------------------------------------------------

# The committed views in a one-instance parent, read by OpenROAD in a
# session for each corner
HANDOFF_PARENT      := $(HANDOFF)/parent
HANDOFF_PARENT_TOOL ?= openroad -no_splash -exit -threads 4

handoff-parent: $(addprefix $(HANDOFF_COMMIT)/,$(HANDOFF_VIEWS)) scripts/parent_load.tcl scripts/parent_load.sdc
	@mkdir -p $(HANDOFF_PARENT)
	@for corner in $(HANDOFF_CORNERS); do \
	  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef BLOCK_LEF=$(HANDOFF_COMMIT)/rse.lef \
	    BLOCK_CORNER=$$corner BLOCK_LIB=$(HANDOFF_COMMIT)/rse_$$corner.lib \
	    PARENT_SDC=scripts/parent_load.sdc PARENT_OUT=$(HANDOFF_PARENT) \
	    $(HANDOFF_PARENT_TOOL) scripts/parent_load.tcl > $(HANDOFF_PARENT)/parent_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_PARENT)/parent_$$corner.log; exit 1; }; \
	done
	@cat $(HANDOFF_PARENT)/abstract.rpt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARENT)/timing_$(corner).txt) \
	    > $(HANDOFF_PARENT)/parent.rpt
	@cat $(HANDOFF_PARENT)/parent.rpt
