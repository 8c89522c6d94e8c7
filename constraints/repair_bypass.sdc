# ============================================================================
# repair_bypass.sdc : bypass paths in the layout flow's repair
# ============================================================================

# ----------------------------------------------------------------------------
# Read-data bypass
# ----------------------------------------------------------------------------
# The flow repairs in the functional mode alone. Its repair times the
# bypass paths as well, from the write-side registers through each bypass
# mux to the read registers, so that the hold of the capture mode, whose
# clock trees and hold uncertainty are those of clk_acq, is repaired with
# the functional hold. Sign-off never reads this file.
# bypass muxes pass either input from here on
unset_case_analysis [get_ports test_bypass]
# test_bypass is static in every mode, so its own paths are not repaired
set_false_path -from [get_ports test_bypass]
set_input_delay 0.0 -clock clk_acq [get_ports test_bypass]
# nor are those of the BIST run flag through the selects, as above
set_false_path -through [get_pins test_point_*_select/Y]
