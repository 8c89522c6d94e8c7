# ============================================================================
# patterns_sim.mk : stuck-at test patterns simulated on the netlist
# ============================================================================

# The rules below must not become the Makefile's default goal.
patsim_default_goal := $(.DEFAULT_GOAL)

PATTERNS_STIL    ?= build/patterns/acq_engine.stil
PATTERNS_FAULTS  ?= build/patterns/acq_engine.faults
PATTERNS_NETLIST ?= build/flow/10_eco.v
PATTERNS_VIEW    ?= build/flow/views/acq_engine.scan.txt
PATTERNS_DRAW_SEED ?= 1
PATTERNS_DRAWN   ?= 200

# Of the drawn faults, some must lie where release 1.3 had no test (blocked
# by a macro), and some on the test points that recovered them.
PATTERNS_BLOCKED       ?= dft/release_blocked.txt
PATTERNS_BLOCKED_DRAWN := 50
PATTERNS_POINTS_DRAWN  := 20

# Some must be faults that the chain test shows only with the start values
# split into cases. Each of those runs from several random start states and
# must give a known mismatch from each.
PATTERNS_SPLIT         ?= build/patterns/acq_engine.split
PATTERNS_SPLIT_DRAWN   := 20
PATTERNS_SPLIT_STARTS  := 3

PATTERNS_SIM     := build/patterns-sim
patsim_reader     = python3 checks/patterns_sim.py

.PHONY: patterns-sim patterns-sim-good patterns-sim-inject patterns-sim-fault

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# $(1) target, then the files that must exist
define patsim_inputs
	@mkdir -p $(PATTERNS_SIM)
	@for file in $(2) $(PATTERNS_NETLIST) $(PATTERNS_VIEW) $(NETSIM_MODELS); do \
	  test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done
	@test -n "$(NETSIM_MODELS)" || { echo "$(1): FAIL, no cell models, checks/netlist_sim.mk is not included"; exit 1; }
	@test -n "$(SIM)" && command -v $(SIM) > /dev/null || { echo "$(1): FAIL, the simulator '$(SIM)' is not installed"; exit 1; }
endef

# $(1) target, $(2) STIL, $(3) folder. The reader fails on any statement it
# cannot read, on chains that differ from the view, and on a cycle that
# breaks the test setup.
define patsim_bench
	@rm -rf $(3) && mkdir -p $(3)
	@$(patsim_reader) bench $(2) --view $(PATTERNS_VIEW) --netlist $(PATTERNS_NETLIST) --output $(3) \
	  > $(3)/reader.log 2>&1; status=$$?; cat $(3)/reader.log; \
	  [ $$status -eq 0 ] || { echo "$(1): FAIL, $(2) could not be read"; exit 1; }
endef

# $(1) folder of the bench, $(2) netlist, $(3) log
patsim_run = $(NETSIM_SIM) $(SIM_TOP) patterns_sim_tb $(1)/patterns_sim_stil.sv checks/patterns_sim_tb.sv $(2) \
	$(NETSIM_MODELS) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Good run
# ----------------------------------------------------------------------------
# Every pattern in four states on the delivered netlist. The run time of each
# pattern is reported, since the pattern count sets the time of the run.
define patsim_good
	$(call patsim_inputs,$(1),$(PATTERNS_STIL))
	$(call patsim_bench,$(1),$(PATTERNS_STIL),$(PATTERNS_SIM)/good)
	@start=$$(date +%s); \
	$(call patsim_run,$(PATTERNS_SIM)/good,$(PATTERNS_NETLIST),$(PATTERNS_SIM)/good.log); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(MISMATCH|four-state)' $(PATTERNS_SIM)/good.log; \
	line=$$(grep -m1 '^PATTERNS SIM PASS: ' $(PATTERNS_SIM)/good.log); \
	if [ $$status -ne 0 ] || [ -z "$$line" ] || ! grep -q '^four-state: patterns 0 to 19, [1-9][0-9]* unmasked strobes, 0 of them' $(PATTERNS_SIM)/good.log; then \
	  grep -E 'FAIL|ERROR|rror' $(PATTERNS_SIM)/good.log | head -8; \
	  echo "$(1): FAIL, log in $(PATTERNS_SIM)/good.log"; exit 1; \
	fi; \
	patterns=$$(echo "$$line" | sed -n 's/^PATTERNS SIM PASS: \([0-9]*\) patterns.*/\1/p'); \
	echo "$(1): PASS, $${line#PATTERNS SIM PASS: }, $$seconds s, $$(awk -v s=$$seconds -v p=$$patterns 'BEGIN { printf "%.3f", s / p }') s a pattern"
