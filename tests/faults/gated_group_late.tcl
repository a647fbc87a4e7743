# deliberate test bug: one gated group of lane 2 takes its clock 2 ns late, as if its gate sat far from the group
set gates [lsort -dictionary [lsearch -all -inline [lmap cell [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
  get_full_name $cell }] u_lane2/*]]
set driver [sta::find_pin [lindex $gates 0]/GCLK]
# OpenSTA's get_pins has no -leaf flag: the pins of a hierarchy's boundary are passed over by their property.
foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
  if { [get_property $load is_hierarchical] } {
    continue
  }
  set_assigned_delay -net -from $driver -to $load 2.0
}
