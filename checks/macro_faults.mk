# ============================================================================
# macro_faults.mk : memory BIST against a stuck bit in each macro
# ============================================================================

include tools/sim.mk

# The rules below must not become the Makefile's default goal.
macro_faults_default_goal := $(.DEFAULT_GOAL)

MACRO_FAULTS        := build/verif/macro_faults
MACRO_FAULTS_SEED   ?= 1
MACRO_FAULTS_BENCH  := tb/acq_engine_tb.sv tests/bench/macro_sites.sv
MACRO_FAULTS_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_FAULTS_ARGS    = +test=macro_faults +seed=$(MACRO_FAULTS_SEED) +period_ns=8.566

MACRO_FAULTS_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACRO_FAULTS_SRAMS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACRO_FAULTS_MODELS := $(MACRO_FAULTS_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                       $(MACRO_FAULTS_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                       $(MACRO_FAULTS_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                       $(MACRO_FAULTS_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                       $(MACRO_FAULTS_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(MACRO_FAULTS_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       $(MACRO_FAULTS_CELLS)/sg13g2_stdcell.v $(MACRO_FAULTS_CELLS)/sg13g2_udp.v

MACRO_FAULTS_SIM     = $(SIM_RUN) $(SIM_CELLS) $(SIM_SEED) $(MACRO_FAULTS_SEED) $(SIM_TOP) acq_engine_tb \
                       $(MACRO_FAULTS_RTL) $(MACRO_FAULTS_BENCH) $(MACRO_FAULTS_MODELS) $(MACRO_FAULTS_ARGS)

.PHONY: macro-faults macro-faults-fault

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# $(1) target
define macro_faults_inputs
	@mkdir -p $(MACRO_FAULTS)/fault
	@for file in design.json $(MACRO_FAULTS_BENCH) $(MACRO_FAULTS_MODELS); do \
	  test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done
	@test -n "$(SIM)" && command -v $(SIM) > /dev/null || { echo "$(1): FAIL, the simulator '$(SIM)' is not installed"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stuck bit in each macro
# ----------------------------------------------------------------------------
# The run is built once with Verilator, as sign-off builds the bench, and
# once with the four-state simulator.
macro-faults:
	$(call macro_faults_inputs,$@)
	@OUT=$(MACRO_FAULTS)/verilator tb/run.sh macro_faults,$(MACRO_FAULTS_SEED) > $(MACRO_FAULTS)/verilator.log 2>&1; \
	  status=$$?; head -1 $(MACRO_FAULTS)/verilator.log; \
	  [ $$status -eq 0 ] || { echo "$@: FAIL in Verilator, log in $(MACRO_FAULTS)/verilator/macro_faults.log"; exit 1; }
	@start=$$(date +%s); \
	$(MACRO_FAULTS_SIM) > $(MACRO_FAULTS)/simulator.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(MACRO_FAULTS)/simulator.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "$@: PASS, $$(grep -c '^NOTE .*: fail map ' $(MACRO_FAULTS)/simulator.log) BIST runs in the simulator, $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E '^ERROR|rror' $(MACRO_FAULTS)/simulator.log | head -8; \
	  echo "$@: FAIL in the simulator, log in $(MACRO_FAULTS)/simulator.log"; exit 1; \
	fi

# Each fault is expected in the macro after the one that carries it. The run
# must fail with a wrong fail map in status word 6 for each of the sixteen
# faulty runs, and with no error of another kind.
macro-faults-fault:
	$(call macro_faults_inputs,$@)
	@$(MACRO_FAULTS_SIM) +fault_offset=1 > $(MACRO_FAULTS)/fault/offset.log 2>&1; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(MACRO_FAULTS)/fault/offset.log | tail -1)" != "BENCH FAIL" ]; then \
	  echo "$@: FAIL, the run did not fail with the wrong expectation, log in $(MACRO_FAULTS)/fault/offset.log"; exit 1; fi
	@log=$(MACRO_FAULTS)/fault/offset.log; \
	  maps=$$(grep -c '^ERROR .*: status word 6 0x' $$log); \
	  macros=$$(grep '^ERROR .*: status word 6 0x' $$log | sed -E 's/^.*BIST by [a-z]+, ([A-Z]+[0-3]) bit .*$$/\1/' | sort -u | wc -l); \
	  others=$$(grep '^ERROR' $$log | grep -v -e ': status word 6 0x' -e ' in BIST_RESULT, expected ' | wc -l); \
	  [ $$maps -eq 16 ] && [ $$macros -eq 16 ] && [ $$others -eq 0 ] || \
	  { echo "$@: FAIL, $$maps wrong fail maps in $$macros macros and $$others other errors, log in $$log"; exit 1; }; \
	  echo "$@: PASS, each of the 16 faulty BIST runs failed on its fail map, and nothing else failed"

.DEFAULT_GOAL := $(macro_faults_default_goal)
