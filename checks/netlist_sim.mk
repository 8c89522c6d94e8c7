# ============================================================================
# netlist_sim.mk : scan shift, four-state reset and memory BIST simulations
# ============================================================================

include tools/sim.mk

# The rules below must not become the Makefile's default goal.
netsim_default_goal := $(.DEFAULT_GOAL)

NETSIM          := build/netsim
NETSIM_NETLIST  ?= build/flow/5_place.v
NETSIM_SEED     ?= 1

# TW1 is bit 9 of the fail map
NETSIM_STUCK     := tests/cases/bist_stuck_bit.sv
NETSIM_STUCK_MAP := 0200

NETSIM_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETSIM_SRAMS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETSIM_MACROS   := $(NETSIM_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                   $(NETSIM_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(NETSIM_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                   $(NETSIM_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
NETSIM_PINS     := $(NETSIM_CELLS)/sg13g2_stdcell.v $(NETSIM_MACROS)
NETSIM_MODELS   := $(NETSIM_PINS) $(NETSIM_CELLS)/sg13g2_udp.v \
                   $(NETSIM_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(NETSIM_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

NETSIM_SIM       = $(SIM_RUN) $(SIM_CELLS) $(SIM_SEED) $(NETSIM_SEED)

.PHONY: netlist-sim scan-shift scan-shift-fault reset-x reset-x-fault bist-netlist bist-netlist-fault \
        bist-bypass-faults bist-bypass-faults-fault

netlist-sim: scan-shift scan-shift-fault reset-x reset-x-fault bist-netlist bist-netlist-fault \
             bist-bypass-faults bist-bypass-faults-fault

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# $(1) target, then the files that must exist
define netsim_inputs
	@mkdir -p $(NETSIM)/fault
	@for file in $(2) $(NETSIM_MODELS); do \
	  test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done
	@test -n "$(SIM)" && command -v $(SIM) > /dev/null || { echo "$(1): FAIL, the simulator '$(SIM)' is not installed"; exit 1; }
endef

# $(1) target, $(2) log, $(3) pass line of the bench. It follows the
# simulator on one shell line, and passes only when the simulator exited 0
# and the bench printed its pass line.
netsim_verdict = status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^$(3)' $(2); then \
	  echo "$(1): PASS, $$(grep -m1 '^$(3)' $(2) | sed 's/^$(3): *//'), $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E 'FAIL|ERROR|rror' $(2) | head -8; \
	  echo "$(1): FAIL, log in $(2)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The simulation takes the order and length of every chain from a scan chain
# view, the one given in NETSIM_SCAN_VIEW or else the netlist's own. The
# netlist is traced in both cases, so that a scan flop off the chains fails.
NETSIM_SCAN_VIEW ?=
netsim_scan_view  = $(or $(NETSIM_SCAN_VIEW),$(NETSIM)/acq_engine.scan.txt)

# chain and two positions that the faulty view exchanges, in a copy of the
# given view or else of the netlist's own
NETSIM_SWAP_CHAIN     := 5
NETSIM_SWAP_POSITIONS := 300 701
netsim_swap_view       = $(or $(NETSIM_SCAN_VIEW),$(NETSIM)/fault/scan_whole.txt)

# $(1) target, $(2) netlist, $(3) view, $(4) log
define netsim_scan_trace
	@python3 checks/scan_netlist.py view $(2) --models $(NETSIM_PINS) --output $(3) > $(4) 2>&1; status=$$?; \
	  cat $(4); \
	  [ $$status -eq 0 ] && [ -s $(3) ] || { echo "$(1): FAIL, the chains of $(2) are not whole or could not be traced"; exit 1; }
endef

# $(1) target, $(2) view, $(3) testbench source to write
define netsim_scan_bench
	@python3 checks/scan_netlist.py bench $(2) --output $(3) > $(3).log 2>&1 || \
	  { cat $(3).log; echo "$(1): FAIL, the view $(2) could not be read"; exit 1; }
endef

# $(1) testbench source of the view, $(2) netlist, $(3) log
netsim_scan_sim = $(NETSIM_SIM) $(SIM_TOP) scan_shift_tb $(1) checks/scan_shift_tb.sv $(2) $(NETSIM_MODELS) > $(3) 2>&1

scan-shift:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST) $(NETSIM_SCAN_VIEW))
	$(call netsim_scan_trace,$@,$(NETSIM_NETLIST),$(NETSIM)/acq_engine.scan.txt,$(NETSIM)/scan_trace.log)
	@echo "$@: chains from $(netsim_scan_view)"
	$(call netsim_scan_bench,$@,$(netsim_scan_view),$(NETSIM)/scan_view.sv)
	@start=$$(date +%s); \
	$(call netsim_scan_sim,$(NETSIM)/scan_view.sv,$(NETSIM_NETLIST),$(NETSIM)/scan_shift.log); \
	$(call netsim_verdict,$@,$(NETSIM)/scan_shift.log,SCAN SHIFT PASS)

# Two faults, each of which must fail one chain alone. The netlist is cut in
# the middle of chain 3: the trace must find the cut and write no view, and
# the simulation with the view of the whole netlist must fail chain 3. Then
# two flops of chain 5 exchange places in a copy of the view: the simulation
# of the whole netlist must fail chain 5 on those two flops alone, with every
# scan_out bit right. Last, a spare flop that is clocked is neither a spare
# nor on a chain, and the trace must refuse it.
scan-shift-fault:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST) $(NETSIM_SCAN_VIEW))
	@rm -f $(NETSIM)/fault/scan_*
	@python3 checks/scan_netlist.py view $(NETSIM_NETLIST) --models $(NETSIM_PINS) \
	  --output $(NETSIM)/fault/scan_whole.txt > $(NETSIM)/fault/scan_trace_whole.log 2>&1 || \
	  { echo "$@: FAIL, chains of $(NETSIM_NETLIST) not whole before the cut"; exit 1; }
	$(call netsim_scan_bench,$@,$(NETSIM)/fault/scan_whole.txt,$(NETSIM)/fault/scan_whole.sv)

	@python3 checks/scan_netlist.py cut $(NETSIM_NETLIST) --chain 3 --models $(NETSIM_PINS) \
	  --output $(NETSIM)/fault/scan_cut.v
	@if python3 checks/scan_netlist.py view $(NETSIM)/fault/scan_cut.v --models $(NETSIM_PINS) \
	  --output $(NETSIM)/fault/scan_cut.txt > $(NETSIM)/fault/scan_trace_cut.log 2>&1; then \
	  echo "$@: FAIL, the trace passed the cut chain"; exit 1; fi
	@grep -A1 '^chain 3 ' $(NETSIM)/fault/scan_trace_cut.log | grep -q 'FAIL cut' && \
	  [ $$(grep -c 'FAIL cut' $(NETSIM)/fault/scan_trace_cut.log) -eq 1 ] && \
	  grep -q '^FAIL no view written' $(NETSIM)/fault/scan_trace_cut.log && [ ! -e $(NETSIM)/fault/scan_cut.txt ] || \
	  { echo "$@: FAIL, the trace did not report the cut in chain 3 alone, or wrote a view"; exit 1; }
	@if $(call netsim_scan_sim,$(NETSIM)/fault/scan_whole.sv,$(NETSIM)/fault/scan_cut.v,$(NETSIM)/fault/scan_shift_cut.log); then \
	  echo "$@: FAIL, the simulation passed the cut chain"; exit 1; fi
	@grep -q '^chain 3 .*FAIL' $(NETSIM)/fault/scan_shift_cut.log && \
	  [ $$(grep -c '^chain [0-7] .*PASS$$' $(NETSIM)/fault/scan_shift_cut.log) -eq 7 ] || \
	  { echo "$@: FAIL, the simulation did not fail chain 3 alone, log in $(NETSIM)/fault/scan_shift_cut.log"; exit 1; }
	@echo "$@: the cut in chain 3 failed the trace and the simulation, and the other chains passed"

	@python3 checks/scan_netlist.py swap $(netsim_swap_view) --chain $(NETSIM_SWAP_CHAIN) \
	  --positions $(NETSIM_SWAP_POSITIONS) --output $(NETSIM)/fault/scan_swapped.txt
	$(call netsim_scan_bench,$@,$(NETSIM)/fault/scan_swapped.txt,$(NETSIM)/fault/scan_swapped.sv)
	@if $(call netsim_scan_sim,$(NETSIM)/fault/scan_swapped.sv,$(NETSIM_NETLIST),$(NETSIM)/fault/scan_shift_swapped.log); then \
	  echo "$@: FAIL, the simulation passed the swapped view"; exit 1; fi
	@log=$(NETSIM)/fault/scan_shift_swapped.log; chain=$(NETSIM_SWAP_CHAIN); \
	  flops=$$(grep '^chain [0-7]: ' $$log | sed -n 's/^chain \([0-7]\): after [0-9]* shifts flop \([0-9]*\) .*/\1 \2/p' | sort -n -k2 | tr '\n' ' '); \
	  grep -q "^chain $$chain .*FAIL, 0 scan_out errors, [1-9][0-9]* flop errors in 2 flops$$" $$log && \
	  [ $$(grep -c '^chain [0-7] .*PASS$$' $$log) -eq 7 ] && \
	  [ $$(grep -c '^chain [0-7]: ' $$log) -eq 2 ] && \
	  [ "$$flops" = "$$(for position in $(NETSIM_SWAP_POSITIONS); do printf '%s %s ' $$chain $$position; done)" ] || \
	  { echo "$@: FAIL, the simulation did not fail flops $(NETSIM_SWAP_POSITIONS) of chain $$chain alone, log in $$log"; exit 1; }

	@python3 checks/scan_netlist.py clock-spare $(NETSIM_NETLIST) --models $(NETSIM_PINS) \
	  --output $(NETSIM)/fault/scan_spare.v
	@if python3 checks/scan_netlist.py view $(NETSIM)/fault/scan_spare.v --models $(NETSIM_PINS) \
	  --output $(NETSIM)/fault/scan_spare.txt > $(NETSIM)/fault/scan_trace_spare.log 2>&1; then \
	  echo "$@: FAIL, the trace passed the clocked spare flop"; exit 1; fi
	@grep -q '^FAIL [0-9]* scan flops in the netlist, [0-9]* on chains and [0-9]* spares$$' $(NETSIM)/fault/scan_trace_spare.log && \
	  [ $$(grep -c '^  FAIL' $(NETSIM)/fault/scan_trace_spare.log) -eq 0 ] && [ ! -e $(NETSIM)/fault/scan_spare.txt ] || \
	  { echo "$@: FAIL, the trace did not refuse the clocked spare flop alone, log in $(NETSIM)/fault/scan_trace_spare.log"; exit 1; }
	@echo "$@: PASS, the cut in chain 3 and flops $(NETSIM_SWAP_POSITIONS) of chain $(NETSIM_SWAP_CHAIN) swapped in the view each failed that chain alone, and the trace refused a clocked spare flop"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
reset-x:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST) $(RTL_FILES))
	@start=$$(date +%s); \
	$(NETSIM_SIM) $(SIM_TOP) reset_x_tb checks/reset_x_tb.sv $(NETSIM_NETLIST) $(NETSIM_MODELS) \
	  > $(NETSIM)/reset_x_netlist.log 2>&1; \
	$(call netsim_verdict,$@ on $(NETSIM_NETLIST),$(NETSIM)/reset_x_netlist.log,RESET X PASS)
	@start=$$(date +%s); \
	$(NETSIM_SIM) $(SIM_DEFINE)NO_TEST_POINTS $(SIM_TOP) reset_x_tb checks/reset_x_tb.sv $(RTL_FILES) $(NETSIM_MODELS) \
	  > $(NETSIM)/reset_x_rtl.log 2>&1; \
	$(call netsim_verdict,$@ on the RTL,$(NETSIM)/reset_x_rtl.log,RESET X PASS)

