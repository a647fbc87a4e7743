# Lane outline from the synthesized netlist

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

# Cell and bank area
# Synthesis buffers are left out because the floorplan step removes them, and every flop is counted as the scan flop
# that replaces it.
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend banks $inst
    continue
  }
  set name [$master getName]
  if { [string match sg13g2_buf_* $name] } {
    continue
  }
  set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if { $scan_master != "NULL" } {
    set master $scan_master
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
if { [llength $banks] != 4 } {
  utl::error FLW 901 "hsd_lane needs 4 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr { [$bank_master getWidth] / double($dbu) }]
set bank_height [expr { [$bank_master getHeight] / double($dbu) }]
set bank_area [expr { 4 * $bank_width * $bank_height }]

# Core size
# The bank pair and a 60 um pin gap between them set the width. The height was sized at the RTL freeze to give 53%
# utilization after placement, where the reset tie cells of flops without reset, repair and port buffers and the spares
# had added about 18% to the synthesized cell area, and is frozen since at 323 rows (1,220.94 um), the outline of
# release 1.1. A netlist that needs more rows than that at 53% stops here.
set placement_growth 1.18
set centre_gap 60.0
set frozen_rows 323
set core_width [expr { ceil((2 * $bank_width + $centre_gap) / $site_width) * $site_width }]
set placed_area [expr { $cell_area * $placement_growth + $bank_area }]
set needed_height [expr { $placed_area / ($::env(HSD_UTILIZATION) * $core_width) }]
set least_height [expr { 2 * $bank_height + 4 * $::env(HSD_MACRO_HALO) + 100 }]
set core_height [expr { $frozen_rows * $row_height }]
if { max($needed_height, $least_height) > $core_height } {
  utl::error FLW 903 [format "hsd_lane needs a core %.2f um high, over the frozen %.2f um" \
    [expr { max($needed_height, $least_height) }] $core_height]
}

# Die
set margin_x [expr { 10 * $site_width }]
set margin_y $row_height
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

utl::info FLW 902 [format "lane cells %.0f um2 (x%.2f placed), banks %.0f um2, core %.2f x %.2f um (%.2f needed), die %s" \
  $cell_area $placement_growth $bank_area $core_width $core_height $needed_height $::env(DIE_AREA)]
