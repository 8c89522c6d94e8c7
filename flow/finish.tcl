# ============================================================================
# finish.tcl : final checks, database, netlist and parasitics
# ============================================================================

source flow/common.tcl
source flow/clock_report.tcl

set ::clock_tree_built 1
load_stage $env(FINISH_FROM)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set faults {}

if {[catch {check_placement -verbose -report_file_name $::results/9_final_check_placement.rpt} message]} {
  lappend faults "placement: $message"
}

drt::check_drc -output_file $::results/9_final_drc.rpt
if {[file size $::results/9_final_drc.rpt] > 0} {
  lappend faults "routing: design rule markers in 9_final_drc.rpt"
}

set antennas [check_antennas -report_file $::results/9_final_antennas.rpt]
if {$antennas} {
  lappend faults "antennas: $antennas violations"
}

set opens [check_wiring]
if {$opens} {
  lappend faults "wiring: $opens faults"
}

global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::results/9_final_grid_$net.rpt} message]} {
    lappend faults "supply: $net $message"
  }
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
save_stage 9_final
write_verilog -remove_cells $::fill_cells $::results/9_final.v

extract_corners $::results/9_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_timing_summary $::results/9_final_timing.rpt
write_clock_report   $::results/9_final_clocks.rpt {clk_acq clk_fe} {slow fast}

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $::results/9_final_setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -sort_by_slack -digits 3 > $::results/9_final_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $::results/9_final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/9_final_electrical.rpt
report_design_area > $::results/9_final_area.rpt
report_wire_length -summary > $::results/9_final_wire_length.rpt
source flow/cell_report.tcl


if {[llength $faults]} {
  set listing [open $::results/9_final_faults.rpt w]
  puts $listing [join $faults "\n"]
  close $listing
  error "final checks failed:\n[join $faults \n]"
}
