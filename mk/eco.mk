# ============================================================================
# eco.mk  Engineering change 1 on the routed layout of release 1.0
# ============================================================================
# Included from the project's Makefile. The release 1.0 sources stay as
# they are; the change is a set of patches applied to a copy under
# build/eco/src, and a layout stage on the 1.0 routed database.

ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_DESIGN   := $(ECO_SRC)/design.json
ECO_LAYOUT   := $(ECO_BUILD)/flow
ECO_PATCHES  := $(wildcard eco/rtl.patch eco/design.patch eco/model.patch eco/tb.patch)
ECO_COPIED   := design.json rtl model tb tests sim
ECO_THREADS  ?= 4

.PHONY: eco-src eco-synth eco-equivalence eco-equivalence-final eco-layout eco-routed eco-allowance eco-force

eco-force:

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Redone when the content of a copied file or a patch changes
$(ECO_BUILD)/src.sha256: eco-force
	@mkdir -p $(@D)
	@{ find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied.txt: $(ECO_BUILD)/src.sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.part; \
	done
	@mv $@.part $@
	@echo "[eco] patched copy in $(ECO_SRC): $$(tr '\n' ' ' < $@)"

eco-src: $(ECO_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL and its equivalence
# ----------------------------------------------------------------------------

# The reference for equivalence: the patched RTL, synthesized with the
# release's script and settings
eco-synth: eco-src
	$(ECO_SUBMAKE) synth

# Sub-makes with the patched design description also get the ECO's own
# synthesis folder, and equivalence reads copies that no rule makes, so
# that neither can rebuild the release's netlist or layout
ECO_SUBMAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_BUILD)/synth

eco-equivalence: eco-synth
	@mkdir -p $(ECO_BUILD)/checked
	@cp $(ECO_BUILD)/synth/rse.v $(ECO_BUILD)/checked/synth.v
	$(ECO_SUBMAKE) equivalence EQ_NETLIST=$(ECO_BUILD)/checked/synth.v EQ_STAGES=$(ECO_BUILD)/synth/stages \
	  EQ_DIR=$(ECO_BUILD)/equivalence

# The changed layout's netlist against the patched RTL
eco-equivalence-final: eco-synth $(ECO_LAYOUT)/final.v
	@mkdir -p $(ECO_BUILD)/checked
	@cp $(ECO_LAYOUT)/final.v $(ECO_BUILD)/checked/final.v
	$(ECO_SUBMAKE) equivalence EQ_NETLIST=$(ECO_BUILD)/checked/final.v EQ_STAGES=$(ECO_BUILD)/synth/stages \
	  EQ_DIR=$(ECO_BUILD)/equivalence_final

# ----------------------------------------------------------------------------
# Layout stages on the 1.0 routed database
# ----------------------------------------------------------------------------

# Each stage's stamp holds the hashes of its script, the common layout
# scripts and its inputs, as for the release's stages
ECO_RELEASE_DB     := $(LAYOUT_BUILD)/final.odb
ECO_RELEASE_CHAINS := $(LAYOUT_BUILD)/8_scan_chains.txt
ECO_COMMON         := $(LAYOUT_COMMON) $(LAYOUT_DIR)/eco1_places.tcl
ECO_LAYOUT_ENV      = BUILD_DIR=$(ECO_LAYOUT) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) FLOW_SDC_FILE=$(FLOW_SDC_FILE) \
                      PLATFORM_DIR=$(PLATFORM_DIR) RELEASE_DB=$(ECO_RELEASE_DB) RELEASE_CHAINS=$(ECO_RELEASE_CHAINS) \
                      ECO_PATCH=eco/netlist.tcl

define eco_stage
$(ECO_LAYOUT)/$(1).stamp: $(3) eco-force
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ sha256sum $(LAYOUT_DIR)/$(2) $(ECO_COMMON) $(3); echo "$(PNR) $(PNR_FLAGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).stamp
	@rm -f $$@
	@echo "[eco] $(1)"
	@start=$$$$(date +%s); \
	$(ECO_LAYOUT_ENV) $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/$(2) > $(ECO_LAYOUT)/logs/$(1).log 2>&1 \
	    || { tail -n 25 $(ECO_LAYOUT)/logs/$(1).log; echo "[eco] $(1) failed, log $(ECO_LAYOUT)/logs/$(1).log"; exit 1; }; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	touch $(ECO_LAYOUT)/reports/runtime.txt; sed -i '/^$(1) /d' $(ECO_LAYOUT)/reports/runtime.txt; \
	echo "$(1) $$$$seconds" >> $(ECO_LAYOUT)/reports/runtime.txt; \
	echo "[eco] $(1) done in $$$$seconds s"
	@test -f $$@
endef

$(eval $(call eco_stage,eco1_patch,eco1_patch.tcl,$(ECO_RELEASE_DB) $(ECO_RELEASE_CHAINS) eco/netlist.tcl $(FLOW_SDC_FILE)))
$(eval $(call eco_stage,eco1_route,eco1_route.tcl,$(ECO_LAYOUT)/eco1_patch.odb $(FLOW_SDC_FILE)))
$(eval $(call eco_stage,final,eco1_final.tcl,$(ECO_LAYOUT)/eco1_route.odb $(FLOW_SDC_FILE)))

