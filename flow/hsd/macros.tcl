# Lanes in a row, calibration macros in the centre facing north

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]

proc instances_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Lanes
# Lane 0 sits one channel from the west end of the core and lane 3 one channel from the east end. Lanes 0 and 1, and
# lanes 2 and 3, stand one channel apart, and the centre lies between lanes 1 and 2.
set lanes [instances_of hsd_lane]
if { [llength $lanes] != 4 } {
  utl::error FLW 906 "hsd needs 4 lanes, found [llength $lanes]"
}
set lane_master [[ord::get_db] findMaster hsd_lane]
set lane_width [expr { [$lane_master getWidth] / double($dbu) }]
set lane_bottom [expr { $core_bottom + $::env(HSD_SOUTH_BAND) }]
set channel $::env(HSD_CHANNEL)
set lane_left [list [expr { $core_left + $channel }] \
  [expr { $core_left + $lane_width + 2 * $channel }] \
  [expr { $core_right - 2 * $lane_width - 2 * $channel }] \
  [expr { $core_right - $lane_width - $channel }]]
foreach lane $lanes x $lane_left {
  place_macro -macro_name $lane -location [list $x $lane_bottom] -orientation R0 -exact
}

# Calibration macros
# Their pins lie on the south edge in R0, so both are mirrored (MX) to face the output logic at the north of the centre.
set centre_left [expr { [lindex $lane_left 1] + $lane_width }]
set centre_right [lindex $lane_left 2]
set calibration_master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x32_c2_bm_bist]
set calibration_width [expr { [$calibration_master getWidth] / double($dbu) }]
set calibration_height [expr { [$calibration_master getHeight] / double($dbu) }]
set lane_height [expr { [$lane_master getHeight] / double($dbu) }]
set calibration_bottom [expr { round(($lane_bottom + ($lane_height - $calibration_height) / 2.0) / 0.48) * 0.48 }]
set gap [expr { ($centre_right - $centre_left - 2 * $calibration_width) / 3.0 }]
set calibration_left [list [expr { $centre_left + $gap }] [expr { $centre_right - $gap - $calibration_width }]]
foreach macro [instances_of RM_IHPSG13_1P_1024x32_c2_bm_bist] x $calibration_left {
  place_macro -macro_name $macro -location [list [format %.2f $x] $calibration_bottom] -orientation MX -exact
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}
