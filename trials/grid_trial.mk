# ============================================================================
# grid_trial.mk : trial grids, solved and routed on copies
# ============================================================================

# The trials read a finished layout folder (3_grid, 9_final, 10_eco and
# supply_taps.toml) and a power file of the virus run on it, and write only
# below GRID_TRIAL. The layouts are inputs and never prerequisites, so that
# a trial does not start the flow. Each candidate of trials/grid_candidates.tcl is solved
# on copies of the layouts before and after the IR ECO, at the measured
# power and at GRID_TRIAL_VIRUS_MW, and routed from a copy of the grid stage
# up to global route.
GRID_TRIAL            ?= build/grid-trial
GRID_TRIAL_LAYOUT     ?= build/flow
GRID_TRIAL_POWER      ?= build/signoff/acq_engine_fast/power/instances.tsv
# A power file of each layout, where the two were analyzed apart
GRID_TRIAL_POWER_9_final ?= $(GRID_TRIAL_POWER)
GRID_TRIAL_POWER_10_eco  ?= $(GRID_TRIAL_POWER)
GRID_TRIAL_VIRUS_MW   ?= 115
GRID_TRIAL_EXPLAIN    ?= 0.6
GRID_TRIAL_THREADS    ?= 4
GRID_TRIAL_CANDIDATES ?= none m5_rows m5_rows_4 tap_30 tap_30_half tap_30_rows tap_30_stacks tap_30_stitch
GRID_TRIAL_PICTURES   ?= m5_rows tap_30
GRID_TRIAL_STAGES     ?= 9_final 10_eco
GRID_TRIAL_LOADS      ?= measured $(GRID_TRIAL_VIRUS_MW)mW
GRID_TRIAL_TAPS       ?= $(GRID_TRIAL_LAYOUT)/supply_taps.toml
# The tap square stays 10 um long on a wider strap, as the chip's TopVia2
# array on it is sized for the frozen strap.
GRID_TRIAL_TAP_UM     := 10

.PHONY: grid-trial grid-trial-solve grid-trial-route grid-trial-detailed

grid-trial grid-trial-solve grid-trial-route grid-trial-detailed $(GRID_TRIAL)/%: PNR_THREADS = $(GRID_TRIAL_THREADS)

# grid_trial_step log command: runs one step with its log
define grid_trial_step
	@mkdir -p $(dir $(1))
	@if ! { $(2); } > $(1) 2>&1; then tail -20 $(1); echo "grid-trial: failed, log in $(1)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
$(GRID_TRIAL)/load/%_factors.txt: trials/trial_load.py
	@mkdir -p $(@D)
	python3 trials/trial_load.py $(GRID_TRIAL_LAYOUT)/$*.def $(GRID_TRIAL_POWER_$*) --output $(@D)/$*_power.tsv --factors $@ --virus-mw $(GRID_TRIAL_VIRUS_MW)

# ----------------------------------------------------------------------------
# Solves
# ----------------------------------------------------------------------------
# grid_trial_layout candidate stage: the candidate grid on a copy of a stage
define grid_trial_layout
$(GRID_TRIAL)/solve/$(1)/$(2).def: trials/grid_trial.tcl trials/grid_candidates.tcl
	$$(call grid_trial_step,$(GRID_TRIAL)/solve/$(1)/$(2)_trial.log,FLOW_RESULTS=$(GRID_TRIAL)/solve/$(1) \
	  GRID_TRIAL_CANDIDATE=$(1) GRID_TRIAL_INPUT=$(GRID_TRIAL_LAYOUT)/$(2).odb GRID_TRIAL_TAPS=$(GRID_TRIAL_TAPS) GRID_TRIAL_STAGE=$(2) $$(PNR_RUN) trials/grid_trial.tcl)
endef

# grid_trial_solve candidate stage load: both rails of one trial layout at
# one load; a piece over its limit is a result, a solve that can't run fails
define grid_trial_solve
$(GRID_TRIAL)/solve/$(1)/$(2)_$(3).rpt: $(GRID_TRIAL)/solve/$(1)/$(2).def $(GRID_TRIAL)/load/$(2)_factors.txt checks/grid_current.py
	@factor=$$$$(awk '$$$$1 == "$(3)" {print $$$$2}' $(GRID_TRIAL)/load/$(2)_factors.txt); \
	if [ -z "$$$$factor" ]; then echo "grid-trial: no factor for the load $(3)"; exit 1; fi; \
	python3 checks/grid_current.py check $$< --power $(GRID_TRIAL)/load/$(2)_power.tsv --taps $(GRID_TRIAL_TAPS) \
	  --factor $$$$factor $$(GRID_CURRENT_VIEWS) --label $(1)_$(2)_$(3) --report $$@.new \
	  --explain $(GRID_TRIAL_EXPLAIN) --tap-um $(GRID_TRIAL_TAP_UM) > /dev/null; \
	status=$$$$?; if [ $$$$status -gt 1 ]; then cat $$@.new; exit 1; fi; mv $$@.new $$@; \
	echo "grid-trial: $(1) $(2) $(3): $$$$(grep -E '^(PASS|FAIL) grid-current' $$@ | head -1 | cut -c1-150)"
endef

$(foreach candidate,$(GRID_TRIAL_CANDIDATES),$(foreach stage,$(GRID_TRIAL_STAGES),\
  $(eval $(call grid_trial_layout,$(candidate),$(stage)))\
  $(foreach load,$(GRID_TRIAL_LOADS),$(eval $(call grid_trial_solve,$(candidate),$(stage),$(load))))))