# The flop behind bist_done loses its reset. It holds its value until a BIST
# run ends, so the output must stay unknown after reset.
reset-x-fault:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST))
	@python3 checks/reset_x_unreset.py $(NETSIM_NETLIST) --port bist_done --models $(NETSIM_PINS) \
	  --output $(NETSIM)/fault/reset_x_unreset.v
	@if $(NETSIM_SIM) $(SIM_TOP) reset_x_tb checks/reset_x_tb.sv $(NETSIM)/fault/reset_x_unreset.v \
	  $(NETSIM_MODELS) > $(NETSIM)/fault/reset_x_unreset.log 2>&1; then \
	  echo "$@: FAIL, the simulation passed the flop without reset"; exit 1; fi
	@grep -q '^bist_done unknown' $(NETSIM)/fault/reset_x_unreset.log && \
	  [ $$(grep -c ' unknown in ' $(NETSIM)/fault/reset_x_unreset.log) -eq 1 ] || \
	  { echo "$@: FAIL, bist_done alone was not reported, log in $(NETSIM)/fault/reset_x_unreset.log"; exit 1; }
	@echo "$@: PASS, $$(grep '^bist_done unknown' $(NETSIM)/fault/reset_x_unreset.log)"

# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------
# The tester may leave test_bypass at 1 after a stuck-at run, and a BIST run
# must then still read the arrays, so each run is made with it at 0 and at 1.
bist-netlist:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST))
	@for bypass in 0 1; do \
	  start=$$(date +%s); \
	  $(NETSIM_SIM) $(SIM_TOP) bist_tb checks/bist_tb.sv $(NETSIM_NETLIST) $(NETSIM_MODELS) \
	    +test_bypass=$$bypass > $(NETSIM)/bist_bypass_$$bypass.log 2>&1; \
	  $(call netsim_verdict,$@ with test_bypass at $$bypass,$(NETSIM)/bist_bypass_$$bypass.log,BIST PASS); \
	done

