# ============================================================================
# rf_signoff.mk  Hand-off views of the released rse_rf
# ============================================================================
# Included from the project's Makefile after mk/handoff.mk and
# mk/rf_own.mk. The release's view rules run on the derivative's routed
# layout, with its scripts and own-check settings, in a folder of its own.

RF_HANDOFF      := $(RF_BUILD)/handoff
RF_HANDOFF_VARS  = LAYOUT_DIR=$(RF_SCRIPTS) LAYOUT_BUILD=$(RF_LAYOUT_BUILD) LAYOUT_MACROS="$(RF_MACROS)" \
                   HANDOFF=$(RF_HANDOFF) HANDOFF_ODB=$(RF_LAYOUT_BUILD)/final.odb \
                   HANDOFF_DEF=$(RF_LAYOUT_BUILD)/final.def HANDOFF_NETLIST=$(RF_LAYOUT_BUILD)/final.v \
                   HANDOFF_SPEF=$(RF_LAYOUT_BUILD)/final.spef HANDOFF_GDS=$(RF_LAYOUT_BUILD)/final.gds $(RF_OWN_VARS)

.PHONY: rf-routed rf-handoff rf-handoff-views

# The layout is made once, before the rules that read it
rf-routed: rf-src rf-synth
	$(MAKE) --no-print-directory rf-layout-final
	$(MAKE) --no-print-directory rf-layout-gds

rf-handoff: rf-routed
	$(MAKE) --no-print-directory handoff-level $(RF_HANDOFF_VARS)

rf-handoff-views: rf-routed
	$(MAKE) --no-print-directory handoff-views $(RF_HANDOFF_VARS)
