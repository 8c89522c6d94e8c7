# ============================================================================
# views.mk : hand-off views against the final layout
# ============================================================================

# This file may be included ahead of the Makefile's own variables, so the
# corners and the stage are read when a recipe runs.
VIEWS_CHECK          ?= build/views-work/check
VIEWS_CHECK_VIEWS    ?= build/flow/views
VIEWS_CHECK_LAYOUT   ?= build/flow
VIEWS_CHECK_STAGE    ?= $(or $(VIEWS_FROM),10_eco)
VIEWS_CHECK_CORNERS  ?= $(VIEW_CORNERS)
VIEWS_CHECK_MODES    ?= $(VIEW_MODES)
VIEWS_CHECK_OPENROAD  = openroad -no_init -no_splash -exit

# The model shares the layout's netlist, parasitics and libraries, and
# differs only where it lumps a port net into a pin capacitance and where
# its tables are interpolated. On ports with a buffer beside the pin that
# came to 14 ps at most. 25 ps is allowed, a fifth of the port driver's own
# delay at the slow corner, which a model written with the driver counts
# twice.
VIEWS_TOLERANCE_PS   := 25

# The broken views. A later arc is given as mode:corner:pin.
VIEWS_FAULT_MOVE     := cmd_tvalid 0.84
VIEWS_FAULT_RENAME   := rsp_tlast rsp_last
VIEWS_FAULT_LATER    := func:slow:rsp_tvalid shift:slow:scan_out[0]
VIEWS_FAULT_ADD_NS   := 0.1
VIEWS_FAULT_MISSING  := acq_engine.fast.spef
VIEWS_FAULT_SWAPPED  := acq_engine.shift.slow.lib acq_engine.func.slow.lib

.PHONY: views-check views-check-fault

