# ============================================================================
# patterns.mk : stuck-at test patterns of the delivered netlist
# ============================================================================

PATTERNS            ?= build/patterns
PATTERNS_NETLIST    ?= build/flow/10_eco.v
PATTERNS_VIEW       ?= build/flow/views/acq_engine.scan.txt
PATTERNS_SEED       := 1
PATTERNS_THREADS    := 4
PATTERNS_BACKTRACKS := 1000
PATTERNS_RANDOM     := 3
PATTERNS_POOL       := 1024
PATTERNS_TARGET     := 98

PATTERNS_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PATTERNS_MACROS := $(foreach macro,1P_256x32 1P_512x32 1P_512x64 2P_512x32, \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_typ_1p20V_25C.lib)
PATTERNS_LIBERTY = --liberty $(1) $(foreach file,$(PATTERNS_MACROS),--macro-liberty $(file))

# The engine is built without -march=native, which the compiler of some
# hosts miscompiles.
PATTERNS_ENGINE := $(PATTERNS)/engine/atpg

.PHONY: patterns patterns-fault patterns-release-blocked

$(PATTERNS_ENGINE): dft/atpg.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

# model, generation, STIL and coverage, each step failing the target
patterns: $(PATTERNS_ENGINE)
	@for file in $(PATTERNS_NETLIST) $(PATTERNS_VIEW) $(PATTERNS_CELLS) $(PATTERNS_MACROS); do \
	  [ -f $$file ] || { echo "patterns: FAIL, $$file is missing"; exit 1; }; done
	@mkdir -p $(PATTERNS)
	@rm -f $(PATTERNS)/acq_engine.stil $(PATTERNS)/acq_engine.faults $(PATTERNS)/acq_engine.coverage.rpt \
	  $(PATTERNS)/acq_engine.split
	@start=$$(date +%s); \
	python3 dft/model.py $(PATTERNS_NETLIST) $(call PATTERNS_LIBERTY,$(PATTERNS_CELLS)) --view $(PATTERNS_VIEW) \
	  --model $(PATTERNS)/model.txt --faults $(PATTERNS)/fault_names.txt --summary $(PATTERNS)/model_summary.txt \
	  --flops $(PATTERNS)/flops.txt && \
	$(PATTERNS_ENGINE) $(PATTERNS)/model.txt $(PATTERNS)/patterns.txt $(PATTERNS)/results.txt $(PATTERNS)/atpg.log \
	  $(PATTERNS_SEED) $(PATTERNS_THREADS) $(PATTERNS_BACKTRACKS) $(PATTERNS_RANDOM) $(PATTERNS_POOL) && \
	python3 dft/stil.py $(PATTERNS_NETLIST) --view $(PATTERNS_VIEW) --patterns $(PATTERNS)/patterns.txt \
	  --flops $(PATTERNS)/flops.txt --output $(PATTERNS)/acq_engine.stil && \
	python3 dft/coverage.py --names $(PATTERNS)/fault_names.txt --results $(PATTERNS)/results.txt \
	  --summary $(PATTERNS)/model_summary.txt --patterns $(PATTERNS)/patterns.txt --view $(PATTERNS_VIEW) \
	  --faults $(PATTERNS)/acq_engine.faults --split $(PATTERNS)/acq_engine.split \
	  --report $(PATTERNS)/acq_engine.coverage.rpt --target $(PATTERNS_TARGET) \
	  --pending signoff/pending && \
	echo "patterns: $$(( $$(date +%s) - start )) s, $(PATTERNS)/acq_engine.stil, $(PATTERNS)/acq_engine.coverage.rpt"

# Bad inputs: a netlist line that can't be read, a cell whose Liberty has no
# function, a scan flop left out of the view, two flops exchanged in it, and
# a bypass mux whose array input is moved off its macro. Each must stop the
# model with its own message.
PATTERNS_FAULT := $(PATTERNS)/fault
PATTERNS_FAULT_CELL := sg13g2_nand2_1

