# Fill and decap cells around a change to a filled database
# Decaps fill every gap from detailed routing on (flow/common/decaps.tcl). The legalizer places nothing over them
# (DPL-0036), and remove_fillers takes the decaps with the fill, so a step that adds cells lifts them all first and
# afterwards puts back, in its old place, each one that no cell now overlaps. The routed wires already respect those.

proc hsd_lift_spacers {} {
  set spacers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" } {
      lappend spacers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  return $spacers
}

proc hsd_restore_spacers { spacers } {
  set block [ord::get_db_block]

  # Standard cells by row
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set restored 0
  foreach spacer $spacers {
    lassign $spacer name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr { $x + [$master getWidth] }]
    set free 1
    if { [dict exists $rows $y] } {
      foreach span [dict get $rows $y] {
        if { [lindex $span 0] < $right && [lindex $span 1] > $x } {
          set free 0
          break
        }
      }
    }
    if { !$free } {
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  global_connect

  # The placer keeps its own picture of the rows from its last command and fills over cells made since, so the check
  # reads the rows afresh before any later filler_placement.
  check_placement
  utl::info FLW 975 "spacers: $restored of [llength $spacers] fill and decap cells put back"
  return $restored
}
