# ============================================================================
# rev_b_odb.tcl : connection edits of the revision B change
# ============================================================================

set ::rev_b_touched_nets {}

# The DEF writer escapes brackets in names, and the database may keep the
# escapes, so a name is looked up as written and then escaped.
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc eco_find_iterm {inst_name pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "revision B: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "revision B: $inst_name has no pin $pin"
  }
  return $iterm
}

# The spare cells and their tie nets are marked dont_touch, which refuses
# any pin edit. The marks are lifted for the one edit and set again, so that
# no later repair resizes or removes a spare or buffers a tie net.
proc eco_edit_iterm {iterm net command args} {
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  set net_kept [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set failed [catch {$iterm $command {*}$args} message]
  $inst setDoNotTouch $inst_kept
  $net setDoNotTouch $net_kept
  if {$failed} {
    error "revision B: $command of [$inst getName]/[[$iterm getMTerm] getName]: $message"
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
proc eco_create_net {name} {
  if {[eco_find_net $name] ne "NULL"} {
    error "revision B: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
  lappend ::rev_b_touched_nets $name
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "revision B: $inst_name/$pin is on no net"
  }
  lappend ::rev_b_touched_nets [$net getName]
  eco_edit_iterm $iterm $net disconnect
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_find_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "revision B: $inst_name/$pin is still on [[$iterm getNet] getName]"
  }
  set net [eco_find_net $net_name]
  if {$net eq "NULL"} {
    error "revision B: no net $net_name"
  }
  eco_edit_iterm $iterm $net connect $net
  lappend ::rev_b_touched_nets [$net getName]
}
