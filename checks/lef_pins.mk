# ============================================================================
# lef_pins.mk : LEF outline and pins against release 1.5
# ============================================================================

# The chip's floorplan and its routes to the block were made against the
# release 1.5 abstract, so a later layout must keep its outline and pins.
LEF_PINS_LEF    ?= build/flow/views/acq_engine.lef
LEF_PINS_TABLE  ?= flow/pins_1_5.txt
LEF_PINS_WORK   ?= build/signoff/lefpins-fault
LEF_PINS_CHECK   = python3 checks/lef_pins.py check

.PHONY: lef-pins lef-pins-fault

lef-pins:
	@$(LEF_PINS_CHECK) $(LEF_PINS_LEF) $(LEF_PINS_TABLE)

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
# lef_pins_fault case description filter: the check must fail on the case's
# LEF, with a line that the filter picks out of its output.
lef_pins_fault = \
	if $(LEF_PINS_CHECK) --limit 0 $(LEF_PINS_WORK)/$(1).lef $(LEF_PINS_TABLE) > $(LEF_PINS_WORK)/$(1).log 2>&1; then \
	  echo "FAIL lef-pins-fault: $(2) passed"; status=1; \
	elif line=$$(< $(LEF_PINS_WORK)/$(1).log $(3) | head -1); [ -n "$$line" ]; then \
	  echo "PASS lef-pins-fault: $(2) fails ($$line)"; \
	else \
	  cat $(LEF_PINS_WORK)/$(1).log; echo "FAIL lef-pins-fault: $(2) failed without the expected line"; status=1; \
	fi

# The first pin has its first rectangle moved east by 1 um and the second
# pin is taken out, and each copy must fail on that pin. A missing file, a
# LEF without pins and one cut off halfway must fail too.
lef-pins-fault:
	@mkdir -p $(LEF_PINS_WORK)
	@rm -f $(LEF_PINS_WORK)/*.lef $(LEF_PINS_WORK)/*.log
	@[ -f $(LEF_PINS_LEF) ] || { echo "FAIL lef-pins-fault: $(LEF_PINS_LEF) is missing, so no broken copy can be made"; exit 1; }
	@moved=$$(awk '$$1 == "PIN" {print $$2; exit}' $(LEF_PINS_LEF)); \
	removed=$$(awk '$$1 == "PIN" && ++count == 2 {print $$2; exit}' $(LEF_PINS_LEF)); \
	[ -n "$$removed" ] || { echo "FAIL lef-pins-fault: $(LEF_PINS_LEF) has fewer than two pins"; exit 1; }; \
	awk -v pin="$$moved" -v CONVFMT=%.4f -v OFMT=%.4f \
	  '$$1 == "PIN" && $$2 == pin {inside = 1} inside && $$1 == "RECT" {$$2 += 1; $$4 += 1; inside = 0} {print}' \
	  $(LEF_PINS_LEF) > $(LEF_PINS_WORK)/moved.lef; \
	awk -v pin="$$removed" '$$1 == "PIN" && $$2 == pin {skip = 1} !skip {print} skip && $$1 == "END" && $$2 == pin {skip = 0}' \
	  $(LEF_PINS_LEF) > $(LEF_PINS_WORK)/removed.lef; \
	awk '$$1 == "PIN" {skip = $$2} !skip {print} skip != "" && $$1 == "END" && $$2 == skip {skip = ""}' \
	  $(LEF_PINS_LEF) > $(LEF_PINS_WORK)/no_pins.lef; \
	head -n $$(( $$(wc -l < $(LEF_PINS_LEF)) / 2 )) $(LEF_PINS_LEF) > $(LEF_PINS_WORK)/cut.lef; \
	status=0; \
	$(call lef_pins_fault,moved,the LEF with pin $$moved moved by 1 um,grep -F "FAIL lef-pins: pin $$moved: port 1 " | grep -F "of the LEF is not in the table"); \
	$(call lef_pins_fault,removed,the LEF without pin $$removed,grep -F "FAIL lef-pins: pin $$removed is missing from the LEF"); \
	$(call lef_pins_fault,missing,a missing LEF,grep -F "FAIL lef-pins: $(LEF_PINS_WORK)/missing.lef is missing"); \
	$(call lef_pins_fault,no_pins,a LEF without pins,grep -F "has no pins"); \
	$(call lef_pins_fault,cut,a LEF cut off halfway,grep -F "the file ends inside a statement"); \
	exit $$status
