# ============================================================================
# net_tree.tcl : balanced buffer trees on high-fanout nets
# ============================================================================

# ----------------------------------------------------------------------------
# Cells by function
# ----------------------------------------------------------------------------
# buffer, inverter, tie0, tie1 or logic, from the cell's Liberty function
proc cell_function {master} {
  set name [$master getName]
  if {[info exists ::cell_functions($name)]} {
    return $::cell_functions($name)
  }
  set function logic
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell ne ""} {
    if {[$cell is_buffer]} {
      set function buffer
    } elseif {[$cell is_inverter]} {
      set function inverter
    } else {
      set outputs {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
          lappend outputs [[$cell find_liberty_port [$mterm getName]] function]
        }
      }
      if {$outputs in {0 1}} {
        set function tie$outputs
      }
    }
  }
  set ::cell_functions($name) $function
  return $function
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_centre {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [iterm_centre $driver]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Loads behind buffers
# ----------------------------------------------------------------------------
# The loads that a net reaches through buffers and inverters, each as
# {x y iterm inverted depth}, and the buffers and inverters on the way.
proc net_loads {net} {
  set loads     {}
  set repeaters {}
  set pending   [list $net 0 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted depth]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      switch [cell_function [$inst getMaster]] {
        buffer {
          lappend repeaters $inst
          lappend pending [[output_iterm $inst] getNet] $inverted [expr {$depth + 1}]
        }
        inverter {
          lappend repeaters $inst
          lappend pending [[output_iterm $inst] getNet] [expr {!$inverted}] [expr {$depth + 1}]
        }
        default {
          lappend loads [list {*}[iterm_centre $iterm] $iterm $inverted $depth]
        }
      }
    }
  }
  list $loads $repeaters
}

# Every load goes back onto the root net, and the buffers and inverters
# between are removed with their nets.
proc remove_repeaters {root_net loads repeaters} {
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $root_net
  }
  foreach inst $repeaters {
    set output [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# ----------------------------------------------------------------------------
# Groups by location
# ----------------------------------------------------------------------------
# Loads are cut in two along the longer side of their box, each part with
# its share of the groups, so that the groups come out within one load of
# each other in size.
proc halve {loads count} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide   [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
  set low    [expr {$count / 2}]
  set cut    [expr {round([llength $loads] * $low / double($count))}]
  list [lrange $sorted 0 $cut-1] $low [lrange $sorted $cut end] [expr {$count - $low}]
}

proc location_groups {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  lassign [halve $loads $count] low low_count high high_count
  concat [location_groups $low $low_count] [location_groups $high $high_count]
}

proc group_centre {group} {
  set count [llength $group]
  list [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double($count))}] \
       [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double($count))}]
}

# The fanout limit is Liberty's default, which every cell of the library
# shares, so it is read at one of the loads.
proc fanout_limit {iterm} {
  set limit [sta::max_fanout_check_limit [sta::db_to_sta_pin $iterm] max]
  if {$limit < 2} {
    error "no fanout limit at [$iterm getName]"
  }
  expr {int($limit)}
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Placement's buffers on the root net are taken out, and a tree is built
# from the loads up. Each level drives the level below in groups of at
# most the fanout limit F, so N loads need ceil(log_F N) levels, the last
# one a single buffer on the root net. The tree's nets and buffers are
# kept from later repair. The last buffer stands beside the root's driver,
# so that the root net stays short. A weak driver then sees no long wire,
# and a port's net, which has no diffusion of its own, gathers no antenna
# charge. Returns {loads levels buffers}.
proc build_net_tree {root_net name} {
  set block [ord::get_db_block]
  lassign [net_loads $root_net] loads repeaters
  foreach load $loads {
    if {[lindex $load 3]} {
      error "$name tree: [[[lindex $load 2] getInst] getName] takes the root net inverted"
    }
  }
  remove_repeaters $root_net $loads $repeaters

  set fanout  [fanout_limit [lindex $loads 0 2]]
  set count   [llength $loads]
  set level   0
  set buffers 0
  set kept    [list $root_net]
  while {[llength $loads] > 1} {
    set cell   [lindex $::net_tree_cells [expr {min($level, [llength $::net_tree_cells] - 1)}]]
    set master [odb::dbDatabase_findMaster [ord::get_db] $cell]
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set next   {}
    set index  0
    foreach group [location_groups $loads $groups] {
      set buffer [odb::dbInst_create $block $master "${name}_buffer_${level}_$index"]
      set net    [odb::dbNet_create $block "${name}_${level}_$index"]
      [input_iterm $buffer] connect $root_net
      [output_iterm $buffer] connect $net
      lassign [group_centre $group] x y
      if {$groups == 1} {
        lassign [driver_centre $root_net] x y
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend kept $buffer

      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend kept $net
      lappend next [list $x $y [input_iterm $buffer] 0 0]
      incr index
    }
    puts "$name tree: level $level, [llength $next] buffers of $cell"
    incr buffers [llength $next]
    set loads $next
    incr level
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  list $count $level $buffers
}

# ----------------------------------------------------------------------------
# Reset roots
# ----------------------------------------------------------------------------
# Register pins with a recovery check, from the cells' timing arcs
proc reset_pins {master} {
  set name [$master getName]
  if {![info exists ::reset_pin_names($name)]} {
    set pins {}
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && ![$master isBlock]} {
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "recovery"} {
          lappend pins [[$arcs to] bus_name]
        }
      }
    }
    set ::reset_pin_names($name) [lsort -unique $pins]
  }
  return $::reset_pin_names($name)
}

# The nets that a cell drives onto reset pins through buffers and
# inverters, each named after the synchronizer whose register feeds that
# cell, as {reset_acq net reset_fe net}. Resets that come straight from a
# port, and tie cells, are left out.
proc reset_root_nets {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [reset_pins [$inst getMaster]] {
      set net [[$inst findITerm $pin] getNet]
      while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        if {[cell_function [[$driver getInst] getMaster]] ni {buffer inverter}} break
        set net [[input_iterm [$driver getInst]] getNet]
      }
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
      if {[cell_function [[[$net getFirstOutput] getInst] getMaster]] in {tie0 tie1}} continue
      dict set roots [$net getName] $net
    }
  }

  set named {}
  dict for {net_name net} $roots {
    set driver [[$net getFirstOutput] getInst]
    set name {}
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      # placement's repair can leave buffers between the synchronizer and
      # the cell; look through them
      set source [[$iterm getNet] getFirstOutput]
      while {$source ne "NULL" && [cell_function [[$source getInst] getMaster]] in {buffer inverter}} {
        set through [[input_iterm [$source getInst]] getNet]
        set source [expr {$through eq "NULL" ? "NULL" : [$through getFirstOutput]}]
      }
      if {$source ne "NULL" && [llength [reset_pins [[$source getInst] getMaster]]]} {
        regsub {^u_} [lindex [split [[$source getInst] getName] .] 0] {} name
        break
      }
    }
    if {$name eq ""} {
      error "reset trees: no synchronizer register drives [$driver getName], the root of $net_name"
    }
    lappend named $name $net
  }
  return $named
}
