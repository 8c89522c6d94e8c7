# ============================================================================
# bench_faults.mk : faults of the RTL that the bench must catch at the ports
# ============================================================================

# The rules below must not become the Makefile's default goal.
bench_faults_default_goal := $(.DEFAULT_GOAL)

BENCH_FAULTS_DIR    := $(CURDIR)/build/verif/bench_faults
BENCH_FAULTS_BENCH  := $(CURDIR)/tb/acq_engine_tb.sv
BENCH_FAULTS_PERIOD := +period_ns=8.566

BENCH_FAULTS_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_FAULTS_SRAMS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_FAULTS_MODELS := $(BENCH_FAULTS_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                       $(BENCH_FAULTS_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                       $(BENCH_FAULTS_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                       $(BENCH_FAULTS_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                       $(BENCH_FAULTS_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(BENCH_FAULTS_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       $(BENCH_FAULTS_CELLS)/sg13g2_stdcell.v $(BENCH_FAULTS_CELLS)/sg13g2_udp.v

# The bench of design.json, built as sign-off builds it.
BENCH_FAULTS_BUILD  := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                       --timescale 1ns/1ps -j 4 +define+FUNCTIONAL --top acq_engine_tb -o sim

# RTL files of design.json under folder $(1)
bench_faults_rtl = $(shell python3 -c 'import json; print(" ".join("$(1)/" + f for f in json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each fault is tests/cases/bench_fault_NAME.patch, applied to a copy of
# rtl/. Its run of the bench must end in BENCH FAIL with every one of its
# messages among the errors, so that the bench is seen to catch it where it
# is expected to, at the ports.
#
# peak_tie: the higher delay of a pair of grid lanes wins a tie. The peak
# D must be the lowest delay that holds P1 (interface specification, section
# 10.6), which only the cases with P1 at two delays of one lane pair show.
BENCH_FAULTS := peak_tie

bench_fault_run_peak_tie      := +test=cases
bench_fault_messages_peak_tie := "peak_tie_1000 result word 0 is 0x000003e9, expected 0x000003e8" \
                                 "peak_tie_1002 result word 0 is 0x000003eb, expected 0x000003ea"

.PHONY: bench-faults

define bench_faults_newline


endef

# $(1) target, $(2) fault
define bench_fault_one
	@rm -rf $(BENCH_FAULTS_DIR)/$(2)
	@mkdir -p $(BENCH_FAULTS_DIR)/$(2)
	@cp -r rtl $(BENCH_FAULTS_DIR)/$(2)/rtl
	@patch -s -p1 -d $(BENCH_FAULTS_DIR)/$(2) < tests/cases/bench_fault_$(2).patch || \
	  { echo "$(1): FAIL, tests/cases/bench_fault_$(2).patch does not apply to rtl/"; exit 1; }
	@$(BENCH_FAULTS_BUILD) -Mdir $(BENCH_FAULTS_DIR)/$(2)/obj $(call bench_faults_rtl,$(BENCH_FAULTS_DIR)/$(2)) \
	  $(BENCH_FAULTS_BENCH) $(BENCH_FAULTS_MODELS) > $(BENCH_FAULTS_DIR)/$(2)/build.log 2>&1 || \
	  { tail -20 $(BENCH_FAULTS_DIR)/$(2)/build.log; \
	    echo "$(1): FAIL, the bench did not build with fault $(2), log in $(BENCH_FAULTS_DIR)/$(2)/build.log"; exit 1; }
	@log=$(BENCH_FAULTS_DIR)/$(2)/run.log; \
	  $(BENCH_FAULTS_DIR)/$(2)/obj/sim $(bench_fault_run_$(2)) $(BENCH_FAULTS_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$verdict" != "BENCH FAIL" ]; then \
	    echo "$(1): FAIL, fault $(2) ended in '$${verdict:-no verdict}', log in $$log"; exit 1; fi; \
	  for message in $(bench_fault_messages_$(2)); do \
	    grep -q -F -e "$$message" $$log || \
	      { grep -E '^ERROR' $$log | head -8; \
	        echo "$(1): FAIL, fault $(2) did not fail on '$$message', log in $$log"; exit 1; }; \
	  done; \
	  count=0; \
	  for message in $(bench_fault_messages_$(2)); do count=$$((count + 1)); done; \
	  echo "  $(2): BENCH FAIL in $(bench_fault_run_$(2)) with its $$count expected errors, $$(grep -c '^ERROR' $$log) errors in all"
endef

bench-faults:
	@for file in design.json $(BENCH_FAULTS_BENCH) $(BENCH_FAULTS_MODELS) $(foreach fault,$(BENCH_FAULTS),tests/cases/bench_fault_$(fault).patch); do \
	  test -f $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; done
	@command -v verilator > /dev/null || { echo "$@: FAIL, Verilator is not installed"; exit 1; }
	$(foreach fault,$(BENCH_FAULTS),$(call bench_fault_one,$@,$(fault))$(bench_faults_newline))
	@echo "$@: PASS, the bench failed on the expected errors of every fault: $(BENCH_FAULTS)"

.DEFAULT_GOAL := $(bench_faults_default_goal)
