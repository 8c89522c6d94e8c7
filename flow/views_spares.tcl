# ============================================================================
# views_spares.tcl : spare cell table for metal-only changes
# ============================================================================

source flow/common.tcl

set stage  $env(VIEWS_FROM)
set input  $env(VIEWS_INPUT)
set output $env(VIEWS_OUTPUT)/$::design.spares.txt

read_physical_views
read_def $input/$stage.def

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# orientation and placement status as the DEF names them
set orientations {R0 N R180 S MY FN MX FS R90 W R270 E MYR90 FE MXR90 FW}
set statuses     {FIRM FIXED LOCKED FIXED COVER COVER PLACED PLACED SUGGESTED PLACED UNPLACED UNPLACED NONE UNPLACED}

# The tie net of a spare drives all its inputs from a tie cell. A spare
# that an ECO has taken into use no longer has one.
proc tie_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  set nets [lsort -unique $nets]
  set name [lindex $nets 0]
  if {[llength $nets] != 1 || $name eq ""} {
    return none
  }
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::spare_tie_cell} {
      return $name
    }
  }
  return none
}

set spares   {}
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  if {[[$inst getMaster] getName] eq $::spare_tie_cell} continue
  dict set clusters $cluster 1
  dict set spares [$inst getName] $inst
}

set per_cluster [tcl::mathop::+ {*}[dict values $::spare_mix]]
set expected    [expr {$::spare_clusters * $per_cluster}]
if {![dict size $spares]} {
  error "views_spares: no spare cell in $input/$stage.def"
}
if {[dict size $spares] != $expected || [dict size $clusters] != $::spare_clusters} {
  error "views_spares: [dict size $spares] spare cells in [dict size $clusters] clusters, the settings give $expected in $::spare_clusters"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set file [open $output w]
puts $file "# Spare cells of $::design in $stage: [dict size $clusters] clusters of $per_cluster cells"
puts $file "# x and y give the lower-left corner in um. The tie net drives every input of the spare, and none marks a spare taken into use."
puts $file [format "%-22s %-18s %10s %10s %-6s %-7s %s" instance cell x_um y_um orient status tie_net]
set untied 0
foreach name [lsort [dict keys $spares]] {
  set inst [dict get $spares $name]
  lassign [$inst getLocation] x y
  set net [tie_net $inst]
  if {$net eq "none"} {
    incr untied
  }
  puts $file [format "%-22s %-18s %10.2f %10.2f %-6s %-7s %s" $name [[$inst getMaster] getName] [um $x] [um $y] \
    [dict get $orientations [$inst getOrient]] [dict get $statuses [$inst getPlacementStatus]] $net]
}
close $file
puts "views_spares: [dict size $spares] spare cells in [dict size $clusters] clusters, $untied without a tie net, in $output"
