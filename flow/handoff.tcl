# ============================================================================
# handoff.tcl : synthesized netlist into the layout database
# ============================================================================

source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $::results/1_synth.v
link_design $::design
read_constraints constraints/func.sdc
set_wire_values

# Placement rebuilds the buffer trees that synthesis left.
remove_buffers

save_stage 1_synth
