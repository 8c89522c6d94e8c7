# ============================================================================
# spare_cells.mk : spare cell view of the delivered layout
# ============================================================================

.PHONY: views-spares

# The DEF is named in the recipe alone, since this file may be included
# ahead of the Makefile's own variables.
views-spares:
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_OUTPUT)
	@echo "views: spare cells of $(VIEWS_INPUT)/$(VIEWS_FROM)"
	@VIEWS_FROM=$(VIEWS_FROM) VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_OUTPUT=$(VIEWS_OUTPUT) $(OPENROAD) flow/views_spares.tcl \
	  > $(VIEWS_LOGS)/views_spares.log 2>&1 || { tail -5 $(VIEWS_LOGS)/views_spares.log; rm -f $(VIEWS_OUTPUT)/acq_engine.spares.txt; exit 1; }
