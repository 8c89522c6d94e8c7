# ============================================================================
# layout_checks.mk : equivalence, utilization, clock skew and clock-cell drop
# ============================================================================

# This file is included ahead of the Makefile's own variables, so paths are
# written out here.
LAYCHECKS          := build/laychecks
LAYCHECKS_OPENROAD = openroad -no_init -no_splash -exit

.PHONY: equiv equiv-fault util-skew util-skew-fault clock-ir clock-ir-fault layout-checks layout-checks-fault ir-map

layout-checks:       equiv util-skew clock-ir
layout-checks-fault: equiv-fault util-skew-fault clock-ir-fault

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

# ----------------------------------------------------------------------------
# Utilization, clock skew and insertion delay
# ----------------------------------------------------------------------------
# The latest layout DEF of the flow, placed or with its clock trees.
UTIL_SKEW_DEF   ?= $(lastword $(wildcard build/flow/5_place.def build/flow/6_cts.def))
UTIL_SYNTH_DEF  ?= build/flow/1_synth.def
SKEW_SPEF       ?=
SKEW_SDC        ?= constraints/func.sdc

# run_laycheck name script variables: prints the report, or the log's tail
# where the script stopped before writing it, and leaves name.failed
define run_laycheck
	@mkdir -p $(LAYCHECKS)
	@rm -f $(LAYCHECKS)/$(1).rpt $(LAYCHECKS)/$(1).failed
	@$(3) $(LAYCHECKS_OPENROAD) $(2) > $(LAYCHECKS)/$(1).log 2>&1; \
	status=$$?; \
	if [ -s $(LAYCHECKS)/$(1).rpt ]; then cat $(LAYCHECKS)/$(1).rpt; \
	else tail -5 $(LAYCHECKS)/$(1).log; echo "FAIL $(1): no report, log in $(LAYCHECKS)/$(1).log"; fi; \
	if [ $$status -ne 0 ]; then touch $(LAYCHECKS)/$(1).failed; fi
endef

util-skew:
	@if [ -z "$(UTIL_SKEW_DEF)" ] || [ ! -f "$(UTIL_SKEW_DEF)" ]; then echo "FAIL util-skew: no layout DEF '$(UTIL_SKEW_DEF)'; run the flow first"; exit 1; fi
	@if [ ! -f "$(UTIL_SYNTH_DEF)" ]; then echo "FAIL util-skew: no synthesis DEF $(UTIL_SYNTH_DEF); run the flow first"; exit 1; fi
	@echo "util-skew: $(UTIL_SKEW_DEF)"
	$(call run_laycheck,util,checks/util_check.tcl,UTIL_DEF=$(UTIL_SKEW_DEF) UTIL_SYNTH_DEF=$(UTIL_SYNTH_DEF) UTIL_REPORT=$(LAYCHECKS)/util.rpt)
	$(call run_laycheck,skew,checks/skew_check.tcl,SKEW_DEF=$(UTIL_SKEW_DEF) SKEW_SPEF=$(SKEW_SPEF) SKEW_SDC=$(SKEW_SDC) SKEW_REPORT=$(LAYCHECKS)/skew.rpt)
	@if [ -e $(LAYCHECKS)/util.failed ] || [ -e $(LAYCHECKS)/skew.failed ]; then \
	  echo "FAIL util-skew: $(UTIL_SKEW_DEF)"; exit 1; fi
	@echo "PASS util-skew: $(UTIL_SKEW_DEF)"

# A small layout far below 52% whose clk_fe has no tree must fail both.
util-skew-fault:
	$(call run_laycheck,util_fault,checks/util_check.tcl,UTIL_DEF=tests/cases/clock_cells.def UTIL_SYNTH_DEF=tests/cases/clock_cells.def UTIL_REPORT=$(LAYCHECKS)/util_fault.rpt)
	$(call run_laycheck,skew_fault,checks/skew_check.tcl,SKEW_DEF=tests/cases/clock_cells.def SKEW_SDC=tests/cases/clock_cells.sdc SKEW_REPORT=$(LAYCHECKS)/skew_fault.rpt)
	@if [ -e $(LAYCHECKS)/util_fault.failed ] && grep -q "^FAIL util: .* against" $(LAYCHECKS)/util_fault.rpt \
	 && [ -e $(LAYCHECKS)/skew_fault.failed ] && grep -q "^FAIL skew: clk_fe has no clock tree" $(LAYCHECKS)/skew_fault.rpt; then \
	  echo "PASS util-skew-fault: the low utilization and the missing clk_fe tree were caught"; \
	else echo "FAIL util-skew-fault: the bad layout was not caught"; exit 1; fi

