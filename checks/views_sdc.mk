# ============================================================================
# views_sdc.mk : SDC views timed against the project's constraints
# ============================================================================

VIEWS_SDC_CHECK     ?= build/views-work/sdc
VIEWS_SDC_VIEWS     ?= $(or $(VIEWS_CHECK_VIEWS),build/flow/views)
# func is the functional mode at 131.072 MHz, func_116 the same at
# 116.736 MHz
VIEWS_SDC_MODES     := func func_116 shift capture
views_sdc_grade      = grade=131.072; [ $$mode = func_116 ] && grade=116.736; sdc=constraints/$${mode%_116}.sdc
VIEWS_SDC_OPENROAD   = openroad -no_init -no_splash -exit

# Both SDCs resolve to the same constraints on the same netlist and
# parasitics, so they must time alike to within rounding.
VIEWS_SDC_TOLERANCE_PS := 1

# The broken views
VIEWS_SDC_FAULT_MODE    := func
VIEWS_SDC_FAULT_CORNER  := slow
VIEWS_SDC_FAULT_PORT    := cmd_tvalid
VIEWS_SDC_FAULT_ADD_NS  := 0.1
VIEWS_SDC_FAULT_PIN     := u_missing_register/CLK

.PHONY: views-sdc-check views-sdc-check-fault

# ----------------------------------------------------------------------------
# One timing session
# ----------------------------------------------------------------------------
# views_sdc_time kind sdc corner library report log: the delivered netlist and
# the corner's SPEF, timed with one SDC.
views_sdc_time = VIEWS_SDC_KIND=$(1) VIEWS_SDC_FILE=$(2) VIEWS_SDC_LIBRARY=$(4) \
	VIEWS_SDC_NETLIST=$(VIEWS_SDC_VIEWS)/acq_engine.v VIEWS_SDC_SPEF=$(VIEWS_SDC_VIEWS)/acq_engine.$(3).spef \
	VIEWS_SDC_REPORT=$(5) FLOW_RESULTS=$(VIEWS_SDC_CHECK) \
	$(VIEWS_SDC_OPENROAD) checks/views_sdc.tcl > $(6) 2>&1

