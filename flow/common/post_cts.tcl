# After the clock tree: constraints against the built tree, then timing repair
# The port delays follow the mean register arrival once the tree exists, so the SDC is read again before any
# repair; repairing against the pre-tree delays fills every input with hold buffers.
#
# Optional, for a block that sets them:
#   HSD_BALANCE             "LATE EARLY": delay buffers after the port of EARLY until its registers' mean arrival
#                           reaches that of LATE (slow corner, placement estimates)
#   HSD_MACRO_HOLD_MARGIN   after the repair, delay cells in front of each macro input whose hold slack on placement
#                           estimates is under this margin (ns), so that the first detailed route carries them
set ::clock_tree_built 1
read_sdc $::env(HSD_SDC)
source /opt/signoff/sdc.tcl
source $::env(FLOW_DIR)/common/eco_lib.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Mean register arrival of a clock at a corner, in ns
proc hsd_mean_arrival { clock corner } {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set values [lmap {pin corners} $registers { dict get $corners $corner }]
  return [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e9 }]
}

# Register clock pins below a gate, through the buffers of its subtree
proc hsd_gate_sinks { gate } {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
        set output [[lindex [lmap term [$inst getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }] 0] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      } else {
        lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

if { [env_var_exists_and_non_empty HSD_GATE_BALANCE] } {
  # Gated groups against their clock
  # The tree builder balances each gate's subtree against the rest of its clock only coarsely, and the gated groups
  # arrive early. Each gate whose registers' mean arrival lies more than HSD_GATE_BALANCE (ns) ahead of the mean of its
  # clock's ungated registers after the tree gets delay buffers in front of its clock pin, one a round. The ungated
  # registers hold the input port registers, whose hold the port budgets count from the mean arrival.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set gates {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
      dict set gates [$inst getName] [hsd_gate_sinks $inst]
    }
  }
  set gated {}
  dict for {name sinks} $gates {
    foreach sink $sinks {
      dict set gated $sink 1
    }
  }
  set added 0
  set clock_mean {}
  for { set round 0 } { $round < 6 } { incr round } {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set pin_arrival {}
    set clock_of {}
    dict for {clock pins} $latencies {
      set values {}
      dict for {pin corners} $pins {
        set value [expr { [dict get $corners slow] * 1e9 }]
        dict set pin_arrival [get_full_name $pin] $value
        dict set clock_of [get_full_name $pin] $clock
        if { ![dict exists $gated [get_full_name $pin]] } {
          lappend values $value
        }
      }
      if { $round == 0 && [llength $values] } {
        dict set clock_mean $clock [expr { [::tcl::mathop::+ {*}$values] / [llength $values] }]
      }
    }
    set early {}
    dict for {name sinks} $gates {
      set timed [lmap sink $sinks { expr { [dict exists $pin_arrival $sink] ? $sink : [continue] } }]
      if { [llength $timed] == 0 } {
        utl::error FLW 954 "clock gate $name reaches no register"
      }
      set values [lmap sink $timed { dict get $pin_arrival $sink }]
      set mean [expr { [::tcl::mathop::+ {*}$values] / [llength $values] }]
      set target [dict get $clock_mean [dict get $clock_of [lindex $timed 0]]]
      if { $target - $mean > $::env(HSD_GATE_BALANCE) } {
        lappend early $name
        utl::info FLW 955 [format "round %d: %s registers at %.3f ns, ungated %.3f ns (slow)" $round $name $mean $target]
      }
    }
    if { [llength $early] == 0 } {
      break
    }
    foreach name $early {
      set gate [$block findInst $name]
      set clock_pin [$gate findITerm CLK]
      set input [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $master ${name}_balance_$round]
      set output [odb::dbNet_create $block ${name}_balance_${round}_net]
      $output setSigType CLOCK
      $clock_pin disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      $clock_pin connect $output
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      incr added
    }
    estimate_parasitics -placement
  }
  utl::info FLW 956 "$added delay buffers in front of clock gates in $round rounds"
}

