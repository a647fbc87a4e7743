# After the tree: the calibration macros on the register tree, the two trunks matched, and the local roots delayed
# to the lanes' register arrival, then the common repair
# The target for each top clock is the arrival at the lane pins plus the lane's mean register latency from its slow
# view. Buffers go in one at a time until the measured arrival reaches the target, at the slow corner on placement
# parasitics: in front of the earlier trunk's root, then between the divider's gate and each local root.

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(LANE_VIEWS)/hsd_lane_latency_slow.tcl
# Hook scripts run inside a procedure, so the lane latencies are copied where the procedures below find them.
array set ::hsd_lane_latency [array get lane_latency]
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

# Calibration macros on the register tree
# Each macro's clock pin, left open during the tree build, takes a buffer of the leaves' master beside it, driven by
# the net that drives the nearest clk_qtr register leaf, so that the macro's clock arrives with the registers'.
set index 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_1024x32_c2_bm_bist" } {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if { [$pin getNet] != "NULL" } {
    utl::error FLW 923 "[$inst getName]/A_CLK was not left open for the tree build"
  }
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach leaf [$block getInsts] {
    if { ![string match clkbuf_leaf_*clk_qtr_local_net* [$leaf getName]] } {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 924 "no clk_qtr register leaf found for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] calibration_clock_$index]
  set output [odb::dbNet_create $block calibration_clock_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $output
  $pin connect $output
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  utl::info FLW 925 [format "%s clock from the net of %s, %.0f um away" [$inst getName] [$best getName] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
  incr index
}

# Delay buffers in front of a buffer's input, one at a time, until a measure reaches a target; returns the count
proc delay_until { inst_name prefix measure target } {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [$block findInst $inst_name]
  set location [$inst getLocation]
  set count 0
  set value [{*}$measure]
  set step 0.0
  while { $value + $step / 2 < $target } {
    set input [[$inst findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master ${prefix}_$count]
    set output [odb::dbNet_create $block ${prefix}_${count}_net]
    $output setSigType CLOCK
    [$inst findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    [$inst findITerm A] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set before $value
    set value [{*}$measure]
    set step [expr { $value - $before }]
    if { $count > 60 } {
      utl::error FLW 920 "$inst_name still [expr { $target - $value }] ns early after $count buffers"
    }
  }
  return $count
}

# Lane register arrival of a clock: its arrival at the lanes' pins plus the lanes' mean latency, slow corner, in ns
proc lane_arrival { clock } {
  return [expr { [lane_pin_arrival $clock $clock] + $::hsd_lane_latency($clock) }]
}

# Trunks matched to each other
# The earlier of clk_core and clk_half at the lanes' registers gets delay buffers in front of its trunk root, since
# every crossing between them inside a lane sees the difference as skew.
set core_arrival [lane_arrival clk_core]
set half_arrival [lane_arrival clk_half]
if { $core_arrival < $half_arrival } {
  set early clk_core
  set late_arrival $half_arrival
} else {
  set early clk_half
  set late_arrival $core_arrival
}
set count [delay_until ${early}_trunk ${early}_trunk_delay [list lane_arrival $early] $late_arrival]
utl::info FLW 926 [format "trunks: clk_core %.3f ns, clk_half %.3f ns at the lane registers; %d delay buffers on %s, now %.3f ns" \
  $core_arrival $half_arrival $count $early [lane_arrival $early]]

foreach {clock lane_clock lane_pin} {clk_core clk_core clk_core clk_half clk_half clk_half clk_qtr clk_half clk_half} {
  set target [expr { [lane_pin_arrival $lane_pin $lane_clock] + $::hsd_lane_latency($lane_clock) }]
  set count [delay_until ${clock}_local ${clock}_delay [list mean_latency $clock] $target]
  utl::info FLW 921 [format "%s: %d delay buffers, top registers at %.3f ns, lane registers at %.3f ns (slow)" \
    $clock $count [mean_latency $clock] $target]
}

detailed_placement
source $::env(FLOW_DIR)/common/post_cts.tcl
