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

# Fill of every gap left in the rows
# filler_placement works from the placer's own picture of the rows, taken at its last command, and so filled over the
# spacers put back since (DPL-0005 and DPL-0033 on lane run 11's ECO, 77,849 overlaps). This fill reads the rows from
# the database: each gap between placed cells, macros and placement blockages takes the widest fill cells that fit.
proc hsd_fill_gaps { names } {
  set block [ord::get_db_block]
  set masters [lsort -integer -decreasing -index 0 [lmap name $names {
    set master [[ord::get_db] findMaster $name]
    list [$master getWidth] $master }]]

  # Occupied spans by row bottom; every row has the same height
  # A level with macros in its core has several row segments at one height (the top's channels and bands), so the
  # spans are kept by height and every segment is filled from them.
  set row_bottoms [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
  set first_row [lindex $row_bottoms 0]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set occupied [dict create]
  set boxes [lmap inst [$block getInsts] { expr { [$inst isPlaced] ? [$inst getBBox] : [continue] } }]
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    set low [expr { max(0, ([$box yMin] - $first_row) / $row_height) }]
    set high [expr { ([$box yMax] - 1 - $first_row) / $row_height }]
    for { set index $low } { $index <= $high } { incr index } {
      dict lappend occupied [expr { $first_row + $index * $row_height }] [list [$box xMin] [$box xMax]]
    }
  }

  # A later round of the same stage fills the gaps that its own reroute opened, so the names go on after the last
  # fill of an earlier round (dbInst_create returns NULL for a name that is taken).
  set count 0
  set serial 0
  foreach row [$block getRows] {
    set bottom [[$row getBBox] yMin]
    set spans [expr { [dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {} }]
    set x [[$row getBBox] xMin]
    set row_end [[$row getBBox] xMax]
    lappend spans [list $row_end $row_end]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      while { $x < min($start, $row_end) } {
        set gap [expr { min($start, $row_end) - $x }]
        set placed 0
        foreach candidate $masters {
          lassign $candidate width master
          if { $width <= $gap } {
            while { [$block findInst FILLER_GAP_$serial] != "NULL" } {
              incr serial
            }
            set inst [odb::dbInst_create $block $master FILLER_GAP_$serial]
            if { $inst == "NULL" } {
              utl::error FLW 979 "gap fill: FILLER_GAP_$serial could not be created"
            }
            incr serial
            $inst setOrient [$row getOrient]
            $inst setLocation $x $bottom
            $inst setPlacementStatus PLACED
            incr count
            set x [expr { $x + $width }]
            set placed 1
            break
          }
        }
        if { !$placed } {
          break
        }
      }
      set x [expr { max($x, $end) }]
    }
  }
  global_connect
  utl::info FLW 976 "$count fill cells in the gaps of the rows"
}
