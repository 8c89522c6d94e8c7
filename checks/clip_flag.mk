# ============================================================================
# clip_flag.mk : clip flag clears, bound check and its faults
# ============================================================================

include tools/sim.mk

# The rules below must not become the Makefile's default goal.
clip_flag_default_goal := $(.DEFAULT_GOAL)

CLIP_FLAG         := $(CURDIR)/build/verif/clip_flag
CLIP_FLAG_SEED    ?= 1
CLIP_FLAG_BENCH   := $(CURDIR)/tb/acq_engine_tb.sv $(CURDIR)/tests/bench/macro_sites.sv \
                     $(CURDIR)/tests/bench/clip_sites.sv
CLIP_FLAG_FAULTS  := run_start monitor_start reset

CLIP_FLAG_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CLIP_FLAG_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CLIP_FLAG_MODELS  := $(CLIP_FLAG_SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                     $(CLIP_FLAG_SRAMS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                     $(CLIP_FLAG_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                     $(CLIP_FLAG_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(CLIP_FLAG_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(CLIP_FLAG_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(CLIP_FLAG_CELLS)/sg13g2_stdcell.v $(CLIP_FLAG_CELLS)/sg13g2_udp.v

# RTL files of design.json under folder $(1)
clip_flag_rtl = $(shell python3 -c 'import json; print(" ".join("$(1)/" + f for f in json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The cases run searches case zero between the last clipping search and the
# monitor run, so the flag is already clear when that monitor run starts. A second root without case zero, which the bench
# skips, makes the monitor run follow the clipping search directly.
CLIP_FLAG_DIRECT  := $(CLIP_FLAG)/direct

CLIP_FLAG_CASES   := +test=cases +clip_expect=search_clear,monitor_after_clip
CLIP_FLAG_RESET   := +test=reset_acq +clip_expect=reset_in_search,reset_in_transform
CLIP_FLAG_MONITOR := +test=cases +clip_expect=search_clear,monitor_clear
CLIP_FLAG_ONES    := +test=reset_acq +clip_expect=reset_clear,reset_in_search,reset_in_transform +verilator+rand+reset+1
CLIP_FLAG_X       := +test=reset_acq +clip_expect=reset_clear,reset_in_search,reset_in_transform
CLIP_FLAG_PERIOD  := +period_ns=8.566

# The bench is built with sign-off's options for unknown values, so that
# +verilator+rand+reset+1 can start every register at 1.
CLIP_FLAG_BUILD   := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                     --timescale 1ns/1ps -j 4 +define+FUNCTIONAL --x-initial unique --x-assign unique \
                     --top acq_engine_tb -o sim

# $(1) folder of the RTL
CLIP_FLAG_SIM      = $(SIM_RUN) $(SIM_CELLS) $(SIM_SEED) $(CLIP_FLAG_SEED) $(SIM_TOP) acq_engine_tb \
                     $(call clip_flag_rtl,$(1)) $(CLIP_FLAG_BENCH) $(CLIP_FLAG_MODELS)

.PHONY: clip-flag clip-flag-fault

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# $(1) target
define clip_flag_inputs
	@for file in design.json $(CLIP_FLAG_BENCH) $(CLIP_FLAG_MODELS) $(foreach fault,$(CLIP_FLAG_FAULTS),tests/cases/clip_fault_$(fault).patch); do \
	  test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done
	@command -v verilator > /dev/null || { echo "$(1): FAIL, Verilator is not installed"; exit 1; }
	@test -n "$(SIM)" && command -v $(SIM) > /dev/null || { echo "$(1): FAIL, the simulator '$(SIM)' is not installed"; exit 1; }
	@rm -rf $(CLIP_FLAG_DIRECT)
	@mkdir -p $(CLIP_FLAG_DIRECT)/tests/cases
	@for folder in tests/cases/*/; do \
	  name=$$(basename $$folder); \
	  [ $$name = zero ] || ln -s $(CURDIR)/tests/cases/$$name $(CLIP_FLAG_DIRECT)/tests/cases/$$name; done
endef

# $(1) target, $(2) work folder, $(3) RTL folder
define clip_flag_build
	@mkdir -p $(2)
	@$(CLIP_FLAG_BUILD) -Mdir $(2)/obj $(call clip_flag_rtl,$(3)) $(CLIP_FLAG_BENCH) $(CLIP_FLAG_MODELS) > $(2)/build.log 2>&1 || \
	  { tail -20 $(2)/build.log; echo "$(1): FAIL, the bench did not build, log in $(2)/build.log"; exit 1; }
endef

# A copy of the RTL with one fault patch applied.
# $(1) target, $(2) fault
define clip_flag_copy
	@rm -rf $(CLIP_FLAG)/$(2)
	@mkdir -p $(CLIP_FLAG)/$(2)
	@cp -r rtl $(CLIP_FLAG)/$(2)/rtl
	@patch -s -p1 -d $(CLIP_FLAG)/$(2) < tests/cases/clip_fault_$(2).patch || \
	  { echo "$(1): FAIL, tests/cases/clip_fault_$(2).patch does not apply to rtl/"; exit 1; }
endef

# A run that must pass.
# $(1) target, $(2) log, $(3) folder to run in, $(4) command
define clip_flag_pass
	@cd $(3) && $(4) > $(2) 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "  $$(basename $(2) .log): BENCH PASS, $$(grep -o 'u_clip_site: .*' $(2) | cut -d' ' -f2-)"; \
	  else \
	    grep -E '^ERROR' $(2) | head -8; \
	    echo "$(1): FAIL in $$(basename $(2) .log), exit $$status, log in $(2)"; exit 1; \
	  fi
endef

# A run that must fail on the clip check's own error message.
# $(1) target, $(2) log, $(3) folder to run in, $(4) command, $(5) message
define clip_flag_catch
	@cd $(3) && $(4) > $(2) 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -1); \
	  first=$$(grep -m 1 -E '^ERROR .*u_clip_site: $(5)' $(2)); \
	  others=$$(grep '^ERROR' $(2) | grep -v -c 'u_clip_site: '); \
	  if [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$first" ]; then \
	    echo "  $$(basename $(2) .log): BENCH FAIL on $$(echo "$$first" | sed 's/^.*u_clip_site: //') ($$others other errors)"; \
	  else \
	    grep -E '^ERROR' $(2) | head -8; \
	    echo "$(1): FAIL, $$(basename $(2) .log) did not fail on '$(5)', log in $(2)"; exit 1; \
	  fi
endef

# ----------------------------------------------------------------------------
# Clip flag check on the RTL
# ----------------------------------------------------------------------------
# The Verilator runs are the two of the sign-off configurations, the monitor
# run straight after a clipping search, and a start from all ones, which
# leaves the flag set at the first reset. The four-state runs start the flag
# unknown.
clip-flag:
	$(call clip_flag_inputs,$@)
	$(call clip_flag_build,$@,$(CLIP_FLAG)/good,$(CURDIR))
	$(call clip_flag_pass,$@,$(CLIP_FLAG)/good/cases.log,$(CURDIR),$(CLIP_FLAG)/good/obj/sim $(CLIP_FLAG_CASES) $(CLIP_FLAG_PERIOD))
	$(call clip_flag_pass,$@,$(CLIP_FLAG)/good/reset_acq.log,$(CURDIR),$(CLIP_FLAG)/good/obj/sim $(CLIP_FLAG_RESET) $(CLIP_FLAG_PERIOD))
	$(call clip_flag_pass,$@,$(CLIP_FLAG)/good/cases_direct.log,$(CLIP_FLAG_DIRECT),$(CLIP_FLAG)/good/obj/sim $(CLIP_FLAG_MONITOR) $(CLIP_FLAG_PERIOD))
	$(call clip_flag_pass,$@,$(CLIP_FLAG)/good/reset_acq_ones.log,$(CURDIR),$(CLIP_FLAG)/good/obj/sim $(CLIP_FLAG_ONES) $(CLIP_FLAG_PERIOD))
	$(call clip_flag_pass,$@,$(CLIP_FLAG)/good/simulator_reset_acq.log,$(CURDIR),$(call CLIP_FLAG_SIM,$(CURDIR)) $(CLIP_FLAG_X) $(CLIP_FLAG_PERIOD))
	$(call clip_flag_pass,$@,$(CLIP_FLAG)/good/simulator_cases_direct.log,$(CLIP_FLAG_DIRECT),$(call CLIP_FLAG_SIM,$(CURDIR)) $(CLIP_FLAG_MONITOR) $(CLIP_FLAG_PERIOD))
	@echo "$@: PASS, 6 runs with every clip flag rule held and every expected event met"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each fault must fail on the clip check's message. The monitor fault leaves
# every port unchanged, since the search after it clears the flag anyway.
# The reset fault is also caught from a start of zeros, where only the
# reset in a clipping transform finds the flag set.
clip-flag-fault:
	$(call clip_flag_inputs,$@)
	$(call clip_flag_copy,$@,run_start)
	$(call clip_flag_build,$@,$(CLIP_FLAG)/run_start,$(CLIP_FLAG)/run_start)
	$(call clip_flag_catch,$@,$(CLIP_FLAG)/run_start/cases.log,$(CURDIR),$(CLIP_FLAG)/run_start/obj/sim $(CLIP_FLAG_CASES) $(CLIP_FLAG_PERIOD),clip flag still set after a search start)
	$(call clip_flag_copy,$@,monitor_start)
	$(call clip_flag_build,$@,$(CLIP_FLAG)/monitor_start,$(CLIP_FLAG)/monitor_start)
	$(call clip_flag_catch,$@,$(CLIP_FLAG)/monitor_start/cases_direct.log,$(CLIP_FLAG_DIRECT),$(CLIP_FLAG)/monitor_start/obj/sim $(CLIP_FLAG_MONITOR) $(CLIP_FLAG_PERIOD),clip flag still set after a monitor start)
	$(call clip_flag_copy,$@,reset)
	$(call clip_flag_build,$@,$(CLIP_FLAG)/reset,$(CLIP_FLAG)/reset)
	$(call clip_flag_catch,$@,$(CLIP_FLAG)/reset/reset_acq.log,$(CURDIR),$(CLIP_FLAG)/reset/obj/sim $(CLIP_FLAG_RESET) $(CLIP_FLAG_PERIOD),clip flag is 1 while the reset is in effect)
	$(call clip_flag_catch,$@,$(CLIP_FLAG)/reset/reset_acq_ones.log,$(CURDIR),$(CLIP_FLAG)/reset/obj/sim $(CLIP_FLAG_ONES) $(CLIP_FLAG_PERIOD),clip flag is 1 while the reset is in effect)
	$(call clip_flag_catch,$@,$(CLIP_FLAG)/reset/simulator_reset_acq.log,$(CURDIR),$(call CLIP_FLAG_SIM,$(CLIP_FLAG)/reset) $(CLIP_FLAG_X) $(CLIP_FLAG_PERIOD),clip flag is x while the reset is in effect)
	@echo "$@: PASS, each of the 3 faults failed on the clip check's own message, in 5 runs"

.DEFAULT_GOAL := $(clip_flag_default_goal)
