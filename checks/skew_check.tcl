# ============================================================================
# skew_check.tcl : clock skew and insertion delay at both corners
# ============================================================================

source flow/common.tcl
source checks/skew_network.tcl
set_thread_count 4

read_physical_views
read_timing_views
read_def $env(SKEW_DEF)
read_sdc $env(SKEW_SDC)
set_wire_values

# The placement estimate leaves out the wires of ideal clocks, so the clocks
# are propagated first.
set_propagated_clock [all_clocks]
if {[info exists env(SKEW_SPEF)] && $env(SKEW_SPEF) ne ""} {
  read_spef $env(SKEW_SPEF)
  set parasitics "extracted, $env(SKEW_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The tree is measured as built, so the 5% derates of the timing runs are
# taken off.
unset_timing_derate

# The rising edge's late arrival at one pin, or nothing where it has none.
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  return {}
}

proc table_row {clock corner group arrivals} {
  set sorted [lsort -real $arrivals]
  set mean   [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  lappend ::rows [format "%-8s %-6s %-10s %6d %10.3f %10.3f %10.3f %10.3f" $clock $corner $group [llength $arrivals] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set rows   {}
set trees  {}
set faults {}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
foreach clock {clk_acq clk_fe} {
  set network [clock_network $clock]
  set buffers 0
  set gates   0
  foreach cell [dict get $network cells] {
    if {[lindex $cell 2] eq "gate"} {
      incr gates
    } else {
      incr buffers
    }
  }
  set registers [dict get $network registers]
  set macros    [dict get $network macros]
  set sinks     [expr {[llength $registers] + [llength $macros]}]

  # Without a tree the arrivals are only the port net's wire delay.
  if {$buffers == 0} {
    lappend faults "$clock has no clock tree: no buffer or inverter between its port and its $sinks clock pins"
    continue
  }
  if {[llength $registers] == 0} {
    lappend faults "$clock reaches no register"
    continue
  }

  foreach corner {slow fast} {
    set all {}
    foreach {group pins} [list registers $registers SRAM $macros] {
      if {![llength $pins]} continue
      set arrivals {}
      set missing  {}
      foreach entry $pins {
        lassign $entry name pin
        set arrival [rise_arrival $pin $clock $corner]
        if {$arrival eq "" || $arrival < 0} {
          lappend missing $name
        } else {
          lappend arrivals $arrival
        }
      }
      if {[llength $missing]} {
        lappend faults "$clock at $corner: no arrival at [llength $missing] $group pins, first [lindex $missing 0]"
        continue
      }
      lappend all {*}$arrivals
      table_row $clock $corner $group $arrivals
    }
    if {[llength $macros] && [llength $all]} {
      table_row $clock $corner all $all
    }
  }
  lappend trees [format "%-8s %8d %6d %6d" $clock $buffers $gates [llength [dict get $network others]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Other pins are those on a clock net that are not clock pins of the timer,
# such as the macros' BIST clocks.
set report [open $env(SKEW_REPORT) w]
if {[llength $rows]} {
  puts $report "Arrivals of the rising edge, parasitics $parasitics, derates off"
  puts $report ""
  puts $report [format "%-8s %-6s %-10s %6s %10s %10s %10s %10s" clock corner pins count "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
  puts $report [join $rows "\n"]
  puts $report ""
  puts $report [format "%-8s %8s %6s %6s" clock buffers gates others]
  puts $report [join $trees "\n"]
  puts $report ""
}
foreach fault $faults {
  puts $report "FAIL skew: $fault"
}
if {![llength $faults]} {
  puts $report "PASS skew: skew and insertion delay measured on both clocks at both corners"
}
close $report

if {[llength $faults]} {
  exit 1
}
