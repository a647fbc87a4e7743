# Clock trunks and local roots, before the tree builder
# clk_core and clk_half reach the four lanes through a trunk built here along the south band: from a root buffer midway
# between the two branch points, west and east to the channels between lanes 0 and 1 and between lanes 2 and 3, and
# from there to each lane's clock pin, with the same number of repeaters on every path. The top's own registers hang on
# a local root of each clock. The tree builder sees only the local roots and hclk, so it leaves the trunks alone, and
# clock_match.tcl later delays the local roots to the lanes' register arrival.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set local_master [[ord::get_db] findMaster sg13g2_buf_8]
set repeater_pitch [expr { 450.0 * $dbu }]

proc place_at { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

proc add_buffer { master name input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  place_at $buffer $x $y
  return $output
}

# Repeaters from (x0, y) to (x1, y), evenly spaced, count given; returns the last net
proc add_line { master prefix input x0 x1 y count } {
  set net $input
  for { set k 1 } { $k <= $count } { incr k } {
    set x [expr { $x0 + ($x1 - $x0) * $k / double($count + 1) }]
    set net [add_buffer $master ${prefix}_$k $net $x $y]
  }
  return $net
}

# Port buffer on clk_core
# The divider's three clock gates take clk_core from a buffer beside the port, which sign-off asks of every switching
# port and which the insertion delay then counts.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_loads [$port_net getITerms]
set port_buffer_net [add_buffer $local_master clk_core_port $port_net [$port_box xMin] [expr { [$port_box yMax] + 2 * $dbu }]]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $port_buffer_net
}
$port_net setSigType CLOCK
utl::info FLW 915 "clk_core port buffer drives [llength $port_loads] pins"

# Lanes, west to east
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "hsd_lane" } {
    lappend lanes [list [lindex [$inst getLocation] 0] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
if { [llength $lanes] != 4 } {
  utl::error FLW 910 "expected four lanes, found [llength $lanes]"
}

proc right_edge { inst } {
  return [[$inst getBBox] xMax]
}
proc left_edge { inst } {
  return [[$inst getBBox] xMin]
}

# Branch points in the two channels, and the trunk's row in the south band
set branch_west [expr { ([right_edge [lindex $lanes 0]] + [left_edge [lindex $lanes 1]]) / 2.0 }]
set branch_east [expr { ([right_edge [lindex $lanes 2]] + [left_edge [lindex $lanes 3]]) / 2.0 }]
set root_x [expr { ($branch_west + $branch_east) / 2.0 }]
set core [$block getCoreArea]
set lane_bottom [[[lindex $lanes 0] getBBox] yMin]

# One trunk per lane clock
# Each trunk runs in its own row of the south band, clk_core below clk_half.
set trunk_rows [dict create clk_core 0.25 clk_half 0.55]
set local_nets {}
foreach {clock gate} {clk_core u_clocks.u_gate_core.u_cell clk_half u_clocks.u_gate_half.u_cell clk_qtr u_clocks.u_gate_qtr.u_cell} {
  set gate_inst [$block findInst $gate]
  if { $gate_inst == "NULL" } {
    utl::error FLW 911 "clock gate $gate not found"
  }
  set gate_net [[$gate_inst findITerm GCLK] getNet]
  lassign [$gate_inst getLocation] gate_x gate_y

  # Root buffer beside the gate, which then drives only its input: the gate's output has a 300 fF limit
  set root_net [add_buffer $trunk_master ${clock}_root $gate_net $gate_x $gate_y]
  foreach iterm [$gate_net getITerms] {
    set inst [$iterm getInst]
    if { $inst == $gate_inst || [$inst getName] == "${clock}_root" } {
      continue
    }
    $iterm disconnect
    $iterm connect $root_net
  }
  foreach bterm [$gate_net getBTerms] {
    utl::error FLW 912 "$clock gate drives port [$bterm getName]"
  }

  # Local root for the top's own sinks
  # Every load but the lane pins moves below it, with two held back until the tree is built (clock_match.tcl). The
  # out_clk port buffer would stop the tree builder on its net (CTS-0105); it later joins the branch of the result
  # registers. The calibration macros would get a macro tree of their own, shallower than the registers' (1.4 ns of
  # spread); they later hang on buffers beside the nearest register leaf.
  set local_net [add_buffer $local_master ${clock}_local $root_net $gate_x $gate_y]
  set lane_pins {}
  set out_clk_buffer [[[$block findBTerm out_clk] getNet] getFirstOutput]
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if { [$inst getName] == "${clock}_root" || [$inst getName] == "${clock}_local" } {
      continue
    }
    if { [[$inst getMaster] getName] == "hsd_lane" } {
      lappend lane_pins $iterm
      continue
    }
    if { $out_clk_buffer != "NULL" && $inst == [$out_clk_buffer getInst] } {
      $iterm disconnect
      continue
    }
    if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_1024x32_c2_bm_bist" } {
      $iterm disconnect
      continue
    }
    $iterm disconnect
    $iterm connect $local_net
  }
  foreach bterm [$root_net getBTerms] {
    utl::error FLW 912 "$clock root still drives port [$bterm getName]"
  }
  lappend local_nets [$local_net getName]

  if { ![dict exists $trunk_rows $clock] } {
    continue
  }

  # Trunk
  if { [llength $lane_pins] != 4 } {
    utl::error FLW 913 "$clock reaches [llength $lane_pins] lane pins, expected 4"
  }
  foreach iterm $lane_pins {
    $iterm disconnect
  }
  set y [expr { [$core yMin] + ($lane_bottom - [$core yMin]) * [dict get $trunk_rows $clock] }]
  set trunk [add_buffer $trunk_master ${clock}_trunk $root_net $root_x $y]
  set half_span [expr { $root_x - $branch_west }]
  set count [expr { int(ceil($half_span / $repeater_pitch)) - 1 }]
  set west [add_line $trunk_master ${clock}_trunk_west $trunk $root_x $branch_west $y $count]
  set east [add_line $trunk_master ${clock}_trunk_east $trunk $root_x $branch_east $y $count]
  set west [add_buffer $trunk_master ${clock}_branch_west $west $branch_west $y]
  set east [add_buffer $trunk_master ${clock}_branch_east $east $branch_east $y]

  # Branches to the lane pins
  foreach iterm $lane_pins {
    set lane [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    set branch [expr { abs($pin_x - $branch_west) < abs($pin_x - $branch_east) ? $west : $east }]
    set branch_x [expr { $branch == $west ? $branch_west : $branch_east }]
    set leg_count [expr { int(ceil(abs($pin_x - $branch_x) / $repeater_pitch)) }]
    set leg [add_line $trunk_master ${clock}_[$lane getName] $branch $branch_x $pin_x $y $leg_count]
    $iterm connect $leg
  }
  utl::info FLW 914 [format "%s trunk: root at %.1f um, %d repeaters each way, branches at %.1f and %.1f um" \
    $clock [expr { $root_x / $dbu }] $count [expr { $branch_west / $dbu }] [expr { $branch_east / $dbu }]]
}

# Tree builder on the local roots and hclk only
# A register group's gate hangs on a local root or on hclk, and its own net gets a tree only when listed.
lappend local_nets [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_clocks.* [$inst getName]] } {
    lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $local_nets]]
if { [env_var_exists_and_non_empty CTS_BUF_LIST] } {
  lappend ::env(CTS_ARGS) -buf_list $::env(CTS_BUF_LIST)
}
