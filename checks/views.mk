# ============================================================================
# views.mk : hand-off views against the final layout
# ============================================================================

# This file may be included ahead of the Makefile's own variables, so the
# corners and the stage are read when a recipe runs.
VIEWS_CHECK          ?= build/views-work/check
VIEWS_CHECK_VIEWS    ?= build/flow/views
VIEWS_CHECK_LAYOUT   ?= build/flow
VIEWS_CHECK_STAGE    ?= $(or $(VIEWS_FROM),9_final)
VIEWS_CHECK_CORNERS  ?= $(VIEW_CORNERS)
VIEWS_CHECK_OPENROAD  = openroad -no_init -no_splash -exit

# The model shares the layout's netlist, parasitics and libraries, and
# differs only where it lumps a port net into a pin capacitance and where
# its tables are interpolated. On ports with a buffer beside the pin that
# came to 14 ps at most. 25 ps is allowed, a fifth of the port driver's own
# delay at the slow corner, which a model written with the driver counts
# twice.
VIEWS_TOLERANCE_PS   := 25

# The broken views
VIEWS_FAULT_MOVE     := cmd_tvalid 0.84
VIEWS_FAULT_RENAME   := rsp_tlast rsp_last
VIEWS_FAULT_ARC      := rsp_tvalid
VIEWS_FAULT_CORNER   := slow
VIEWS_FAULT_ADD_NS   := 0.1
VIEWS_FAULT_MISSING  := acq_engine.fast.spef

.PHONY: views-check views-check-fault

# ----------------------------------------------------------------------------
# Timing of one corner
# ----------------------------------------------------------------------------
# views_timing folder corner library model views: the flat routed design
# and the model in its wrapper, each timed with the functional SDC, then
# compared. A session that stops fails the corner.
views_timing = mkdir -p $(1); \
	python3 checks/views_timing.py wrapper $(4) $(1)/wrapper.v > $(1)/wrapper.log 2>&1 \
	  || { cat $(1)/wrapper.log; touch $(1)/$(2).failed; }; \
	VIEWS_TIMING_DESIGN=flat VIEWS_TIMING_LIBRARY=$(3) VIEWS_TIMING_SDC=constraints/func.sdc \
	VIEWS_TIMING_DEF=$(VIEWS_CHECK_LAYOUT)/$(VIEWS_CHECK_STAGE).def VIEWS_TIMING_SPEF=$(5)/acq_engine.$(2).spef \
	VIEWS_TIMING_REPORT=$(1)/layout_$(2).tsv \
	  $(VIEWS_CHECK_OPENROAD) checks/views_timing.tcl > $(1)/layout_$(2).log 2>&1 \
	  || { tail -3 $(1)/layout_$(2).log; echo "FAIL timing $(2): the layout was not timed, log in $(1)/layout_$(2).log"; touch $(1)/$(2).failed; }; \
	VIEWS_TIMING_DESIGN=model VIEWS_TIMING_LIBRARY=$(3) VIEWS_TIMING_SDC=constraints/func.sdc \
	VIEWS_TIMING_LEF=$(5)/acq_engine.lef VIEWS_TIMING_MODEL=$(4) VIEWS_TIMING_WRAPPER=$(1)/wrapper.v \
	VIEWS_TIMING_REPORT=$(1)/model_$(2).tsv \
	  $(VIEWS_CHECK_OPENROAD) checks/views_timing.tcl > $(1)/model_$(2).log 2>&1 \
	  || { tail -3 $(1)/model_$(2).log; echo "FAIL timing $(2): the model was not timed, log in $(1)/model_$(2).log"; touch $(1)/$(2).failed; }; \
	if [ ! -e $(1)/$(2).failed ]; then \
	  python3 checks/views_timing.py compare --corner $(2) --layout $(1)/layout_$(2).tsv --model $(1)/model_$(2).tsv \
	    --tolerance-ps $(VIEWS_TOLERANCE_PS) > $(1)/timing_$(2).rpt 2>&1 || touch $(1)/$(2).failed; \
	  cat $(1)/timing_$(2).rpt; \
	fi