GRID_TRIAL_REPORTS := $(foreach candidate,$(GRID_TRIAL_CANDIDATES),$(foreach stage,$(GRID_TRIAL_STAGES),\
  $(foreach load,$(GRID_TRIAL_LOADS),$(GRID_TRIAL)/solve/$(candidate)/$(stage)_$(load).rpt)))

grid-trial-solve: $(GRID_TRIAL_REPORTS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The candidate goes onto a copy of the grid stage, and the flow's own
# placement, clock tree and global route stages follow in the copy folder.
# The global route stage stops on overflow, which is a result here.
define grid_trial_route
$(GRID_TRIAL)/route/$(1)/6_cts.odb: trials/grid_trial.tcl trials/grid_candidates.tcl
	$$(call grid_trial_step,$(GRID_TRIAL)/route/$(1)/logs/3_grid.log,FLOW_RESULTS=$(GRID_TRIAL)/route/$(1) \
	  GRID_TRIAL_CANDIDATE=$(1) GRID_TRIAL_INPUT=$(GRID_TRIAL_LAYOUT)/3_grid.odb GRID_TRIAL_TAPS=$(GRID_TRIAL_TAPS) GRID_TRIAL_STAGE=3_grid $$(PNR_RUN) trials/grid_trial.tcl)
	$$(call grid_trial_step,$(GRID_TRIAL)/route/$(1)/logs/4_global.log,FLOW_RESULTS=$(GRID_TRIAL)/route/$(1) $$(PNR_RUN) flow/global_place.tcl)
	$$(call grid_trial_step,$(GRID_TRIAL)/route/$(1)/logs/5_place.log,FLOW_RESULTS=$(GRID_TRIAL)/route/$(1) $$(PNR_RUN) flow/place.tcl)
	$$(call grid_trial_step,$(GRID_TRIAL)/route/$(1)/logs/6_cts.log,FLOW_RESULTS=$(GRID_TRIAL)/route/$(1) $$(PNR_RUN) flow/cts.tcl)

$(GRID_TRIAL)/route/$(1)/trial_gcells.txt: $(GRID_TRIAL)/route/$(1)/6_cts.odb trials/route_congestion.tcl
	$$(call grid_trial_step,$(GRID_TRIAL)/route/$(1)/logs/congestion.log,FLOW_RESULTS=$(GRID_TRIAL)/route/$(1) $$(PNR_RUN) trials/route_congestion.tcl)
	@FLOW_RESULTS=$(GRID_TRIAL)/route/$(1) $$(PNR_RUN) flow/global_route.tcl > $(GRID_TRIAL)/route/$(1)/logs/7_global_route.log 2>&1; \
	echo "global route stage exit $$$$?" > $(GRID_TRIAL)/route/$(1)/stage_7.txt

$(GRID_TRIAL)/route/$(1)/congestion.txt: $(GRID_TRIAL)/route/$(1)/trial_gcells.txt $(GRID_TRIAL)/route/none/trial_gcells.txt trials/congestion_map.py
	@{ grep -E 'GRT-9038|GRT-9011' $(GRID_TRIAL)/route/$(1)/logs/congestion.log; \
	  sed -n '/Final congestion report/,/^Total/p' $(GRID_TRIAL)/route/$(1)/logs/congestion.log; \
	  cat $(GRID_TRIAL)/route/$(1)/stage_7.txt; \
	  if [ -f $(GRID_TRIAL)/route/$(1)/7_global_route_timing.rpt ]; then cat $(GRID_TRIAL)/route/$(1)/7_global_route_timing.rpt; fi; \
	  python3 trials/congestion_map.py $$< --baseline $(GRID_TRIAL)/route/none/trial_gcells.txt --taps $(GRID_TRIAL_TAPS) \
	    --label $(1) $$(if $$(filter $(1),$(GRID_TRIAL_PICTURES)),--picture $(GRID_TRIAL)/route/$(1)/congestion.png); } > $$@.new \
	  && mv $$@.new $$@ && cat $$@
endef

$(foreach candidate,$(GRID_TRIAL_CANDIDATES),$(eval $(call grid_trial_route,$(candidate))))

grid-trial-route: $(foreach candidate,$(GRID_TRIAL_CANDIDATES),$(GRID_TRIAL)/route/$(candidate)/congestion.txt)

grid-trial: $(GRID_TRIAL)/summary.txt

# The proposed candidate goes on through the flow's detailed routing, whose
# checker must find the wider straps clean.
GRID_TRIAL_DETAILED ?= tap_30

grid-trial-detailed: $(GRID_TRIAL)/route/$(GRID_TRIAL_DETAILED)/trial_gcells.txt
	$(call grid_trial_step,$(GRID_TRIAL)/route/$(GRID_TRIAL_DETAILED)/logs/8_route.log,FLOW_RESULTS=$(GRID_TRIAL)/route/$(GRID_TRIAL_DETAILED) $(PNR_RUN) flow/route.tcl)
	@cat $(GRID_TRIAL)/route/$(GRID_TRIAL_DETAILED)/8_route_timing.rpt
	@echo "grid-trial: $(GRID_TRIAL_DETAILED) routed, $$(wc -l < $(GRID_TRIAL)/route/$(GRID_TRIAL_DETAILED)/8_route_drc.rpt) lines in 8_route_drc.rpt"

$(GRID_TRIAL)/summary.txt: grid-trial-solve grid-trial-route trials/trial_summary.py
	python3 trials/trial_summary.py $(GRID_TRIAL) --candidates $(GRID_TRIAL_CANDIDATES) \
	  --stages $(GRID_TRIAL_STAGES) --loads $(GRID_TRIAL_LOADS) > $@.new && mv $@.new $@ && cat $@
