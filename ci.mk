# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

.DEFAULT_GOAL := all

SIGNOFF := signoff run signoff/acq_engine.toml

.PHONY: ci ci-function ci-bench-faults ci-model ci-layout ci-early ci-patterns

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
ci-model:
	python3 model/selftest.py

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# Faults of the RTL that the bench must catch at the ports.
ci-bench-faults: bench-faults

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------
ci-layout: test netlist-sim equiv equiv-fault layout-checks-fault macro-faults macro-faults-fault clip-flag clip-flag-fault \
  grid-current-explain-fault

# Test patterns of the placed netlist, whose chains are already stitched,
# with the model's bad inputs.
CI_PATTERNS := build/patterns-placed

ci-patterns: place
	@mkdir -p $(CI_PATTERNS)
	python3 checks/scan_netlist.py view build/flow/5_place.v --models $(NETSIM_PINS) \
	  --output $(CI_PATTERNS)/acq_engine.scan.txt > $(CI_PATTERNS)/view.log
	$(MAKE) patterns patterns-fault PATTERNS=$(CI_PATTERNS) PATTERNS_NETLIST=build/flow/5_place.v \
	  PATTERNS_VIEW=$(CI_PATTERNS)/acq_engine.scan.txt

# The layout is closed at 131.072 MHz and signed off at both grades.
ci-early: place
	$(SIGNOFF) --early build/flow/5_place.def --out build/signoff/ci-early
	signoff run signoff/acq_engine_fast.toml --early build/flow/5_place.def --out build/signoff/ci-early-fast

ci: tools-check ci-model ci-function ci-bench-faults ci-layout ci-patterns ci-early