patterns-fault:
	@for file in $(PATTERNS_NETLIST) $(PATTERNS_VIEW) $(PATTERNS_CELLS); do \
	  [ -f $$file ] || { echo "patterns-fault: FAIL, $$file is missing"; exit 1; }; done
	@mkdir -p $(PATTERNS_FAULT)
	@sed '/^endmodule/i\ this line is no netlist ;' $(PATTERNS_NETLIST) > $(PATTERNS_FAULT)/unread.v
	@awk -v cell='$(PATTERNS_FAULT_CELL)' '/^ *cell *\(/ {inside = index($$0, "(" cell ")") || index($$0, "(\"" cell "\")")} \
	  !(inside && /^ *function *:/)' $(PATTERNS_CELLS) > $(PATTERNS_FAULT)/no_function.lib
	@python3 dft/fault_view.py drop $(PATTERNS_VIEW) --chain 1 --position 100 --output $(PATTERNS_FAULT)/dropped.scan.txt
	@python3 dft/fault_view.py swap $(PATTERNS_VIEW) --chain 5 --position 300 --output $(PATTERNS_FAULT)/swapped.scan.txt
	@sed '0,/\.A0(test_point_[a-z0-9_]*_array_[0-9]*)/s//.A0(test_bypass)/' $(PATTERNS_NETLIST) > $(PATTERNS_FAULT)/bypass.v
	@python3 checks/scan_netlist.py view $(PATTERNS_FAULT)/bypass.v --models $(NETSIM_PINS) \
	  --output $(PATTERNS_FAULT)/bypass.scan.txt > $(PATTERNS_FAULT)/bypass_view.log
	@status=0; \
	for case in "unread.v $(PATTERNS_CELLS) $(PATTERNS_VIEW) unread.v:" \
	            "$(PATTERNS_NETLIST) no_function.lib $(PATTERNS_VIEW) no Liberty function" \
	            "$(PATTERNS_NETLIST) $(PATTERNS_CELLS) dropped.scan.txt chain 1 holds" \
	            "$(PATTERNS_NETLIST) $(PATTERNS_CELLS) swapped.scan.txt position 300" \
	            "bypass.v $(PATTERNS_CELLS) bypass.scan.txt its A0 input is not a macro output"; do \
	  set -- $$case; netlist=$$1; cells=$$2; view=$$3; shift 3; expected="$$*"; \
	  for name in netlist cells view; do eval "value=\$$$$name"; \
	    [ -f "$$value" ] || eval "$$name=$(PATTERNS_FAULT)/$$value"; done; \
	  output=$$(python3 dft/model.py $$netlist $(call PATTERNS_LIBERTY,$$cells) --view $$view \
	    --model $(PATTERNS_FAULT)/model.txt --faults $(PATTERNS_FAULT)/names.txt --summary $(PATTERNS_FAULT)/summary.txt \
	    --flops $(PATTERNS_FAULT)/flops.txt 2>&1); code=$$?; \
	  if [ $$code -ne 0 ] && echo "$$output" | grep -q "FAIL.*$$expected"; then \
	    echo "patterns-fault: caught, $$output"; \
	  else echo "patterns-fault: NOT CAUGHT ($$expected), exit $$code: $$output"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "patterns-fault: PASS, every bad input stopped the model" || exit 1

# ----------------------------------------------------------------------------
# Faults that release 1.3 classed as blocked by a macro
# ----------------------------------------------------------------------------
# The pattern simulation draws some of its injected faults from this list.
# It is made by release 1.3's model and generator, taken from that commit,
# on the placed netlist with its test points taken out, which then matches
# the release's netlist in every synthesized cell. The list is committed.
PATTERNS_RELEASE      := 78b4573
PATTERNS_RELEASE_WORK := build/dft-work/release
PATTERNS_RELEASE_LIST := dft/release_blocked.txt
PATTERNS_RELEASE_FROM ?= build/flow/5_place.v

patterns-release-blocked:
	@test -f $(PATTERNS_RELEASE_FROM) || { echo "$@: FAIL, $(PATTERNS_RELEASE_FROM) is missing"; exit 1; }
	rm -rf $(PATTERNS_RELEASE_WORK) && mkdir -p $(PATTERNS_RELEASE_WORK)/src/dft $(PATTERNS_RELEASE_WORK)/src/checks
	for file in dft/model.py dft/atpg.cpp checks/scan_netlist.py; do \
	  git show $(PATTERNS_RELEASE):$$file > $(PATTERNS_RELEASE_WORK)/src/$$file || exit 1; done
	g++ -O2 -std=c++17 -pthread -Wall -o $(PATTERNS_RELEASE_WORK)/atpg $(PATTERNS_RELEASE_WORK)/src/dft/atpg.cpp
	python3 dft/release_blocked.py strip $(PATTERNS_RELEASE_FROM) --models $(NETSIM_PINS) \
	  --output $(PATTERNS_RELEASE_WORK)/stripped.v
	python3 checks/scan_netlist.py view $(PATTERNS_RELEASE_WORK)/stripped.v --models $(NETSIM_PINS) \
	  --output $(PATTERNS_RELEASE_WORK)/stripped.scan.txt > $(PATTERNS_RELEASE_WORK)/view.log
	python3 $(PATTERNS_RELEASE_WORK)/src/dft/model.py $(PATTERNS_RELEASE_WORK)/stripped.v \
	  $(call PATTERNS_LIBERTY,$(PATTERNS_CELLS)) --view $(PATTERNS_RELEASE_WORK)/stripped.scan.txt \
	  --model $(PATTERNS_RELEASE_WORK)/model.txt --faults $(PATTERNS_RELEASE_WORK)/fault_names.txt \
	  --summary $(PATTERNS_RELEASE_WORK)/model_summary.txt --flops $(PATTERNS_RELEASE_WORK)/flops.txt
	$(PATTERNS_RELEASE_WORK)/atpg $(PATTERNS_RELEASE_WORK)/model.txt $(PATTERNS_RELEASE_WORK)/patterns.txt \
	  $(PATTERNS_RELEASE_WORK)/results.txt $(PATTERNS_RELEASE_WORK)/atpg.log \
	  $(PATTERNS_SEED) $(PATTERNS_THREADS) $(PATTERNS_BACKTRACKS) $(PATTERNS_RANDOM) $(PATTERNS_POOL)
	python3 dft/release_blocked.py list --names $(PATTERNS_RELEASE_WORK)/fault_names.txt \
	  --results $(PATTERNS_RELEASE_WORK)/results.txt --output $(PATTERNS_RELEASE_LIST) \
	  --source "$(PATTERNS_RELEASE_FROM) without its test points, SHA-256 $$(sha256sum $(PATTERNS_RELEASE_FROM) | cut -c1-16)"
