# ============================================================================
# cell_report.tcl : placed cells by class, and the buffer trees
# ============================================================================

source flow/net_tree.tcl

# ----------------------------------------------------------------------------
# Cell kinds from Liberty
# ----------------------------------------------------------------------------
# register, clock gate or other, from the roles of the cell's timing arcs
proc sequential_kind {master} {
  set name [$master getName]
  if {![info exists ::sequential_kinds($name)]} {
    set roles {}
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      foreach arcs [$cell timing_arc_sets] {
        lappend roles [$arcs role]
      }
    }
    if {"Reg Clk to Q" in $roles || "Latch En to Q" in $roles} {
      set ::sequential_kinds($name) register
    } elseif {"setup" in $roles} {
      set ::sequential_kinds($name) gate
    } else {
      set ::sequential_kinds($name) other
    }
  }
  return $::sequential_kinds($name)
}

proc repeater {inst} {
  expr {[cell_function [$inst getMaster]] in {buffer inverter}}
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
# Buffers and inverters from each clock's port through clock gates to the
# clock pins. The trunk is named by the clock tree script, and all below
# the SRAM clock root forms the SRAM tree.
proc clock_network_classes {} {
  set block   [ord::get_db_block]
  set classes {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        lappend pending [$bterm getNet] "clock trees, registers"
      }
    }
  }
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net class]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        set below $class
        if {[string match clock_trunk* [$inst getName]]} {
          dict set classes [$inst getName] "clock trunk"
        } elseif {[$inst getName] eq "macro_clock_root"} {
          set below "clock tree, SRAMs"
          dict set classes [$inst getName] $below
        } else {
          dict set classes [$inst getName] $class
        }
        lappend pending [[output_iterm $inst] getNet] $below
      } elseif {[sequential_kind [$inst getMaster]] eq "gate"} {
        lappend pending [[output_iterm $inst] getNet] $class
      }
    }
  }
  return $classes
}

# ----------------------------------------------------------------------------
# Class of each cell
# ----------------------------------------------------------------------------
# The trees are found by their roots, the rest by master and by the name
# prefixes that synthesis and the repair steps give.
set ::cell_classes {
  "logic"
  "registers"
  "clock gates"
  "tie cells"
  "clock trunk"
  "clock trees, registers"
  "clock tree, SRAMs"
  "scan enable tree"
  "reset trees"
  "port buffers"
  "hold buffers"
  "repair buffers"
  "antenna diodes"
  "test points"
  "spare cells"
  "macros"
  "unclassified"
}

proc classify_cells {} {
  set block   [ord::get_db_block]
  set classes [clock_network_classes]

  foreach repeater [lindex [net_loads [[$block findBTerm scan_en] getNet]] 1] {
    dict set classes [$repeater getName] "scan enable tree"
  }
  foreach {name net} [reset_root_nets] {
    foreach repeater [lindex [net_loads $net] 1] {
      dict set classes [$repeater getName] "reset trees"
    }
  }

  set counts {}
  set areas  {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    set type   [$master getType]
    if {$type eq "CORE_SPACER"} {
      dict incr counts fill
      continue
    }
    if {[dict exists $classes $name]} {
      set class [dict get $classes $name]
    } elseif {[string match test_point_* $name]} {
      set class "test points"
    } elseif {[string match spare_* $name]} {
      set class "spare cells"
    } elseif {[$master isBlock]} {
      set class "macros"
    } elseif {$type eq "CORE_ANTENNACELL"} {
      set class "antenna diodes"
    } elseif {[cell_function $master] in {tie0 tie1}} {
      set class "tie cells"
    } elseif {[sequential_kind $master] eq "register"} {
      set class "registers"
    } elseif {[sequential_kind $master] eq "gate"} {
      set class "clock gates"
    } elseif {[regexp {^(_\d+_|u_)} $name]} {
      set class "logic"
    } elseif {[repeater $inst] && ([regexp {^(input|output)\d+$} $name] || [llength [[[input_iterm $inst] getNet] getBTerms]] + [llength [[[output_iterm $inst] getNet] getBTerms]])} {
      set class "port buffers"
    } elseif {[string match hold* $name] || [string match sg13g2_dlygate* [$master getName]]} {
      set class "hold buffers"
    } elseif {[repeater $inst] && [regexp {^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split)} $name]} {
      set class "repair buffers"
    } elseif {[string match remap* $name]} {
      set class "logic"
    } else {
      set class "unclassified"
      lappend ::unclassified_cells "$name ([$master getName])"
    }
    dict incr counts $class
    dict incr areas $class [expr {[$master getWidth] * [$master getHeight]}]
  }
  list $counts $areas
}

