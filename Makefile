# ============================================================================
# Makefile : acq_engine from RTL to layout
# ============================================================================

include tools/tools.mk
include checks/netlist_sim.mk
include checks/layout_checks.mk
include checks/macro_faults.mk
include checks/clip_flag.mk
include checks/bench_faults.mk
include checks/views.mk
include checks/views_sdc.mk
include checks/grid_current.mk
include checks/clock_current.mk
include checks/spare_cells.mk
include checks/read_path.mk
include checks/macro_power.mk
include checks/lef_pins.mk
include eco/eco.mk
include trials/grid_trial.mk
include dft/patterns.mk
include checks/patterns_sim.mk
include ci.mk

SHELL     := /bin/bash
BUILD     := build/flow
LOGS      := $(BUILD)/logs
STAMPS    := $(BUILD)/stamps
OPENROAD  := openroad -no_init -no_splash -exit
KLAYOUT   := klayout -zz

# The final stage takes the routed database, or the last ECO's.
export FINISH_FROM := 8_repair

export FLOW_RESULTS := $(BUILD)

# RTL file list of design.json where it exists
ifneq ($(wildcard design.json),)
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES   ?= $(wildcard rtl/*.sv)
RTL_INCLUDE ?=
endif
export RTL_INCLUDE

.PHONY: all synth floorplan grid place cts global-route route repair final gds signoff signoff-timing check-floorplan check-floorplan-fault picture test clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and changes only when one of
# them does, so a stage is redone for content, not for dates.
settings = awk '/^\# [A-Z][a-z]*( [a-z]*)?$$/ {keep = /^\# ($(1))$$/; next} keep' flow/settings.tcl

define stamp
	@mkdir -p $(STAMPS)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! { $(2); } > $(LOGS)/$(1).log 2>&1; then tail -25 $(LOGS)/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt
endef

$(STAMPS)/1_synth.sha: FORCE
	$(call stamp,$(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION); echo $(RTL_FILES) $(RTL_INCLUDE))

$(STAMPS)/1_synth_odb.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< constraints/func.sdc flow/common.tcl flow/handoff.tcl,$(PNR_VERSION); $(call settings,Setup))

$(STAMPS)/2_floorplan.sha: $(BUILD)/1_synth.odb FORCE
	$(call stamp,$(BUILD)/1_synth.def constraints/func.sdc constraints/repair_bypass.sdc flow/common.tcl flow/floorplan.tcl flow/pins_1_5.txt flow/scan_swap.tcl flow/test_points.tcl,$(PNR_VERSION); $(call settings,Setup|Floorplan|Test points))

$(STAMPS)/3_grid.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.def flow/common.tcl flow/grid.tcl,$(PNR_VERSION); $(call settings,Setup|Floorplan|Power grid))

$(STAMPS)/4_global.sha: $(BUILD)/3_grid.odb FORCE
	$(call stamp,$(BUILD)/3_grid.def constraints/func.sdc constraints/repair_bypass.sdc flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl,$(PNR_VERSION); $(call settings,Setup|Scan|Placement|Spare cells))

$(STAMPS)/5_place.sha: $(BUILD)/4_global.odb FORCE
	$(call stamp,$(BUILD)/4_global.def constraints/func.sdc constraints/repair_bypass.sdc constraints/shift.sdc constraints/capture.sdc flow/common.tcl flow/place.tcl flow/mode_check.tcl flow/net_tree.tcl flow/tie_cells.tcl,$(PNR_VERSION); $(call settings,Setup|Placement|Spare cells))

$(STAMPS)/6_cts.sha: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(BUILD)/5_place.def constraints/func.sdc constraints/repair_bypass.sdc flow/common.tcl flow/cts.tcl flow/net_tree.tcl flow/clock_report.tcl,$(PNR_VERSION); $(call settings,Setup|Placement|Clock tree))

$(STAMPS)/7_global_route.sha: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(BUILD)/6_cts.def constraints/func.sdc constraints/repair_bypass.sdc flow/common.tcl flow/global_route.tcl,$(PNR_VERSION); $(call settings,Setup|Placement|Clock tree|Routing))

$(STAMPS)/8_route.sha: $(BUILD)/7_global_route.odb FORCE
	$(call stamp,$(BUILD)/7_global_route.def constraints/func.sdc constraints/repair_bypass.sdc flow/common.tcl flow/route.tcl,$(PNR_VERSION); $(call settings,Setup|Routing))

$(STAMPS)/8_repair.sha: $(BUILD)/8_route.odb FORCE
	$(call stamp,$(BUILD)/8_route.def constraints/func.sdc constraints/repair_bypass.sdc flow/common.tcl flow/repair.tcl,$(PNR_VERSION); $(call settings,Setup|Placement|Clock tree|Routing))

$(STAMPS)/9_final.sha: $(BUILD)/$(FINISH_FROM).odb FORCE
	$(call stamp,$(BUILD)/$(FINISH_FROM).def constraints/func.sdc constraints/repair_bypass.sdc constraints/shift.sdc constraints/capture.sdc flow/common.tcl flow/mode_check.tcl flow/clock_report.tcl flow/finish.tcl flow/net_tree.tcl flow/cell_report.tcl,$(PNR_VERSION); echo $(FINISH_FROM); $(call settings,Setup|Routing|Spare cells))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha
	$(call run_stage,1_synth,$(SYNTH_RUN) $(BUILD) $(RTL_FILES))

$(BUILD)/1_synth.odb: $(STAMPS)/1_synth_odb.sha
	$(call run_stage,1_handoff,$(PNR_RUN) flow/handoff.tcl)

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha
	$(call run_stage,2_floorplan,$(PNR_RUN) flow/floorplan.tcl)

$(BUILD)/3_grid.odb: $(STAMPS)/3_grid.sha
	$(call run_stage,3_grid,$(PNR_RUN) flow/grid.tcl)

$(BUILD)/4_global.odb: $(STAMPS)/4_global.sha
	$(call run_stage,4_global,$(PNR_RUN) flow/global_place.tcl)

# mode_check stage mode: one test mode timed in a session of its own
mode_check = $(call run_stage,$(1)_$(2),CHECK_STAGE=$(1) CHECK_MODE=$(2) $(PNR_RUN) flow/mode_check.tcl)

$(BUILD)/5_place.odb: $(STAMPS)/5_place.sha
	$(call run_stage,5_place,$(PNR_RUN) flow/place.tcl)
	$(call mode_check,5_place,shift)
	$(call mode_check,5_place,capture)
	@cat $(BUILD)/5_place_timing.rpt

$(BUILD)/6_cts.odb: $(STAMPS)/6_cts.sha
	$(call run_stage,6_cts,$(PNR_RUN) flow/cts.tcl)
	@cat $(BUILD)/6_cts_timing.rpt

$(BUILD)/7_global_route.odb: $(STAMPS)/7_global_route.sha
	$(call run_stage,7_global_route,$(PNR_RUN) flow/global_route.tcl)
	@cat $(BUILD)/7_global_route_timing.rpt

$(BUILD)/8_route.odb: $(STAMPS)/8_route.sha
	$(call run_stage,8_route,$(PNR_RUN) flow/route.tcl)
	@cat $(BUILD)/8_route_timing.rpt

$(BUILD)/8_repair.odb: $(STAMPS)/8_repair.sha
	$(call run_stage,8_repair,$(PNR_RUN) flow/repair.tcl)
	@cat $(BUILD)/8_repair_timing.rpt

$(BUILD)/9_final.odb: $(STAMPS)/9_final.sha
	$(call run_stage,9_final,$(PNR_RUN) flow/finish.tcl)
	$(call mode_check,9_final,shift)
	$(call mode_check,9_final,capture)
	@cat $(BUILD)/9_final_timing.rpt $(BUILD)/9_final_timing_capture.rpt

$(BUILD)/9_final.gds: $(BUILD)/9_final.odb flow/merge_gds.py
	$(call run_stage,9_gds,$(KLAYOUT) -r flow/merge_gds.py -rd def_file=$(BUILD)/9_final.def -rd gds_file=$@)

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
grid:      $(BUILD)/3_grid.odb
place:     $(BUILD)/5_place.odb
cts:       $(BUILD)/6_cts.odb
global-route: $(BUILD)/7_global_route.odb
route:     $(BUILD)/8_route.odb
repair:    $(BUILD)/8_repair.odb
final:     $(BUILD)/9_final.odb
gds:       $(BUILD)/9_final.gds

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/5_place.odb
	CHECK_DEF=$(BUILD)/5_place.def $(OPENROAD) flow/check_floorplan.tcl

# The bad floorplan must fail on each rule that it breaks, and the placed
# layout without its middle spare cluster on the spare rules alone.
check-floorplan-fault: $(BUILD)/5_place.odb
	@mkdir -p $(LOGS)
	@if CHECK_DEF=tests/cases/bad_floorplan.def $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the bad floorplan passed"; exit 1; fi
	@for rule in utilization aspect orientation keep-out pins layers chains spares spare-reach taps; do \
	  grep -q "^FAIL $$rule:" $(LOGS)/check_floorplan_fault.log || { echo "check-floorplan-fault: rule $$rule not caught"; exit 1; }; done
	@cluster=$$(grep -oE '^ *- spare_[0-9]+_' $(BUILD)/5_place.def | sort -u | awk '{name[NR] = $$2} END {print name[int((NR + 1) / 2)]}'); \
	if [ -z "$$cluster" ]; then echo "check-floorplan-fault: no spare cluster in $(BUILD)/5_place.def"; exit 1; fi; \
	awk -v prefix=$$cluster '$$1 == "-" && index($$2, prefix) == 1 {skip = 1} skip {if (/;[ \t]*$$/) skip = 0; next} {print}' \
	  $(BUILD)/5_place.def > $(LOGS)/check_floorplan_spare_fault.def; \
	log=$(LOGS)/check_floorplan_spare_fault.log; \
	if CHECK_DEF=$(LOGS)/check_floorplan_spare_fault.def $(OPENROAD) flow/check_floorplan.tcl > $$log 2>&1; then \
	  echo "check-floorplan-fault: the layout without $${cluster%_} passed"; exit 1; fi; \
	for rule in spares spare-reach; do \
	  grep -q "^FAIL $$rule:" $$log || { echo "check-floorplan-fault: rule $$rule not caught without $${cluster%_}"; exit 1; }; done; \
	if grep "^FAIL" $$log | grep -v -E "^FAIL spare(s|-ties|-reach):"; then \
	  echo "check-floorplan-fault: rules besides the spare ones failed without $${cluster%_}"; exit 1; fi
	@echo "check-floorplan-fault: every broken rule caught"

picture: doc/layout.png

# the picture shows the layout after the IR ECO, the one delivered
PICTURE_FROM ?= $(ECO_STAGE)
doc/layout.png: $(BUILD)/$(PICTURE_FROM).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(PICTURE_FROM).def PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl

test: place check-floorplan check-floorplan-fault

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The project's own checks that join the sign-off run, on the final layout
# and netlist of each configuration.
# make signoff applies the release bars: nothing may be open, the coverage
# and mutant bars count the design's own bench alone, and the main figures
# must lie near those of runs/signoff.csv. The command can't write that
# record in a release run: after a change that moves the figures, run
# make signoff SIGNOFF_BARS=--record and commit the file.
SIGNOFF_BARS   ?= --release
SIGNOFF_CHECKS ?= check-floorplan check-floorplan-fault netlist-sim layout-checks layout-checks-fault
LAYOUT_CHECKS   = NETSIM_NETLIST=$(BUILD)/$(1).v EQUIV_NETLIST=$(BUILD)/$(1).v UTIL_SKEW_DEF=$(BUILD)/$(1).def \
                  CLOCK_IR_FOLDER=build/signoff/$(2)/ir CLOCK_IR_DEF=build/signoff/$(2)/layout/final.def

# A sign-off run rebuilds the layout from nothing, the IR ECO on it and the
# views of the ECO layout, the one delivered. It then runs the three
# sign-off configurations side by side, the layout before the ECO and the
# ECO layout at 116.736 MHz and the ECO layout at 131.072 MHz, and the
# project's own checks on each layout, and fails if any fails. The current
# density checks take their load from the 131.072 MHz run, the heavier one.
FAST_SIGNOFF = signoff run signoff/acq_engine_fast.toml
# Three runs at their default job count ran out of memory together in the
# record run of release 2.0, where the ECO configuration was stopped in its
# IR analysis beside six processes of the kit's extra DRC rules. Four jobs
# a run keep the three within the machine's 48 GB.
SIGNOFF_JOBS ?= -j 4
FAST_LAYOUT  = $(call LAYOUT_CHECKS,$(ECO_STAGE),acq_engine_fast)
FAST_OWN     = CLOCK_IR_FOLDER=build/signoff/acq_engine_fast/ir

signoff:
	rm -rf $(BUILD) $(ECO_WORK)
	$(MAKE) gds
	$(MAKE) eco
	$(MAKE) views
	status=0; \
	$(SIGNOFF) $(SIGNOFF_BARS) $(SIGNOFF_JOBS) > build/signoff_main.log 2>&1 & main=$$!; \
	sleep 60; \
	$(ECO_SIGNOFF) $(SIGNOFF_BARS) $(SIGNOFF_JOBS) > build/signoff_eco.log 2>&1 & eco=$$!; \
	sleep 120; \
	$(FAST_SIGNOFF) $(SIGNOFF_BARS) $(SIGNOFF_JOBS) > build/signoff_fast.log 2>&1 & fast=$$!; \
	wait $$main || status=1; wait $$eco || status=1; wait $$fast || status=1; \
	cat build/signoff_main.log build/signoff_eco.log build/signoff_fast.log; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check $(call LAYOUT_CHECKS,9_final,acq_engine) || status=1; done; \
	for check in netlist-sim layout-checks; do $(MAKE) $$check $(call LAYOUT_CHECKS,$(ECO_STAGE),acq_engine_eco) || status=1; done; \
	$(MAKE) clock-ir $(FAST_LAYOUT) || status=1; \
	for check in eco-check eco-goal-fault grid-current grid-current-fault grid-current-before-eco \
	  views-check views-check-fault views-sdc-check views-sdc-check-fault clock-current clock-current-fault \
	  lef-pins lef-pins-fault read-paths macro-offset macro-offset-fault path-classes macro-power macro-power-fault \
	  patterns patterns-fault patterns-sim patterns-sim-fault; do \
	  $(MAKE) $$check || status=1; done; \
	$(MAKE) ir-map $(FAST_OWN) || status=1; \
	exit $$status

# timing and clocks alone, between layouts
signoff-timing: $(BUILD)/9_final.gds
	$(SIGNOFF) --only slack,electrical,clocks --out build/signoff/timing

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF abstract, netlist, scan chains, spare cells, SPEF at each corner, and an SDC
# and a Liberty model of each mode at each corner, with the functional SDC
# of both grades (func at 131.072 MHz and func_116 at 116.736 MHz), of the
# delivered layout,
# after the IR ECO, in build/flow/views. make views-before-eco writes those of the
# routed layout before the IR ECO into a folder of their own.
VIEW_CORNERS := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_MODES   := func shift capture
VIEWS_FROM   ?= $(ECO_STAGE)
VIEWS_INPUT  ?= $(BUILD)
VIEWS_OUTPUT ?= $(BUILD)/views
VIEWS_LOGS   ?= $(LOGS)
VIEWS_ENV     = VIEWS_FROM=$(VIEWS_FROM) VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_OUTPUT=$(VIEWS_OUTPUT) \
                VIEWS_EXTRACTED=$(VIEWS_OUTPUT)/extracted.spef

# Each mode and corner is written in a session of its own, the functional
# mode first, since its session writes the corner's SPEF. The models of an
# earlier run are removed first, so that none under an older name is
# handed off with the new ones.
.PHONY: views
views: $(VIEWS_INPUT)/$(VIEWS_FROM).odb $(VIEWS_INPUT)/$(VIEWS_FROM).gds
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_OUTPUT)
	@rm -f $(VIEWS_OUTPUT)/acq_engine.*.lib $(VIEWS_OUTPUT)/acq_engine.*.sdc $(VIEWS_OUTPUT)/model.sdc
	@echo "views: parasitics of $(VIEWS_INPUT)/$(VIEWS_FROM)"
	@$(VIEWS_ENV) $(OPENROAD) flow/views_parasitics.tcl > $(VIEWS_LOGS)/views_parasitics.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/views_parasitics.log; exit 1; }
	@for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; library=$${pair#*:}; \
	  for mode in $(VIEW_MODES); do \
	    echo "views: $$mode $$corner"; \
	    log=$(VIEWS_LOGS)/views_$${mode}_$$corner.log; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIBRARY=$$library VIEW_MODEL_SDC=$(VIEWS_LOGS)/model_$$mode.sdc \
	    $(VIEWS_ENV) $(PNR_RUN) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	@for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; library=$${pair#*:}; \
	  for mode in $(VIEW_MODES) func_116; do \
	    echo "views: $$mode $$corner SDC"; \
	    log=$(VIEWS_LOGS)/views_sdc_$${mode}_$$corner.log; \
	    grade=131.072; [ $$mode = func_116 ] && grade=116.736; \
	    ACQ_GRADE=$$grade VIEW_MODE=$${mode%_116} VIEW_NAME=$$mode VIEW_CORNER=$$corner VIEW_LIBRARY=$$library \
	    $(VIEWS_ENV) $(OPENROAD) flow/views_sdc.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	@echo "views: scan chains"
	@python3 checks/scan_netlist.py view $(VIEWS_INPUT)/$(VIEWS_FROM).v --models $(NETSIM_PINS) \
	  --output $(VIEWS_OUTPUT)/acq_engine.scan.txt > $(VIEWS_LOGS)/views_scan.log 2>&1 \
	  || { cat $(VIEWS_LOGS)/views_scan.log; exit 1; }
	@$(MAKE) --no-print-directory views-spares VIEWS_FROM=$(VIEWS_FROM) VIEWS_INPUT=$(VIEWS_INPUT) \
	  VIEWS_OUTPUT=$(VIEWS_OUTPUT) VIEWS_LOGS=$(VIEWS_LOGS)
	@rm -f $(VIEWS_OUTPUT)/extracted.spef
	@ls $(VIEWS_OUTPUT)

.PHONY: views-before-eco
views-before-eco:
	$(MAKE) views VIEWS_FROM=$(ECO_FROM) VIEWS_OUTPUT=$(BUILD)/views-before-eco VIEWS_LOGS=$(LOGS)/views-before-eco