if { [env_var_exists_and_non_empty HSD_BALANCE] } {
  lassign $::env(HSD_BALANCE) late early
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $early] getNet]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set target [hsd_mean_arrival $late slow]
  set value [hsd_mean_arrival $early slow]
  set before $value
  set count 0
  set step 0.0
  # Each buffer goes between the port and everything that it drove, the tree builder's roots for registers and for
  # gates, at the height of the first of them and straight above the pin, so that the port's net runs up the pin gap
  # and does not cross the crowded pin row.
  set pin_x [[[$block findBTerm $early] getBBox] xCenter]
  while { $value + $step / 2 < $target } {
    set loads [$port_net getITerms]
    if { [llength $loads] == 0 } {
      utl::error FLW 950 "$early: the port drives no cell"
    }
    set buffer [odb::dbInst_create $block $master ${early}_balance_$count]
    set output [odb::dbNet_create $block ${early}_balance_${count}_net]
    $output setSigType CLOCK
    $buffer setLocation $pin_x [lindex [[[lindex $loads 0] getInst] getLocation] 1]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $output
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set last $value
    set value [hsd_mean_arrival $early slow]
    set step [expr { $value - $last }]
    if { $count > 20 } {
      utl::error FLW 951 "$early still [expr { $target - $value }] ns early after $count buffers"
    }
  }
  utl::info FLW 952 [format "%s balanced to %s: %d buffers after the port, mean register arrival %.3f to %.3f ns against %.3f (slow), %.3f against %.3f (fast)" \
    $early $late $count $before $value $target [hsd_mean_arrival $early fast] [hsd_mean_arrival $late fast]]
}

repair_timing_helper

if { [env_var_exists_and_non_empty HSD_MACRO_HOLD_MARGIN] } {
  estimate_parasitics -placement
  set added [mend_macro_inputs $::env(HSD_MACRO_HOLD_MARGIN) cts_macro_hold]
  utl::info FLW 953 "$added delay cells in front of macro inputs under $::env(HSD_MACRO_HOLD_MARGIN) ns of hold on placement estimates"
}

# Input hold cells behind the port buffers
# The repair puts an input's hold delay cells between the port and its port buffer, in the pin row. Lane run 11 had
# about 30 there, and global route overflowed in the lane's pin gap. Each such chain is moved behind the port buffer,
# beside the pins that it feeds, with the same cells on the same path. A standard cell's place stands for its pin; a
# hardened block's place is its corner, up to 1.6 mm from the pin at the top, so a block's pin gives its own place.
set block [ord::get_db_block]
set moved 0
set at_block 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if { $port_net eq "NULL" || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set iterms [$port_net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set chain {}
  set inst [[lindex $iterms 0] getInst]
  while { [string match hold* [$inst getName]] } {
    lappend chain $inst
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 } {
      set chain {}
      break
    }
    set inst [[lindex $loads 0] getInst]
  }
  if { [llength $chain] == 0 || ![string match input* [$inst getName]] } {
    continue
  }
  set port_buffer $inst
  set first [lindex $chain 0]
  set chain_out [[[lindex $chain end] findITerm X] getNet]
  set buffer_out [[$port_buffer findITerm X] getNet]
  set loads [lmap iterm [$buffer_out getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $port_net
  [$first findITerm A] disconnect
  [$first findITerm A] connect $buffer_out
  set xs {}
  set ys {}
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_out
    if { [[[$iterm getInst] getMaster] isBlock] } {
      incr at_block
      set box [$iterm getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    } else {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set x [expr { [::tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [::tcl::mathop::+ {*}$ys] / [llength $ys] }]
  foreach cell $chain {
    $cell setLocation $x $y
  }
  incr moved
}
utl::info FLW 957 "$moved input hold chains moved behind their port buffers, $at_block of their loads at a block's pin"

detailed_placement
check_placement -verbose
