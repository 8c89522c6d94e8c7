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
scan-shift:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST))
	@python3 checks/scan_netlist.py trace $(NETSIM_NETLIST) --models $(NETSIM_PINS) \
	  --plusargs $(NETSIM)/scan_lengths.f > $(NETSIM)/scan_trace.log 2>&1; status=$$?; \
	  cat $(NETSIM)/scan_trace.log; \
	  [ $$status -eq 0 ] || { echo "$@: FAIL, the chains of $(NETSIM_NETLIST) are not whole or could not be traced"; exit 1; }
	@start=$$(date +%s); \
	$(NETSIM_SIM) $(SIM_TOP) scan_shift_tb $(SIM_ARGUMENTS) $(NETSIM)/scan_lengths.f \
	  checks/scan_shift_tb.sv $(NETSIM_NETLIST) $(NETSIM_MODELS) > $(NETSIM)/scan_shift.log 2>&1; \
	$(call netsim_verdict,$@,$(NETSIM)/scan_shift.log,SCAN SHIFT PASS)

# The netlist is cut in the middle of chain 3. The trace must find the cut,
# and the simulation with the lengths of the whole netlist must fail chain 3
# alone.
scan-shift-fault:
	$(call netsim_inputs,$@,$(NETSIM_NETLIST))
	@python3 checks/scan_netlist.py trace $(NETSIM_NETLIST) --models $(NETSIM_PINS) \
	  --plusargs $(NETSIM)/fault/scan_lengths.f > $(NETSIM)/fault/scan_trace_whole.log 2>&1 || \
	  { echo "$@: FAIL, chains of $(NETSIM_NETLIST) not whole before the cut"; exit 1; }
	@python3 checks/scan_netlist.py cut $(NETSIM_NETLIST) --chain 3 --models $(NETSIM_PINS) \
	  --output $(NETSIM)/fault/scan_cut.v
	@if python3 checks/scan_netlist.py trace $(NETSIM)/fault/scan_cut.v --models $(NETSIM_PINS) \
	  --plusargs $(NETSIM)/fault/scan_lengths_cut.f > $(NETSIM)/fault/scan_trace_cut.log 2>&1; then \
	  echo "$@: FAIL, the trace passed the cut chain"; exit 1; fi
	@grep -A1 '^chain 3 ' $(NETSIM)/fault/scan_trace_cut.log | grep -q 'FAIL cut' || \
	  { echo "$@: FAIL, the trace did not report the cut in chain 3"; exit 1; }
	@if $(NETSIM_SIM) $(SIM_TOP) scan_shift_tb $(SIM_ARGUMENTS) $(NETSIM)/fault/scan_lengths.f \
	  checks/scan_shift_tb.sv $(NETSIM)/fault/scan_cut.v $(NETSIM_MODELS) > $(NETSIM)/fault/scan_shift_cut.log 2>&1; then \
	  echo "$@: FAIL, the simulation passed the cut chain"; exit 1; fi
	@grep -q '^chain 3 .*FAIL' $(NETSIM)/fault/scan_shift_cut.log && \
	  [ $$(grep -c '^chain [0-7] .*PASS$$' $(NETSIM)/fault/scan_shift_cut.log) -eq 7 ] || \
	  { echo "$@: FAIL, the simulation did not fail chain 3 alone, log in $(NETSIM)/fault/scan_shift_cut.log"; exit 1; }
	@echo "$@: PASS, the cut in chain 3 failed the trace and the simulation, and the other chains passed"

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
