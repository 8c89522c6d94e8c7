# acq_engine: sign-off limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells as placed; the ceiling is twice that
cells = 62000

# ----------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------
# Static drop of 2% per rail at 1.25 times the virus power. The drop is
# linear in the load, so at the virus power itself it is 2% / 1.25.
[limits]
ir_drop_pct = 1.6

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------
# Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid.
# TopMetal2 belongs to the chip.
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# Modes are func, shift and capture. In both test modes the tester drives
# both clock ports at 20 MHz, as clk_shift_acq and clk_shift_fe.
[[timing.clock]]
name           = "clk_acq"
modes          = ["func"]
period_ns      = 8.566
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_fe"
modes          = ["func"]
period_ns      = 61.035
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_shift_*"
modes          = ["shift", "capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------
# packet links, navigation processor one block away
[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]

# sample port, on clk_fe
[[timing.port]]
name     = "fe_*"
modes    = ["func"]
input_ns = [0.0, 30.0]

# test ports and shift mode: half the period
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "sg13g2_buf_2"
load_ff    = 20

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# one Doppler bin of one block, from the testbench's workload run
[[goal]]
figure = "bench_bin_cycles"
max    = 14336

# share of the virus run's power window spent inside a search, from the
# testbench's workload run: the engine runs in every cycle it can
[[goal]]
figure = "bench_virus_busy_pct"
min    = 99

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# Fixed at RTL freeze: sized from the synthesized area at 52% utilization,
# a rectangle four times as long as it is tall.
[[goal]]
figure = "die_area_um2"
max    = 5091000

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 3.96
max    = 4.04
