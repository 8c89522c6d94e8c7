# ============================================================================
# acq_engine.toml : sign-off configuration of the acquisition engine
# ============================================================================
include = "signoff/acq_engine.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/acq_engine/synth/acq_engine.v"
def   = "build/acq_engine/final/acq_engine.def"
gds   = "build/acq_engine/final/acq_engine.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