endef

# ----------------------------------------------------------------------------
# Fault injection
# ----------------------------------------------------------------------------
# Detected faults drawn across units and cell types, the quotas above first,
# each injected alone by a mux in a copy of the netlist and simulated on its
# detecting pattern, which must mismatch. Each of those patterns also runs without a fault on the
# copy and must match, so that no mismatch comes from the muxes.
define patsim_inject
	$(call patsim_inputs,$(1),$(PATTERNS_STIL) $(PATTERNS_FAULTS) $(PATTERNS_BLOCKED) $(PATTERNS_SPLIT))
	@rm -rf $(PATTERNS_SIM)/faults && mkdir -p $(PATTERNS_SIM)/faults
	@$(patsim_reader) faults $(PATTERNS_STIL) --view $(PATTERNS_VIEW) --netlist $(PATTERNS_NETLIST) \
	  --faults $(PATTERNS_FAULTS) --models $(NETSIM_PINS) --seed $(PATTERNS_DRAW_SEED) --count $(PATTERNS_DRAWN) \
	  --blocked $(PATTERNS_BLOCKED) --blocked-count $(PATTERNS_BLOCKED_DRAWN) --test-point-count $(PATTERNS_POINTS_DRAWN) \
	  --split $(PATTERNS_SPLIT) --split-count $(PATTERNS_SPLIT_DRAWN) --split-starts $(PATTERNS_SPLIT_STARTS) \
	  --output $(PATTERNS_SIM)/faults > $(PATTERNS_SIM)/faults/draw.log 2>&1; status=$$?; \
	  cat $(PATTERNS_SIM)/faults/draw.log; \
	  [ $$status -eq 0 ] || { echo "$(1): FAIL, no faults drawn"; exit 1; }
	@start=$$(date +%s); \
	$(call patsim_run,$(PATTERNS_SIM)/faults,$(PATTERNS_SIM)/faults/faulty.v,$(PATTERNS_SIM)/faults.log); status=$$?; \
	grep -E '^(control|fault) ' $(PATTERNS_SIM)/faults.log; \
	if [ $$status -eq 0 ] && grep -q '^PATTERNS FAULTS PASS' $(PATTERNS_SIM)/faults.log; then \
	  echo "$(1): PASS, $$(grep -m1 '^PATTERNS FAULTS PASS' $(PATTERNS_SIM)/faults.log | sed 's/^PATTERNS FAULTS PASS: *//'), seed $(PATTERNS_DRAW_SEED), $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E 'FAIL|ERROR|rror' $(PATTERNS_SIM)/faults.log | grep -v '^fault ' | head -8; \
	  echo "$(1): FAIL, log in $(PATTERNS_SIM)/faults.log"; exit 1; \
	fi
endef

patterns-sim:
	$(call patsim_good,$@)
	$(call patsim_inject,$@)

patterns-sim-good:
	$(call patsim_good,$@)

patterns-sim-inject:
	$(call patsim_inject,$@)

