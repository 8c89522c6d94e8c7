# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

.DEFAULT_GOAL := all

SIGNOFF := signoff run signoff/acq_engine.toml

.PHONY: ci ci-function ci-model ci-layout ci-early

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
ci-model:
	python3 model/selftest.py

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------
ci-layout: test netlist-sim equiv equiv-fault layout-checks-fault macro-faults macro-faults-fault

ci-early: place
	$(SIGNOFF) --early build/flow/5_place.def --out build/signoff/ci-early

ci: tools-check ci-model ci-function ci-layout ci-early
