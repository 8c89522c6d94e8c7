# ============================================================================
# clock_current.mk : current density of the clock-tree nets
# ============================================================================

# This file may be included ahead of the Makefile's own variables, so paths
# are written out here.
CLOCK_CURRENT          := build/clock-current
CLOCK_CURRENT_OPENROAD  = openroad -no_init -no_splash -exit
CLOCK_CURRENT_DEF      ?= build/flow/10_eco.def
CLOCK_CURRENT_VIEWS    ?= build/flow/views
CLOCK_CURRENT_LEF      ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CLOCK_CURRENT_MODES    ?= constraints/func.sdc constraints/shift.sdc
CLOCK_CURRENT_SDC      ?= constraints/func.sdc
CLOCK_CURRENT_CORNERS  := slow typical fast
CLOCK_CURRENT_SPEFS     = $(foreach corner,$(CLOCK_CURRENT_CORNERS),$(corner) $(CLOCK_CURRENT_VIEWS)/acq_engine.$(corner).spef)
CLOCK_CURRENT_JUDGE     = python3 checks/clock_current.py --def $(CLOCK_CURRENT_DEF) --lef $(CLOCK_CURRENT_LEF)

# The bad input raises one net's slow-corner wire capacitance until the
# whole net is at this multiple of its limit.
CLOCK_CURRENT_FAULT_RATIO := 4.0

.PHONY: clock-current clock-current-fault

# clock_current_inputs target: FAIL on the first missing input
define clock_current_inputs
	@for file in $(CLOCK_CURRENT_DEF) $(filter-out $(CLOCK_CURRENT_CORNERS),$(CLOCK_CURRENT_SPEFS)) \
	  $(CLOCK_CURRENT_MODES) $(CLOCK_CURRENT_SDC) $(CLOCK_CURRENT_LEF); do \
	  if [ ! -f $$file ]; then echo "FAIL $(1): no $$file; build the layout and its views first"; exit 1; fi; done
endef

# clock_current_session target nets spefs: the net list of the timing
# session, or the log's tail where the session stopped
define clock_current_session
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@CLOCK_CURRENT_NETS=$(2) CLOCK_CURRENT_DEF=$(CLOCK_CURRENT_DEF) CLOCK_CURRENT_SPEFS="$(3)" \
	  CLOCK_CURRENT_MODES="$(CLOCK_CURRENT_MODES)" CLOCK_CURRENT_SDC=$(CLOCK_CURRENT_SDC) \
	  $(CLOCK_CURRENT_OPENROAD) checks/clock_current.tcl > $(2:.tsv=.log) 2>&1 \
	  || { tail -5 $(2:.tsv=.log); rm -f $(2); echo "FAIL $(1): the session stopped, log in $(2:.tsv=.log)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Clock-tree current
# ----------------------------------------------------------------------------
clock-current:
	$(call clock_current_inputs,clock-current)
	@echo "clock-current: $(CLOCK_CURRENT_DEF) with the $(CLOCK_CURRENT_CORNERS) SPEFs of $(CLOCK_CURRENT_VIEWS)"
	$(call clock_current_session,clock-current,$(CLOCK_CURRENT)/nets.tsv,$(CLOCK_CURRENT_SPEFS))
	@$(CLOCK_CURRENT_JUDGE) $(CLOCK_CURRENT)/nets.tsv > $(CLOCK_CURRENT)/clock_current.rpt; \
	status=$$?; \
	if grep -q '^layer ' $(CLOCK_CURRENT)/clock_current.rpt; then \
	  echo "clock-current: one line per net in $(CLOCK_CURRENT)/clock_current.rpt"; \
	  sed -n '/^layer /,$$p' $(CLOCK_CURRENT)/clock_current.rpt; \
	else cat $(CLOCK_CURRENT)/clock_current.rpt; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Fault: one net over its limit
# ----------------------------------------------------------------------------
# The net of highest ratio gets its slow-corner wire capacitance raised in a
# copy of the SPEF. The check must fail on that net alone. A stopped check
# is no catch.
CLOCK_CURRENT_FAULT = $(CLOCK_CURRENT)/fault

clock-current-fault:
	$(call clock_current_inputs,clock-current-fault)
	@rm -rf $(CLOCK_CURRENT_FAULT)
	$(call clock_current_session,clock-current-fault,$(CLOCK_CURRENT_FAULT)/base.tsv,$(CLOCK_CURRENT_SPEFS))
	@$(CLOCK_CURRENT_JUDGE) $(CLOCK_CURRENT_FAULT)/base.tsv \
	  --fault-spef $(CLOCK_CURRENT_VIEWS)/acq_engine.slow.spef $(CLOCK_CURRENT_FAULT)/acq_engine.slow.spef \
	  --fault-ratio $(CLOCK_CURRENT_FAULT_RATIO) --fault-name $(CLOCK_CURRENT_FAULT)/net.txt \
	  || { echo "FAIL clock-current-fault: no bad SPEF was written"; exit 1; }
	$(call clock_current_session,clock-current-fault,$(CLOCK_CURRENT_FAULT)/nets.tsv,$(subst $(CLOCK_CURRENT_VIEWS)/acq_engine.slow.spef,$(CLOCK_CURRENT_FAULT)/acq_engine.slow.spef,$(CLOCK_CURRENT_SPEFS)))
	@$(CLOCK_CURRENT_JUDGE) $(CLOCK_CURRENT_FAULT)/nets.tsv > $(CLOCK_CURRENT_FAULT)/clock_current.rpt; \
	status=$$?; \
	net=$$(cat $(CLOCK_CURRENT_FAULT)/net.txt); \
	grep -F -e " $$net " -e "note:" $(CLOCK_CURRENT_FAULT)/clock_current.rpt; \
	tail -1 $(CLOCK_CURRENT_FAULT)/clock_current.rpt; \
	named=$$(tail -1 $(CLOCK_CURRENT_FAULT)/clock_current.rpt | sed -n 's/^FAIL clock-current: [0-9]* of [0-9]* nets over the limit: //p'); \
	if [ $$status -eq 1 ] && [ "$$named" = "$$net" ]; then \
	  echo "PASS clock-current-fault: $$net over its limit was caught, and no other net"; \
	else echo "FAIL clock-current-fault: the check did not fail on $$net alone (exit $$status)"; exit 1; fi
