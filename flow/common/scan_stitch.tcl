# Scan chains stitched by location after global placement

# The driving port or instance of a net, seen through buffers, and through the clock gates that are not in roots
proc net_source { net {roots {}} } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { $master eq "sg13g2_slgcp_1" && [lsearch -exact $roots [$inst getName]] < 0 } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# Chain order from the south edge out and back
# The flops are cut into an even number of bands from south to north, and by a line at the pin's x, kept an eighth of
# their width inside their span. The chain runs north through the bands on one side of the line and comes back south on
# the other, alternating direction in each band, so that it starts and ends near the pin.
proc serpentine { flops pin_x band_height } {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]

  set margin [expr { ($x_max - $x_min) / 8 }]
  set split [expr { min(max($pin_x, $x_min + $margin), $x_max - $margin) }]
  set bands [expr { 2 * max(1, round(($y_max - $y_min) / (2.0 * $band_height))) }]
  set band_size [expr { ($y_max - $y_min + 1.0) / $bands }]

  set keyed {}
  foreach inst $flops x $xs y $ys {
    set band [expr { int(($y - $y_min) / $band_size) }]
    set pass [expr { $x < $split ? $band : 2 * $bands - 1 - $band }]
    set along [expr { $band % 2 ? $x : -$x }]
    lappend keyed [list $pass $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# Chains of each clock tree
# A key is the port or divider gate that drives the flops' clock before the tree is built. The gates of register
# groups below it belong to its tree.
if { $level eq "hsd_lane" } {
  set tree_chains {clk_core {0 1} clk_half {2 3}}
} elseif { $level eq "hsd" } {
  set tree_chains {u_clocks.u_gate_core.u_cell 4 u_clocks.u_gate_half.u_cell 5 u_clocks.u_gate_qtr.u_cell 6 hclk 7}
} else {
  utl::error FLW 920 "no scan chain plan for $level"
}

# Scan flops by clock tree
# scan.tcl tied every SCE to scan_enable, so the spare flops, whose SCE is tied low, stay out. The clock gates' SCE
# is scan_enable too, but they have no scan data input.
set tree_flops [dict create]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { $enable eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$enable getNet] eq "NULL"
       || [net_source [$enable getNet]] ne "scan_enable" } {
    continue
  }
  set tree [net_source [[$inst findITerm CLK] getNet] [dict keys $tree_chains]]
  if { ![dict exists $tree_chains $tree] } {
    utl::error FLW 921 "[$inst getName] is clocked from $tree, which has no scan chain"
  }
  dict lappend tree_flops $tree $inst
}

# Synchronizer pairs
# A chain must not end on a first stage, and the crossing check wants a first stage to feed its second stage alone, so
# each second stage is moved to follow its first stage.
set second_stage [dict create]
foreach inst [concat {*}[dict values $tree_flops]] {
  if { ![string match *.meta\$* [$inst getName]] } {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "D" } {
      dict set second_stage [$inst getName] [$iterm getInst]
    }
  }
}

# Order of each chain
# A tree with two chains is cut at the median x, the west half going to the lower chain number.
set band_height [expr { 30 * $dbu }]
set chains [dict create]
dict for {tree flops} $tree_flops {
  set numbers [dict get $tree_chains $tree]
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]]
  set size [expr { ([llength $by_x] + [llength $numbers] - 1) / [llength $numbers] }]
  foreach number $numbers {
    set part [lmap entry [lrange $by_x 0 [expr { $size - 1 }]] { lindex $entry 0 }]
    set by_x [lrange $by_x $size end]
    set pin [$block findBTerm "scan_in\[$number\]"]
    set pin_x [[$pin getBBox] xCenter]
    dict set chains $number [serpentine $part $pin_x $band_height]
  }
}

dict for {first second} $second_stage {
  dict for {number order} $chains {
    set order [lsearch -all -inline -not -exact $order $second]
    set index [lsearch -exact [lmap inst $order { $inst getName }] $first]
    if { $index >= 0 } {
      set order [linsert $order [expr { $index + 1 }] $second]
    }
    dict set chains $number $order
  }
}

# Stitching
# Each SCD takes the previous flop's Q, the first the scan_in net. The tie cell that held scan_out low in the RTL is
# removed, and the port joins the last flop's Q net.
dict for {number order} $chains {
  set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Lockup latch in the lane
  # Chain 1 runs on the lane's clk_core tree, and the top joins its scan_out to scan_in[2], whose chain runs on the
  # clk_half tree. A latch open while clk_core is low holds the last chain 1 bit through the high phase, which covers
  # the skew between the two trees in shift. It stands in the lane, so that the top joins the two pins by a wire.
  if { $level eq "hsd_lane" && $number == 1 } {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
    set held [odb::dbNet_create $block scan_lockup_q]
    set high [odb::dbNet_create $block scan_lockup_high]
    [$latch findITerm D] connect $previous
    [$latch findITerm Q] connect $held
    [$latch findITerm GATE_N] connect [[$block findBTerm clk_core] getNet]
    [$latch findITerm RESET_B] connect $high
    [$tie findITerm L_HI] connect $high
    set last [lindex $order end]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $tie setLocation [expr { $x + 5 * $dbu }] $y
    $latch setPlacementStatus PLACED
    $tie setPlacementStatus PLACED
    set previous $held
  }

  set port [$block findBTerm "scan_out\[$number\]"]
  set tied [$port getNet]
  $port connect $previous
  set drivers [lmap iterm [$tied getITerms] { $iterm getInst }]
  if { [llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne "sg13g2_tielo" } {
    utl::error FLW 923 "scan_out\[$number\] is not held low by a tie cell of its own"
  }
  odb::dbInst_destroy [lindex $drivers 0]
  odb::dbNet_destroy $tied
  utl::info FLW 922 "scan chain $number: [llength $order] flops"
}

# Scan port buffers
# The chains reach their ports after the flow has buffered the ports, so a scan port that now meets a flop directly
# gets a buffer of its own here.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port [$block getBTerms] {
  if { ![regexp {^scan_(in|out)\[} [$port getName]] || [$port getNet] eq "NULL" } {
    continue
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  # The port keeps its net, whose name the netlist gives the port, and the logic moves to a new net behind the buffer.
  set name "[regsub -all {[][]} [$port getName] {}]_buffer"
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set inner_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if { [$port getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $net
  }
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
}

# Chain file
# One line a chain: its number, its length in flops and its flops from scan_in to scan_out. At the top, chains 0 to 3
# run through lane K's chains 0 to 3, taken from the lane's own chain file; the lane's lockup latch adds no shift.
set chain_file [open $::env(HSD_SCAN_CHAINS) w]
if { $level eq "hsd" } {
  set lane_file [open $::env(HSD_LANE_SCAN_CHAINS)]
  set lane_chains [dict create]
  while { [gets $lane_file line] >= 0 } {
    dict set lane_chains [lindex $line 0] [lrange $line 2 end]
  }
  close $lane_file
  foreach number {0 1 2 3} {
    set flops {}
    foreach lane_chain {0 1 2 3} {
      lappend flops {*}[lmap inst [dict get $lane_chains $lane_chain] { string cat u_lane$number/ $inst }]
    }
    puts $chain_file [list $number [llength $flops] {*}$flops]
  }
}
foreach number [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $number]
  puts $chain_file [list $number [llength $order] {*}[lmap inst $order { $inst getName }]]
}
close $chain_file
