# ============================================================================
# clock_report.tcl : clock arrival, skew and port register report
# ============================================================================

# ----------------------------------------------------------------------------
# Arrival at one clock pin
# ----------------------------------------------------------------------------
# The rising edge's arrival midway between early and late, as sign-off
# counts it, or nothing where the clock does not reach the pin.
proc clock_pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc clock_sink_kind {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match *gcp* [$master getName]]} {
    return gate
  }
  return register
}

proc clock_statistics {values} {
  set sorted [lsort -real $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Registers count at every level of the tree, behind the clock gates too.
# Each port's registers are those that its data reach in one stage, held
# against the mean of the registers of the port's own clock.
proc write_clock_report {file clocks corners} {
  set report [open $file w]
  foreach clock $clocks {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend pins $pin
    }
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
      lappend pins [get_pins -of_objects $gate -filter "name == CLK"]
    }

    foreach corner $corners {
      set arrival {}
      set values  {}
      set first   {}
      set last    {}
      foreach pin $pins {
        set time [clock_pin_arrival $pin $clock $corner]
        if {$time eq ""} continue
        set kind [clock_sink_kind $pin]
        set name [get_full_name $pin]
        dict set arrival $name $time
        dict lappend values $kind $time
        if {$kind ne "register"} continue
        if {$first eq "" || $time < [lindex $first 0]} {
          set first [list $time $name]
        }
        if {$last eq "" || $time > [lindex $last 0]} {
          set last [list $time $name]
        }
      }
      if {![dict exists $values register]} continue

      lassign [clock_statistics [dict get $values register]] count mean earliest latest
      set ::clock_mean($clock,$corner) $mean
      puts $report [format "%-8s %-6s registers %5d  mean %6.3f  min %6.3f  max %6.3f  skew %6.3f ns" \
        $clock $corner $count $mean $earliest $latest [expr {$latest - $earliest}]]
      puts $report [format "%-8s %-6s earliest register %s" $clock $corner [lindex $first 1]]
      puts $report [format "%-8s %-6s latest register   %s" $clock $corner [lindex $last 1]]
      foreach kind {gate macro} {
        if {![dict exists $values $kind]} continue
        lassign [clock_statistics [dict get $values $kind]] count kind_mean earliest latest
        puts $report [format "%-8s %-6s %-9s %5d  from mean %6.3f to %6.3f ns" \
          $clock $corner ${kind}s $count [expr {$earliest - $mean}] [expr {$latest - $mean}]]
      }

      # port registers
      set worst 0.0
      set worst_pin ""
      foreach port [get_ports *] {
        if {[get_full_name $port] in {clk_acq clk_fe}} continue
        if {[get_property $port direction] eq "input"} {
          set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
          set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
          if {[get_full_name $cell] eq ""} continue
          foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            set name [get_full_name $clock_pin]
            if {![dict exists $arrival $name] || [clock_sink_kind $clock_pin] ne "register"} continue
            set offset [expr {abs([dict get $arrival $name] - $mean)}]
            if {$offset > $worst} {
              set worst     $offset
              set worst_pin "[get_full_name $port] $name"
            }
          }
        }
      }
      puts $report [format "%-8s %-6s port registers, farthest from mean %6.3f ns (%s)" $clock $corner $worst $worst_pin]
    }
  }

  # clock slew at the register pins, worst corner
  set worst 0.0
  foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  puts $report [format "clock slew, largest at a register pin %6.3f ns" $worst]
  close $report
}