# ----------------------------------------------------------------------------
# Tree timing
# ----------------------------------------------------------------------------
# Worst recovery or removal slack at the tree's loads, and the insertion
# delay from the root's driver to the earliest or latest load.
proc tree_timing {root_net corner delay} {
  set root_pin [sta::db_to_sta_pin [$root_net getFirstOutput]]
  set ends [find_timing_paths -through [sta::db_to_sta_net $root_net] -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "cell report: no $delay path at the $corner corner through [$root_net getName]"
  }
  set root_arrival {}
  foreach point [get_property [lindex $ends 0] points] {
    if {[get_property $point pin] eq $root_pin} {
      set root_arrival [get_property $point arrival]
    }
  }
  set arrivals [lmap end $ends {get_property $end arrival}]
  list [get_property [lindex $ends 0] slack] \
       [expr {[tcl::mathfunc::min {*}$arrivals] - $root_arrival}] \
       [expr {[tcl::mathfunc::max {*}$arrivals] - $root_arrival}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc write_cell_report {file} {
  set ::unclassified_cells {}
  lassign [classify_cells] counts areas
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]

  set report [open $file w]
  puts $report [format "%-24s %8s %12s" class cells "area (um2)"]
  set total 0
  set total_area 0.0
  foreach class $::cell_classes {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set area  [expr {[dict exists $areas $class] ? [dict get $areas $class] / double($dbu) / $dbu : 0.0}]
    puts $report [format "%-24s %8d %12.1f" $class $count $area]
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
  puts $report [format "%-24s %8d %12.1f" total $total $total_area]
  puts $report "fill cells, not counted: [expr {[dict exists $counts fill] ? [dict get $counts fill] : 0}]"
  set tie_loads {}
  foreach inst [$block getInsts] {
    if {[cell_function [$inst getMaster]] ni {tie0 tie1} || [string match spare_* [$inst getName]]} continue
    foreach load [lindex [net_loads [[output_iterm $inst] getNet]] 0] {
      set iterm  [lindex $load 2]
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] in [reset_pins $master]} {
        dict incr tie_loads "register reset pins"
      } elseif {[$master isBlock]} {
        dict incr tie_loads "SRAM pins"
      } else {
        dict incr tie_loads "other inputs"
      }
    }
  }
  puts $report "tie cell loads: [join [lmap {kind count} $tie_loads {concat $count $kind}] {, }]"
  foreach cell $::unclassified_cells {
    puts $report "unclassified: $cell"
  }

  puts $report ""
  puts $report "Buffer trees, with the insertion delay from the root's driver to the earliest and latest load"
  puts $report [format "%-12s %6s %6s %8s %15s %15s %15s %15s" tree loads levels buffers \
    "slow delay (ns)" "fast delay (ns)" "recovery (ns)" "removal (ns)"]
  set trees [list scan_enable [[$block findBTerm scan_en] getNet] {*}[reset_root_nets]]
  foreach {name net} $trees {
    lassign [net_loads $net] loads repeaters
    set levels  [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 4}]]
    set columns [format "%-12s %6d %6d %8d" $name [llength $loads] $levels [llength $repeaters]]
    if {[$net getFirstOutput] eq "NULL"} {
      puts $report "$columns   held by a port, untimed in functional mode"
      continue
    }
    lassign [tree_timing $net slow max] recovery_slow - late_slow
    lassign [tree_timing $net slow min] removal_slow early_slow -
    lassign [tree_timing $net fast max] recovery_fast - late_fast
    lassign [tree_timing $net fast min] removal_fast early_fast -
    puts $report [format "%s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $columns \
      $early_slow $late_slow $early_fast $late_fast $recovery_slow $recovery_fast $removal_slow $removal_fast]
  }
  puts $report "recovery and removal: slow and fast corner, functional mode"
  close $report
}

write_cell_report $::results/9_final_cells.rpt