# TW1 has a read data bit stuck at 0, and every run must report its fail
# bit alone. Then a copy of the netlist has the BIST run flag taken off
# every bypass select, so that with test_bypass at 1 the comparators read
# the write data: that run must fail.
bist-netlist-fault:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST) $(NETSIM_STUCK))
	@for bypass in 0 1; do \
	  log=$(NETSIM)/fault/bist_stuck_bypass_$$bypass.log; \
	  if $(NETSIM_SIM) $(SIM_TOP) bist_tb $(SIM_TOP) bist_stuck_bit checks/bist_tb.sv $(NETSIM_STUCK) \
	    $(NETSIM_NETLIST) $(NETSIM_MODELS) +test_bypass=$$bypass > $$log 2>&1; then \
	    echo "$@: FAIL, the BIST run passed the stuck bit with test_bypass at $$bypass"; exit 1; fi; \
	  grep -q '^BIST by packet: fail map $(NETSIM_STUCK_MAP)$$' $$log && \
	    grep -q '^BIST by pin: fail map $(NETSIM_STUCK_MAP)$$' $$log && \
	    grep -q '^BIST by pin: .*bist_fail 1$$' $$log || \
	    { echo "$@: FAIL, the fail map is not $(NETSIM_STUCK_MAP) with test_bypass at $$bypass, log in $$log"; exit 1; }; \
	  echo "$@: fail map $(NETSIM_STUCK_MAP) by packet and by pin, bist_fail high, with test_bypass at $$bypass"; \
	done

	@python3 checks/bist_bypass_faults.py unflag $(NETSIM_NETLIST) --models $(NETSIM_PINS) \
	  --output $(NETSIM)/fault/bist_unflagged.v
	@log=$(NETSIM)/fault/bist_unflagged.log; \
	  if $(NETSIM_SIM) $(SIM_TOP) bist_tb checks/bist_tb.sv $(NETSIM)/fault/bist_unflagged.v $(NETSIM_MODELS) \
	    +test_bypass=1 > $$log 2>&1; then \
	    echo "$@: FAIL, the BIST run passed with the bypass on"; exit 1; fi; \
	  grep -q '^BIST by packet: fail map ' $$log && grep -q '^BIST by pin: fail map ' $$log && \
	    ! grep -q '^BIST by [a-z]*: fail map 0000$$' $$log || \
	    { echo "$@: FAIL, the run with the bypass on did not report failing macros, log in $$log"; exit 1; }; \
	  echo "$@: PASS, the stuck bit was reported with test_bypass at 0 and 1, and the selects without the run flag failed $$(grep -m1 '^BIST by packet: fail map' $$log | sed 's/.*fail map //') by packet"

