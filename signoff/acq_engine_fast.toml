# ============================================================================
# acq_engine_fast.toml : IR ECO layout at 131.072 MHz
# ============================================================================
include  = "signoff/acq_engine.limits.toml"
name     = "acq_engine_fast"
# design_fast.json is design.json with the clk_acq period and target of
# this grade, so that the bench, the gate-level runs and the power run go
# at 131.072 MHz.
design   = "design_fast.json"
patience = 3

# The ECO reads and writes the flow's databases. A trial on another copy of
# the layout names its folder, as in -D flow=build/eco-work/flow, and
# -D stage=9_final measures the layout before the ECO.
[vars]
flow  = "build/flow"
stage = "10_eco"

[files]
synth = "$flow/1_synth.v"
def   = "$flow/$stage.def"
gds   = "$flow/$stage.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The ECO adds supply straps and vias, moves the clock buffers, inverters
# and gates that stand in hot tiles by up to 25 um to cooler tiles, and
# routes again the nets of the moved cells and those that crossed the new
# supply shapes. The logic, ports, pins and outline stay those of the
# routed layout before it, and every other cell keeps its place.
[frozen]
start  = "$flow/9_final.def"
keep   = ["logic", "ports", "pins", "outline", "placement", "clock_tree"]
except = ["clkbuf_*", "*gate.u_cell"]
reason = "clock buffers, inverters and gates in the hot tiles of the virus run are moved to cooler tiles nearby, which lowers their supply drop"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The grade's clock, 8 times clk_fe. The locked limit bounds the period
# from above at 116.736 MHz, so this grade holds its own.
[[goal]]
figure = "period_clk_acq_ns"
max    = 7.6294

# The ECO is driven by this grade's map, the heavier load. After it no
# tile of either rail may drop more than 80% of that rail's worst drop
# before it, which the ECO's own check judges rail by rail. The figure
# here is the worse rail's drop, so its bound is 80% of the worse rail
# before the ECO at this grade, on this layout's own run (VSS at 11.51 mV,
# so 9.21 mV).
[[goal]]
figure = "ir_drop_mv"
max    = 9.21

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { ACQ_GRADE = "131.072" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# Memory BIST against a stuck data bit in each macro in turn, and the macro
# pin rules of the design specification, which the memory sites check in
# three more runs. The design's own bench may not reach inside the design,
# so the sites are bound here alone.
[[extra_bench]]
top      = "acq_engine_tb"
files    = ["tb/acq_engine_tb.sv", "tests/bench/macro_sites.sv"]
plusargs = ["+test=macro_faults", "+test=packets", "+test=contention", "+test=reset_both"]

# The clip flag's clears at a run start and by rst_acq_n, which the ports
# never show, checked at the search core.
[[extra_bench]]
top      = "acq_engine_tb"
files    = ["tb/acq_engine_tb.sv", "tests/bench/macro_sites.sv", "tests/bench/clip_sites.sv"]
plusargs = ["+test=cases +clip_expect=search_clear,monitor_after_clip", "+test=reset_acq +clip_expect=reset_in_search,reset_in_transform"]

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The test points join the scan flops at the floorplan: a bypass mux on
# every macro read bit and an observation flop on each macro port, under a
# new port that the RTL lacks.
[[inserted]]
hold   = { test_bypass = 0 }
ports  = ["test_bypass"]
stage  = "layout"
reason = "the test points are inserted into the synthesized netlist with the scan flops, and test_bypass is 0 in function"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_acq_n"]
to     = ["u_reset_acq.stage1", "u_reset_acq.stage2"]
modes  = ["func"]
reason = "the main reset is asserted at once and released by a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_fe_n"]
to     = ["u_reset_fe.stage1", "u_reset_fe.stage2", "u_reset_fe_acq.stage1", "u_reset_fe_acq.stage2"]
modes  = ["func"]
reason = "the front-end reset has a synchronizer on each clock, since it clears both sides of the sample FIFO"

# In test mode each reset synchronizer passes its pin straight to its
# registers, and the tester holds both reset pins steady through every
# capture cycle. The pins keep the bound of one shift period.
[[crossing]]
scheme = "other"
from   = ["rst_acq_n", "rst_fe_n"]
modes  = ["capture"]
reason = "test mode bypasses the reset synchronizers and the tester holds the reset pins static in capture"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.read_gray", "u_sample_fifo.write_gray", "u_sample_fifo.acq_request", "u_sample_fifo.fe_acknowledge"]
reason = "Gray-coded FIFO pointers and the reset request and acknowledge, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.storage"]
to     = ["u_sample_fifo.out_count", "u_sample_fifo.out_follows", "u_sample_fifo.out_sample"]
reason = "FIFO entries, read only once the synchronized write pointer shows them written"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The platform's Liberty of this macro states its output load limit in the
# wrong unit, so the kit's own views are named here.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The same workload and supply taps as the layout before the ECO, whose
# configuration gives them.
[power]
workload    = "test=virus"
mode        = "func"
from_ns     = "virus_from_ns"
to_ns       = "virus_to_ns"
sources.VDD = [["TopMetal1", 450.000, 563.220], ["TopMetal1", 1350.000, 563.220], ["TopMetal1", 2250.000, 563.220], ["TopMetal1", 3150.000, 563.220], ["TopMetal1", 4050.000, 563.220]]
sources.VSS = [["TopMetal1", 500.000, 563.220], ["TopMetal1", 1400.000, 563.220], ["TopMetal1", 2300.000, 563.220], ["TopMetal1", 3200.000, 563.220], ["TopMetal1", 4100.000, 563.220]]
