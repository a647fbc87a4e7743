# Spare cells for metal-only changes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# One group of spares every 150 um where rows exist, inputs tied low but the flop clock, outputs open
# The inputs share tie cells as other tied pins do, HSD_TIE_FANOUT to a tie (flow/common/ties.tcl).
set spare_pitch [expr { round(150.0 * $dbu) }]
set spare_masters {sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_mux2_2 sg13g2_xor2_1}
# Spare flops only where HSD_SPARE_FLOPS is 1 (the lane). Across the top's bands they hang far from any other sink of
# their clock, and sign-off found their clock pins at up to 226 ps of slew against 150 ps.
if { ![info exists ::env(HSD_SPARE_FLOPS)] || $::env(HSD_SPARE_FLOPS) } {
  lappend spare_masters sg13g2_sdfrbp_1
}

# Clock net with the most flops
# A spare flop with a tied clock counts as an unclocked register, so spare flops hang on the busiest clock net instead.
set flop_counts [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin != "NULL" && [$inst findITerm Q] != "NULL" && [$clock_pin getNet] != "NULL" } {
    dict incr flop_counts [[$clock_pin getNet] getName]
  }
}
set spare_clock [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]]

set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}

set groups 0
set held {}
for { set x [expr { [$core xMin] + $spare_pitch / 2 }] } { $x < [$core xMax] } { incr x $spare_pitch } {
  for { set y [expr { [$core yMin] + $spare_pitch / 2 }] } { $y < [$core yMax] } { incr y $spare_pitch } {
    set on_row 0
    foreach box $rows {
      if { $x >= [$box xMin] && $x + 20 * $dbu <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        set on_row 1
        break
      }
    }
    if { !$on_row } {
      continue
    }

    set prefix "spare_${groups}"
    set ties 0
    set tied $::env(HSD_TIE_FANOUT)

    foreach name $spare_masters {
      set master [[ord::get_db] findMaster $name]
      set inst [odb::dbInst_create $block $master "${prefix}_[string range $name 7 end]"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getName] eq "CLK" } {
          $iterm connect $spare_clock
        } elseif { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
          if { $tied == $::env(HSD_TIE_FANOUT) } {
            set suffix [expr { $ties ? "_$ties" : "" }]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "${prefix}_tie$suffix"]
            set low [odb::dbNet_create $block "${prefix}_low$suffix"]
            [$tie findITerm L_LO] connect $low
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            lappend held $tie
            incr ties
            set tied 0
          }
          $iterm connect $low
          incr tied
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if { ![string match *sdf* $name] } {
        lappend held $inst
      }
    }
    incr groups
  }
}

# Supplies first, since global_connect skips cells under dont_touch. A spare flop under dont_touch stops the clock tree
# builder, so only the gates and ties are held.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

utl::info FLW 904 "placed $groups spare groups of [llength $spare_masters] cells"
