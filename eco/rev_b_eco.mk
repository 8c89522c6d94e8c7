# ============================================================================
# rev_b_eco.mk : revision B metal-only stage on the IR ECO layout
# ============================================================================

REV_B_ECO_FLOW   ?= build/flow
REV_B_ECO_FROM   ?= 10_eco
REV_B_ECO_STAGE  ?= 11_rev_b
REV_B_ECO_WORK   ?= build/rev_b_eco
REV_B_ECO_PROCS  ?= eco/rev_b_odb.tcl
REV_B_ECO_EDITS  ?= $(REV_B_ECO_WORK)/rev_b_edits.tcl
REV_B_ECO_LAYOUT := $(REV_B_ECO_FLOW)/$(REV_B_ECO_STAGE)
REV_B_ECO_ENV     = FLOW_RESULTS=$(REV_B_ECO_FLOW) ECO_FROM=$(REV_B_ECO_FROM) ECO_STAGE=$(REV_B_ECO_STAGE) \
                    REV_B_PROCS=$(REV_B_ECO_PROCS) REV_B_EDITS=$(REV_B_ECO_EDITS)

.PHONY: rev-b-eco rev-b-eco-route rev-b-rerouted rev-b-rerouted-fault

rev-b-eco: $(REV_B_ECO_LAYOUT).gds rev-b-rerouted

# rev_b_eco_step name command: runs a step with its log, and times it
define rev_b_eco_step
	@mkdir -p $(REV_B_ECO_WORK)/logs
	@echo "rev-b-eco: $(1), log in $(REV_B_ECO_WORK)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! { $(2); } > $(REV_B_ECO_WORK)/logs/$(1).log 2>&1; then tail -25 $(REV_B_ECO_WORK)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REV_B_ECO_WORK)/logs/runtimes.txt
endef

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# The edit list is the apply script's Tcl form of the change list, which
# that script's own make include writes.
REV_B_ECO_INPUTS := eco/rev_b.tcl $(REV_B_ECO_PROCS) $(REV_B_ECO_EDITS) flow/common.tcl flow/settings.tcl \
                    constraints/func.sdc constraints/shift.sdc constraints/capture.sdc

# rev_b_eco_mode mode: the flow's full check of a test mode, then the
# slack through the touched nets, each in a session of its own
define rev_b_eco_mode
	$(call rev_b_eco_step,$(REV_B_ECO_STAGE)_$(1),FLOW_RESULTS=$(REV_B_ECO_FLOW) CHECK_STAGE=$(REV_B_ECO_STAGE) CHECK_MODE=$(1) $(PNR_RUN) flow/mode_check.tcl)
	$(call rev_b_eco_step,$(REV_B_ECO_STAGE)_touched_$(1),REV_B_MODE=$(1) $(REV_B_ECO_ENV) $(PNR_RUN) eco/rev_b.tcl)
endef

define rev_b_eco_reports
	$(call rev_b_eco_mode,shift)
	$(call rev_b_eco_mode,capture)
	@cat $(REV_B_ECO_LAYOUT)_summary.rpt
	@for mode in shift capture; do echo "$$mode mode"; cat $(REV_B_ECO_LAYOUT)_timing_$$mode.rpt $(REV_B_ECO_LAYOUT)_touched_slack_$$mode.rpt; done
endef

$(REV_B_ECO_LAYOUT).odb: $(REV_B_ECO_FLOW)/$(REV_B_ECO_FROM).odb $(REV_B_ECO_INPUTS)
	$(call rev_b_eco_step,$(REV_B_ECO_STAGE),$(REV_B_ECO_ENV) $(PNR_RUN) eco/rev_b.tcl)
	$(rev_b_eco_reports)

# The global route database of a first run lets the detailed route and
# everything after it run again alone.
rev-b-eco-route: $(REV_B_ECO_LAYOUT)_global.odb
	$(call rev_b_eco_step,$(REV_B_ECO_STAGE)_route,REV_B_RESUME=1 $(REV_B_ECO_ENV) $(PNR_RUN) eco/rev_b.tcl)
	$(rev_b_eco_reports)

