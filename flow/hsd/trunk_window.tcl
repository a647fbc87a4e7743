# Lane clock window at every lane's pins on the extraction of the routed top, one corner a session
# With several corners in one session a divided clock takes the slow corner's latency up to its divider at the fast
# corner too, so CORNERS holds one corner. The session reads the database HSD_ECO_INPUT and the SPEF that
# eco_extract.tcl wrote under HSD_ECO_STEM, and writes HSD_WINDOW_FILE: one line a lane with the arrival of clk_core and
# of clk_half at its pins and their offset, clk_half - clk_core, in ns. The lane is timed with that offset inside
# 0.25 ns (doc/plan.rst, Clocking, Lane clock window); flow/hsd/trunk_trim.tcl reads the slow corner's file.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HSD_ECO_INPUT) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(HSD_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/eco_lib.tcl
source /opt/signoff/sdc.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 970 "trunk_window.tcl measures one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
eco_read_parasitics $::env(HSD_ECO_STEM)
sta::worst_slack_cmd max

set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "hsd_lane" } {
    lappend lanes [$inst getName]
  }
}
if { [llength $lanes] != 4 } {
  utl::error FLW 971 "expected four lanes, found [llength $lanes]"
}

set file [open $::env(HSD_WINDOW_FILE).tmp w]
puts $file "# lane clock window at the lane pins, $::env(HSD_ECO_INPUT) with $::env(HSD_ECO_STEM)_$corner.spef, $corner alone: lane, clk_core, clk_half, clk_half - clk_core, in ns"
foreach lane [lsort $lanes] {
  set arrival {}
  foreach clock {clk_core clk_half} {
    set pin [get_pins $lane/$clock]
    if { [llength $pin] != 1 } {
      utl::error FLW 972 "$lane/$clock not found"
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $arrivals $clock $corner] } {
      utl::error FLW 973 "$clock has no arrival at $lane/$clock at the $corner corner"
    }
    dict set arrival $clock [expr { [dict get $arrivals $clock $corner] * 1e9 }]
  }
  set offset [expr { [dict get $arrival clk_half] - [dict get $arrival clk_core] }]
  puts $file [format "%s %.4f %.4f %+.4f" $lane [dict get $arrival clk_core] [dict get $arrival clk_half] $offset]
  utl::info FLW 974 [format "%s pins at the %s corner: clk_core %.3f ns, clk_half %.3f ns, clk_half - clk_core %+.3f ns" \
    $lane $corner [dict get $arrival clk_core] [dict get $arrival clk_half] $offset]
}
close $file
file rename -force $::env(HSD_WINDOW_FILE).tmp $::env(HSD_WINDOW_FILE)

# clk_qtr against the top's clk_half registers
# The clock stage puts the midpoint of clk_qtr's top sinks and gate clock pins on the clk_half registers' arrival, on
# global-route estimates (clock_match.tcl). HSD_QTR_FILE gets one line: clk_qtr's earliest and latest sink, their
# midpoint and the mean of the top's clk_half registers, in ns; flow/hsd/trunk_trim.tcl reads the slow corner's.
if { [env_var_exists_and_non_empty HSD_QTR_FILE] } {
  source $::env(FLOW_DIR)/hsd/clock_span.tcl
  lassign [hsd_sink_span clk_qtr $corner] earliest latest
  set midpoint [expr { ($earliest + $latest) / 2.0 }]
  set reference [hsd_mean_latency clk_half $corner]
  set file [open $::env(HSD_QTR_FILE).tmp w]
  puts $file "# clk_qtr at the top, $::env(HSD_ECO_INPUT) with $::env(HSD_ECO_STEM)_$corner.spef, $corner alone: earliest and latest sink or gate clock pin, midpoint, mean of the top's clk_half registers, in ns"
  puts $file [format "clk_qtr %.4f %.4f %.4f %.4f" $earliest $latest $midpoint $reference]
  close $file
  file rename -force $::env(HSD_QTR_FILE).tmp $::env(HSD_QTR_FILE)
  utl::info FLW 993 [format "clk_qtr at the %s corner: sinks and gate clock pins from %.3f to %.3f ns, midpoint %.3f ns, top clk_half registers %.3f ns" \
    $corner $earliest $latest $midpoint $reference]
}