# ----------------------------------------------------------------------------
# Timing of one mode and corner
# ----------------------------------------------------------------------------
# views_timing folder mode corner library model views: the flat routed
# design and the model in its wrapper, each timed with the mode's SDC, then
# compared. A session that stops fails the mode and corner.
views_timing = mkdir -p $(1); \
	python3 checks/views_timing.py wrapper $(5) $(1)/wrapper_$(2)_$(3).v > $(1)/wrapper_$(2)_$(3).log 2>&1 \
	  || { cat $(1)/wrapper_$(2)_$(3).log; touch $(1)/$(2)_$(3).failed; }; \
	VIEWS_TIMING_DESIGN=flat VIEWS_TIMING_LIBRARY=$(4) VIEWS_TIMING_SDC=constraints/$(2).sdc \
	VIEWS_TIMING_DEF=$(VIEWS_CHECK_LAYOUT)/$(VIEWS_CHECK_STAGE).def VIEWS_TIMING_SPEF=$(6)/acq_engine.$(3).spef \
	VIEWS_TIMING_REPORT=$(1)/layout_$(2)_$(3).tsv \
	  $(VIEWS_CHECK_OPENROAD) checks/views_timing.tcl > $(1)/layout_$(2)_$(3).log 2>&1 \
	  || { tail -3 $(1)/layout_$(2)_$(3).log; echo "FAIL timing $(2) $(3): the layout was not timed, log in $(1)/layout_$(2)_$(3).log"; touch $(1)/$(2)_$(3).failed; }; \
	VIEWS_TIMING_DESIGN=model VIEWS_TIMING_LIBRARY=$(4) VIEWS_TIMING_SDC=constraints/$(2).sdc \
	VIEWS_TIMING_LEF=$(6)/acq_engine.lef VIEWS_TIMING_MODEL=$(5) VIEWS_TIMING_WRAPPER=$(1)/wrapper_$(2)_$(3).v \
	VIEWS_TIMING_REPORT=$(1)/model_$(2)_$(3).tsv \
	  $(VIEWS_CHECK_OPENROAD) checks/views_timing.tcl > $(1)/model_$(2)_$(3).log 2>&1 \
	  || { tail -3 $(1)/model_$(2)_$(3).log; echo "FAIL timing $(2) $(3): the model was not timed, log in $(1)/model_$(2)_$(3).log"; touch $(1)/$(2)_$(3).failed; }; \
	if [ ! -e $(1)/$(2)_$(3).failed ]; then \
	  python3 checks/views_timing.py compare --mode $(2) --corner $(3) --layout $(1)/layout_$(2)_$(3).tsv \
	    --model $(1)/model_$(2)_$(3).tsv --tolerance-ps $(VIEWS_TOLERANCE_PS) > $(1)/timing_$(2)_$(3).rpt 2>&1 \
	    || touch $(1)/$(2)_$(3).failed; \
	  cat $(1)/timing_$(2)_$(3).rpt; \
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
	  $(foreach mode,$(VIEWS_CHECK_MODES),$(foreach pair,$(VIEWS_CHECK_CORNERS),--liberty $(VIEWS_CHECK_VIEWS)/acq_engine.$(mode).$(firstword $(subst :, ,$(pair))).lib)) \
	  > $(VIEWS_CHECK)/run/layout.rpt 2>&1 || touch $(VIEWS_CHECK)/run/layout.failed; \
	cat $(VIEWS_CHECK)/run/layout.rpt
	@for mode in $(VIEWS_CHECK_MODES); do \
	  for pair in $(VIEWS_CHECK_CORNERS); do \
	    corner=$${pair%%:*}; library=$${pair#*:}; \
	    $(call views_timing,$(VIEWS_CHECK)/run,$${mode},$${corner},$$library,$(VIEWS_CHECK_VIEWS)/acq_engine.$$mode.$$corner.lib,$(VIEWS_CHECK_VIEWS)); \
	  done; \
	done
	@if ls $(VIEWS_CHECK)/run/*.failed > /dev/null 2>&1; then \
	  echo "FAIL views-check: $$(ls $(VIEWS_CHECK)/run/*.failed | xargs -n1 basename | sed 's/.failed//' | tr '\n' ' ')failed, reports in $(VIEWS_CHECK)/run"; exit 1; fi
	@echo "PASS views-check: the views agree with $(VIEWS_CHECK_LAYOUT)/$(VIEWS_CHECK_STAGE)"

# ----------------------------------------------------------------------------
# Broken views
# ----------------------------------------------------------------------------
# Each break is made from the good views and must be caught by its own
# fault line: a view left out, a pin moved along its edge, a pin renamed,
# a shift model under the functional model's name, and in each mode one
# clock-to-output arc made later. The good model of that mode is timed
# against the same layout report, and must pass that arc.
views-check-fault:
	@rm -rf $(VIEWS_CHECK)/fault
	@mkdir -p $(VIEWS_CHECK)/fault/missing $(VIEWS_CHECK)/fault/swapped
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
	@ln -s $$(realpath $(VIEWS_CHECK_VIEWS)/$(firstword $(VIEWS_FAULT_SWAPPED))) $(VIEWS_CHECK)/fault/swapped/$(lastword $(VIEWS_FAULT_SWAPPED))
	@if python3 checks/views_layout.py check --views $(VIEWS_CHECK_VIEWS) --layout $(VIEWS_CHECK_LAYOUT) --stage $(VIEWS_CHECK_STAGE) \
	  --lef $(VIEWS_CHECK_VIEWS)/acq_engine.lef --liberty $(VIEWS_CHECK)/fault/swapped/$(lastword $(VIEWS_FAULT_SWAPPED)) \
	  > $(VIEWS_CHECK)/fault/swapped.rpt 2>&1; then \
	  echo "FAIL views-check-fault: $(firstword $(VIEWS_FAULT_SWAPPED)) passed as $(lastword $(VIEWS_FAULT_SWAPPED))"; exit 1; fi
	@grep -q "^FAIL liberty $(lastword $(VIEWS_FAULT_SWAPPED)): library " $(VIEWS_CHECK)/fault/swapped.rpt \
	  || { cat $(VIEWS_CHECK)/fault/swapped.rpt; echo "FAIL views-check-fault: the swapped model was not reported"; exit 1; }
	@echo "views-check-fault: caught, $$(grep '^FAIL' $(VIEWS_CHECK)/fault/swapped.rpt)"
	@for fault in $(patsubst %,'%',$(VIEWS_FAULT_LATER)); do \
	  mode=$${fault%%:*}; pin=$${fault##*:}; corner=$${fault#*:}; corner=$${corner%%:*}; \
	  library=$$(for pair in $(VIEWS_CHECK_CORNERS); do [ $${pair%%:*} = $$corner ] && echo $${pair#*:}; done); \
	  [ -n "$$library" ] || { echo "FAIL views-check-fault: no library of the $$corner corner"; exit 1; }; \
	  folder=$(VIEWS_CHECK)/fault/later_$${mode}_$$corner; mkdir -p $$folder; \
	  line="FAIL timing $$mode $$corner $$pin setup: "; pattern="^$$(printf '%s' "$$line" | sed 's/[][]/\\&/g')"; \
	  python3 checks/views_timing.py break $(VIEWS_CHECK_VIEWS)/acq_engine.$$mode.$$corner.lib $$folder/later.lib \
	    --pin "$$pin" --add-ns $(VIEWS_FAULT_ADD_NS) || exit 1; \
	  { $(call views_timing,$$folder,$${mode},$${corner},$$library,$$folder/later.lib,$(VIEWS_CHECK_VIEWS)); } > $$folder/later.rpt 2>&1; \
	  [ -e $$folder/$${mode}_$$corner.failed ] && grep -q "$$pattern" $$folder/later.rpt \
	    || { cat $$folder/later.rpt; echo "FAIL views-check-fault: the later $$pin arc of $$mode $$corner was not reported"; exit 1; }; \
	  echo "views-check-fault: caught, $$(grep "$$pattern" $$folder/later.rpt)"; \
	  VIEWS_TIMING_DESIGN=model VIEWS_TIMING_SDC=constraints/$$mode.sdc VIEWS_TIMING_LIBRARY=$$library \
	  VIEWS_TIMING_LEF=$(VIEWS_CHECK_VIEWS)/acq_engine.lef VIEWS_TIMING_MODEL=$(VIEWS_CHECK_VIEWS)/acq_engine.$$mode.$$corner.lib \
	  VIEWS_TIMING_WRAPPER=$$folder/wrapper_$${mode}_$$corner.v VIEWS_TIMING_REPORT=$$folder/good_model.tsv \
	    $(VIEWS_CHECK_OPENROAD) checks/views_timing.tcl > $$folder/good_model.log 2>&1 \
	    || { tail -3 $$folder/good_model.log; echo "FAIL views-check-fault: the good $$mode $$corner model was not timed"; exit 1; }; \
	  python3 checks/views_timing.py compare --mode $$mode --corner $$corner --layout $$folder/layout_$${mode}_$$corner.tsv \
	    --model $$folder/good_model.tsv --tolerance-ps $(VIEWS_TOLERANCE_PS) > $$folder/good.rpt 2>&1; \
	  if grep -q "$$pattern" $$folder/good.rpt || ! grep -q "^views-check timing $$mode $$corner: " $$folder/good.rpt; then \
	    echo "FAIL views-check-fault: the good $$mode $$corner model fails $$pin setup too, or was not compared"; exit 1; fi; \
	  echo "views-check-fault: the good $$mode $$corner model passes $$pin setup"; \
	done
	@echo "PASS views-check-fault: every broken view was caught"
