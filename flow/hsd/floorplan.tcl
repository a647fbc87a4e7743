# Top outline from the lane abstract and the calibration macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

set lane_master [[ord::get_db] findMaster hsd_lane]
set calibration_master [[ord::get_db] findMaster RM_IHPSG13_1P_1024x32_c2_bm_bist]
set lane_width [expr { [$lane_master getWidth] / double($dbu) }]
set lane_height [expr { [$lane_master getHeight] / double($dbu) }]
set calibration_width [expr { [$calibration_master getWidth] / double($dbu) }]

# Centre
# The two calibration macros stand side by side with 40 um on each side of them, which leaves room for the merge and
# calibration pipeline between them and for the trunks that pass the macros.
set centre_width [expr { ceil((2 * $calibration_width + 3 * 40.0) / $site_width) * $site_width }]

# Core: four lanes in a row with channels, the centre between lanes 1 and 2, and the two bands
# The outer lanes also get a channel at the core's ends, for the ties and wires of their outer edge-link pins.
set channel $::env(HSD_CHANNEL)
set core_width [expr { 4 * $lane_width + 4 * $channel + $centre_width }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { $::env(HSD_SOUTH_BAND) + $lane_height + $::env(HSD_NORTH_BAND) }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]

set margin_x [expr { 10 * $site_width }]
set margin_y $row_height
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { $core_width + 2 * $margin_x }] [expr { $core_height + 2 * $margin_y }]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

utl::info FLW 905 [format "lane %.2f x %.2f um, centre %.2f um wide, core %.2f x %.2f um, die %s" \
  $lane_width $lane_height $centre_width $core_width $core_height $::env(DIE_AREA)]
