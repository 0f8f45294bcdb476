# ============================================================================
# rf.mk  Derivative rse_rf: sources, synthesis and testbench
# ============================================================================
# Included from the project's Makefile after mk/eco2.mk. The derivative is
# release 1.5's copy under build/eco2/src with the files of rf/ laid over
# it, so rtl/, eco/ and the 1.4 scripts stay as they are.

RF_BUILD   := build/rf
RF_SRC     := $(RF_BUILD)/src
RF_DESIGN  := $(RF_SRC)/design.json
RF_OWN     := $(shell find rf/rtl rf/sim -type f 2>/dev/null | LC_ALL=C sort)
RF_MODELS  := $(RF_SRC)/sim/fakeram_256x128.sv $(RF_SRC)/sim/fakeram_256x64.sv $(RF_SRC)/sim/fakeregfile_128x64.sv

.PHONY: rf-src rf-synth rf-equivalence rf-equivalence-final rf-tb rf-force

rf-force:

# ----------------------------------------------------------------------------
# Derivative copy
# ----------------------------------------------------------------------------

# Redone when the 1.5 copy, a derivative file or the writer changes
$(RF_BUILD)/src.sha256: eco2-src rf-force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	  sha256sum $(ECO2_BUILD)/src.sha256 $(RF_OWN) scripts/rf_design.py > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(RF_SRC)/applied.txt: $(RF_BUILD)/src.sha256
	@rm -rf $(RF_SRC)
	@mkdir -p $(RF_SRC)
	@cp -r $(ECO2_SRC)/. $(RF_SRC)/
	@rm -f $(RF_SRC)/applied.txt $(RF_SRC)/design.json $(RF_SRC)/rtl/rse_queue.sv
	@cp rf/rtl/*.sv $(RF_SRC)/rtl/
	@cp rf/sim/*.sv $(RF_SRC)/sim/
	$(PYTHON) scripts/rf_design.py $(ECO2_DESIGN) --from-dir $(ECO2_SRC) --to-dir $(RF_SRC) -o $(RF_DESIGN)
	@echo "release 1.5 copy with $(RF_OWN)" > $@
	@echo "[rf] derivative copy in $(RF_SRC)"

rf-src: $(RF_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------

RF_SUBMAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(RF_DESIGN) SYNTH_DIR=$(RF_BUILD)/synth

rf-synth: rf-src
	$(RF_SUBMAKE) synth

rf-equivalence: rf-synth
	@mkdir -p $(RF_BUILD)/checked
	@cp $(RF_BUILD)/synth/rse.v $(RF_BUILD)/checked/synth.v
	$(RF_SUBMAKE) equivalence EQ_NETLIST=$(RF_BUILD)/checked/synth.v EQ_STAGES=$(RF_BUILD)/synth/stages \
	  EQ_DIR=$(RF_BUILD)/eqcheck

# The routed netlist, spares and fill included, against the RTL
rf-equivalence-final: rf-synth
	@test -f $(RF_BUILD)/flow/final.v || { echo "no routed netlist $(RF_BUILD)/flow/final.v (make rf-layout-final)"; exit 1; }
	@mkdir -p $(RF_BUILD)/checked
	@cp $(RF_BUILD)/flow/final.v $(RF_BUILD)/checked/final.v
	$(RF_SUBMAKE) equivalence EQ_NETLIST=$(RF_BUILD)/checked/final.v EQ_STAGES=$(RF_BUILD)/synth/stages \
	  EQ_DIR=$(RF_BUILD)/eqcheck_final

# ----------------------------------------------------------------------------
# Release 1.5's testbench on the derivative's RTL: every run must pass
# ----------------------------------------------------------------------------

RF_TB_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RF_DESIGN)"))["files"]))')

rf-tb: rf-src
	@$(MAKE) --no-print-directory -k -f tb/tb.mk TB_BUILD=$(RF_BUILD)/tb TB_RTL="$(RF_TB_RTL)" TB_MODELS="$(RF_MODELS)" \
	  TB_BENCH=$(RF_SRC)/tb/rse_tb.sv TB_PLUSARGS_model="+test=model +cases=$(RF_SRC)/tests/cases/model_jobs.hex" \
	  TB_JOBS=$(TB_JOBS) FLOW_HOME=$(FLOW_HOME) tb-all