# ----------------------------------------------------------------------------
# Clock-cell drop
# ----------------------------------------------------------------------------
# The per-pin voltages of sign-off's IR analysis, and the layout that it read.
CLOCK_IR_FOLDER ?= build/signoff/acq_engine/ir
CLOCK_IR_DEF    ?= build/signoff/acq_engine/layout/final.def

# clock_cells def list: the clock buffers, inverters and gates of a layout
define clock_cells
	@mkdir -p $(LAYCHECKS)
	@if [ ! -f $(1) ]; then echo "FAIL clock-ir: no layout $(1)"; exit 1; fi
	@rm -f $(2)
	@CLOCK_IR_DEF=$(1) CLOCK_IR_CELLS=$(2) $(LAYCHECKS_OPENROAD) checks/clock_ir_cells.tcl > $(2:.txt=.log) 2>&1 \
	  || { tail -5 $(2:.txt=.log); echo "FAIL clock-ir: the clock cells of $(1) were not found"; exit 1; }
endef

clock-ir:
	@for rail in VDD VSS; do \
	  if [ ! -f $(CLOCK_IR_FOLDER)/$$rail.voltage.csv ]; then \
	    echo "FAIL clock-ir: no $(CLOCK_IR_FOLDER)/$$rail.voltage.csv; run sign-off with its IR analysis first"; exit 1; fi; done
	$(call clock_cells,$(CLOCK_IR_DEF),$(LAYCHECKS)/clock_cells.txt)
	@set -o pipefail; python3 checks/clock_ir_drop.py $(LAYCHECKS)/clock_cells.txt \
	  $(CLOCK_IR_FOLDER)/VDD.voltage.csv $(CLOCK_IR_FOLDER)/VSS.voltage.csv | tee $(LAYCHECKS)/clock_ir.rpt

# One clock buffer of a small layout is 17 mV down on VDD, and must be the
# cell that fails. A flip-flop further down is no clock cell and is ignored.
clock-ir-fault:
	$(call clock_cells,tests/cases/clock_cells.def,$(LAYCHECKS)/clock_cells_fault.txt)
	@python3 checks/clock_ir_drop.py $(LAYCHECKS)/clock_cells_fault.txt \
	  tests/cases/clock_cells_VDD.voltage.csv tests/cases/clock_cells_VSS.voltage.csv > $(LAYCHECKS)/clock_ir_fault.rpt; \
	status=$$?; \
	cat $(LAYCHECKS)/clock_ir_fault.rpt; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL clock-ir:' $(LAYCHECKS)/clock_ir_fault.rpt)" -eq 1 ] \
	 && grep -q '^FAIL clock-ir: clkbuf_root ' $(LAYCHECKS)/clock_ir_fault.rpt; then \
	  echo "PASS clock-ir-fault: the clock buffer over the limit was caught"; \
	else echo "FAIL clock-ir-fault: the bad voltage file was not caught as such (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# IR drop maps
# ----------------------------------------------------------------------------
# Each pixel is the worst pin of a 10 um tile, red at the limit of 1.6% at
# the virus power.
ir-map:
	@for rail in VDD VSS; do \
	  if [ ! -f $(CLOCK_IR_FOLDER)/$$rail.voltage.csv ]; then \
	    echo "FAIL ir-map: no $(CLOCK_IR_FOLDER)/$$rail.voltage.csv; run sign-off with its IR analysis first"; exit 1; fi; done
	python3 checks/ir_map.py $(CLOCK_IR_FOLDER)/VDD.voltage.csv doc/ir_map_VDD.png --tile-um 10
	python3 checks/ir_map.py $(CLOCK_IR_FOLDER)/VSS.voltage.csv doc/ir_map_VSS.png --tile-um 10 --ground