$(REV_B_ECO_LAYOUT).gds: $(REV_B_ECO_LAYOUT).odb flow/merge_gds.py
	$(call rev_b_eco_step,$(REV_B_ECO_STAGE)_gds,$(KLAYOUT) -r flow/merge_gds.py -rd def_file=$(REV_B_ECO_LAYOUT).def -rd gds_file=$@)

# ----------------------------------------------------------------------------
# Nets rerouted
# ----------------------------------------------------------------------------
# Only the nets of the change list may differ from the start layout, in
# pins or in wiring, besides the nets that the stage left free over used
# spare pins, which are listed. No component may differ at all.
rev-b-rerouted: $(REV_B_ECO_LAYOUT).odb eco/rev_b_rerouted.py
	@python3 eco/rev_b_rerouted.py $(REV_B_ECO_FLOW)/$(REV_B_ECO_FROM).def $(REV_B_ECO_LAYOUT).def \
	  --touched $(REV_B_ECO_LAYOUT)_touched_nets.txt --released $(REV_B_ECO_LAYOUT)_released_nets.txt \
	  --report $(REV_B_ECO_LAYOUT)_rerouted.rpt

# The IR ECO against its own start, with the revision B list, must fail.
rev-b-rerouted-fault: $(REV_B_ECO_LAYOUT).odb eco/rev_b_rerouted.py
	@mkdir -p $(REV_B_ECO_WORK)
	@python3 eco/rev_b_rerouted.py build/flow/9_final.def build/flow/10_eco.def \
	  --touched $(REV_B_ECO_LAYOUT)_touched_nets.txt > $(REV_B_ECO_WORK)/rerouted_fault.txt; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL rev-b-rerouted: [1-9][0-9]* nets outside' $(REV_B_ECO_WORK)/rerouted_fault.txt; then \
	  echo "PASS rev-b-rerouted-fault: the IR ECO's rerouted nets are caught"; \
	else cat $(REV_B_ECO_WORK)/rerouted_fault.txt; echo "FAIL rev-b-rerouted-fault: not caught (exit $$status)"; exit 1; fi

# The stage run on the same edits plus one spare moved by a site must stop
# on its cell check. It runs in a scratch folder beside the start database.
REV_B_ECO_FAULT := $(REV_B_ECO_WORK)/cells_fault

.PHONY: rev-b-eco-cells-fault
rev-b-eco-cells-fault: $(REV_B_ECO_EDITS) $(REV_B_ECO_PROCS) eco/rev_b.tcl
	@rm -rf $(REV_B_ECO_FAULT) && mkdir -p $(REV_B_ECO_FAULT)
	@ln -s $(abspath $(REV_B_ECO_FLOW)/$(REV_B_ECO_FROM).odb) $(REV_B_ECO_FAULT)/$(REV_B_ECO_FROM).odb
	@{ cat $(REV_B_ECO_EDITS); \
	  echo 'set moved [[ord::get_db_block] findInst spare_00_inv_0]'; \
	  echo 'lassign [$$moved getLocation] x y'; \
	  echo '$$moved setPlacementStatus PLACED'; \
	  echo '$$moved setLocation [expr {$$x + [[$$moved getMaster] getWidth]}] $$y'; } > $(REV_B_ECO_FAULT)/edits.tcl
	@FLOW_RESULTS=$(REV_B_ECO_FAULT) ECO_FROM=$(REV_B_ECO_FROM) ECO_STAGE=$(REV_B_ECO_STAGE) REV_B_PROCS=$(REV_B_ECO_PROCS) \
	  REV_B_EDITS=$(REV_B_ECO_FAULT)/edits.tcl $(PNR_RUN) eco/rev_b.tcl > $(REV_B_ECO_FAULT)/stage.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'cells: 0 added, 0 removed, 1 moved, 0 resized' $(REV_B_ECO_FAULT)/stage.log; then \
	  echo "PASS rev-b-eco-cells-fault: the moved spare stops the stage"; \
	else tail -5 $(REV_B_ECO_FAULT)/stage.log; echo "FAIL rev-b-eco-cells-fault: the moved spare was not caught (exit $$status)"; exit 1; fi
