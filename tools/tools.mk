# ============================================================================
# tools.mk : tools of the flow and their options
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION  := $(SYNTH) --version
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Floorplan, placement and routing
# ----------------------------------------------------------------------------
PNR            := laypnr
PNR_THREADS    ?= 8
PNR_VERSION    := $(PNR) --version; echo threads $(PNR_THREADS)
PNR_RUN         = $(PNR) -exit -no_splash -threads $(PNR_THREADS)
export PNR_THREADS

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM            := poppy
EQUIV          := eqcheck

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------
.PHONY: tools-check
tools-check:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
	@echo "tools: $(SYNTH), $(PNR), $(SIM) and $(EQUIV) are installed"
