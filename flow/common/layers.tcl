# Signal layers and global-route capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry most cell pin access, so global route keeps more of their tracks free to keep detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Lane pin gap
# About 100 lane pins enter through the 60 um between the two southern banks. A gcell at a bank's edge keeps one or two
# horizontal tracks beside the macro's blockage, which the Metal3 reserve above rounds down to none, and lane run 11's
# global route overflowed there by one to six gcells on the pin nets. Inside the gap's lowest 60 um the pin layers keep
# their tracks.
apply { {} {
  set block [ord::get_db_block]
  if { [$block getName] ne "hsd_lane" } {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set south {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [$core yMin] + 50 * $dbu } {
      lappend south [$inst getBBox]
    }
  }
  if { [llength $south] != 2 } {
    return
  }
  set south [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $south]
  set gap [list [expr { [[lindex $south 0] xMax] / double($dbu) - 10 }] [expr { [$core yMin] / double($dbu) }] \
    [expr { [[lindex $south 1] xMin] / double($dbu) + 10 }] [expr { [$core yMin] / double($dbu) + 60 }]]
  set_global_routing_region_adjustment $gap -layer Metal2 -adjustment 0.15
  set_global_routing_region_adjustment $gap -layer Metal3 -adjustment 0.15
  utl::info FLW 960 "pin gap [join $gap { }] um: Metal2 and Metal3 adjusted by 0.15"
} }
