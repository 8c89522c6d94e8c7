# ============================================================================
# path_classes.tcl : worst setup slack of each path class
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Layout at the slow corner
# ----------------------------------------------------------------------------
# A placed layout is timed on estimated wires with its clocks ideal and the
# planned macro clock lead, a routed one on its slow extracted parasitics
# with its trees.
read_physical_views
read_def $env(CLASSES_DEF)
read_timing_views
if {[info exists env(CLASSES_SPEF)] && $env(CLASSES_SPEF) ne ""} {
  read_spef -corner slow $env(CLASSES_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
} else {
  set_wire_values
  read_flow_constraints
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each class is named by the registers or pins that end its paths.
set classes {
  "macro read"             {*u_macro/A_DOUT* *u_macro/B_DOUT*}  through
  "butterfly cycle 4"      {*u_butterfly.partial_*_q*/D}        to
  "butterfly cycle 5"      {*u_butterfly.combined_*_q*/D *u_butterfly.product_q*/D} to
  "butterfly cycle 6"      {*u_butterfly.rotated_q*/D *u_butterfly.square_b_q*/D} to
  "butterfly other"        {*u_butterfly.left_q*/D *u_butterfly.right_q*/D *u_butterfly.result_*/D} to
  "carrier NCO"            {*u_nco.*/D}                         to
  "grid accumulator"       {*u_accumulator.*/D}                 to
  "interference monitor"   {*u_monitor.*/D}                     to
  "clock-gate enables"     {*gate.u_cell/GATE}                  to
  "packet transmitter"     {u_packet_tx.*/D}                    to
  "packet receiver"        {u_packet_rx.*/D}                    to
  "control"                {u_control.*/D}                      to
  "crossbar and banks"     {u_search_core.fft_*/D u_search_core.grid_*/D u_search_core.u_xbar*/D} to
  "link outputs"           {cmd_tready rsp_*}                   to
  "reset synchronizers"    {u_reset_*.stage*/RESET_B}           to
}

set report [open $env(CLASSES_REPORT) w]
puts $report [format "%-24s %9s  %s" class "slack ns" "worst path"]
foreach {name patterns direction} $classes {
  set pins {}
  foreach pattern $patterns {
    if {[string match {*/*} $pattern]} {
      lappend pins {*}[get_pins -quiet -hierarchical $pattern]
    } else {
      lappend pins {*}[get_ports -quiet $pattern]
    }
  }
  if {![llength $pins]} {
    puts $report [format "%-24s %9s  %s" $name - "no such pins"]
    continue
  }
  set paths [find_timing_paths -path_delay max -corner slow -$direction $pins -group_path_count 1]
  if {![llength $paths]} {
    puts $report [format "%-24s %9s  %s" $name - "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-24s %9.3f  %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
