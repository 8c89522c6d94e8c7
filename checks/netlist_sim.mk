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

.PHONY: netlist-sim scan-shift scan-shift-fault reset-x reset-x-fault bist-netlist bist-netlist-fault

netlist-sim: scan-shift scan-shift-fault reset-x reset-x-fault bist-netlist bist-netlist-fault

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
# scan_out bit right.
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
	@echo "$@: PASS, the cut in chain 3 and flops $(NETSIM_SWAP_POSITIONS) of chain $(NETSIM_SWAP_CHAIN) swapped in the view each failed that chain alone"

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
	$(NETSIM_SIM) $(SIM_TOP) reset_x_tb checks/reset_x_tb.sv $(RTL_FILES) $(NETSIM_MODELS) \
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
bist-netlist:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST))
	@start=$$(date +%s); \
	$(NETSIM_SIM) $(SIM_TOP) bist_tb checks/bist_tb.sv $(NETSIM_NETLIST) $(NETSIM_MODELS) \
	  > $(NETSIM)/bist.log 2>&1; \
	$(call netsim_verdict,$@,$(NETSIM)/bist.log,BIST PASS)

# TW1 has a read data bit stuck at 0. Both runs must report its fail bit alone.
bist-netlist-fault:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST) $(NETSIM_STUCK))
	@if $(NETSIM_SIM) $(SIM_TOP) bist_tb $(SIM_TOP) bist_stuck_bit checks/bist_tb.sv $(NETSIM_STUCK) \
	  $(NETSIM_NETLIST) $(NETSIM_MODELS) > $(NETSIM)/fault/bist_stuck.log 2>&1; then \
	  echo "$@: FAIL, the BIST run passed the stuck bit"; exit 1; fi
	@grep -q '^BIST by packet: fail map $(NETSIM_STUCK_MAP)$$' $(NETSIM)/fault/bist_stuck.log && \
	  grep -q '^BIST by pin: fail map $(NETSIM_STUCK_MAP)$$' $(NETSIM)/fault/bist_stuck.log && \
	  grep -q '^BIST by pin: .*bist_fail 1$$' $(NETSIM)/fault/bist_stuck.log || \
	  { echo "$@: FAIL, the fail map is not $(NETSIM_STUCK_MAP), log in $(NETSIM)/fault/bist_stuck.log"; exit 1; }
	@echo "$@: PASS, fail map $(NETSIM_STUCK_MAP) by packet and by pin, bist_fail high"

.DEFAULT_GOAL := $(netsim_default_goal)
