# Setup and hold of the flat hsd, one mode at one corner

source [file join [file dirname [info script]] flat_load.tcl]

# Slack
set slacks {}
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  if { abs($wns) > 1e6 } {
    error "no constrained path for $check"
  }
  lappend slacks $wns [total_negative_slack -$side]
}
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Lane edges
# A path across an edge passes one of the lane's own pins, which the flat netlist keeps as hierarchical pins.
set edges {}
foreach {side check} {max setup min hold} {
  set worst ""
  foreach lane $lanes {
    set path_end [lindex [find_timing_paths -path_delay $side -through [get_pins $lane/*] -sort_by_slack] 0]
    if { $path_end eq "" } {
      error "no path crosses the edge of $lane"
    }
    set path [$path_end path]
    set slack [sta::time_sta_ui [$path_end slack]]
    set from [get_full_name [[$path start_path] pin]]
    set to [get_full_name [$path pin]]
    puts [format "edge %s %s %s %s: %+.3f ns from %s to %s" \
      $mode $corner $lane $check $slack $from $to]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack $from $to]
    }
  }
  lappend edges $check {*}$worst
}
set edge_pins [get_pins [lmap lane $lanes { string cat $lane/* }]]
report_checks -path_delay max -through $edge_pins -format full_clock_expanded
report_checks -path_delay min -through $edge_pins -format full_clock_expanded

# Lane result to merge
# The one-cycle path from each lane's result register into the merge, which moves with the lane's register latency
foreach lane $lanes {
  foreach {side check} {max setup min hold} {
    set path_end [lindex [find_timing_paths -path_delay $side -through [get_pins $lane/res_*] -sort_by_slack] 0]
    if { $path_end eq "" } {
      error "no path leaves $lane/res_*"
    }
    set path [$path_end path]
    puts [format "merge %s %s %s %s: %+.3f ns from %s to %s" $mode $corner $lane $check \
      [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
  }
}

# Result
puts [format "slack %s %s: setup WNS %+.3f TNS %.3f, hold WNS %+.3f TNS %.3f ns" $mode $corner {*}$slacks]
puts [format "edges %s %s: worst %s %+.3f ns from %s to %s, worst %s %+.3f ns from %s to %s" $mode $corner {*}$edges]
puts [format "result %s %s: setup %+.3f hold %+.3f ns" $mode $corner [lindex $slacks 0] [lindex $slacks 2]]
if { [lindex $slacks 0] < 0 || [lindex $slacks 2] < 0 } {
  puts "over $mode $corner: negative slack"
  exit 1
}
