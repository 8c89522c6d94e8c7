# ============================================================================
# macro_power.mk : SRAM power under the enable rules
# ============================================================================

MACRO_POWER       ?= build/macro-power
MACRO_POWER_RUNS  ?= acq_engine acq_engine_eco acq_engine_fast
MACRO_POWER_BASE  ?= build/signoff/acq_engine
MACRO_POWER_OTHER ?= build/signoff/acq_engine_fast

.PHONY: macro-power macro-power-fault

# macro_power_inputs folder: FAIL on the first missing input
define macro_power_inputs
	@for file in $(1)/report.json $(1)/activity/activity.tcl $(1)/power/instances.tsv; do \
	  [ -f $$file ] || { echo "FAIL macro-power: $$file is missing; run sign-off's power check first"; exit 1; }; done
endef

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
macro-power:
	@mkdir -p $(MACRO_POWER)
	@status=0; \
	for run in $(MACRO_POWER_RUNS); do \
	  folder=build/signoff/$$run; [ -d $$folder ] || folder=$$run; run=$$(basename $$run); \
	  for file in $$folder/report.json $$folder/activity/activity.tcl $$folder/power/instances.tsv; do \
	    [ -f $$file ] || { echo "FAIL macro-power: $$file is missing; run sign-off's power check first"; exit 1; }; done; \
	  python3 checks/macro_power.py $$folder --report $(MACRO_POWER)/$$run.rpt > /dev/null; code=$$?; \
	  echo "$$run:"; tail -3 $(MACRO_POWER)/$$run.rpt; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The power table and figures of the 116.736 MHz run with the activity of
# the 131.072 MHz one must not reproduce the sign-off figure.
macro-power-fault:
	$(call macro_power_inputs,$(MACRO_POWER_BASE))
	$(call macro_power_inputs,$(MACRO_POWER_OTHER))
	@rm -rf $(MACRO_POWER)/fault
	@mkdir -p $(MACRO_POWER)/fault
	@ln -s $(abspath $(MACRO_POWER_BASE))/power $(MACRO_POWER)/fault/power
	@ln -s $(abspath $(MACRO_POWER_BASE))/report.json $(MACRO_POWER)/fault/report.json
	@ln -s $(abspath $(MACRO_POWER_OTHER))/activity $(MACRO_POWER)/fault/activity
	@python3 checks/macro_power.py $(MACRO_POWER)/fault --report $(MACRO_POWER)/fault.rpt > /dev/null; \
	status=$$?; \
	grep '^FAIL' $(MACRO_POWER)/fault.rpt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL macro-power: the independent sum' $(MACRO_POWER)/fault.rpt; then \
	  echo "PASS macro-power-fault: the activity of another run did not reproduce sign-off's macro power"; \
	else echo "FAIL macro-power-fault: the activity of another run passed (exit $$status)"; exit 1; fi
