# Banks as a 2 x 2 array facing the logic band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]

# Bank order
# Banks 0 and 1 sit south and banks 2 and 3 north, west before east. Every pin of a bank lies on its south edge in R0, so the
# north pair stays R0 and the south pair is mirrored (MX) to face its pins north into the band.
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr { [$bank_master getWidth] / double($dbu) }]
set bank_height [expr { [$bank_master getHeight] / double($dbu) }]
set west $core_left
set east [expr { $core_right - $bank_width }]
set south $core_bottom
set north [expr { $core_top - $bank_height }]

place_macro -macro_name [lindex $banks 0] -location [list $west $south] -orientation MX -exact
place_macro -macro_name [lindex $banks 1] -location [list $east $south] -orientation MX -exact
place_macro -macro_name [lindex $banks 2] -location [list $west $north] -orientation R0 -exact
place_macro -macro_name [lindex $banks 3] -location [list $east $north] -orientation R0 -exact

foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}
