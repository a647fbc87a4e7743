# Clock figures of the top's own sinks at one corner, for the trim on the extraction of the routed top
# Needs /opt/signoff/sdc.tcl (::clock_arrival) and a timed design with one corner loaded. Latencies are in ns.

# Mean latency of the top's registers on one clock
proc hsd_mean_latency { clock corner } {
  set values [lmap {pin corners} [dict get [::clock_arrival::latencies hsd_lane] $clock] { dict get $corners $corner }]
  return [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e9 }]
}

# Earliest and latest of the top's registers on one clock and of the clock pins of the register groups' gates, whose
# enables end paths from other clocks (flow/hsd/clock_match.tcl, the same span after the tree)
proc hsd_sink_span { clock corner } {
  set values [lmap {pin corners} [dict get [::clock_arrival::latencies hsd_lane] $clock] {
    expr { [dict get $corners $corner] * 1e9 }
  }]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clocks.* [$inst getName]] } {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    if { [llength $pin] != 1 } {
      utl::error FLW 992 "no single clock pin found on [$inst getName]"
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { [dict exists $arrivals $clock $corner] } {
      lappend values [expr { [dict get $arrivals $clock $corner] * 1e9 }]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
