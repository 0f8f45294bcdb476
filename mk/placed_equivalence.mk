# ============================================================================
# placed_equivalence.mk  Placed netlists proved equal to the RTL
# ============================================================================
# Included from the project's Makefile after mk/rf.mk. A level with other
# layout scripts gives its own PLACED_DEF, PLACED_SCRIPTS, PLACED_BUILD and
# PLACED_EQ_DIR, and its design description as for synthesis.

PLACED_DEF      ?= $(LAYOUT_BUILD)/9_place.def
PLACED_SCRIPTS  ?= $(LAYOUT_DIR)
PLACED_BUILD    ?= build/placed
PLACED_EQ_DIR   ?= build/eqcheck_placed
PLACED_OPENROAD ?= openroad -no_splash -exit -threads 4
PLACED_LEF       = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# A proof takes seconds here. The budget keeps a stuck run from holding
# CI for the default hour.
PLACED_WALL_S   ?= 600

.PHONY: equivalence-placed equivalence-placed-selftest rf-equivalence-placed placed-force

placed-force:

# ----------------------------------------------------------------------------
# Netlist of the placed layout
# ----------------------------------------------------------------------------

PLACED_LAYOUT_INPUTS = $(PLACED_DEF) scripts/write_netlist.tcl $(PLACED_SCRIPTS)/load.tcl $(PLACED_SCRIPTS)/settings.tcl

$(PLACED_BUILD)/layout.sha256: $(PLACED_DEF) placed-force
	@mkdir -p $(@D)
	@sha256sum $(PLACED_LAYOUT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Taps are left out, as in the final stage's netlist
$(PLACED_BUILD)/netlist.txt: $(PLACED_BUILD)/layout.sha256 scripts/cell_count.py
	@rm -f $@
	@echo "[placed] netlist of $(PLACED_DEF)"
	@DEF=$(PLACED_DEF) NETLIST_OUT=$(PLACED_BUILD)/rse.v BUILD_DIR=$(PLACED_BUILD)/session \
	  LAYOUT_SCRIPTS=$(PLACED_SCRIPTS) LOGIC_ONLY=1 $(PLACED_OPENROAD) scripts/write_netlist.tcl \
	  > $(PLACED_BUILD)/netlist.log 2>&1 || { tail -n 20 $(PLACED_BUILD)/netlist.log; exit 1; }
	@$(PYTHON) scripts/cell_count.py $(PLACED_BUILD)/rse.v > $(PLACED_BUILD)/cell_count.txt
	@{ grep -E '^(WARNING|ERROR|netlist )' $(PLACED_BUILD)/netlist.log; \
	   grep -E '^total ' $(PLACED_BUILD)/cell_count.txt; } > $@.new
	@mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------------
# Equivalence with the RTL, scan_en held low
# ----------------------------------------------------------------------------

# Redone when the netlist, the RTL, the synthesis hints, the job or a
# tool's version changes. The job's folder is removed first, since its
# rule compares dates.
PLACED_EQ_INPUTS = $(PLACED_BUILD)/rse.v $(DESIGN_JSON) $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIBS) \
                   tools/eqcheck.yaml.in tools/tools.mk scripts/remove_ports.py mk/placed_equivalence.mk

$(PLACED_BUILD)/check.sha256: $(PLACED_BUILD)/netlist.txt $(SYNTH_NETLIST) placed-force
	@{ $(EQ_VERSIONS) && sha256sum $(PLACED_EQ_INPUTS) \
	   && find $(EQ_STAGES) -type f | LC_ALL=C sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PLACED_BUILD)/verdict.txt: $(PLACED_BUILD)/check.sha256
	@rm -f $@
	@rm -rf $(PLACED_EQ_DIR)
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_BUILD)/rse.v EQ_DIR=$(PLACED_EQ_DIR) \
	  EQ_WALL_S=$(PLACED_WALL_S)
	@cp $(PLACED_EQ_DIR)/verdict.txt $@

equivalence-placed: $(PLACED_BUILD)/verdict.txt
	@cat $<

# The derivative's layout runs in sub-makes on one folder, so the stages
# run before the check in one recipe
rf-equivalence-placed: rf-synth
	@$(MAKE) --no-print-directory rf-layout-place
	@$(RF_SUBMAKE) equivalence-placed PLACED_DEF=$(RF_LAYOUT_BUILD)/9_place.def PLACED_SCRIPTS=$(RF_SCRIPTS) \
	  PLACED_BUILD=$(RF_BUILD)/placed$(RF_SUFFIX) PLACED_EQ_DIR=$(RF_BUILD)/eqcheck_placed$(RF_SUFFIX)

# ----------------------------------------------------------------------------
# The check on a netlist with one fault
# ----------------------------------------------------------------------------

# Only a verdict of inequality passes. A run that gives no answer, is
# refused or stops is a failure of the selftest.
PLACED_SELFTEST := $(PLACED_BUILD)/selftest

equivalence-placed-selftest: $(PLACED_BUILD)/verdict.txt
	@mkdir -p $(PLACED_SELFTEST)
	@$(PYTHON) scripts/plant_fault.py $(PLACED_BUILD)/rse.v $(PLACED_SELFTEST)/rse.v --lef $(PLACED_LEF) \
	  > $(PLACED_SELFTEST)/fault.txt && cat $(PLACED_SELFTEST)/fault.txt
	@rm -rf $(PLACED_EQ_DIR)_selftest
	@if $(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_SELFTEST)/rse.v EQ_DIR=$(PLACED_EQ_DIR)_selftest \
	    EQ_WALL_S=$(PLACED_WALL_S) > $(PLACED_SELFTEST)/equivalence.log 2>&1; then \
	  echo "selftest equivalence-placed: the netlist with the fault was proved equal"; exit 1; \
	fi
	@outcome=$$(cat $(PLACED_EQ_DIR)_selftest/outcome.txt 2>/dev/null); \
	  if [ "$$outcome" != unequal ]; then \
	    echo "selftest equivalence-placed: outcome $${outcome:-missing}, where a difference was expected"; \
	    tail -n 5 $(PLACED_SELFTEST)/equivalence.log; exit 1; \
	  fi
	@cat $(PLACED_EQ_DIR)_selftest/verdict.new
	@echo "selftest equivalence-placed: the netlist with the fault differs, as it must"
