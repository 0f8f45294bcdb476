# ============================================================================
# eco3_bench.mk  Mended testbench on each level, after and before
# ============================================================================
# Included from the project's Makefile after mk/eco3.mk. Both targets run
# the testbench of each level's copy under build/eco3/LEVEL/src through
# tb/tb.mk. The levels run one after the other, each with TB_JOBS cores.

# Raised so that every failing check of a run is listed
ECO3_TB_ERRORS := 100000

# RTL files of the design description in folder $(1), whose copy was taken
# from folder $(2). A path under either folder is taken into $(1).
ECO3_TB_FILES = $(PYTHON) -c 'import json, os, sys; folder, base = sys.argv[1:]; \
  inside = lambda name: name[len(folder) + 1:] if name.startswith(folder + "/") else \
                        name[len(base) + 1:] if name.startswith(base + "/") else name; \
  files = [os.path.join(folder, inside(name)) for name in json.load(open(folder + "/design.json"))["files"]]; \
  missing = [name for name in files if not os.path.isfile(name)]; \
  sys.exit("eco3: no file " + " ".join(missing)) if missing else print(" ".join(files))'

# Port rules, and the texts that each run must show before the change
ECO3_TB_RULES            := sampled core_rst_n low|sampled cfg_rst_n low
ECO3_TB_FAILING          := core_reset cfg_reset
ECO3_TB_NEEDS_core_reset := sampled core_rst_n low;cycles into a fill stream
ECO3_TB_NEEDS_cfg_reset  := sampled cfg_rst_n low;cfg reset with the valids raised

