# ============================================================================
# sim.mk : simulator options of the netlist simulations
# ============================================================================

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------
# Cells run without their specify blocks, and the SRAM models take their
# functional view, so every netlist run is zero delay.
SIM_RUN        = $(SIM) sim --threads 4 --timescale 1ns/1ps
SIM_CELLS     := -nospecify +define+FUNCTIONAL
SIM_TOP       := --top
SIM_SEED      := --seed
SIM_DEFINE    := +define+

# Runs that go side by side take one core each.
SIM_RUN_SIDE   = $(SIM) sim --threads 1 --build-threads 1 --timescale 1ns/1ps