# ----------------------------------------------------------------------------
# Stuck macro-side bypass inputs
# ----------------------------------------------------------------------------
# The BIST reads every macro through its bypass muxes with the select at 0,
# so it tests their macro-side inputs, which the stuck-at patterns can't
# reach. A copy of the netlist carries one such fault in each macro, and each
# run selects one, or none, and expects its macro's fail bit alone.
NETSIM_BYPASS_FAULTS := tests/cases/bist_bypass_faults.txt
NETSIM_BYPASS_SELECT := tests/cases/bist_bypass_fault.sv
NETSIM_JOBS          := 4
NETSIM_SIDE_SIM       = $(SIM_RUN_SIDE) $(SIM_CELLS) $(SIM_SEED) $(NETSIM_SEED)

# $(1) netlist copy, $(2) list of runs (fault, fail map, test_bypass), $(3)
# log prefix. Each run is logged to its prefix, fault and test_bypass, with
# the simulator's exit status in the last line.
define netsim_bypass_runs
	@xargs -P $(NETSIM_JOBS) -L 1 sh -c '$(NETSIM_SIDE_SIM) $(SIM_TOP) bist_tb $(SIM_TOP) bist_bypass_fault \
	  checks/bist_tb.sv $(NETSIM_BYPASS_SELECT) $(1) $(NETSIM_MODELS) +bypass_fault=$$0 +expect_map=$$1 \
	  +test_bypass=$$2 > $(3)_$$0_$$2.log 2>&1; echo "simulator exit $$?" >> $(3)_$$0_$$2.log' < $(2)
