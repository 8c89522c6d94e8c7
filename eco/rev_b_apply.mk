# ============================================================================
# rev_b_apply.mk : revision B change list, its checks and its proof
# ============================================================================

REV_B_APPLY          := build/rev_b_apply
REV_B_APPLY_CHANGES  := eco/rev_b_changes.txt
REV_B_APPLY_SCRIPT   := eco/rev_b_apply.py
REV_B_APPLY_PLACED   ?= build/flow/5_place
REV_B_APPLY_ROUTED   ?= build/flow/10_eco
REV_B_APPLY_NETLIST  := $(REV_B_APPLY)/5_place_rev_b.v
REV_B_APPLY_NETS     := $(REV_B_APPLY)/touched_nets.txt
REV_B_APPLY_EDITS    ?= build/rev_b_eco/rev_b_edits.tcl
REV_B_APPLY_SOURCES  ?= build/rev_b/src
REV_B_APPLY_STAGES   ?= build/flow/stages
REV_B_APPLY_RUN       = python3 $(REV_B_APPLY_SCRIPT)

.PHONY: rev-b-apply rev-b-equiv rev-b-equiv-base rev-b-apply-fault

rev-b-apply: $(REV_B_APPLY_NETLIST) $(REV_B_APPLY_EDITS) $(REV_B_APPLY_NETS)

# ----------------------------------------------------------------------------
# Placed netlist, database edits and touched nets
# ----------------------------------------------------------------------------
# The list is checked on both layouts, since its pin names must hold in
# the placed netlist and in the routed database alike.
$(REV_B_APPLY_NETLIST): $(REV_B_APPLY_CHANGES) $(REV_B_APPLY_SCRIPT) $(REV_B_APPLY_PLACED).v $(REV_B_APPLY_PLACED).def
	@mkdir -p $(REV_B_APPLY)
	$(REV_B_APPLY_RUN) netlist --changes $(REV_B_APPLY_CHANGES) --def $(REV_B_APPLY_PLACED).def \
	  --netlist $(REV_B_APPLY_PLACED).v --output $@

$(REV_B_APPLY_EDITS): $(REV_B_APPLY_CHANGES) $(REV_B_APPLY_SCRIPT) $(REV_B_APPLY_ROUTED).def
	@mkdir -p $(dir $@)
	$(REV_B_APPLY_RUN) tcl --changes $(REV_B_APPLY_CHANGES) --def $(REV_B_APPLY_ROUTED).def --output $@

$(REV_B_APPLY_NETS): $(REV_B_APPLY_CHANGES) $(REV_B_APPLY_SCRIPT) $(REV_B_APPLY_ROUTED).def
	@mkdir -p $(REV_B_APPLY)
	$(REV_B_APPLY_RUN) nets --changes $(REV_B_APPLY_CHANGES) --def $(REV_B_APPLY_ROUTED).def --output $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The released proof, unchanged, on the placed netlist with the change. The
# synthesis stages of the base serve as hints, and the flag register is
# paired by its function.
REV_B_APPLY_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    $(REV_B_APPLY_SOURCES)/design.json)

rev-b-equiv: $(REV_B_APPLY_NETLIST) $(REV_B_APPLY_SOURCES)/design.json
	@start=$$(date +%s); \
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) RTL_FILES="$(REV_B_APPLY_RTL)" \
	  tools/equiv.sh $(REV_B_APPLY)/equiv/rev_b $(REV_B_APPLY_NETLIST) $(REV_B_APPLY_STAGES); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	  echo "PASS rev-b-equiv: the placed netlist with the change is equivalent to the revision B RTL ($$seconds s)"; \
	else \
	  echo "FAIL rev-b-equiv: not proven equivalent to the revision B RTL (exit $$status, $$seconds s)"; exit 1; \
	fi

# The same netlist against the release 1.4 RTL must be shown different,
# which is exit 1. No answer is not a catch.
rev-b-equiv-base: $(REV_B_APPLY_NETLIST)
	@start=$$(date +%s); \
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) RTL_FILES="$(RTL_FILES)" \
	  tools/equiv.sh $(REV_B_APPLY)/equiv/base $(REV_B_APPLY_NETLIST) $(REV_B_APPLY_STAGES); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 1 ]; then \
	  echo "PASS rev-b-equiv-base: the changed netlist is not equivalent to the release 1.4 RTL ($$seconds s)"; \
	else \
	  echo "FAIL rev-b-equiv-base: the change was not told apart from release 1.4 (exit $$status, $$seconds s)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bad change lists
# ----------------------------------------------------------------------------
# Each is the real list with one edit, so that it fails for that reason
# alone: the north lane 0 term put on the south and2 that lane 2 already
# uses, the flag's and2 named as the cluster's or2, and the lane 1 term
# moved one cluster west of its carry.
REV_B_APPLY_FAULTS := twice:s/spare_46_and2_0/spare_44_and2_0/:used.twice \
                      kind:s/spare_45_and2_0/spare_45_or2_0/:not.the.sg13g2_and2_1.listed \
                      reach:s/spare_46_a21oi_0/spare_43_a21oi_0/:beyond.the.reach

rev-b-apply-fault: $(REV_B_APPLY_CHANGES) $(REV_B_APPLY_SCRIPT) $(REV_B_APPLY_ROUTED).def
	@mkdir -p $(REV_B_APPLY)/faults
	@status=0; \
	for fault in $(REV_B_APPLY_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; edit=$${rest%%:*}; reason=$${rest#*:}; \
	  list=$(REV_B_APPLY)/faults/rev_b_changes_$$name.txt; \
	  sed "$$edit" $(REV_B_APPLY_CHANGES) > $$list; \
	  if cmp -s $$list $(REV_B_APPLY_CHANGES); then \
	    echo "FAIL rev-b-apply-fault: the $$name edit changed nothing"; status=1; continue; \
	  fi; \
	  $(REV_B_APPLY_RUN) check --changes $$list --def $(REV_B_APPLY_ROUTED).def > $$list.log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "^FAIL rev_b_apply: .*$$reason" $$list.log; then \
	    echo "PASS rev-b-apply-fault: $$name refused: $$(grep -m1 '^FAIL' $$list.log)"; \
	  else \
	    echo "FAIL rev-b-apply-fault: $$name was not refused for its reason (exit $$result)"; \
	    cat $$list.log; status=1; \
	  fi; \
	done; \
	exit $$status
