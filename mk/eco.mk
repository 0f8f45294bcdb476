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

.PHONY: eco-src eco-synth eco-equivalence eco-layout eco-routed eco-allowance eco-force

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
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_BUILD)/synth

eco-equivalence: eco-synth
	$(MAKE) --no-print-directory eqcheck DESIGN_JSON=$(ECO_DESIGN) EQ_NETLIST=$(ECO_BUILD)/synth/rse.v \
	  EQ_STAGES=$(ECO_BUILD)/synth/stages EQ_DIR=$(ECO_BUILD)/eqcheck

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

eco-routed: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.png

# Bounds of the change's own sign-off targets, from the patch stage and
# the 1.0 layout alone
ECO_LEFS := $(OWN_LEF)

$(ECO_BUILD)/allowance.rpt: $(ECO_LAYOUT)/eco1_patch.odb scripts/eco_allowance.py $(LAYOUT_BUILD)/final.def
	@python3 scripts/eco_allowance.py --release-netlist $(LAYOUT_BUILD)/final.v --release-def $(LAYOUT_BUILD)/final.def \
	    --lef $(ECO_LEFS) --cells $(ECO_LAYOUT)/eco1_cells.txt --removed-fill $(ECO_LAYOUT)/eco1_removed_fill.txt \
	    --links $(ECO_LAYOUT)/eco1_links.txt --touched $(ECO_LAYOUT)/eco1_nets.txt \
	    --crossing u_ctrl.job_done_event 'u_regs.irq_status[0]' --report $@

eco-allowance: $(ECO_BUILD)/allowance.rpt
