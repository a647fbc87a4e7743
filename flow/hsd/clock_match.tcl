# Local roots delayed to the lanes' register arrival, then the common repair
# The target for each top clock is the arrival at the lane pins plus the lane's mean register latency from its slow
# view. Buffers go in one at a time between the divider's gate and the local root until the mean arrival of the top's
# own registers reaches the target, measured at the slow corner on placement parasitics.

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(LANE_VIEWS)/hsd_lane_latency_slow.tcl
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Mean latency of the top's registers on one clock, slow corner, in ns
proc mean_latency { clock } {
  set registers [dict get [::clock_arrival::latencies hsd_lane] $clock]
  set values [lmap {pin corners} $registers { dict get $corners slow }]
  return [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e9 }]
}

# Arrival at the lanes' clock pins, slow corner, in ns
proc lane_pin_arrival { pin_name clock } {
  sta::worst_slack_cmd max
  set values {}
  foreach pin [get_pins u_lane*/$pin_name] {
    set vertex [lindex [$pin vertices] 0]
    lappend values [dict get [::clock_arrival::at_vertex $vertex rise] $clock slow]
  }
  return [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e9 }]
}

# out_clk from the result port's branch
# The port buffer of out_clk moves from the local root to the tree branch one level above the out_valid register, so
# that the forwarded clock leaves with about the latency of the registers that launch and capture at the result port.
set port_net [[$block findBTerm out_clk] getNet]
set port_buffer [[$port_net getFirstOutput] getInst]
set register [[[[$block findBTerm out_valid] getNet] getFirstOutput] getInst]
while { [$register findITerm CLK] eq "NULL" } {
  set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
}
set leaf_net [[$register findITerm CLK] getNet]
set branch_net [[[[$leaf_net getFirstOutput] getInst] findITerm A] getNet]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $branch_net
utl::info FLW 922 "out_clk taken from [$branch_net getName], [llength [$branch_net getITerms]] pins"

foreach {clock lane_clock lane_pin} {clk_core clk_core clk_core clk_half clk_half clk_half clk_qtr clk_half clk_half} {
  set target [expr { [lane_pin_arrival $lane_pin $lane_clock] + $lane_latency($lane_clock) }]
  set local [$block findInst ${clock}_local]
  set location [$local getLocation]
  set count 0
  set latency [mean_latency $clock]
  set step 0.0
  while { $latency + $step / 2 < $target } {
    set input [[$local findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master ${clock}_delay_$count]
    set output [odb::dbNet_create $block ${clock}_delay_${count}_net]
    $output setSigType CLOCK
    [$local findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    [$local findITerm A] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set before $latency
    set latency [mean_latency $clock]
    set step [expr { $latency - $before }]
    if { $count > 60 } {
      utl::error FLW 920 "$clock local root still [expr { $target - $latency }] ns early after $count buffers"
    }
  }
  utl::info FLW 921 [format "%s: %d delay buffers, top registers at %.3f ns, lane registers at %.3f ns (slow)" \
    $clock $count $latency $target]
}

detailed_placement
source $::env(FLOW_DIR)/common/post_cts.tcl
