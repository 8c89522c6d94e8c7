# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

.DEFAULT_GOAL := all

SIGNOFF := signoff run signoff/acq_engine.toml

.PHONY: ci ci-function ci-model ci-layout ci-early ci-patterns ci-rev-b ci-rev-b-layout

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

# Test patterns of the placed netlist, whose chains are already stitched,
# with the model's bad inputs.
CI_PATTERNS := build/patterns-placed

ci-patterns: place
	@mkdir -p $(CI_PATTERNS)
	python3 checks/scan_netlist.py view build/flow/5_place.v --models $(NETSIM_PINS) \
	  --output $(CI_PATTERNS)/acq_engine.scan.txt > $(CI_PATTERNS)/view.log
	$(MAKE) patterns patterns-fault PATTERNS=$(CI_PATTERNS) PATTERNS_NETLIST=build/flow/5_place.v \
	  PATTERNS_VIEW=$(CI_PATTERNS)/acq_engine.scan.txt

ci-early: place
	$(SIGNOFF) --early build/flow/5_place.def --out build/signoff/ci-early

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
# The patched sources get the same function checks as the released ones,
# and the change list is applied to the placed netlist and proved equal to
# the revision B RTL. The placed layout holds the same spares in the same
# places as the routed one, so the list's own checks run on it.
ci-rev-b:
	$(MAKE) rev-b-sources rev-b-model-test
	signoff run signoff/acq_engine_rev_b.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-rev-b

ci-rev-b-layout: place
	$(MAKE) rev-b-sources
	$(MAKE) rev-b-equiv rev-b-equiv-base rev-b-apply-fault REV_B_APPLY_ROUTED=build/flow/5_place

ci: tools-check ci-model ci-function ci-rev-b ci-layout ci-rev-b-layout ci-patterns ci-early
