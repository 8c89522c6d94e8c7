# ============================================================================
# grid_current.mk : current density of the supply grid
# ============================================================================

# The load is the IR limit's: 1.25 times the virus power of each instance
# in sign-off's power analysis of that layout, fed at the supply taps alone.
GRID_CURRENT          ?= build/grid-current
GRID_CURRENT_FACTOR   := 1.25
GRID_CURRENT_TAPS     ?= build/flow/supply_taps.toml
GRID_CURRENT_VIEWS     = --tech-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
                         --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                         --memories $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# GRID_CURRENT_EXPLAIN=0.9 splits the current of every piece above that
# ratio into the part drawn by its own cells and the lateral part.
GRID_CURRENT_EXPLAIN  ?=

# The bad layout keeps one cut in the TopVia1 array that joins the band
# strap of highest current to the middle VDD tap strap, 17 um north of the
# tap.
GRID_CURRENT_FAULT_RAIL := VDD
GRID_CURRENT_FAULT_CUT  := TopVia1
GRID_CURRENT_FAULT_AT   := 2250.00 580.23

.PHONY: grid-current grid-current-before-eco grid-current-fault grid-current-explain-fault

# grid_current def power label: solve both rails and judge every piece
define grid_current
	@mkdir -p $(GRID_CURRENT)
	@for file in $(1) $(2) $(GRID_CURRENT_TAPS); do \
	  [ -f $$file ] || { echo "FAIL grid-current $(3): $$file is missing; build the layout and run its sign-off first"; exit 1; }; done
	@python3 checks/grid_current.py check $(1) --power $(2) --taps $(GRID_CURRENT_TAPS) --factor $(GRID_CURRENT_FACTOR) \
	  $(GRID_CURRENT_VIEWS) --label $(3) --report $(GRID_CURRENT)/$(3).rpt $(if $(GRID_CURRENT_EXPLAIN),--explain $(GRID_CURRENT_EXPLAIN))
endef

# ----------------------------------------------------------------------------
# Delivered layout and the one before the ECO
# ----------------------------------------------------------------------------
grid-current:
	$(call grid_current,build/flow/10_eco.def,build/signoff/acq_engine_fast/power/instances.tsv,10_eco)

grid-current-before-eco:
	$(call grid_current,build/flow/9_final.def,build/signoff/acq_engine/power/instances.tsv,9_final)

# ----------------------------------------------------------------------------
# Bad layout
# ----------------------------------------------------------------------------
grid-current-fault:
	@mkdir -p $(GRID_CURRENT)
	@python3 checks/grid_current.py cut build/flow/10_eco.def $(GRID_CURRENT)/fault.def \
	  --rail $(GRID_CURRENT_FAULT_RAIL) --cut $(GRID_CURRENT_FAULT_CUT) --at $(GRID_CURRENT_FAULT_AT)
	@python3 checks/grid_current.py check $(GRID_CURRENT)/fault.def --power build/signoff/acq_engine_fast/power/instances.tsv \
	  --taps $(GRID_CURRENT_TAPS) --factor $(GRID_CURRENT_FACTOR) $(GRID_CURRENT_VIEWS) --label fault \
	  --report $(GRID_CURRENT)/fault.rpt > /dev/null; \
	status=$$?; \
	grep '^FAIL' $(GRID_CURRENT)/fault.rpt; \
	spot="$(GRID_CURRENT_FAULT_RAIL) via array on $(GRID_CURRENT_FAULT_CUT) (1 cut) at ($(word 1,$(GRID_CURRENT_FAULT_AT)), $(word 2,$(GRID_CURRENT_FAULT_AT)))"; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(GRID_CURRENT)/fault.rpt)" -eq 1 ] \
	 && grep -qF "FAIL grid-current fault: $$spot carries" $(GRID_CURRENT)/fault.rpt; then \
	  echo "PASS grid-current-fault: the array left with one cut is the one piece named over its limit"; \
	else echo "FAIL grid-current-fault: the array left with one cut was not named alone over its limit (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Split of lateral and own current
# ----------------------------------------------------------------------------
# A small layout with known currents at 1 times its load: one tapped strap
# feeds a rail that carries 0.15 mA through to an untapped strap and 0.01 mA
# to its own cell, and the untapped strap feeds a 0.15 mA cell on a rail of
# its own. Each listed piece must get its class and split, so a split that
# calls every piece lateral, or every piece own, fails.
GRID_LATERAL := tests/cases/grid_lateral

# grid_lateral_compare power report: count the listed pieces that the solve
# with that power file does not split as expected
define grid_lateral_compare
	python3 checks/grid_current.py check $(GRID_LATERAL).def --power $(1) --taps $(GRID_LATERAL)_taps.toml \
	  --factor 1 $(GRID_CURRENT_VIEWS) --label lateral --report $(2) --explain 0.1 > /dev/null; \
	status=$$?; missed=0; \
	while read -r rail layer x y class own lateral; do \
	  case "$$rail" in ''|'#'*) continue;; esac; \
	  if ! grep -qE "^$$rail +$$layer .* $$own +$$lateral $$class +\($$x, $$y\)" $(2); then \
	    echo "missed: $$rail $$layer at ($$x, $$y) is not $$class with $$own mA own and $$lateral mA lateral"; \
	    missed=$$((missed + 1)); fi; \
	done < $(GRID_LATERAL)_expect.txt
endef

# The same layout with the far cell's load cut to a third must miss the
# expected split, so that the comparison is seen to fail.
grid-current-explain-fault:
	@mkdir -p $(GRID_CURRENT)
	@$(call grid_lateral_compare,$(GRID_LATERAL)_power.tsv,$(GRID_CURRENT)/lateral.rpt); \
	grep -E '^(VDD|VSS) +(Metal1|Via1) .* (own|lateral) +\(' $(GRID_CURRENT)/lateral.rpt; \
	if [ $$status -ne 0 ] || [ $$missed -ne 0 ]; then \
	  echo "FAIL grid-current-explain-fault: $$missed pieces misclassified (exit $$status)"; exit 1; fi
	@awk -F'\t' 'BEGIN {OFS = "\t"} $$1 == "sink" {$$6 = $$6 / 3} {print}' $(GRID_LATERAL)_power.tsv > $(GRID_CURRENT)/lateral_bad_power.tsv
	@$(call grid_lateral_compare,$(GRID_CURRENT)/lateral_bad_power.tsv,$(GRID_CURRENT)/lateral_bad.rpt) > /dev/null; \
	if [ $$status -ne 0 ] || [ $$missed -eq 0 ]; then \
	  echo "FAIL grid-current-explain-fault: the bad load was not caught ($$missed pieces missed, exit $$status)"; exit 1; fi; \
	echo "PASS grid-current-explain-fault: every listed piece of the small layout has its known class and split, and $$missed of them miss it under a bad load"
