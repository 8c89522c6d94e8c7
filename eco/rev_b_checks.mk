# ============================================================================
# rev_b_checks.mk : own checks of the revision B layout
# ============================================================================

REV_B_STAGE  ?= 11_rev_b
REV_B_CHECKS ?= build/rev_b_checks

.PHONY: rev-b-floorplan grid-current-rev-b

# ----------------------------------------------------------------------------
# Floorplan and spare rules
# ----------------------------------------------------------------------------
# The floorplan check reads a placed layout. On the routed one, the rules
# below must pass. Utilization and the tap straps are rules of the start of
# placement, which revision B keeps, and the chains of a routed netlist are
# judged by the scan shift simulation, so those three are printed only.
space := $(subst ,, )
REV_B_FLOORPLAN_RULES := aspect orientation keep-out pins layers spares spare-ties spare-reach

rev-b-floorplan:
	@mkdir -p $(REV_B_CHECKS)
	@[ -f $(BUILD)/$(REV_B_STAGE).def ] || { echo "FAIL rev-b-floorplan: $(BUILD)/$(REV_B_STAGE).def is missing"; exit 1; }
	@CHECK_DEF=$(BUILD)/$(REV_B_STAGE).def $(OPENROAD) flow/check_floorplan.tcl > $(REV_B_CHECKS)/floorplan.log 2>&1; \
	for rule in $(REV_B_FLOORPLAN_RULES); do grep -E "^(PASS|FAIL) $$rule:" $(REV_B_CHECKS)/floorplan.log; done; \
	grep -E '^(PASS|FAIL) ' $(REV_B_CHECKS)/floorplan.log | grep -v -E "^(PASS|FAIL) ($(subst $(space),|,$(REV_B_FLOORPLAN_RULES))):" | \
	  sed 's/^[A-Z]* /not judged on a routed layout, /'; \
	for rule in $(REV_B_FLOORPLAN_RULES); do \
	  grep -q "^PASS $$rule:" $(REV_B_CHECKS)/floorplan.log || { echo "FAIL rev-b-floorplan: rule $$rule did not pass"; exit 1; }; done; \
	used=$$(sed -n 's/^PASS spare-ties: .*, \([0-9]*\) in use$$/\1/p' $(REV_B_CHECKS)/floorplan.log); \
	[ -n "$$used" ] && [ "$$used" -gt 0 ] || { echo "FAIL rev-b-floorplan: no spare cell in use"; exit 1; }; \
	echo "PASS rev-b-floorplan: $(words $(REV_B_FLOORPLAN_RULES)) rules on $(REV_B_STAGE), $$used spare cells in use; utilization, taps and chains not judged on a routed layout"

# ----------------------------------------------------------------------------
# Grid current density
# ----------------------------------------------------------------------------
grid-current-rev-b:
	$(call grid_current,$(BUILD)/$(REV_B_STAGE).def,build/signoff/acq_engine_rev_b/power/instances.tsv,$(REV_B_STAGE))

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# Revision B keeps the pins and the outline, so its LEF must equal that of
# the layout it starts from, written by the same views step.
REV_B_LEF_FROM   ?= 10_eco
REV_B_LEF_VIEWS  ?= $(BUILD)/views-$(REV_B_LEF_FROM)

.PHONY: rev-b-lef rev-b-lef-views
rev-b-lef-views:
	$(MAKE) views VIEWS_FROM=$(REV_B_LEF_FROM) VIEWS_OUTPUT=$(REV_B_LEF_VIEWS) VIEWS_LOGS=$(LOGS)/views-$(REV_B_LEF_FROM)

rev-b-lef:
	@for file in $(BUILD)/views/acq_engine.lef $(REV_B_LEF_VIEWS)/acq_engine.lef; do \
	  [ -f $$file ] || { echo "FAIL rev-b-lef: $$file is missing"; exit 1; }; done
	@if cmp -s $(BUILD)/views/acq_engine.lef $(REV_B_LEF_VIEWS)/acq_engine.lef; then \
	  echo "PASS rev-b-lef: the LEF of the delivered views equals that of $(REV_B_LEF_FROM), MD5 $$(md5sum < $(BUILD)/views/acq_engine.lef | cut -c1-8)"; \
	else diff $(BUILD)/views/acq_engine.lef $(REV_B_LEF_VIEWS)/acq_engine.lef | head -10; \
	  echo "FAIL rev-b-lef: the LEF of the delivered views differs from that of $(REV_B_LEF_FROM)"; exit 1; fi

# A copy of the delivered LEF with the first pin rectangle moved by one
# micron must fail the comparison.
.PHONY: rev-b-lef-fault
rev-b-lef-fault:
	@mkdir -p $(REV_B_CHECKS)/lef_fault
	@awk '!done && $$1 == "RECT" {$$2 = $$2 + 1; done = 1} {print}' $(BUILD)/views/acq_engine.lef > $(REV_B_CHECKS)/lef_fault/acq_engine.lef
	@if $(MAKE) --no-print-directory rev-b-lef REV_B_LEF_VIEWS=$(REV_B_CHECKS)/lef_fault > $(REV_B_CHECKS)/lef_fault/check.log 2>&1; then \
	  echo "FAIL rev-b-lef-fault: the LEF with a moved pin passed"; exit 1; fi
	@grep -q '^FAIL rev-b-lef: the LEF of the delivered views differs' $(REV_B_CHECKS)/lef_fault/check.log && \
	  echo "PASS rev-b-lef-fault: the LEF with a moved pin fails" || { cat $(REV_B_CHECKS)/lef_fault/check.log; exit 1; }