# ----------------------------------------------------------------------------
# Flipped expected bit, unfilled quota, false claims
# ----------------------------------------------------------------------------
# One unmasked bit of an unload is inverted in a copy of the STIL. The good
# run of that copy must fail with one mismatch, on that bit. A list of
# release 1.3's blocked faults that names none of the detected ones must stop
# the draw. Its one fault lies on a synthesized cell, since the draw reads
# no other cell of the list. A tied fault on a tie cell, claimed as shown
# with the start values split into cases, must fail its run from a random
# start state. A drawn fault made to drive X in place of its stuck value
# must fail its run, since its mismatches are all unknown.
patterns-sim-fault:
	$(call patsim_inputs,$@,$(PATTERNS_STIL) $(PATTERNS_FAULTS) $(PATTERNS_SPLIT))
	@mkdir -p $(PATTERNS_SIM)/quota
	@grep '^#' $(PATTERNS_BLOCKED) > $(PATTERNS_SIM)/quota/blocked.txt; \
	  awk '$$1 != "DT" && $$1 !~ /^#/ && $$3 ~ /^(_[0-9]+_|u_)/ {print $$3, $$4, $$5; exit}' $(PATTERNS_FAULTS) \
	  >> $(PATTERNS_SIM)/quota/blocked.txt
	@if $(patsim_reader) faults $(PATTERNS_STIL) --view $(PATTERNS_VIEW) --netlist $(PATTERNS_NETLIST) \
	  --faults $(PATTERNS_FAULTS) --models $(NETSIM_PINS) --seed $(PATTERNS_DRAW_SEED) --count $(PATTERNS_DRAWN) \
	  --blocked $(PATTERNS_SIM)/quota/blocked.txt --blocked-count $(PATTERNS_BLOCKED_DRAWN) \
	  --test-point-count $(PATTERNS_POINTS_DRAWN) --split $(PATTERNS_SPLIT) --split-count $(PATTERNS_SPLIT_DRAWN) \
	  --split-starts $(PATTERNS_SPLIT_STARTS) --output $(PATTERNS_SIM)/quota > $(PATTERNS_SIM)/quota/draw.log 2>&1; then \
	  echo "$@: FAIL, the draw passed without faults blocked in release 1.3"; exit 1; fi
	@grep -q "^FAIL only 0 detected faults blocked in release 1.3 to draw" $(PATTERNS_SIM)/quota/draw.log || \
	  { echo "$@: FAIL, the draw did not stop on its quota, log in $(PATTERNS_SIM)/quota/draw.log"; exit 1; }
	@echo "$@: PASS, the draw stopped: $$(sed -n 's/^FAIL //p' $(PATTERNS_SIM)/quota/draw.log)"
	@mkdir -p $(PATTERNS_SIM)/flip
	@$(patsim_reader) flip $(PATTERNS_STIL) --view $(PATTERNS_VIEW) --netlist $(PATTERNS_NETLIST) \
	  --seed $(PATTERNS_DRAW_SEED) --output $(PATTERNS_SIM)/flip/flipped.stil > $(PATTERNS_SIM)/flip/flip.log 2>&1; \
	  status=$$?; cat $(PATTERNS_SIM)/flip/flip.log; [ $$status -eq 0 ] || { echo "$@: FAIL, no bit flipped"; exit 1; }
	$(call patsim_bench,$@,$(PATTERNS_SIM)/flip/flipped.stil,$(PATTERNS_SIM)/flip/bench)
	@if $(call patsim_run,$(PATTERNS_SIM)/flip/bench,$(PATTERNS_NETLIST),$(PATTERNS_SIM)/flip.log); then \
	  echo "$@: FAIL, the run passed the flipped bit"; exit 1; fi
	@bit=$$(sed -n 's/^flipped: \(.*\), [LH] to [LH]$$/\1/p' $(PATTERNS_SIM)/flip/flip.log); \
	  grep '^MISMATCH ' $(PATTERNS_SIM)/flip.log; \
	  [ -n "$$bit" ] && [ $$(grep -c '^MISMATCH ' $(PATTERNS_SIM)/flip.log) -eq 1 ] && \
	  grep -qF "MISMATCH $$bit expected" $(PATTERNS_SIM)/flip.log && \
	  grep -q '^ERROR.*PATTERNS SIM FAIL: .* 1 mismatches, 0 unknown' $(PATTERNS_SIM)/flip.log || \
	  { echo "$@: FAIL, the run did not fail on the flipped bit alone, log in $(PATTERNS_SIM)/flip.log"; exit 1; }
	@echo "$@: PASS, the flipped bit failed the run alone: $$(sed -n 's/^flipped: //p' $(PATTERNS_SIM)/flip/flip.log)"
	@rm -rf $(PATTERNS_SIM)/tied && mkdir -p $(PATTERNS_SIM)/tied
	@fault=$$(awk '$$1 == "TI" && $$6 ~ /^sg13g2_tie/ {print $$3, $$4, $$5; exit}' $(PATTERNS_FAULTS)); \
	  [ -n "$$fault" ] || { echo "$@: FAIL, no tied fault on a tie cell in $(PATTERNS_FAULTS)"; exit 1; }; \
	  set -- $$fault; \
	  awk -v i="$$1" -v p="$$2" -v v="$$3" '$$1 == "TI" && $$3 == i && $$4 == p && $$5 == v {$$1 = "DT"; $$2 = 0} {print}' \
	    $(PATTERNS_FAULTS) > $(PATTERNS_SIM)/tied/claimed.faults; \
	  { grep '^#' $(PATTERNS_SPLIT); echo "$$fault"; } > $(PATTERNS_SIM)/tied/claimed.split; \
	  echo "claimed: $$fault, a tied fault, as detected by pattern 0 with the start values split into cases"
	@$(patsim_reader) faults $(PATTERNS_STIL) --view $(PATTERNS_VIEW) --netlist $(PATTERNS_NETLIST) \
	  --faults $(PATTERNS_SIM)/tied/claimed.faults --models $(NETSIM_PINS) --seed $(PATTERNS_DRAW_SEED) --count 1 \
	  --blocked $(PATTERNS_BLOCKED) --blocked-count 0 --test-point-count 0 --split $(PATTERNS_SIM)/tied/claimed.split \
	  --split-count 1 --split-starts 1 --output $(PATTERNS_SIM)/tied > $(PATTERNS_SIM)/tied/draw.log 2>&1; status=$$?; \
	  [ $$status -eq 0 ] || { cat $(PATTERNS_SIM)/tied/draw.log; echo "$@: FAIL, the claimed fault was not drawn"; exit 1; }
	@if $(call patsim_run,$(PATTERNS_SIM)/tied,$(PATTERNS_SIM)/tied/faulty.v,$(PATTERNS_SIM)/tied.log); then \
	  if grep -q '^PATTERNS FAULTS PASS' $(PATTERNS_SIM)/tied.log; then \
	    echo "$@: FAIL, the run passed a tied fault claimed as split into cases"; exit 1; fi; fi
	@grep '^fault ' $(PATTERNS_SIM)/tied.log; \
	  grep -q '^fault *1 .*FAIL, no known mismatch' $(PATTERNS_SIM)/tied.log && \
	  grep -q 'PATTERNS FAULTS FAIL: 1 fault runs not seen' $(PATTERNS_SIM)/tied.log || \
	  { echo "$@: FAIL, the run did not fail on the claimed fault, log in $(PATTERNS_SIM)/tied.log"; exit 1; }
	@echo "$@: PASS, the tied fault claimed as split into cases gave no known mismatch from a random start state"
	@rm -rf $(PATTERNS_SIM)/unknown && mkdir -p $(PATTERNS_SIM)/unknown
	@$(patsim_reader) faults $(PATTERNS_STIL) --view $(PATTERNS_VIEW) --netlist $(PATTERNS_NETLIST) \
	  --faults $(PATTERNS_FAULTS) --models $(NETSIM_PINS) --seed $(PATTERNS_DRAW_SEED) --count 1 \
	  --blocked $(PATTERNS_BLOCKED) --blocked-count 0 --test-point-count 0 --split $(PATTERNS_SPLIT) \
	  --split-count 0 --split-starts 1 --output $(PATTERNS_SIM)/unknown > $(PATTERNS_SIM)/unknown/draw.log 2>&1; \
	  status=$$?; [ $$status -eq 0 ] || { cat $(PATTERNS_SIM)/unknown/draw.log; echo "$@: FAIL, no fault drawn"; exit 1; }
	@sed "s/ ? 1'b[01] : / ? 1'bx : /" $(PATTERNS_SIM)/unknown/faulty.v > $(PATTERNS_SIM)/unknown/unknown.v; \
	  grep -q " ? 1'bx : " $(PATTERNS_SIM)/unknown/unknown.v || { echo "$@: FAIL, no fault made unknown"; exit 1; }; \
	  echo "unknown: the drawn fault drives X in place of its stuck value"
	@if $(call patsim_run,$(PATTERNS_SIM)/unknown,$(PATTERNS_SIM)/unknown/unknown.v,$(PATTERNS_SIM)/unknown.log); then \
	  if grep -q '^PATTERNS FAULTS PASS' $(PATTERNS_SIM)/unknown.log; then \
	    echo "$@: FAIL, the run passed a fault that drives X"; exit 1; fi; fi
	@grep '^fault ' $(PATTERNS_SIM)/unknown.log; \
	  grep -q '^fault *1 .* [1-9][0-9]* mismatches *0 known *FAIL, no known mismatch' $(PATTERNS_SIM)/unknown.log && \
	  grep -q 'PATTERNS FAULTS FAIL: 1 fault runs not seen' $(PATTERNS_SIM)/unknown.log || \
	  { echo "$@: FAIL, the run did not fail on the unknown mismatches alone, log in $(PATTERNS_SIM)/unknown.log"; exit 1; }
	@echo "$@: PASS, a fault that drives X mismatched only with unknowns and was not counted as seen"

.DEFAULT_GOAL := $(patsim_default_goal)
