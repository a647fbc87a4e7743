# Shared tie cells
# The floorplan's repair_tie_fanout gives every tied pin a tie cell of its own, and this OpenROAD accepts its
# -max_fanout but ignores it. After detailed placement the tied pins of each polarity are grouped here instead: a group
# takes a pin and its nearest free neighbours, HSD_TIE_FANOUT pins at most, all within HSD_TIE_DISTANCE um of the
# group's centre. One tie per group goes to the legal site nearest that centre, and the others go. The spares' ties
# stay as spares.tcl made them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout $::env(HSD_TIE_FANOUT)
set tie_reach [expr { round($::env(HSD_TIE_DISTANCE) * $dbu) }]

proc tie_distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}

proc tie_mean { points } {
  set count [llength $points]
  return [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count }] \
    [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count }]]
}

set kept [dict create]
foreach {tie_master tie_port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  # Tied pins, each with its location and its present tie
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $tie_master || [$inst isDoNotTouch] } {
      continue
    }
    set net [[$inst findITerm $tie_port] getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $inst } {
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm [list $x $y] $inst]
      }
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }

  # Pins in square buckets one reach wide
  set buckets [dict create]
  set index 0
  foreach load $loads {
    lassign [lindex $load 1] x y
    dict lappend buckets "[expr { $x / $tie_reach }] [expr { $y / $tie_reach }]" $index
    incr index
  }

  # Groups, swept from the left
  # The nearest free pins within twice the reach join while every pin stays within the reach of the group's centre.
  set position 0
  set order [lsort -integer -index 1 [lmap load $loads { list [incr position] [lindex $load 1 0] }]]
  set taken [dict create]
  set groups {}
  foreach entry $order {
    set seed [expr { [lindex $entry 0] - 1 }]
    if { [dict exists $taken $seed] } {
      continue
    }
    set seed_point [lindex $loads $seed 1]
    lassign $seed_point seed_x seed_y
    set column [expr { $seed_x / $tie_reach }]
    set row [expr { $seed_y / $tie_reach }]
    set near {}
    for { set i [expr { $column - 2 }] } { $i <= $column + 2 } { incr i } {
      for { set j [expr { $row - 2 }] } { $j <= $row + 2 } { incr j } {
        if { ![dict exists $buckets "$i $j"] } {
          continue
        }
        foreach other [dict get $buckets "$i $j"] {
          if { $other == $seed || [dict exists $taken $other] } {
            continue
          }
          set distance [tie_distance $seed_point [lindex $loads $other 1]]
          if { $distance <= 2 * $tie_reach } {
            lappend near [list $other $distance]
          }
        }
      }
    }
    set members [list $seed]
    set points [list $seed_point]
    foreach candidate [lsort -integer -index 1 $near] {
      if { [llength $members] == $tie_fanout } {
        break
      }
      set other [lindex $candidate 0]
      set trial [linsert $points end [lindex $loads $other 1]]
      set centre [tie_mean $trial]
      set inside 1
      foreach point $trial {
        if { [tie_distance $point $centre] > $tie_reach } {
          set inside 0
          break
        }
      }
      if { $inside } {
        lappend members $other
        set points $trial
      }
    }
    foreach member $members {
      dict set taken $member 1
    }
    lappend groups [list [lindex $loads $seed 2] $members [tie_mean $points]]
  }

  # The seed's tie serves the group from its centre
  foreach group $groups {
    lassign $group tie members centre
    set net [[$tie findITerm $tie_port] getNet]
    foreach member $members {
      set iterm [lindex $loads $member 0]
      if { [$iterm getNet] ne $net } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set master [$tie getMaster]
    $tie setLocation [expr { [lindex $centre 0] - [$master getWidth] / 2 }] \
      [expr { [lindex $centre 1] - [$master getHeight] / 2 }]
    dict set kept $tie $tie_port
  }

  # Ties left without a pin
  set removed 0
  foreach inst $ties {
    if { [dict exists $kept $inst] } {
      continue
    }
    set net [[$inst findITerm $tie_port] getNet]
    if { [llength [$net getITerms]] > 1 } {
      utl::error FLW 971 "[$inst getName] still drives [expr { [llength [$net getITerms]] - 1 }] pins"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  utl::info FLW 970 "$tie_master: [llength $loads] tied pins on [llength $groups] ties, $removed ties removed"
}

# Kept ties into legal sites, every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $kept $inst] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set longest 0
dict for {tie port} $kept {
  set box [$tie getBBox]
  set centre [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  foreach iterm [[[$tie findITerm $port] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found && [$iterm getInst] ne $tie } {
      set longest [expr { max($longest, [tie_distance [list $x $y] $centre]) }]
    }
  }
}
utl::info FLW 973 [format "shared ties legalized, farthest pin %.1f um from its tie" [expr { $longest / double($dbu) }]]
