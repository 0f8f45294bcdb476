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

# Redone when the content of a copied file or a patch changes. The stamp
# is written under a name of each shell's own, since the levels' rules may
# run side by side and each checks this copy.
$(ECO2_BUILD)/src.sha256: eco2-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	  { find $(ECO2_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum; \
	    sha256sum $(ECO2_PATCHES); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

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

# ----------------------------------------------------------------------------
# Metal-only change on the 1.4 routed database
# ----------------------------------------------------------------------------

ECO2_LAYOUT  := $(ECO2_BUILD)/flow
ECO2_PATCH   := eco/soft_irq_patch.tcl
ECO2_START   := $(LAYOUT_BUILD)/final.odb

$(eval $(call metal_change,$(ECO2_LAYOUT),$(ECO2_PATCH),$(ECO2_START),function))

.PHONY: eco2-edit eco2-layout eco2-routed eco2-clock-report eco2-allowance eco2-chains

# The edit alone, without the route: the nets that the change touches,
# from which the sign-off goal on rerouted nets is set
$(ECO2_BUILD)/edit/metal_nets.txt: $(ECO2_PATCH) $(METAL_COMMON) $(ECO2_START)
	@mkdir -p $(ECO2_BUILD)/edit/logs $(ECO2_BUILD)/edit/reports
	@cp $(ECO2_START) $(ECO2_BUILD)/edit/start.odb
	env BUILD_DIR=$(ECO2_BUILD)/edit $(METAL_ENV) METAL_INPUT=$(ECO2_BUILD)/edit/start.odb METAL_PATCH=$(ECO2_PATCH) \
	  METAL_MODE=function $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/metal_eco.tcl > $(ECO2_BUILD)/edit/logs/metal_eco.log 2>&1 \
	  || { tail -n 25 $(ECO2_BUILD)/edit/logs/metal_eco.log; exit 1; }

eco2-edit: $(ECO2_BUILD)/edit/metal_nets.txt

eco2-allowance: $(ECO2_BUILD)/edit/metal_nets.txt scripts/metal_allowance.py
	$(PYTHON) scripts/metal_allowance.py --plan $(ECO2_BUILD)/edit/metal_nets.txt \
	  --changes $(ECO2_BUILD)/edit/metal_changes.txt --report $(ECO2_BUILD)/allowance.rpt
	@cat $(ECO2_BUILD)/allowance.rpt

eco2-layout: $(ECO2_LAYOUT)/final.odb

# The chain listing of the changed layout, order and clock of each flop,
# traced from its routed netlist for the floorplan and scan shift checks
$(ECO2_LAYOUT)/scan_chains.txt: $(ECO2_LAYOUT)/final.v scripts/chain_listing.py scripts/netlist.py
	$(PYTHON) scripts/chain_listing.py $(ECO2_LAYOUT)/final.v --lef $(OWN_LEF) --settings flow/settings.tcl \
	  --out $@ --report $(ECO2_LAYOUT)/reports/scan_chains.rpt

eco2-chains: $(ECO2_LAYOUT)/scan_chains.txt

# Insertion delay and skew of the changed layout, as the release's report
eco2-clock-report: $(ECO2_LAYOUT)/final.odb
	@rm -f $(ECO2_LAYOUT)/reports/clock_latency.rpt
	@env BUILD_DIR=$(ECO2_LAYOUT) $(METAL_ENV) $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/clock_report.tcl \
	    > $(ECO2_LAYOUT)/logs/clock_report.log 2>&1; status=$$?; \
	cat $(ECO2_LAYOUT)/reports/clock_latency.rpt 2>/dev/null || tail -n 25 $(ECO2_LAYOUT)/logs/clock_report.log; \
	exit $$status

# The views and own checks read these files alone, so that runs of them
# side by side never make the clock report twice at once
ECO2_ROUTED := $(ECO2_LAYOUT)/final.gds $(ECO2_LAYOUT)/scan_chains.txt

eco2-routed: $(ECO2_ROUTED) eco2-clock-report

# ----------------------------------------------------------------------------
# Hand-off views of release 1.5
# ----------------------------------------------------------------------------

# The release's view rules on the changed layout, in a folder of its own
ECO2_HANDOFF      := $(ECO2_BUILD)/handoff
ECO2_OWN_VARS      = OWN_BUILD=$(ECO2_BUILD)/own OWN_BENCH=$(ECO2_SRC)/tb/rse_tb.sv OWN_KEY=rse_eco2
ECO2_HANDOFF_VARS  = HANDOFF=$(ECO2_HANDOFF) HANDOFF_ODB=$(ECO2_LAYOUT)/final.odb HANDOFF_DEF=$(ECO2_LAYOUT)/final.def \
                     HANDOFF_NETLIST=$(ECO2_LAYOUT)/final.v HANDOFF_SPEF=$(ECO2_LAYOUT)/final.spef \
                     HANDOFF_GDS=$(ECO2_LAYOUT)/final.gds HANDOFF_SPARE_FLAGS=--mark-used $(ECO2_OWN_VARS)

.PHONY: eco2-handoff eco2-handoff-views eco2-own eco2-own-selftest eco2-equivalence-final

eco2-handoff: eco2-src $(ECO2_ROUTED)
	$(MAKE) --no-print-directory handoff-level $(ECO2_HANDOFF_VARS)

eco2-handoff-views: $(ECO2_ROUTED)
	$(MAKE) --no-print-directory handoff-views $(ECO2_HANDOFF_VARS)

# ----------------------------------------------------------------------------
# Own checks of the change
# ----------------------------------------------------------------------------

eco2-own: eco2-src $(ECO2_ROUTED)
	$(MAKE) --no-print-directory own-checks $(ECO2_OWN_VARS) OWN_LAYOUT=$(ECO2_LAYOUT) OWN_START=$(LAYOUT_BUILD)/1_floorplan.def \
	  OWN_DEF=$(ECO2_LAYOUT)/final.def \
	  OWN_SPEF=$(ECO2_LAYOUT)/final.spef OWN_CHAINS=$(ECO2_LAYOUT)/scan_chains.txt

# After eco2-own, whose power runs and results the power selftests take
eco2-own-selftest: eco2-src $(ECO2_ROUTED)
	$(MAKE) --no-print-directory own-selftest $(ECO2_OWN_VARS) OWN_LAYOUT=$(ECO2_LAYOUT) \
	  OWN_START=$(LAYOUT_BUILD)/1_floorplan.def OWN_DEF=$(ECO2_LAYOUT)/final.def \
	  OWN_SPEF=$(ECO2_LAYOUT)/final.spef OWN_CHAINS=$(ECO2_LAYOUT)/scan_chains.txt

# The changed layout's netlist against the patched RTL
eco2-equivalence-final: eco2-synth $(ECO2_LAYOUT)/final.v
	@mkdir -p $(ECO2_BUILD)/checked
	@cp $(ECO2_LAYOUT)/final.v $(ECO2_BUILD)/checked/final.v
	@cp $(ECO2_LAYOUT)/metal_registers.txt $(ECO2_BUILD)/checked/registers.txt
	$(ECO2_SUBMAKE) eqcheck EQ_NETLIST=$(ECO2_BUILD)/checked/final.v EQ_STAGES=$(ECO2_BUILD)/synth/stages \
	  EQ_DIR=$(ECO2_BUILD)/eqcheck_final EQ_PAIRS=$(ECO2_BUILD)/checked/registers.txt

# doc/images/eco2.png is generated by this rule and committed: the groups
# of the pool, with the spares that release 1.5 uses marked apart
.PHONY: eco2-doc-image
eco2-doc-image: $(ECO2_LAYOUT)/final.gds views/rse_eco2_spares.csv scripts/spare_picture.py
	@mkdir -p doc/images
	$(GDS_TOOL) -zz -r scripts/spare_picture.py -rd gds_file=$(ECO2_LAYOUT)/final.gds \
	  -rd spares_file=views/rse_eco2_spares.csv -rd out_file=doc/images/eco2.png -rd width=480 \
	  > $(ECO2_LAYOUT)/logs/doc_image.log 2>&1 || { tail -n 5 $(ECO2_LAYOUT)/logs/doc_image.log; exit 1; }
