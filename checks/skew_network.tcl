# ============================================================================
# skew_network.tcl : clock network of one clock port
# ============================================================================

# Clock gates are the kit's gated-clock cells, as the specification names them.
set ::clock_gate_pattern sg13g2_*lgcp_*

proc clock_cell_role {master} {
  set name [$master getName]
  if {![info exists ::clock_cell_roles($name)]} {
    set role ""
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[string match $::clock_gate_pattern $name]} {
      set role gate
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
      set role buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set role inverter
    }
    set ::clock_cell_roles($name) $role
  }
  return $::clock_cell_roles($name)
}

# The database keeps an escape before each bracket of a name, and the
# timer does not.
proc plain_name {name} {
  string map {\\ {}} $name
}

# ----------------------------------------------------------------------------
# Network from a port
# ----------------------------------------------------------------------------
# A dictionary of the tree cells (instance, master and role) that the port
# reaches through buffers, inverters and clock gates, and of the clock pins
# where it ends, as name and timer pin: registers, macros, and other pins.
proc clock_network {port} {
  set block [ord::get_db_block]
  if {![info exists ::clock_pins]} {
    foreach pin [all_registers -clock_pins] {
      set ::clock_pins([plain_name [get_full_name $pin]]) $pin
    }
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on the port $port"
  }

  set network [dict create cells {} registers {} macros {} others {}]
  set queue   [list [$bterm getNet]]
  set seen    {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
      set role   [expr {[$master isBlock] ? "" : [clock_cell_role $master]}]
      if {$role eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
        set role ""
      }

      # sinks
      if {$role eq ""} {
        if {![info exists ::clock_pins($pin)]} {
          dict lappend network others [list $pin {}]
        } elseif {[$master isBlock]} {
          dict lappend network macros [list $pin $::clock_pins($pin)]
        } else {
          dict lappend network registers [list $pin $::clock_pins($pin)]
        }
        continue
      }

      # tree cells
      dict lappend network cells [list [plain_name [$inst getName]] [$master getName] $role]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $network
}
