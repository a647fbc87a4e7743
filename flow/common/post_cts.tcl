# After the clock tree: constraints against the built tree, then timing repair
# The port delays follow the mean register arrival once the tree exists, so the SDC is read again before any
# repair; repairing against the pre-tree delays fills every input with hold buffers.
#
# Optional, for a block that sets them:
#   HSD_BALANCE             "LATE EARLY": delay buffers in front of the tree root of EARLY until its registers' mean
#                           arrival reaches that of LATE (slow corner, placement estimates)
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

if { [env_var_exists_and_non_empty HSD_BALANCE] } {
  lassign $::env(HSD_BALANCE) late early
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $early] getNet]
  set roots [lmap iterm [$port_net getITerms] { expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] } }]
  if { [llength $roots] != 1 } {
    utl::error FLW 950 "$early: the port drives [llength $roots] cells, not one tree root"
  }
  set root [lindex $roots 0]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set target [hsd_mean_arrival $late slow]
  set value [hsd_mean_arrival $early slow]
  set before $value
  set count 0
  set step 0.0
  while { $value + $step / 2 < $target } {
    set input [[$root findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master ${early}_balance_$count]
    set output [odb::dbNet_create $block ${early}_balance_${count}_net]
    $output setSigType CLOCK
    [$root findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    [$root findITerm A] connect $output
    $buffer setLocation {*}[$root getLocation]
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
  utl::info FLW 952 [format "%s balanced to %s: %d buffers in front of %s, mean register arrival %.3f to %.3f ns against %.3f (slow), %.3f against %.3f (fast)" \
    $early $late $count [$root getName] $before $value $target [hsd_mean_arrival $early fast] [hsd_mean_arrival $late fast]]
}

repair_timing_helper

if { [env_var_exists_and_non_empty HSD_MACRO_HOLD_MARGIN] } {
  estimate_parasitics -placement
  set added [mend_macro_inputs $::env(HSD_MACRO_HOLD_MARGIN) cts_macro_hold]
  utl::info FLW 953 "$added delay cells in front of macro inputs under $::env(HSD_MACRO_HOLD_MARGIN) ns of hold on placement estimates"
}

detailed_placement
check_placement -verbose