# ----------------------------------------------------------------------------
# Views against the layout
# ----------------------------------------------------------------------------
views-check:
	@rm -rf $(VIEWS_CHECK)/run
	@mkdir -p $(VIEWS_CHECK)/run
	@echo "views-check: $(VIEWS_CHECK_VIEWS) against $(VIEWS_CHECK_LAYOUT)/$(VIEWS_CHECK_STAGE)"
	@python3 checks/views_layout.py check --files --views $(VIEWS_CHECK_VIEWS) \
	  --layout $(VIEWS_CHECK_LAYOUT) --stage $(VIEWS_CHECK_STAGE) --lef $(VIEWS_CHECK_VIEWS)/acq_engine.lef \
	  $(foreach pair,$(VIEWS_CHECK_CORNERS),--liberty $(VIEWS_CHECK_VIEWS)/acq_engine.$(firstword $(subst :, ,$(pair))).lib) \
	  > $(VIEWS_CHECK)/run/layout.rpt 2>&1 || touch $(VIEWS_CHECK)/run/layout.failed; \
	cat $(VIEWS_CHECK)/run/layout.rpt
	@for pair in $(VIEWS_CHECK_CORNERS); do \
	  corner=$${pair%%:*}; library=$${pair#*:}; \
	  $(call views_timing,$(VIEWS_CHECK)/run,$$corner,$$library,$(VIEWS_CHECK_VIEWS)/acq_engine.$$corner.lib,$(VIEWS_CHECK_VIEWS)); \
	done
	@if ls $(VIEWS_CHECK)/run/*.failed > /dev/null 2>&1; then \
	  echo "FAIL views-check: $$(ls $(VIEWS_CHECK)/run/*.failed | xargs -n1 basename | sed 's/.failed//' | tr '\n' ' ')failed, reports in $(VIEWS_CHECK)/run"; exit 1; fi
	@echo "PASS views-check: the views agree with $(VIEWS_CHECK_LAYOUT)/$(VIEWS_CHECK_STAGE)"

# ----------------------------------------------------------------------------
# Broken views
# ----------------------------------------------------------------------------
# Each break is made from the good views and must be caught by its own
# fault line: a view left out, a pin moved along its edge, a pin renamed,
# and one clock-to-output arc of the slow model made later. The good model
# is timed against the same layout report, and must pass that arc.
views-check-fault:
	@rm -rf $(VIEWS_CHECK)/fault
	@mkdir -p $(VIEWS_CHECK)/fault/missing
	@for view in $(VIEWS_CHECK_VIEWS)/acq_engine.*; do \
	  [ "$$(basename $$view)" = $(VIEWS_FAULT_MISSING) ] || ln -s $$(realpath $$view) $(VIEWS_CHECK)/fault/missing/; done
	@if python3 checks/views_layout.py check --files --views $(VIEWS_CHECK)/fault/missing --layout $(VIEWS_CHECK_LAYOUT) \
	  --stage $(VIEWS_CHECK_STAGE) > $(VIEWS_CHECK)/fault/missing.rpt 2>&1; then \
	  echo "FAIL views-check-fault: the views without $(VIEWS_FAULT_MISSING) passed"; exit 1; fi
	@grep -q "^FAIL views $(VIEWS_FAULT_MISSING): missing" $(VIEWS_CHECK)/fault/missing.rpt \
	  || { cat $(VIEWS_CHECK)/fault/missing.rpt; echo "FAIL views-check-fault: the missing $(VIEWS_FAULT_MISSING) was not reported"; exit 1; }
	@echo "views-check-fault: caught, $$(grep '^FAIL' $(VIEWS_CHECK)/fault/missing.rpt)"
	@python3 checks/views_layout.py break $(VIEWS_CHECK_VIEWS)/acq_engine.lef $(VIEWS_CHECK)/fault/moved.lef --move $(VIEWS_FAULT_MOVE)
	@if python3 checks/views_layout.py check --views $(VIEWS_CHECK_VIEWS) --layout $(VIEWS_CHECK_LAYOUT) \
	  --stage $(VIEWS_CHECK_STAGE) --lef $(VIEWS_CHECK)/fault/moved.lef > $(VIEWS_CHECK)/fault/moved.rpt 2>&1; then \
	  echo "FAIL views-check-fault: the LEF with $(firstword $(VIEWS_FAULT_MOVE)) moved passed"; exit 1; fi
	@grep -q "^FAIL lef pin $(firstword $(VIEWS_FAULT_MOVE)): .* shapes only in the LEF" $(VIEWS_CHECK)/fault/moved.rpt \
	  || { cat $(VIEWS_CHECK)/fault/moved.rpt; echo "FAIL views-check-fault: the moved pin was not reported"; exit 1; }
	@echo "views-check-fault: caught, $$(grep '^FAIL' $(VIEWS_CHECK)/fault/moved.rpt)"
	@python3 checks/views_layout.py break $(VIEWS_CHECK_VIEWS)/acq_engine.lef $(VIEWS_CHECK)/fault/renamed.lef --rename $(VIEWS_FAULT_RENAME)
	@if python3 checks/views_layout.py check --views $(VIEWS_CHECK_VIEWS) --layout $(VIEWS_CHECK_LAYOUT) \
	  --stage $(VIEWS_CHECK_STAGE) --lef $(VIEWS_CHECK)/fault/renamed.lef > $(VIEWS_CHECK)/fault/renamed.rpt 2>&1; then \
	  echo "FAIL views-check-fault: the LEF with $(firstword $(VIEWS_FAULT_RENAME)) renamed passed"; exit 1; fi
	@grep -q "^FAIL lef pin $(firstword $(VIEWS_FAULT_RENAME)): in the DEF, missing from the LEF" $(VIEWS_CHECK)/fault/renamed.rpt \
	  && grep -q "^FAIL lef pin $(lastword $(VIEWS_FAULT_RENAME)): in the LEF, not in the DEF" $(VIEWS_CHECK)/fault/renamed.rpt \
	  || { cat $(VIEWS_CHECK)/fault/renamed.rpt; echo "FAIL views-check-fault: the renamed pin was not reported"; exit 1; }
	@echo "views-check-fault: caught, $$(grep '^FAIL' $(VIEWS_CHECK)/fault/renamed.rpt | tr '\n' ' ')"
	@python3 checks/views_timing.py break $(VIEWS_CHECK_VIEWS)/acq_engine.$(VIEWS_FAULT_CORNER).lib $(VIEWS_CHECK)/fault/later.lib \
	  --pin $(VIEWS_FAULT_ARC) --add-ns $(VIEWS_FAULT_ADD_NS)
	@$(call views_timing,$(VIEWS_CHECK)/fault,$(VIEWS_FAULT_CORNER),$(patsubst $(VIEWS_FAULT_CORNER):%,%,$(filter $(VIEWS_FAULT_CORNER):%,$(VIEWS_CHECK_CORNERS))),$(VIEWS_CHECK)/fault/later.lib,$(VIEWS_CHECK_VIEWS)) \
	  > $(VIEWS_CHECK)/fault/later.rpt 2>&1
	@[ -e $(VIEWS_CHECK)/fault/$(VIEWS_FAULT_CORNER).failed ] \
	  && grep -q "^FAIL timing $(VIEWS_FAULT_CORNER) $(VIEWS_FAULT_ARC) setup: " $(VIEWS_CHECK)/fault/later.rpt \
	  || { cat $(VIEWS_CHECK)/fault/later.rpt; echo "FAIL views-check-fault: the later $(VIEWS_FAULT_ARC) arc was not reported"; exit 1; }
	@echo "views-check-fault: caught, $$(grep '^FAIL timing $(VIEWS_FAULT_CORNER) $(VIEWS_FAULT_ARC) ' $(VIEWS_CHECK)/fault/later.rpt)"
	@VIEWS_TIMING_DESIGN=model VIEWS_TIMING_SDC=constraints/func.sdc \
	VIEWS_TIMING_LIBRARY=$(patsubst $(VIEWS_FAULT_CORNER):%,%,$(filter $(VIEWS_FAULT_CORNER):%,$(VIEWS_CHECK_CORNERS))) \
	VIEWS_TIMING_LEF=$(VIEWS_CHECK_VIEWS)/acq_engine.lef VIEWS_TIMING_MODEL=$(VIEWS_CHECK_VIEWS)/acq_engine.$(VIEWS_FAULT_CORNER).lib \
	VIEWS_TIMING_WRAPPER=$(VIEWS_CHECK)/fault/wrapper.v VIEWS_TIMING_REPORT=$(VIEWS_CHECK)/fault/good_model.tsv \
	  $(VIEWS_CHECK_OPENROAD) checks/views_timing.tcl > $(VIEWS_CHECK)/fault/good_model.log 2>&1 \
	  || { tail -3 $(VIEWS_CHECK)/fault/good_model.log; echo "FAIL views-check-fault: the good model was not timed"; exit 1; }
	@python3 checks/views_timing.py compare --corner $(VIEWS_FAULT_CORNER) --layout $(VIEWS_CHECK)/fault/layout_$(VIEWS_FAULT_CORNER).tsv \
	  --model $(VIEWS_CHECK)/fault/good_model.tsv --tolerance-ps $(VIEWS_TOLERANCE_PS) > $(VIEWS_CHECK)/fault/good.rpt 2>&1; \
	if grep -q "^FAIL timing $(VIEWS_FAULT_CORNER) $(VIEWS_FAULT_ARC) setup: " $(VIEWS_CHECK)/fault/good.rpt \
	  || ! grep -q "^views-check timing $(VIEWS_FAULT_CORNER): " $(VIEWS_CHECK)/fault/good.rpt; then \
	  echo "FAIL views-check-fault: the good model fails $(VIEWS_FAULT_ARC) setup too, or was not compared"; exit 1; fi
	@echo "views-check-fault: the good model passes $(VIEWS_FAULT_ARC) setup"
	@echo "PASS views-check-fault: every broken view was caught"
