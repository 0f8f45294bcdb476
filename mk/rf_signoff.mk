# ============================================================================
# rf_signoff.mk  Hand-off views and sign-off of rse_rf
# ============================================================================
# Included from the project's Makefile after mk/handoff.mk and
# mk/rf_own.mk. The release's view rules run on the derivative's routed
# layout, with its scripts and own-check settings, in a folder of its own.

RF_HANDOFF      := $(RF_BUILD)/handoff
RF_HANDOFF_VARS  = LAYOUT_DIR=$(RF_SCRIPTS) LAYOUT_BUILD=$(RF_LAYOUT_BUILD) LAYOUT_MACROS="$(RF_MACROS)" \
                   HANDOFF=$(RF_HANDOFF) HANDOFF_ODB=$(RF_LAYOUT_BUILD)/final.odb \
                   HANDOFF_DEF=$(RF_LAYOUT_BUILD)/final.def HANDOFF_NETLIST=$(RF_LAYOUT_BUILD)/final.v \
                   HANDOFF_SPEF=$(RF_LAYOUT_BUILD)/final.spef HANDOFF_GDS=$(RF_LAYOUT_BUILD)/final.gds $(RF_OWN_VARS)
RF_VIEWS         = rse.lef $(foreach corner,$(HANDOFF_CORNERS),rse_$(corner).lib) rse_spares.csv

.PHONY: rf-routed rf-handoff rf-handoff-views rf-views rf-signoff-command rf-signoff

# The layout is made once, before the rules that read it
rf-routed: rf-src rf-synth
	$(MAKE) --no-print-directory rf-layout-final
	$(MAKE) --no-print-directory rf-layout-gds

rf-handoff: rf-routed
	$(MAKE) --no-print-directory handoff-level $(RF_HANDOFF_VARS)

rf-handoff-views: rf-routed
	$(MAKE) --no-print-directory handoff-views $(RF_HANDOFF_VARS)

# views/ keeps the derivative's abstract, timing views and spare list
# under names of its own
rf-views: rf-handoff-views
	@for file in $(RF_VIEWS); do \
	  committed=views/$${file/rse/rse_rf}; \
	  if cmp -s $(RF_HANDOFF)/$$file $$committed; then echo "$$committed unchanged"; \
	  else cp $(RF_HANDOFF)/$$file $$committed; echo "$$committed updated"; fi; \
	done

# make handoff builds and checks the derivative's files as a level
HANDOFF_LEVELS       += rse_rf
HANDOFF_FOLDER_rse_rf = $(RF_HANDOFF)
HANDOFF_LIST_rse_rf   = $(HANDOFF_FILES)

handoff: rf-handoff

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

rf-signoff-command: rf-handoff-views
	signoff run signoff/rse_rf.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The port traces of every bench run against release 1.5's come with it
rf-signoff:
	@status=0; \
	$(MAKE) rf-signoff-command || status=1; \
	$(MAKE) rf-own || status=1; \
	$(MAKE) rf-trace-compare || status=1; \
	exit $$status
