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
REV_B_FLOORPLAN_RULES := aspect orientation keep-out pins layers spares spare-ties spare-reach

rev-b-floorplan:
	@mkdir -p $(REV_B_CHECKS)
	@[ -f $(BUILD)/$(REV_B_STAGE).def ] || { echo "FAIL rev-b-floorplan: $(BUILD)/$(REV_B_STAGE).def is missing"; exit 1; }
	@CHECK_DEF=$(BUILD)/$(REV_B_STAGE).def $(OPENROAD) flow/check_floorplan.tcl > $(REV_B_CHECKS)/floorplan.log 2>&1; \
	grep -E '^(PASS|FAIL) ' $(REV_B_CHECKS)/floorplan.log; \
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