endef

# $(1) log: true where the run passed with the fail map $(2) both ways
netsim_bypass_reported = tail -1 $(1) | grep -q '^simulator exit 0$$' && grep -q '^BIST PASS' $(1) && \
	grep -q "^BIST by packet: fail map $(2)\$$" $(1) && grep -q "^BIST by pin: fail map $(2)\$$" $(1)

bist-bypass-faults:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST) $(NETSIM_BYPASS_FAULTS) $(NETSIM_BYPASS_SELECT))
	@rm -f $(NETSIM)/fault/bypass*
	@start=$$(date +%s); \
	python3 checks/bist_bypass_faults.py inject $(NETSIM_NETLIST) --faults $(NETSIM_BYPASS_FAULTS) \
	  --models $(NETSIM_PINS) --output $(NETSIM)/fault/bypass.v --runs $(NETSIM)/fault/bypass_faults.txt \
	  > $(NETSIM)/fault/bypass_inject.log 2>&1 || \
	  { cat $(NETSIM)/fault/bypass_inject.log; echo "$@: FAIL, the faults could not be injected"; exit 1; }; \
	{ echo "0 0000 0"; while read fault map rest; do echo "$$fault $$map 0"; echo "$$fault $$map 1"; done \
	  < $(NETSIM)/fault/bypass_faults.txt; } > $(NETSIM)/fault/bypass_runs.txt; \
	echo $$start > $(NETSIM)/fault/bypass_start
	$(call netsim_bypass_runs,$(NETSIM)/fault/bypass.v,$(NETSIM)/fault/bypass_runs.txt,$(NETSIM)/fault/bypass)
	@missed=0; faults=0; \
	log=$(NETSIM)/fault/bypass_0_0.log; \
	$(call netsim_bypass_reported,$$log,0000) || { echo "$@: FAIL, the copy with no fault selected did not pass, log in $$log"; missed=1; }; \
	while read fault map role mux pin value; do \
	  faults=$$((faults + 1)); \
	  for bypass in 0 1; do \
	    log=$(NETSIM)/fault/bypass_$${fault}_$$bypass.log; \
	    if $(call netsim_bypass_reported,$$log,$$map); then result=reported; \
	    else result="MISSED, $$(grep -m1 '^BIST by packet: fail map' $$log || echo 'no fail map'), log in $$log"; missed=$$((missed + 1)); fi; \
	    printf '%-9s %-33s %s stuck at %s  test_bypass %s  fail map %s  %s\n' $$role $$mux $$pin $$value $$bypass $$map "$$result"; \
	  done; \
	done < $(NETSIM)/fault/bypass_faults.txt; \
	seconds=$$(( $$(date +%s) - $$(cat $(NETSIM)/fault/bypass_start) )); \
	if [ $$missed -eq 0 ] && [ $$faults -eq 16 ]; then \
	  echo "$@: PASS, each of the $$faults faults was reported alone in its macro's fail bit, by packet and by pin, with test_bypass at 0 and 1, $$seconds s"; \
	else \
	  echo "$@: FAIL, $$missed runs of $$faults faults missed, $$seconds s"; exit 1; \
	fi

