# deliberate test bug: clk_core reaches lane 1 about 1 ns late, as if its branch of the trunk had a long detour
set port [sta::find_pin u_lane1/clk_core]
set driver ""
set loads {}
set connected [$port connected_pin_iterator]
while { [$connected has_next] } {
  set pin [$connected next]
  if { ![$pin is_leaf] } {
    continue
  }
  if { [$pin is_driver] } {
    set driver $pin
  } elseif { [string match u_lane1/* [get_full_name $pin]] } {
    lappend loads $pin
  }
}
$connected finish

foreach load $loads {
  set_assigned_delay -net -from $driver -to $load 1.0
}
