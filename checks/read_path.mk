# ============================================================================
# read_path.mk : SRAM read and bypass paths of both grades
# ============================================================================

# This file is included ahead of the Makefile's own variables, so paths are
# written out here.
READ_PATHS          := build/read-paths
READ_PATHS_OPENROAD  = openroad -no_init -no_splash -exit
# configuration and clk_acq grade of each sign-off run that is measured
READ_PATHS_RUNS     ?= acq_engine:116.736 acq_engine_eco:116.736 acq_engine_fast:131.072
READ_PATHS_SLOW     := slow_1p08V_125C
READ_PATHS_FAST     := fast_1p32V_m40C

.PHONY: read-paths

# The read path is timed in function at the slow corner, the bypass input
# in capture at the fast corner, each on the run's own extracted parasitics.
# The figures are for the run records. Sign-off judges the slack itself,
# so this target fails only where a figure can't be had.
read-paths:
	@mkdir -p $(READ_PATHS)
	@status=0; \
	for run in $(READ_PATHS_RUNS); do \
	  config=$${run%%:*}; grade=$${run#*:}; folder=build/signoff/$$config; \
	  for file in $$folder/layout/final.def $$folder/parasitics/$(READ_PATHS_SLOW).spef $$folder/parasitics/$(READ_PATHS_FAST).spef; do \
	    [ -f $$file ] || { echo "FAIL read-paths: $$file is missing; run that sign-off configuration first"; exit 1; }; done; \
	  for kind in read:slow:$(READ_PATHS_SLOW):func bypass:fast:$(READ_PATHS_FAST):capture; do \
	    IFS=: read name corner library mode <<< "$$kind"; \
	    log=$(READ_PATHS)/$${config}_$$name.log; \
	    ACQ_GRADE=$$grade READ_PATH_KIND=$$name READ_PATH_CORNER=$$corner READ_PATH_DEF=$$folder/layout/final.def \
	      READ_PATH_SPEF=$$folder/parasitics/$$library.spef READ_PATH_SDC=constraints/$$mode.sdc \
	      $(READ_PATHS_OPENROAD) checks/read_path.tcl > $$log 2>&1; \
	    line=$$(grep '^read path: worst' $$log); \
	    if [ -z "$$line" ]; then tail -5 $$log; echo "FAIL read-paths: $$config $$name gave no slack, log in $$log"; status=1; continue; fi; \
	    echo "read-paths: $$config at $$grade MHz, $${line#read path: }"; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------
# The read path at 7.629 ns needs the macro clocks at least 0.75 ns ahead of
# the registers' mean at the slow corner, after the clock stage and again
# after the IR ECO, which moves clock buffers. The least lead of the report
# is the macro nearest the mean.
MACRO_LEAD_MIN     := 0.75
MACRO_LEAD_REPORTS ?= build/flow/6_cts_clocks.rpt build/flow/9_final_clocks.rpt build/flow/10_eco_clocks.rpt

.PHONY: macro-offset macro-offset-fault

macro_lead = awk -v least=$(MACRO_LEAD_MIN) -v file=$(1) ' \
	  $$1 == "clk_acq" && $$2 == "slow" && $$3 == "macros" { found = 1; lead = -$$(NF - 1) + 0; \
	    printf "%s macro-offset: %s, macros %.3f to %.3f ns ahead of the registers at the slow corner\n", \
	      (lead >= least ? "PASS" : "FAIL"), file, -$$(NF - 3), lead; bad = lead < least } \
	  END { if (!found) { printf "FAIL macro-offset: %s has no macro line\n", file; exit 1 } exit bad }' $(1)

macro-offset:
	@status=0; \
	for file in $(MACRO_LEAD_REPORTS); do \
	  [ -f $$file ] || { echo "FAIL macro-offset: $$file is missing"; status=1; continue; }; \
	  $(call macro_lead,$$file) || status=1; \
	done; \
	exit $$status

# A clock report whose macros lead by 0.70 ns must fail, and one without a
# macro line too.
macro-offset-fault:
	@mkdir -p $(READ_PATHS)
	@printf 'clk_acq  slow   macros       24  from mean -0.912 to -0.700 ns\n' > $(READ_PATHS)/late_macros.rpt
	@printf 'clk_acq  slow   registers  7070  mean  2.733  min  2.716  max  2.756  skew  0.040 ns\n' > $(READ_PATHS)/no_macros.rpt
	@for file in late_macros no_macros; do \
	  if $(MAKE) --no-print-directory macro-offset MACRO_LEAD_REPORTS=$(READ_PATHS)/$$file.rpt > $(READ_PATHS)/$$file.log 2>&1; then \
	    echo "FAIL macro-offset-fault: $$file.rpt passed"; exit 1; fi; \
	  grep -q '^FAIL macro-offset: ' $(READ_PATHS)/$$file.log || { cat $(READ_PATHS)/$$file.log; exit 1; }; \
	done; \
	echo "PASS macro-offset-fault: a lead of 0.70 ns and a report without macros both fail"

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# The worst setup path of each class at the slow corner, for the run
# records: on the placed layout with estimated wires, and on each sign-off
# run's layout and extracted parasitics at its grade.
CLASSES_FLOW ?= build/flow

.PHONY: path-classes
path-classes:
	@mkdir -p $(READ_PATHS)
	@[ -f $(CLASSES_FLOW)/5_place.def ] || { echo "FAIL path-classes: $(CLASSES_FLOW)/5_place.def is missing"; exit 1; }
	@FLOW_RESULTS=$(CLASSES_FLOW) CLASSES_DEF=$(CLASSES_FLOW)/5_place.def CLASSES_REPORT=$(READ_PATHS)/classes_5_place.rpt \
	  $(READ_PATHS_OPENROAD) checks/path_classes.tcl > $(READ_PATHS)/classes_5_place.log 2>&1 \
	  || { tail -5 $(READ_PATHS)/classes_5_place.log; echo "FAIL path-classes: 5_place"; exit 1; }
	@echo "path-classes: 5_place, estimated wires, 131.072 MHz"; cat $(READ_PATHS)/classes_5_place.rpt
	@for run in $(READ_PATHS_RUNS); do \
	  config=$${run%%:*}; grade=$${run#*:}; folder=build/signoff/$$config; \
	  for file in $$folder/layout/final.def $$folder/parasitics/$(READ_PATHS_SLOW).spef; do \
	    [ -f $$file ] || { echo "FAIL path-classes: $$file is missing; run that sign-off configuration first"; exit 1; }; done; \
	  ACQ_GRADE=$$grade FLOW_RESULTS=$(READ_PATHS) CLASSES_DEF=$$folder/layout/final.def \
	    CLASSES_SPEF=$$folder/parasitics/$(READ_PATHS_SLOW).spef CLASSES_REPORT=$(READ_PATHS)/classes_$$config.rpt \
	    $(READ_PATHS_OPENROAD) checks/path_classes.tcl > $(READ_PATHS)/classes_$$config.log 2>&1 \
	    || { tail -5 $(READ_PATHS)/classes_$$config.log; echo "FAIL path-classes: $$config"; exit 1; }; \
	  echo "path-classes: $$config, sign-off parasitics, $$grade MHz"; cat $(READ_PATHS)/classes_$$config.rpt; \
	done