# Failure messages that differ only in decimal counts and cycles are
# listed once, with their number
ECO3_TB_DISTINCT := { key = $$0; gsub(/[ (][0-9]+/, " N", key); \
                      if (!(key in count)) { order[++keys] = key; first[key] = $$0 } count[key]++ } \
                    END { for (k = 1; k <= keys; k++) printf "  %6d  %.160s\n", count[order[k]], first[order[k]] }

.PHONY: eco3-tb eco3-tb-before

# ----------------------------------------------------------------------------
# Mended testbench on the mended copies: every run must pass
# ----------------------------------------------------------------------------

# tb/tb.mk remakes a file list only when design.json changes, so a list
# that differs from the level's own is removed first. $(1) is the build
# folder, $(2) the RTL, $(3) the models and $(4) the bench.
ECO3_TB_LIST = printf '%s\n' $(2) $(3) $(TB_KIT_CELLS) $(4) | cmp -s - $(1)/files.f || rm -f $(1)/files.f

eco3-tb-on-%: eco3-src-%
	@echo "[eco3] $*: mended testbench on the mended copy"
	@rtl="$$($(ECO3_TB_FILES) $(ECO3_BUILD)/$*/src $(ECO3_BASE_$*))" || exit 1; \
	models="$$(echo $(ECO3_BUILD)/$*/src/sim/*.sv)"; \
	$(call ECO3_TB_LIST,$(ECO3_BUILD)/$*/tb,$$rtl,$$models,$(ECO3_BUILD)/$*/src/tb/rse_tb.sv); \
	$(MAKE) --no-print-directory -k -f tb/tb.mk TB_BUILD=$(ECO3_BUILD)/$*/tb TB_RTL="$$rtl" \
	  TB_MODELS="$$models" TB_BENCH=$(ECO3_BUILD)/$*/src/tb/rse_tb.sv \
	  TB_PLUSARGS_model="+test=model +cases=$(ECO3_BUILD)/$*/src/tests/cases/model_jobs.hex" \
	  TB_JOBS=$(TB_JOBS) FLOW_HOME=$(FLOW_HOME) tb-all

eco3-tb:
	@status=0; \
	for level in $(ECO3_LEVELS); do $(MAKE) --no-print-directory eco3-tb-on-$$level || status=1; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Mended testbench on each level's RTL before the change
# ----------------------------------------------------------------------------

# core_reset and cfg_reset must fail with each text of their
# ECO3_TB_NEEDS variable among their failures. Every other run must pass,
# or fail through the port rules alone, since a core reset that meets an
# idle fill port breaks them in any run. Each run's log is
# build/eco3/LEVEL/tb_before/NAME.log, and the distinct failures of a
# failing run are listed.
eco3-tb-before-%: eco3-src-%
	@echo "[eco3] $*: mended testbench on the RTL before the change"
	@rtl="$$($(ECO3_TB_FILES) $(ECO3_BASE_$*) $(ECO3_BASE_$*))" || exit 1; \
	models="$$(echo $(ECO3_BASE_$*)/sim/*.sv)"; \
	$(call ECO3_TB_LIST,$(ECO3_BUILD)/$*/tb_before,$$rtl,$$models,$(ECO3_BUILD)/$*/src/tb/rse_tb.sv); \
	$(MAKE) --no-print-directory -f tb/tb.mk TB_BUILD=$(ECO3_BUILD)/$*/tb_before TB_RTL="$$rtl" \
	  TB_MODELS="$$models" TB_BENCH=$(ECO3_BUILD)/$*/src/tb/rse_tb.sv \
	  TB_JOBS=$(TB_JOBS) FLOW_HOME=$(FLOW_HOME) tb-build
	@status=0; \
	$(foreach run,$(TB_RUNS),args_$(run)='$(TB_PLUSARGS_$(run))';) \
	args_model='+test=model +cases=$(ECO3_BUILD)/$*/src/tests/cases/model_jobs.hex'; \
	$(foreach run,$(ECO3_TB_FAILING),needs_$(run)='$(ECO3_TB_NEEDS_$(run))';) \
	for run in $(TB_RUNS); do \
	  eval plusargs=\"\$$args_$$run\"; \
	  eval needs=\"\$${needs_$$run:-}\"; \
	  log=$(ECO3_BUILD)/$*/tb_before/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(ECO3_BUILD)/$*/tb_before/verilator/V$(TB_TOP) $$plusargs +period_ns=$(TB_PERIOD) \
	    +max_errors=$(ECO3_TB_ERRORS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v '^\s*$$' | tail -1); \
	  checks=$$(grep -c 'BENCH FAIL' $$log); \
	  others=$$(grep 'BENCH FAIL' $$log | grep -c -v -E '$(ECO3_TB_RULES)'); \
	  missing=$$(printf '%s\n' "$$needs" | tr ';' '\n' | while read -r text; do \
	    test -z "$$text" || grep -q -F "$$text" $$log || printf ' [%s]' "$$text"; done); \
	  if test "$$verdict" = "BENCH PASS" && test $$checks = 0; then \
	    if test -n "$$needs"; then note="passed, a failure is required"; status=1; else note="passed"; fi; \
	  elif test -n "$$needs"; then \
	    if test -n "$$missing"; then note="fails, $$checks checks, without$$missing"; status=1; \
	    else note="fails as required, $$checks checks"; fi; \
	  elif test $$checks = 0; then note="ends without BENCH PASS: $$verdict"; status=1; \
	  elif test $$others = 0; then note="fails through the port rules alone, $$checks checks"; \
	  else note="fails, $$checks checks, $$others of them outside the port rules"; status=1; fi; \
	  printf '%-12s %6.2f s  %s\n' $$run $$seconds "$$note"; \
	  test "$$note" = passed || grep 'BENCH FAIL' $$log | sed -E 's/^BENCH FAIL [a-z_]+ cycle [0-9]+: //' \
	    | awk '$(ECO3_TB_DISTINCT)'; \
	done; \
	test $$status = 0 || { echo "eco3-tb-before: $* does not fail as required; see $(ECO3_BUILD)/$*/tb_before"; exit 1; }

eco3-tb-before:
	@status=0; \
	for level in $(ECO3_LEVELS); do $(MAKE) --no-print-directory eco3-tb-before-$$level || status=1; done; \
	exit $$status