$(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/eco1_patch.odb
$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/final.odb

eco-layout: $(ECO_LAYOUT)/final.odb

# GDS of the changed layout, merged as the release's
$(ECO_LAYOUT)/final.gds.stamp: $(ECO_LAYOUT)/final.def eco-force
	@{ sha256sum scripts/merge_gds.py $(ECO_LAYOUT)/final.def $(GDS_LEFS) $(GDS_LIBRARIES); echo "$(GDS_TOOL)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.gds.stamp
	@echo "[eco] GDS"
	@$(GDS_TOOL) -zz -r scripts/merge_gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(ECO_LAYOUT)/final.def -rd top_name=rse -rd out_file=$@.part \
	    -rd lefs_given="$(GDS_LEFS)" -rd gds_given="$(GDS_LIBRARIES)" -rd empty_given="$(LAYOUT_MACROS)" \
	    > $(ECO_LAYOUT)/logs/gds.log 2>&1 || { tail -n 25 $(ECO_LAYOUT)/logs/gds.log; exit 1; }
	@mv $@.part $@

# Picture with the new cells marked, drawn from the GDS
$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.gds scripts/eco_picture.py
	@$(GDS_TOOL) -zz -r scripts/eco_picture.py -rd gds_file=$(ECO_LAYOUT)/final.gds -rd def_file=$(ECO_LAYOUT)/final.def \
	    -rd cells_file="$(ECO_LAYOUT)/eco1_cells.txt $(ECO_LAYOUT)/eco1_buffers.txt" -rd out_file=$@ -rd width=480 \
	    > $(ECO_LAYOUT)/logs/image.log 2>&1 || { tail -n 25 $(ECO_LAYOUT)/logs/image.log; exit 1; }

eco-routed: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.png eco-clock-report

# Bounds of the change's own sign-off targets, from the patch stage and
# the 1.0 layout alone
ECO_LEFS := $(OWN_LEF)

$(ECO_BUILD)/allowance.rpt: $(ECO_LAYOUT)/eco1_patch.odb scripts/eco_allowance.py $(LAYOUT_BUILD)/final.def
	@python3 scripts/eco_allowance.py --release-netlist $(LAYOUT_BUILD)/final.v --release-def $(LAYOUT_BUILD)/final.def \
	    --lef $(ECO_LEFS) --cells $(ECO_LAYOUT)/eco1_cells.txt --removed-fill $(ECO_LAYOUT)/eco1_removed_fill.txt \
	    --links $(ECO_LAYOUT)/eco1_links.txt --touched $(ECO_LAYOUT)/eco1_nets.txt \
	    --crossing u_ctrl.job_done_event 'u_regs.irq_status[0]' --report $@

eco-allowance: $(ECO_BUILD)/allowance.rpt

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

# The release's view rules on the changed layout, in a folder of its own
ECO_HANDOFF      := $(ECO_BUILD)/handoff
ECO_OWN_VARS      = OWN_BUILD=$(ECO_BUILD)/own OWN_BENCH=$(ECO_SRC)/tb/rse_tb.sv
ECO_HANDOFF_VARS  = HANDOFF=$(ECO_HANDOFF) HANDOFF_ODB=$(ECO_LAYOUT)/final.odb HANDOFF_DEF=$(ECO_LAYOUT)/final.def \
                    HANDOFF_NETLIST=$(ECO_LAYOUT)/final.v HANDOFF_SPEF=$(ECO_LAYOUT)/final.spef \
                    HANDOFF_GDS=$(ECO_LAYOUT)/final.gds $(ECO_OWN_VARS)

.PHONY: eco-handoff eco-handoff-views eco-views eco-own eco-signoff-command eco-clock-report eco-doc-image

eco-handoff: eco-src eco-routed
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-handoff-views: eco-routed
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_VARS)

# views/ keeps the 1.1 Liberty beside 1.0's; the LEF is 1.0's
eco-views: eco-handoff-views
	@for corner in $(HANDOFF_CORNERS); do \
	  if cmp -s $(ECO_HANDOFF)/rse_$$corner.lib views/rse_eco1_$$corner.lib; then echo "views/rse_eco1_$$corner.lib unchanged"; \
	  else cp $(ECO_HANDOFF)/rse_$$corner.lib views/rse_eco1_$$corner.lib; echo "views/rse_eco1_$$corner.lib updated"; fi; \
	done
	@cmp -s $(ECO_HANDOFF)/rse.lef views/rse.lef && echo "views/rse.lef equals the 1.1 abstract" \
	  || { echo "eco: the 1.1 abstract differs from views/rse.lef"; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off of the change
# ----------------------------------------------------------------------------

eco-signoff-command: eco-src eco-synth eco-routed eco-allowance eco-handoff-views
	signoff run signoff/rse_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco-own: eco-src eco-routed
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_VARS) OWN_DEF=$(ECO_LAYOUT)/final.def \
	  OWN_SPEF=$(ECO_LAYOUT)/final.spef OWN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt

# make handoff builds the 1.1 views beside the release's
ifeq ($(HANDOFF),build/handoff)
handoff: eco-handoff
endif

# Insertion delay and skew of the changed layout, as the release's report
eco-clock-report: $(ECO_LAYOUT)/final.odb
	@rm -f $(ECO_LAYOUT)/reports/clock_latency.rpt
	@$(ECO_LAYOUT_ENV) $(PNR) $(PNR_FLAGS) $(LAYOUT_DIR)/clock_report.tcl > $(ECO_LAYOUT)/logs/clock_report.log 2>&1; status=$$?; \
	cat $(ECO_LAYOUT)/reports/clock_latency.rpt 2>/dev/null || tail -n 25 $(ECO_LAYOUT)/logs/clock_report.log; \
	exit $$status

# doc/images/eco1.png is generated by this rule and committed
eco-doc-image: $(ECO_LAYOUT)/final.png
	@mkdir -p doc/images
	@cp $(ECO_LAYOUT)/final.png doc/images/eco1.png
