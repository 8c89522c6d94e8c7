# ============================================================================
# common.tcl : kit views, corners and stage databases
# ============================================================================

source flow/settings.tcl

set ::design   acq_engine
set ::results  $env(FLOW_RESULTS)
set ::macros   {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $::threads

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The technology and cell views are the flow platform's copy of the kit,
# which sign-off reads too, so that the layout's vias and the timing match
# it. The SRAM views come from the kit itself, since the platform lacks
# three of the four.
set ::cells    $env(FLOW_HOME)/platforms/ihp-sg13g2
set ::memories $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::extraction_rules $::cells/IHP_rcx_patterns.rules

proc read_physical_views {} {
  read_lef $::cells/lef/sg13g2_tech.lef
  read_lef $::cells/lef/sg13g2_stdcell.lef
  foreach macro $::macros {
    read_lef $::memories/lef/$macro.lef
  }
}

# The SRAMs have no 40 C fast view, so their -55 C one stands beside the cells'.
proc read_timing_views {} {
  define_corners slow fast
  read_liberty -corner slow $::cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $::macros {
    read_liberty -corner slow $::memories/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::memories/lib/${macro}_fast_1p32V_m55C.lib
  }
}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------
# Sign-off extracts with the kit's rules and scales all capacitance by 1.12
# at the slow corner and 0.88 at the fast one, so estimates and extractions
# here take the same scale at each corner. Cut resistance comes from the
# technology LEF, as in sign-off's extraction.
set ::capacitance_scale {slow 1.12 fast 0.88}

# Per-micron figures of the kit's place-and-route settings, in kilohm and pF.
proc set_wire_values {} {
  set tech [ord::get_db_tech]
  dict for {corner scale} $::capacitance_scale {
    foreach {layer resistance capacitance} {
      Metal1  8.54576e-03  1.0e-10
      Metal2  2.53519e-03  1.69121e-04
      Metal3  1.54329e-03  1.82832e-04
      Metal4  6.31424e-04  1.66454e-04
      Metal5  6.84051e-04  8.57431e-05
    } {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4 TopVia1} {
      set_layer_rc -corner $corner -via $via -resistance [expr {[[$tech findLayer $via] getResistance] / 1000.0}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259e-03 -capacitance [expr {1.73072e-04 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance 2.48603e-03 -capacitance [expr {1.44812e-04 * $scale}]
  }
}

# Extracts the routed design once, writes the nominal SPEF, and gives each
# corner a copy with sign-off's capacitance unit.
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  set file    [open $spef]
  set nominal [read $file]
  close $file
  dict for {corner scale} $::capacitance_scale {
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
      error "$spef has no capacitance unit of 1 PF"
    }
    set file [open [file rootname $spef].$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner [file rootname $spef].$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------
# A dictionary from role and number (fft2) to instance. The number is the
# last one in the instance's name, as in u_search_core.u_fft2.u_macro.
proc find_macros {} {
  set found {}
  foreach {role master pattern count} $::macro_roles {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master || ![string match -nocase $pattern [$inst getName]]} continue
      if {![regexp {(\d+)\D*$} [$inst getName] -> number] || [dict exists $found $role[scan $number %d]]} {
        error "no number of its own in the $role macro [$inst getName]"
      }
      dict set found $role[scan $number %d] $inst
    }
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $found $role$index]} {
        error "$role macro $index not found"
      }
    }
  }
  return $found
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
# Messages of objects that a constraint did not find are kept for the
# placement checks.
set ::unmatched_constraints {}

proc read_constraints {file args} {
  utl::teeStringBegin
  read_sdc {*}$args $file
  foreach line [split [utl::teeStringEnd] "\n"] {
    if {[regexp {STA-0(363|366|367|368|369|471)} $line]} {
      lappend ::unmatched_constraints "$file: $line"
    }
  }
}

# The repair also times the bypass paths of the capture mode.
proc read_flow_constraints {} {
  read_constraints constraints/func.sdc
  if {[[ord::get_db_block] findBTerm test_bypass] ne "NULL"} {
    read_constraints constraints/repair_bypass.sdc
  }

  # The SRAM tree clocks the macros ahead of the registers, and their read
  # paths close only through that lead. Until the tree is built the macro
  # clock pins get the planned lead, so that placement does not spend
  # itself on paths that the tree will close.
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency [expr {-$::macro_clock_lead}] [macro_clock_pins]
  }
}

# Setup repair may rebuild a mux as gates. The stuck-at test model needs
# each bypass mux and its select as inserted, so both are held through it,
# and may still be sized afterwards.
proc repair_setup {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match test_point_*_bypass_* [$inst getName]] && ![string match test_point_*_select [$inst getName]]} continue
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  repair_timing -setup -setup_margin $::setup_margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# The bypass paths of the capture mode need hold delay, and it must go on
# the bypass input of each mux. After the mux it would also delay the
# functional read path, which closes only through the early macro clock.
# The nets from the muxes to the read registers are held for the repair.
proc repair_hold {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match test_point_*_bypass_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_timing -hold -hold_margin $::hold_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}

proc macro_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"]] {
    if {[lsearch -exact $::macro_clock_pin_names [get_property $pin lib_pin_name]] >= 0} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no macro clock pins found"
  }
  return $pins
}

# Faults in a check_setup report. The spare flops have their clocks tied
# low, so they stand as unclocked registers. Any other warning is a fault,
# and so is an unclocked pin that is no spare flop's clock.
proc setup_faults {mode text} {
  set faults   {}
  set expected -1
  set listed   0
  set listing  0
  foreach line [split $text "\n"] {
    if {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $line -> expected]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
      incr listed
      if {![string match $::spare_clock_pins $pin]} {
        lappend faults "$mode constraints: unclocked register pin $pin"
      }
      continue
    }
    set listing 0
    if {[string match -nocase "*warning*" $line]} {
      lappend faults "$mode constraints: $line"
    }
  }
  if {$expected >= 0 && $listed != $expected} {
    lappend faults "$mode constraints: $expected unclocked register pins counted, $listed listed"
  }
  return $faults
}

proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_timing_views
  set_wire_values
  read_flow_constraints
  set_dont_use $::dont_use_cells
}

proc worst_slew_slack {corner} {
  utl::teeStringBegin
  report_check_types -max_slew -corner $corner -digits 3
  set report [utl::teeStringEnd]
  if {![regexp {\n\S+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $report -> slack]} {
    error "no max slew check in the report for the $corner corner"
  }
  return $slack
}

proc write_timing_summary {file} {
  set summary [open $file w]
  puts $summary [format "%-8s %10s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "slew slack"]
  foreach corner {slow fast} {
    puts $summary [format "%-8s %10.3f %10.3f %10.3f %10.3f %10.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
      [worst_slew_slack $corner]]
  }
  close $summary
}

proc save_stage {stage} {
  write_db  $::results/$stage.odb
  write_def $::results/$stage.def
}
