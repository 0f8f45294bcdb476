# ============================================================================
# Makefile  Build, test and sign-off of the rse block
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := test
PYTHON        ?= python3
SIGNOFF_CORES ?= 8

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------

.PHONY: model-test cases bench

model-test:
	$(PYTHON) -m pytest -q model

# tests/cases/model_jobs.hex is generated and committed; this rule remakes it
cases:
	$(PYTHON) model/gen_cases.py --num-queues 6 --output tests/cases/model_jobs.hex

bench: tb-all

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The README's test command. Each step fails the whole run.

.PHONY: test ci ci-signoff ci-early ci-layout

ci-signoff:
	signoff run signoff/rse.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ci

ci-layout: layout-place layout-check layout-check-selftest

ci-early: $(LAYOUT_BUILD)/9_place.def
	signoff run signoff/rse.toml -j $(SIGNOFF_CORES) --early $(LAYOUT_BUILD)/9_place.def --out build/signoff/early

ci: model-test ci-signoff synth eqcheck ci-layout ci-early

test: ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff

signoff:
	signoff run signoff/rse.toml -j $(SIGNOFF_CORES)
