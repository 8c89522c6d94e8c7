# ============================================================================
# acq_engine.toml : sign-off configuration of the acquisition engine
# ============================================================================
include = "signoff/acq_engine.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/9_final.def"
gds   = "build/flow/9_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# The virus run gives the activity. The block is fed only at five taps a rail
# on TopMetal1, on the long centerline at 1/10, 3/10, 1/2, 7/10 and 9/10 of
# the width, each on the nearest strap of its net.
[power]
workload    = "test=virus"
mode        = "func"
from_ns     = "virus_from_ns"
to_ns       = "virus_to_ns"
sources.VDD = [["TopMetal1", 485.080, 568.890], ["TopMetal1", 1385.080, 568.890], ["TopMetal1", 2285.080, 568.890], ["TopMetal1", 3085.080, 568.890], ["TopMetal1", 3985.080, 568.890]]
sources.VSS = [["TopMetal1", 435.080, 568.890], ["TopMetal1", 1335.080, 568.890], ["TopMetal1", 2235.080, 568.890], ["TopMetal1", 3135.080, 568.890], ["TopMetal1", 4035.080, 568.890]]
