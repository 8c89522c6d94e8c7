# ============================================================================
# rev_b.mk : revision B sources and their synthesis
# ============================================================================

# The released sources stay as they are. Revision B is a copy of them with
# the patches of eco/ applied, in the order below, the bench patch once it
# exists. REV_B must stay build/rev_b, because the copy's design.json names
# its files by their paths from the repository root.
REV_B          := build/rev_b
REV_B_SRC      := $(REV_B)/src
REV_B_SYNTH    := $(REV_B)/synth
REV_B_STAMPS   := $(REV_B)/stamps
REV_B_LOGS     := $(REV_B)/logs
REV_B_PATCHES  := eco/rev_b_rtl.patch eco/rev_b_model.patch eco/rev_b_bench.patch
REV_B_COPIED   := rtl tb model tests design.json

REV_B_INPUTS    = $(shell find $(REV_B_COPIED) -type f ! -name '*.pyc' | sort) $(REV_B_PATCHES)
REV_B_DESIGN    = python3 -c 'import json, sys; print(" ".join(json.load(open("$(REV_B_SRC)/design.json"))[sys.argv[1]] or []))'
REV_B_RTL       = $(shell $(REV_B_DESIGN) files)
REV_B_INCLUDE   = $(shell $(REV_B_DESIGN) inc)

.PHONY: rev-b-sources rev-b-synth rev-b-model-test

# rev_b_stamp files command: the hashes of the files and the command's output
define rev_b_stamp
	@mkdir -p $(REV_B_STAMPS)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# rev_b_step name command: runs a step with its log
define rev_b_step
	@mkdir -p $(REV_B_LOGS)
	@echo "rev-b: $(1), log in $(REV_B_LOGS)/$(1).log"
	@if ! { $(2); } > $(REV_B_LOGS)/$(1).log 2>&1; then tail -25 $(REV_B_LOGS)/$(1).log; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
$(REV_B_STAMPS)/sources.sha: FORCE
	$(call rev_b_stamp,$(REV_B_INPUTS),echo $(REV_B_PATCHES))

# Any fuzz or reject fails the copy, and an empty patch is skipped. The
# cases of the release are removed before the patched generator writes them
# again, and each must come back byte for byte.
$(REV_B_SRC)/design.json: $(REV_B_STAMPS)/sources.sha
	rm -rf $(REV_B_SRC)
	mkdir -p $(REV_B_SRC)
	cp -r $(REV_B_COPIED) $(REV_B_SRC)/
	@for file in $(REV_B_PATCHES); do \
	  if [ ! -s $$file ]; then echo "rev-b: $$file is empty, skipped"; continue; fi; \
	  echo "rev-b: applying $$file"; \
	  patch -d $(REV_B_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$file || exit 1; \
	done
	rm -rf $(patsubst %/expect.hex,$(REV_B_SRC)/%,$(wildcard tests/cases/*/expect.hex))
	$(call rev_b_step,cases,python3 $(REV_B_SRC)/model/gen_cases.py)
	@for folder in $(patsubst %/expect.hex,%,$(wildcard tests/cases/*/expect.hex)); do \
	  diff -r -q $$folder $(REV_B_SRC)/$$folder || { echo "rev-b: case $$folder changed"; exit 1; }; \
	done
	@cat $(REV_B_LOGS)/cases.log
	touch $@

rev-b-sources: $(REV_B_SRC)/design.json

rev-b-model-test: $(REV_B_SRC)/design.json
	python3 $(REV_B_SRC)/model/selftest.py

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The same script and constraints as the flow's synthesis, so this netlist
# is the equivalence reference of the revision B layout.
$(REV_B_STAMPS)/synth.sha: $(REV_B_SRC)/design.json FORCE
	$(call rev_b_stamp,$(REV_B_RTL) constraints/func.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION); echo $(REV_B_RTL) $(REV_B_INCLUDE))

$(REV_B_SYNTH)/1_synth.v: $(REV_B_STAMPS)/synth.sha
	$(call rev_b_step,synth,RTL_INCLUDE="$(REV_B_INCLUDE)" $(SYNTH_RUN) $(REV_B_SYNTH) $(REV_B_RTL))

rev-b-synth: $(REV_B_SYNTH)/1_synth.v
