# ============================================================================
# eco2.mk  Engineering change 2, software interrupt in metal alone
# ============================================================================
# Included from the project's Makefile after mk/metal.mk. The 1.4 sources
# stay as they are: the change is a set of patches applied to a copy under
# build/eco2/src, and a metal-only stage on the 1.4 routed database.

ECO2_BUILD    := build/eco2
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_DESIGN   := $(ECO2_SRC)/design.json
ECO2_PATCHES  := $(wildcard eco/rtl.patch eco/design.patch eco/model.patch eco/tb.patch)
ECO2_COPIED   := design.json rtl model tb tests sim

.PHONY: eco2-src eco2-model-test eco2-synth eco2-equivalence eco2-registers eco2-force

eco2-force:

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Redone when the content of a copied file or a patch changes
$(ECO2_BUILD)/src.sha256: eco2-force
	@mkdir -p $(@D)
	@{ find $(ECO2_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum; \
	   sha256sum $(ECO2_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/applied.txt: $(ECO2_BUILD)/src.sha256
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r $(ECO2_COPIED) $(ECO2_SRC)/
	@find $(ECO2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@rm -f $@.part
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.part; \
	done
	@mv $@.part $@
	@echo "[eco2] patched copy in $(ECO2_SRC): $$(tr '\n' ' ' < $@)"

eco2-src: $(ECO2_SRC)/applied.txt

eco2-model-test: eco2-src
	cd $(ECO2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL and its equivalence
# ----------------------------------------------------------------------------

# Sub-makes with the patched design description get the change's own
# synthesis and equivalence folders, so that neither can rebuild the
# release's netlist or layout
ECO2_SUBMAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO2_DESIGN) SYNTH_DIR=$(ECO2_BUILD)/synth

# The reference for equivalence: the patched RTL through the release's
# synthesis script and settings
eco2-synth: eco2-src
	$(ECO2_SUBMAKE) synth

eco2-equivalence: eco2-synth
	@mkdir -p $(ECO2_BUILD)/checked
	@cp $(ECO2_BUILD)/synth/rse.v $(ECO2_BUILD)/checked/synth.v
	$(ECO2_SUBMAKE) eqcheck EQ_NETLIST=$(ECO2_BUILD)/checked/synth.v EQ_STAGES=$(ECO2_BUILD)/synth/stages \
	  EQ_DIR=$(ECO2_BUILD)/eqcheck

# New registers, and registers whose next-state cone differs, between the
# 1.4 netlist and the patched one
$(ECO2_BUILD)/registers.rpt: $(SYNTH_NETLIST) scripts/register_diff.py eco2-synth
	$(PYTHON) scripts/register_diff.py --before $(SYNTH_NETLIST) --after $(ECO2_BUILD)/synth/rse.v --report $@

eco2-registers: $(ECO2_BUILD)/registers.rpt
	@cat $<
