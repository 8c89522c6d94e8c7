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

# The bad layout keeps one cut in the TopVia1 array that joins the band
# strap of highest current to the middle VDD tap strap, 17 um north of the
# tap.
GRID_CURRENT_FAULT_RAIL := VDD
GRID_CURRENT_FAULT_CUT  := TopVia1
GRID_CURRENT_FAULT_AT   := 2250.00 580.23

.PHONY: grid-current grid-current-before-eco grid-current-fault

# grid_current def power label: solve both rails and judge every piece
define grid_current
	@mkdir -p $(GRID_CURRENT)
	@for file in $(1) $(2) $(GRID_CURRENT_TAPS); do \
	  [ -f $$file ] || { echo "FAIL grid-current $(3): $$file is missing; build the layout and run its sign-off first"; exit 1; }; done
	@python3 checks/grid_current.py check $(1) --power $(2) --taps $(GRID_CURRENT_TAPS) --factor $(GRID_CURRENT_FACTOR) \
	  $(GRID_CURRENT_VIEWS) --label $(3) --report $(GRID_CURRENT)/$(3).rpt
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
