# After the tree: the calibration macros on the register tree, the two trunks matched at each lane's pins, and the
# local roots delayed to the lanes' register arrival, then the common repair
# Every arrival is measured at the slow corner on global-route estimates: placement estimates missed 0.45 ns of trunk
# routing in top run 6. Buffers go in one at a time, each followed by an incremental global route, until the measured
# arrival reaches its target: in front of the last repeater of the earlier trunk to each lane, then between the
# divider's gate and each local root, whose target is the lane pin arrival plus the lane's mean register latency from
# its slow view.

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(LANE_VIEWS)/hsd_lane_latency_slow.tcl
# Hook scripts run inside a procedure, so the lane latencies are copied where the procedures below find them.
array set ::hsd_lane_latency [array get lane_latency]
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]

# hclk tree without non-default rules
# hclk has a 20 ns period and needs no double spacing. In top run 16 a level-1 hclk net ran from a buffer in the gap
# between the calibration macros to one below them, and global route counted its rule as 99 tracks in a TopMetal1
# column of two over the macro's edge (GRT-0116, 396 overflow). The walk follows buffers and clock gates.
set hclk_nets [list [[$block findBTerm hclk] getNet]]
set hclk_cleared 0
for { set index 0 } { $index < [llength $hclk_nets] } { incr index } {
  set net [lindex $hclk_nets $index]
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr hclk_cleared
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]] } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $hclk_nets [$output getNet]] < 0 } {
        lappend hclk_nets [$output getNet]
      }
    }
  }
}
utl::info FLW 994 "hclk tree: $hclk_cleared of [llength $hclk_nets] nets lose their non-default rule"
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Mean latency of the top's registers on one clock, slow corner, in ns
proc mean_latency { clock } {
  set registers [dict get [::clock_arrival::latencies hsd_lane] $clock]
  set values [lmap {pin corners} $registers { dict get $corners slow }]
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
# The kit's fanout limit of 8 holds on clock nets too: a branch that already drives eight pins gives the leaf instead.
if { [llength [$branch_net getITerms]] > 8 } {
  set branch_net $leaf_net
}
if { [llength [$branch_net getITerms]] > 8 } {
  utl::error FLW 936 "no net near out_valid's clock pin has room for the out_clk port buffer"
}
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $branch_net
utl::info FLW 922 "out_clk taken from [$branch_net getName], [llength [$branch_net getITerms]] pins"

# Output FIFO entry subtrees
# Each FIFO entry's 64 registers spread over about 1,480 by 370 um along the result ports, and the tree builder, at
# 100 um between buffers, strings eight levels of sg13g2_buf_16 below each entry's gate: 0.9 to 1.2 ns in top run 13.
# Both ends of the entry cross to clk_half (the gate's enable comes from the read pointer, and clk_half registers
# read the entry), so with 1.2 ns between them at most 0.1 ns stays inside the 0.7 ns skew limit. At 200 um between
# buffers for the whole top (top run 14) the subtrees came to 0.5 to 1.0 ns, but the top's other leaves ran long, one
# to 179 ps of clock slew at the typical corner against 150. Here each entry's subtree is built again by location:
# its registers are split in halves across the longer side of their box until eight or fewer remain (the kit's
# fanout limit), each group gets a leaf buffer at its centre, and the leaves are grouped the same way under buffers
# of their own until one buffer, which the gate drives, is left: two levels for 64 registers. With groups of four,
# three levels took 0.82 ns from the gate's clock pin to the registers on placement estimates, 0.16 to 0.22 ns a level
# at the slow corner. The gate keeps the place that the tree builder gave it for the old subtree, ahead of the
# registers' leaves, and clk_qtr's local root is matched afterwards by the midpoint (below).
proc hsd_bisect { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $dx >= $dy ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [hsd_bisect [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [hsd_bisect [lrange $sorted $half end] $limit]]
}

# One level of buffers over items {iterm x y}, eight or fewer each; returns the buffers' inputs as items
proc hsd_buffer_level { items prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set level {}
  set index 0
  foreach group [hsd_bisect $items 8] {
    set x [expr { int([::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]) }]
    set y [expr { int([::tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]) }]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend level [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $level
}

set rebuilt 0
foreach gate [$block getInsts] {
  if { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" || ![string match u_out_fifo.* [$gate getName]] } {
    continue
  }
  if { ![regexp {g_entry\\?\[([0-9]+)\\?\]} [$gate getName] -> entry] } {
    utl::error FLW 937 "no entry number in [$gate getName]"
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  # The old subtree: its buffers, the tree builder's dummy loads among them, and the registers below
  set buffers {}
  set sinks {}
  set nets [list $gate_net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] } {
        lappend buffers $load
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } else {
        set box [$iterm getBBox]
        lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
      }
    }
  }
  if { [llength $sinks] == 0 } {
    utl::error FLW 938 "clock gate [$gate getName] reaches no register"
  }
  foreach item $sinks {
    [lindex $item 0] disconnect
  }
  set old_nets {}
  foreach buffer $buffers {
    foreach output [$buffer getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend old_nets [$output getNet]
      }
    }
    odb::dbInst_destroy $buffer
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  # The new subtree
  set level [hsd_buffer_level $sinks fifo_entry${entry}_leaf]
  set depth 1
  while { [llength $level] > 1 } {
    set level [hsd_buffer_level $level fifo_entry${entry}_level$depth]
    incr depth
  }
  [lindex $level 0 0] connect $gate_net
  utl::info FLW 939 [format "FIFO entry %s: %d tree buffers taken out, %d registers on %d levels of sg13g2_buf_16" \
    $entry [llength $buffers] [llength $sinks] $depth]
  incr rebuilt
}
if { $rebuilt != 16 } {
  utl::error FLW 941 "rebuilt $rebuilt FIFO entry subtrees, expected 16"
}

# Calibration macros on the register tree
# Each macro's clock pin, left open during the tree build, takes a buffer of the leaves' master beside it, driven by
# the net that drives the nearest clk_qtr register leaf, so that the macro's clock arrives with the registers'. A
# register leaf is a buffer of clk_qtr's tree that drives flip-flops and no clock gate: the tree builder hangs the gates
# on leaves of their own (clkbuf_leaf_*), about one gate and subtree delay ahead of the registers' leaves
# (clkbuf_*_regs), and in top run 13 a macro on a gate leaf was clocked 0.5 ns before every clk_qtr register.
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
    if { ![string match clkbuf_*clk_qtr_local_net* [$leaf getName]] } {
      continue
    }
    set flops 0
    set gates 0
    foreach load [[[$leaf findITerm X] getNet] getITerms] {
      set load_master [[[$load getInst] getMaster] getName]
      if { $load_master eq "sg13g2_slgcp_1" } {
        incr gates
      } elseif { [regexp {^sg13g2_s?df} $load_master] } {
        incr flops
      }
    }
    if { $flops == 0 || $gates > 0 } {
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
  # A buffer adds about 0.1 ns at the slow corner, so none goes in where the shortfall is under half of that.
  set step 0.1
  while { $value + $step / 2 < $target } {
    global_route -start_incremental
    set input [[$inst findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master ${prefix}_$count]
    set output [odb::dbNet_create $block ${prefix}_${count}_net]
    $output setSigType CLOCK
    if { [trunk_net [$output getName]] } {
      $output setNonDefaultRule $::hsd_trunk_ndr
    }
    [$inst findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    [$inst findITerm A] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    # The measurement routes may end over capacity, as the first one does (below): one vertical edge at the centre
    # of the core (x 3,823 um, y 655 um) stayed one track over in release 1.2's first top trial, and the incremental
    # route then stopped the stage (GRT-0116). The routes only estimate parasitics; the routing stage must end with
    # none.
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    incr count
    set before $value
    set value [{*}$measure]
    set step [expr { $value - $before }]
    if { $count > 60 } {
      utl::error FLW 920 "$inst_name still [expr { $target - $value }] ns early after $count buffers"
    }
  }
  return $count
}

# Spacing rule on the trunks
# In top run 9 the router laid a configuration net on the Metal3 track beside the clk_half trunk for about 500 um,
# which gave its west branch 0.107 pF of coupling against 0.001 pF on clk_core's, and took lanes 0 and 1 0.43 ns out
# of the match that global-route estimates had made (runs/closure.rst). Every net of both trunks, from the root buffer
# to the lane pins, the delay buffers included, is routed at twice the width and twice the spacing on Metal2 to
# Metal5, so that no signal runs on the neighbouring track and the two trunks see alike surroundings.
create_ndr -name hsd_trunk -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
set ::hsd_trunk_ndr [$block findNonDefaultRule hsd_trunk]
proc trunk_net { name } {
  return [regexp {^clk_(core|half)_(root|trunk|branch_|u_lane).*_net$} $name]
}
set trunk_nets 0
foreach net [$block getNets] {
  if { [trunk_net [$net getName]] } {
    $net setNonDefaultRule $::hsd_trunk_ndr
    incr trunk_nets
  }
}
utl::info FLW 929 "$trunk_nets trunk nets routed under hsd_trunk (twice the width and spacing, Metal2 to Metal5)"

# Global route for the measurements
lassign $::env(HSD_ROUTING_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# Arrival of a clock at one lane's pin, in ns
proc pin_arrival { pin clock corner } {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  return [expr { [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner] * 1e9 }]
}

proc lane_pin { lane clock } {
  return [lindex [get_pins $lane/$clock] 0]
}

# Trunks matched at each lane's pins
# The lane balances its two trees and is timed with clk_half inside a window of 0.25 ns around clk_core at its pins
# (constraints/hsd_lane_func.sdc). At each lane the earlier clock gets delay buffers in front of the repeater that
# drives its pin.
set lane_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "hsd_lane" } {
    lappend lane_names [$inst getName]
  }
}
if { [llength $lane_names] != 4 } {
  utl::error FLW 928 "expected four lanes, found [llength $lane_names]"
}
foreach lane [lsort $lane_names] {
  set core_arrival [pin_arrival [lane_pin $lane clk_core] clk_core slow]
  set half_arrival [pin_arrival [lane_pin $lane clk_half] clk_half slow]
  set early [expr { $core_arrival < $half_arrival ? "clk_core" : "clk_half" }]
  set late [expr { $early == "clk_core" ? "clk_half" : "clk_core" }]
  set driver [[[[$block findInst $lane] findITerm $early] getNet] getFirstOutput]
  if { [llength [[$driver getNet] getITerms]] != 2 } {
    utl::error FLW 927 "$lane/$early shares its repeater with other pins"
  }
  set target [pin_arrival [lane_pin $lane $late] $late slow]
  set count [delay_until [[$driver getInst] getName] ${early}_${lane}_delay \
    [list pin_arrival [lane_pin $lane $early] $early slow] $target]
  set core_slow [pin_arrival [lane_pin $lane clk_core] clk_core slow]
  set half_slow [pin_arrival [lane_pin $lane clk_half] clk_half slow]
  set core_fast [pin_arrival [lane_pin $lane clk_core] clk_core fast]
  set half_fast [pin_arrival [lane_pin $lane clk_half] clk_half fast]
  utl::info FLW 926 [format "%s pins: clk_half - clk_core %+.3f ns before, %d delay buffers on %s, now %+.3f ns slow, %+.3f ns fast (global-route estimates)" \
    $lane [expr { $half_arrival - $core_arrival }] $count $early [expr { $half_slow - $core_slow }] [expr { $half_fast - $core_fast }]]
}

# Span of the top's sinks on one clock, slow corner, in ns: the earliest and latest register, and the clock pins of
# the register groups' gates, whose enables end paths from other clocks. Returns {earliest latest}.
proc sink_span { clock } {
  set registers [dict get [::clock_arrival::latencies hsd_lane] $clock]
  set values [lmap {pin corners} $registers { expr { [dict get $corners slow] * 1e9 } }]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clocks.* [$inst getName]] } {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    if { [llength $pin] != 1 } {
      utl::error FLW 931 "no single clock pin found on [$inst getName]"
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { [dict exists $arrivals $clock slow] } {
      lappend values [expr { [dict get $arrivals $clock slow] * 1e9 }]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Gated and ungated registers and gate clock pins of the top on one clock, slow corner: a line of their ranges in ns
proc sink_groups { clock } {
  set block [ord::get_db_block]
  set gated {}
  set gate_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clocks.* [$inst getName]] } {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $arrivals $clock slow] } {
      continue
    }
    lappend gate_pins [expr { [dict get $arrivals $clock slow] * 1e9 }]
    set nets [list [[$inst findITerm GCLK] getNet]]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] } {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend nets [$output getNet]
            }
          }
        } else {
          dict set gated [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"] 1
        }
      }
    }
  }
  set inside {}
  set outside {}
  dict for {pin corners} [dict get [::clock_arrival::latencies hsd_lane] $clock] {
    set value [expr { [dict get $corners slow] * 1e9 }]
    if { [dict exists $gated [get_full_name $pin]] } {
      lappend inside $value
    } else {
      lappend outside $value
    }
  }
  set line {}
  foreach {name values} [list "gate clock pins" $gate_pins "gated registers" $inside "ungated registers and macros" $outside] {
    if { [llength $values] } {
      lappend line [format "%s %d from %.3f to %.3f ns" $name [llength $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
    }
  }
  return [join $line ", "]
}

# Midpoint of that span
proc span_midpoint { clock } {
  lassign [sink_span $clock] earliest latest
  return [expr { ($earliest + $latest) / 2.0 }]
}

# Arrival at the lanes' clock pins, mean of the four lanes, slow corner, in ns
proc lane_pin_arrival { pin_name clock } {
  set values [lmap pin [get_pins u_lane*/$pin_name] { pin_arrival $pin $clock slow }]
  return [expr { [::tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Local roots delayed to the lanes' register arrival
# clk_core and clk_half bring their top registers' mean latency to it. clk_qtr brings the midpoint of its span there
# instead: its top sinks are the output FIFO's entries, whose gates take their enable from the clk_half read pointer
# and whose registers are read into clk_half registers, so both the gate's clock pin, about a gate and subtree delay
# before the entry registers, and the entry registers end crossings against clk_half registers at the lanes' arrival.
# In top run 13, matched by the mean, the gates' clock pins came 1.24 ns before the read pointer.
foreach {clock lane_clock lane_pin measure} {clk_core clk_core clk_core mean_latency clk_half clk_half clk_half mean_latency
  clk_qtr clk_half clk_half span_midpoint} {
  set target [expr { [lane_pin_arrival $lane_pin $lane_clock] + $::hsd_lane_latency($lane_clock) }]
  set count [delay_until ${clock}_local ${clock}_delay [list $measure $clock] $target]
  lassign [sink_span $clock] earliest latest
  utl::info FLW 921 [format "%s: %d delay buffers, top registers at %.3f ns (mean), top sinks and gate clock pins from %.3f to %.3f ns, lane registers at %.3f ns (slow)" \
    $clock $count [mean_latency $clock] $earliest $latest $target]
  utl::info FLW 932 "$clock: [sink_groups $clock] (slow)"
}

detailed_placement

# Timing repair
# With both corners in one session, a divided clock takes the slow corner's latency up to its divider at the fast
# corner too, so an output port on a divided clock reads a hold requirement that sign-off, one corner at a time, never
# sees (out_data[14] in top run 10: 3.92 ns, against 1.67 ns with the fast corner alone). The repair leaves the output
# ports' hold to the ECO stage, which times each corner in a session of its own (flow/common/eco_measure.tcl).
set_false_path -hold -to [all_outputs]
source $::env(FLOW_DIR)/common/post_cts.tcl
# OpenROAD has no reset_path; this removes the one exception above, and the stage's SDC is written without it.
unset_path_exceptions -hold -to [all_outputs]