# ----------------------------------------------------------------------------
# Views against the project's constraints
# ----------------------------------------------------------------------------
# Each mode and corner is timed twice in sessions of its own, once with the
# project's SDC and its clock arrival helper, once with the view alone.
views-sdc-check:
	@rm -rf $(VIEWS_SDC_CHECK)/run
	@mkdir -p $(VIEWS_SDC_CHECK)/run
	@echo "views-sdc-check: the SDC views of $(VIEWS_SDC_VIEWS) against constraints/"
	@for mode in $(VIEWS_SDC_MODES); do \
	  for pair in $(VIEW_CORNERS); do \
	    corner=$${pair%%:*}; \
	    [ -f $(VIEWS_SDC_VIEWS)/acq_engine.$$mode.$$corner.sdc ] \
	      || { echo "FAIL views-sdc $$mode $$corner: acq_engine.$$mode.$$corner.sdc is missing"; touch $(VIEWS_SDC_CHECK)/run/$${mode}_$$corner.failed; }; \
	  done; done
	@for mode in $(VIEWS_SDC_MODES); do \
	  for pair in $(VIEW_CORNERS); do \
	    corner=$${pair%%:*}; library=$${pair#*:}; folder=$(VIEWS_SDC_CHECK)/run; $(views_sdc_grade); \
	    ( ACQ_GRADE=$$grade $(call views_sdc_time,project,$$sdc,$$corner,$$library,$$folder/project_$${mode}_$$corner.tsv,$$folder/project_$${mode}_$$corner.log) \
	      || touch $$folder/project_$${mode}_$$corner.stopped ) & \
	    ( $(call views_sdc_time,view,$(VIEWS_SDC_VIEWS)/acq_engine.$$mode.$$corner.sdc,$$corner,$$library,$$folder/view_$${mode}_$$corner.tsv,$$folder/view_$${mode}_$$corner.log) \
	      || touch $$folder/view_$${mode}_$$corner.stopped ) & \
	  done; wait; done
	@folder=$(VIEWS_SDC_CHECK)/run; for mode in $(VIEWS_SDC_MODES); do \
	  for pair in $(VIEW_CORNERS); do \
	    corner=$${pair%%:*}; \
	    for kind in project view; do \
	      if [ -e $$folder/$${kind}_$${mode}_$$corner.stopped ]; then \
	        echo "FAIL views-sdc $$mode $$corner: the $$kind session stopped: $$(grep -h -m1 'views_sdc:\|ERROR' $$folder/$${kind}_$${mode}_$$corner.log)"; \
	        touch $$folder/$${mode}_$$corner.failed; fi; \
	    done; \
	    [ -e $$folder/$${mode}_$$corner.failed ] || python3 checks/views_sdc.py compare --label "$$mode $$corner" \
	      --project $$folder/project_$${mode}_$$corner.tsv --view $$folder/view_$${mode}_$$corner.tsv \
	      --tolerance-ps $(VIEWS_SDC_TOLERANCE_PS) || touch $$folder/$${mode}_$$corner.failed; \
	  done; done
	@if ls $(VIEWS_SDC_CHECK)/run/*.failed > /dev/null 2>&1; then \
	  echo "FAIL views-sdc-check: $$(ls $(VIEWS_SDC_CHECK)/run/*.failed | xargs -n1 basename | sed 's/.failed//' | tr '\n' ' ')failed, logs in $(VIEWS_SDC_CHECK)/run"; exit 1; fi
	@echo "PASS views-sdc-check: every SDC view stands alone and times as the project's SDC"

# ----------------------------------------------------------------------------
# Broken views
# ----------------------------------------------------------------------------
# A view that still sources the clock arrival helper (the project's own SDC
# as delivered before), one whose reference pin is not in the netlist, and
# one with a port budget moved by 0.1 ns, which must be caught on that port.
views-sdc-check-fault:
	@rm -rf $(VIEWS_SDC_CHECK)/fault
	@mkdir -p $(VIEWS_SDC_CHECK)/fault
	@folder=$(VIEWS_SDC_CHECK)/fault; mode=$(VIEWS_SDC_FAULT_MODE); corner=$(VIEWS_SDC_FAULT_CORNER); \
	library=$(patsubst $(VIEWS_SDC_FAULT_CORNER):%,%,$(filter $(VIEWS_SDC_FAULT_CORNER):%,$(VIEW_CORNERS))); \
	view=$(VIEWS_SDC_VIEWS)/acq_engine.$$mode.$$corner.sdc; \
	sed -E 's#-reference_pin \[get_pins \{[^}]*\}\]#-reference_pin [get_pins {$(VIEWS_SDC_FAULT_PIN)}]#' $$view > $$folder/missing_pin.sdc; \
	python3 checks/views_sdc.py move $$view $$folder/moved.sdc --port $(VIEWS_SDC_FAULT_PORT) --add-ns $(VIEWS_SDC_FAULT_ADD_NS) || exit 1; \
	( $(call views_sdc_time,view,constraints/$$mode.sdc,$$corner,$$library,$$folder/helper.tsv,$$folder/helper.log) && touch $$folder/helper.passed ) & \
	( $(call views_sdc_time,view,$$folder/missing_pin.sdc,$$corner,$$library,$$folder/missing_pin.tsv,$$folder/missing_pin.log) && touch $$folder/missing_pin.passed ) & \
	( $(call views_sdc_time,view,$$folder/moved.sdc,$$corner,$$library,$$folder/moved.tsv,$$folder/moved.log) || touch $$folder/moved.stopped ) & \
	( $(call views_sdc_time,project,constraints/$$mode.sdc,$$corner,$$library,$$folder/project.tsv,$$folder/project.log) || touch $$folder/project.stopped ) & \
	wait; \
	if [ -e $$folder/helper.passed ] || ! grep -q '^Error: .*views_sdc: the SDC sources ' $$folder/helper.log; then \
	  echo "FAIL views-sdc-check-fault: the view that sources the helper was not stopped at its source line"; exit 1; fi; \
	echo "views-sdc-check-fault: caught, $$(grep -m1 'views_sdc: the SDC sources' $$folder/helper.log)"; \
	if [ -e $$folder/missing_pin.passed ] || ! grep -q 'views_sdc: get_pins .*$(VIEWS_SDC_FAULT_PIN).* matches nothing' $$folder/missing_pin.log; then \
	  echo "FAIL views-sdc-check-fault: the view with $(VIEWS_SDC_FAULT_PIN) was not stopped"; exit 1; fi; \
	echo "views-sdc-check-fault: caught, $$(grep -m1 'views_sdc: get_pins' $$folder/missing_pin.log)"; \
	if [ -e $$folder/moved.stopped ] || [ -e $$folder/project.stopped ]; then \
	  echo "FAIL views-sdc-check-fault: a session stopped, logs in $$folder"; exit 1; fi; \
	if python3 checks/views_sdc.py compare --label "$$mode $$corner" --project $$folder/project.tsv --view $$folder/moved.tsv \
	  --tolerance-ps $(VIEWS_SDC_TOLERANCE_PS) > $$folder/moved.rpt 2>&1; then \
	  echo "FAIL views-sdc-check-fault: the view with $(VIEWS_SDC_FAULT_PORT) moved passed"; exit 1; fi; \
	grep -q "^FAIL views-sdc $$mode $$corner $(VIEWS_SDC_FAULT_PORT) setup: .* -100.0 ps apart" $$folder/moved.rpt \
	  || { cat $$folder/moved.rpt; echo "FAIL views-sdc-check-fault: the moved budget was not reported on $(VIEWS_SDC_FAULT_PORT)"; exit 1; }; \
	echo "views-sdc-check-fault: caught, $$(grep "^FAIL views-sdc $$mode $$corner $(VIEWS_SDC_FAULT_PORT) setup" $$folder/moved.rpt)"
	@echo "PASS views-sdc-check-fault: every broken SDC view was caught"
