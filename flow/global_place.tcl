# ============================================================================
# global_place.tcl : global placement and scan chains
# ============================================================================

source flow/common.tcl

load_stage 3_grid

# first pass for the chains, which are stitched by location
global_placement -density $::place_density -random_seed $::place_seed

source flow/scan_stitch.tcl

# second pass on the stitched netlist, driven by timing
global_placement -density $::place_density -random_seed $::place_seed -timing_driven -incremental

# Spare clusters come last, since the second pass would draw their free
# flops away from them.
source flow/spare_cells.tcl

save_stage 4_global
