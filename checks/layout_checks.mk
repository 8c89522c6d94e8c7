# ============================================================================
# layout_checks.mk : equivalence, utilization, clock skew and clock-cell drop
# ============================================================================

# This file is included ahead of the Makefile's own variables, so paths are
# written out here.
LAYCHECKS       := build/laychecks
LAYCHECKS_ROAD   = openroad -no_init -no_splash -exit

.PHONY: equiv equiv-fault util-skew clock-ir clock-ir-fault layout-checks layout-checks-fault

layout-checks:       equiv util-skew clock-ir
layout-checks-fault: equiv-fault clock-ir-fault

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The placed netlist by default, and the final one once it exists.
EQUIV_NETLIST   ?= build/flow/5_place.v
EQUIV_STAGES    ?= build/flow/stages
EQUIV_RUN        = SYNTH=$(SYNTH) EQUIV=$(EQUIV) RTL_FILES="$(RTL_FILES)" tools/equiv.sh

equiv:
	@start=$$(date +%s); \
	$(EQUIV_RUN) $(LAYCHECKS)/equiv/netlist $(EQUIV_NETLIST) $(EQUIV_STAGES); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	  echo "PASS equiv: $(EQUIV_NETLIST) is equivalent to the RTL ($$seconds s)"; \
	else \
	  echo "FAIL equiv: $(EQUIV_NETLIST) is not proven equivalent to the RTL (exit $$status, $$seconds s)"; exit 1; \
	fi

# One AND gate on a register's data input becomes an OR, and the check must
# answer not equivalent, which is exit 1. No answer is not a catch.
equiv-fault:
	@$(EQUIV_RUN) $(LAYCHECKS)/equiv/fault $(EQUIV_NETLIST) $(EQUIV_STAGES) --and-to-or; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "PASS equiv-fault: the netlist with one AND gate made OR is not equivalent"; \
	else \
	  echo "FAIL equiv-fault: the changed netlist was not caught (exit $$status)"; exit 1; \
	fi
