# ============================================================================
# mode_check.tcl : constraints and timing of one test mode
# ============================================================================

source flow/common.tcl

set mode  $env(CHECK_MODE)
set stage $env(CHECK_STAGE)

# ----------------------------------------------------------------------------
# Layout and the mode's constraints alone
# ----------------------------------------------------------------------------
# Each test mode is timed in a session of its own, since a second SDC read
# into a session is not timed in place of the first.
if {$stage ne "5_place"} {
  set ::clock_tree_built 1
}
read_db $::results/$stage.odb
read_timing_views
set_wire_values
read_constraints constraints/$mode.sdc

if {[file exists $::results/$stage.slow.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/$stage.$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set faults $::unmatched_constraints
set report $::results/${stage}_check_setup_$mode.rpt
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks
set text [utl::teeStringEnd]
set file [open $report w]
puts $file $text
close $file
lappend faults {*}[setup_faults $mode $text]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_timing_summary $::results/${stage}_timing_$mode.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $::results/${stage}_hold_fast_$mode.rpt

# the bypass paths, which only the capture mode times
if {$mode eq "capture"} {
  report_checks -path_delay min -corner fast -through [get_pins test_point_*_bypass_*/A1] -group_path_count 5 -digits 3 \
    > $::results/${stage}_bypass_hold_fast.rpt
  report_checks -path_delay max -corner slow -through [get_pins test_point_*_bypass_*/A1] -group_path_count 5 -digits 3 \
    > $::results/${stage}_bypass_setup_slow.rpt
}

if {[llength $faults]} {
  error "$mode checks of $stage failed:\n[join [lrange $faults 0 19] \n]"
}
