# Pin rows along one die edge

# Places ports in the given order along one edge, centred on centre (um), one track step apart and alternating between the
# given layers, so that pins on one layer stand two steps apart.
proc place_pin_row { ports edge centre step layers } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  set first [expr { round(($centre - ($count - 1) * $step / 2.0) / $step) * $step }]
  set index 0
  foreach port $ports {
    set along [expr { $first + $index * $step }]
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $edge {
      south { set location [list $along [expr { [$die yMin] / double($dbu) + 0.4 }]]; set size {0.20 0.80} }
      north { set location [list $along [expr { [$die yMax] / double($dbu) - 0.4 }]]; set size {0.20 0.80} }
      west { set location [list [expr { [$die xMin] / double($dbu) + 0.4 }] $along]; set size {0.80 0.20} }
      east { set location [list [expr { [$die xMax] / double($dbu) - 0.4 }] $along]; set size {0.80 0.20} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Port names of a pattern, bus bits in index order
proc ports_of { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if { ![llength $matched] } {
      utl::error FLW 903 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