# The first fault moves to the write-data input A1 of its mux, which the
# BIST does not read, and the run must miss it.
bist-bypass-faults-fault:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST) $(NETSIM_BYPASS_FAULTS) $(NETSIM_BYPASS_SELECT))
	@rm -f $(NETSIM)/fault/write_side*
	@awk '/^[[:space:]]*(#|$$)/ {next} {$$3 = "A1"; print; exit}' $(NETSIM_BYPASS_FAULTS) > $(NETSIM)/fault/write_side_list.txt
	@python3 checks/bist_bypass_faults.py inject $(NETSIM_NETLIST) --faults $(NETSIM)/fault/write_side_list.txt \
	  --models $(NETSIM_PINS) --output $(NETSIM)/fault/write_side.v --runs $(NETSIM)/fault/write_side_faults.txt \
	  > $(NETSIM)/fault/write_side_inject.log 2>&1 || \
	  { cat $(NETSIM)/fault/write_side_inject.log; echo "$@: FAIL, the fault could not be injected"; exit 1; }
	@awk '{print $$1, $$2, 0}' $(NETSIM)/fault/write_side_faults.txt > $(NETSIM)/fault/write_side_runs.txt
	$(call netsim_bypass_runs,$(NETSIM)/fault/write_side.v,$(NETSIM)/fault/write_side_runs.txt,$(NETSIM)/fault/write_side)
	@read fault map role mux pin value < $(NETSIM)/fault/write_side_faults.txt; \
	  log=$(NETSIM)/fault/write_side_$${fault}_0.log; \
	  if $(call netsim_bypass_reported,$$log,$$map); then \
	    echo "$@: FAIL, the fault on $$mux $$pin was credited to the BIST"; exit 1; fi; \
	  tail -1 $$log | grep -q '^simulator exit [1-9]' && grep -q '^BIST by packet: fail map 0000$$' $$log && \
	    grep -q '^BIST by pin: fail map 0000$$' $$log || \
	    { echo "$@: FAIL, the run did not end with fail map 0000 alone, log in $$log"; exit 1; }; \
	  echo "$@: PASS, $$mux $$pin stuck at $$value was not reported (fail map 0000, $$map expected), so the run refuses it"

.DEFAULT_GOAL := $(netsim_default_goal)
