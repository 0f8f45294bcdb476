# ============================================================================
# rf_own.mk  Own checks on the routed layout of rse_rf
# ============================================================================
# Included from the project's Makefile after mk/signoff.mk. The checks of
# mk/signoff.mk run in a sub-make with the derivative's macros, models,
# settings and spare plan, into a folder of their own.

RF_OWN_BUILD := $(RF_BUILD)/own

# Release 1.5's standard cells at full load, TT, 1.2 GHz: the derivative
# may not exceed them
RF_OWN_FULL_MAX_MW := 15.95

# Release 1.5's six macros are counted from the 1.4 layout settings,
# which its metal change kept
RF_OWN_MACRO_ARGS = --level rse_rf --reference "release 1.5" --reference-limits signoff/rse_eco2.limits.toml \
                    --reference-settings flow/settings.tcl --reference-cells-mw $(RF_OWN_FULL_MAX_MW)

RF_OWN_VARS = OWN_BUILD=$(RF_OWN_BUILD) OWN_KEY=rse_rf OWN_LAYOUT=$(RF_LAYOUT_BUILD) OWN_DEF=$(RF_LAYOUT_BUILD)/final.def \
              OWN_SPEF=$(RF_LAYOUT_BUILD)/final.spef OWN_CHAINS=$(RF_LAYOUT_BUILD)/11_scan_chains.txt \
              OWN_START=$(RF_LAYOUT_BUILD)/1_floorplan.def OWN_SDC=$(RF_SDC_FILE) OWN_BENCH=$(RF_SRC)/tb/rse_tb.sv \
              OWN_MACROS="$(RF_MACROS)" OWN_MODELS="$(RF_MODELS)" OWN_SETTINGS=$(RF_SCRIPTS)/settings.tcl \
              OWN_SPARE_PLAN=$(RF_SPARE_PLAN) OWN_FULL_MAX_MW=$(RF_OWN_FULL_MAX_MW) \
              OWN_SPARE_TIGHTEN=registers OWN_MACRO_LIMITS=signoff/rse_rf.limits.toml OWN_MACRO_ARGS='$(RF_OWN_MACRO_ARGS)'

.PHONY: rf-own rf-own-selftest

rf-own: rf-src rf-layout-final
	$(MAKE) --no-print-directory own-checks $(RF_OWN_VARS)

# After rf-own, whose power runs and results the power selftests take
rf-own-selftest: rf-src rf-scripts
	$(MAKE) --no-print-directory own-selftest $(RF_OWN_VARS)
