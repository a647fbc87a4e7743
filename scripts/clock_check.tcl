# Insertion delay and skew of the flat hsd at one corner

source [file join [file dirname [info script]] flat_load.tcl]

set insertion_limits {clk_core 5.1 clk_half 5.1 clk_qtr 5.1 hclk 3.0}
set skew_limit 0.7
set ratio_clocks {clk_core clk_half clk_qtr}
set failures {}

# Register latencies
# Each is midway between the early and the late arrival, which with the SDC's even 5% derates is the latency
# without derating.
# Every latency counts from the clk_core or hclk port, so a divided clock's includes the divider's gate.
# The scan lockup latches and the spare flops are left out. A lockup latch passes data only in shift, where it holds
# the bit through the high phase to cover the skew between two trees, and a spare flop drives nothing.
set latency {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    if { [string match *scan_lockup/* $name] || [string match *spare_* $name] } {
      continue
    }
    dict set latency $clock $name [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}

# Insertion and spread per clock
set figures {}
foreach {clock limit} $insertion_limits {
  if { ![dict exists $latency $clock] } {
    error "$clock reaches no register"
  }
  set sinks [lsort -real -stride 2 -index 1 [dict get $latency $clock]]
  lassign [lrange $sinks 0 1] earliest_pin earliest
  lassign [lrange $sinks end-1 end] latest_pin latest
  set spread [expr { $latest - $earliest }]
  puts [format "clock %s %s: %d sinks, insertion %.3f ns at %s, earliest %.3f ns at %s, spread %.3f ns" \
    $clock $corner [expr { [llength $sinks] / 2 }] $latest $latest_pin $earliest $earliest_pin $spread]
  lappend figures [format "%s %.3f/%.3f" $clock $latest $spread]
  if { $latest > $limit } {
    lappend failures [format "%s insertion %.3f ns over %.1f" $clock $latest $limit]
  }
  if { $spread > $skew_limit } {
    lappend failures [format "%s spread %.3f ns over %.1f" $clock $spread $skew_limit]
  }
}

# Gated sinks
# Every register behind a clock gate of either level, found from the gate's output through the buffers of its
# subtree. The divider's three gates feed every register and are left out.
proc gated_sinks { gate } {
  set sinks {}
  set queue [get_pins $gate/GCLK]
  while { [llength $queue] } {
    set queue [lassign $queue pin]
    # The tree builder's dummy loads (clkload*) are buffers and inverters whose output drives no net, so their
    # subtree ends there.
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "NULL" || [llength $net] == 0 } {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { [regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]] } {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend sinks [get_full_name $load]
      }
    }
  }
  return $sinks
}

set gates [lsearch -all -inline -not [lmap cell [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
  get_full_name $cell }] u_clocks*]
if { [llength $gates] == 0 } {
  error "no clock gate outside the divider"
}
set gated_count {}
set gated_latest {}
foreach gate [lsort -dictionary $gates] {
  set count 0
  set latest 0.0
  set latest_clock ""
  foreach sink [gated_sinks $gate] {
    foreach clock [dict keys $latency] {
      if { ![dict exists $latency $clock $sink] } {
        continue
      }
      incr count
      set time [dict get $latency $clock $sink]
      if { $time > $latest } {
        set latest $time
        set latest_clock $clock
      }
      dict incr gated_count $clock
      if { ![dict exists $gated_latest $clock] || $time > [lindex [dict get $gated_latest $clock] 0] } {
        dict set gated_latest $clock [list $time $sink]
      }
    }
  }
  if { $count == 0 } {
    error "clock gate $gate reaches no register"
  }
  puts [format "gate %s %s: %d sinks, %s insertion %.3f ns" $gate $corner $count $latest_clock $latest]
}
dict for {clock figure} $gated_latest {
  lassign $figure latest pin
  puts [format "gated %s %s: %d sinks, insertion %.3f ns at %s" $clock $corner [dict get $gated_count $clock] $latest $pin]
  if { $latest > [dict get $insertion_limits $clock] } {
    lappend failures [format "gated %s insertion %.3f ns over %.1f" $clock $latest [dict get $insertion_limits $clock]]
  }
}

# Crossings
# Every register that starts a path to a register of another ratio clock is found in the fan-in of that path's end, so
# each pair of launch and capture registers is judged, not only the pair of the worst path. Ends at output ports count
# against a reference pin, not a register, and are left to the port budgets.
set worst {0.0 "" ""}
set pairs 0
foreach launch $ratio_clocks {
  foreach capture $ratio_clocks {
    if { $launch eq $capture } {
      continue
    }
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
      if { [$path_end is_output_delay] } {
        continue
      }
      set capture_object [[$path_end target_clk_path] pin]
      set capture_pin [get_full_name $capture_object]
      if { ![dict exists $latency $capture $capture_pin] } {
        # A clock gate's enable check ends at the gate's clock pin, which is no register: its latency is read there.
        set capture_cell [get_cells -of_objects $capture_object]
        if { [regexp {^sg13g2_s?lgcp_} [get_property $capture_cell ref_name]] } {
          set arrivals [::clock_arrival::at_vertex [lindex [$capture_object vertices] 0] rise]
          if { [dict exists $arrivals $capture] } {
            dict set latency $capture $capture_pin \
              [sta::time_sta_ui [lindex [dict values [dict get $arrivals $capture]] 0]]
          }
        }
      }
      if { ![dict exists $latency $capture $capture_pin] } {
        error "the end of a $launch to $capture path at $capture_pin has no $capture latency"
      }
      set capture_latency [dict get $latency $capture $capture_pin]
      foreach start [get_fanin -to [[$path_end path] pin] -startpoints_only -flat] {
        set launch_pin [get_full_name $start]
        if { ![dict exists $latency $launch $launch_pin] } {
          continue
        }
        incr pairs
        set skew [expr { $capture_latency - [dict get $latency $launch $launch_pin] }]
        if { abs($skew) > abs([lindex $worst 0]) } {
          set worst [list $skew "$launch $launch_pin" "$capture $capture_pin"]
        }
      }
    }
  }
}
if { $pairs == 0 } {
  error "no path between two ratio clocks"
}
lassign $worst skew from to
puts [format "crossings %s: %d register pairs, worst skew %+.3f ns from %s to %s" $corner $pairs $skew $from $to]
if { abs($skew) > $skew_limit } {
  lappend failures [format "crossing skew %+.3f ns over %.1f" $skew $skew_limit]
}

# Lane clock window
# The lanes are timed with clk_half inside 0.25 ns of clk_core at their pins (constraints/hsd_lane_func.sdc). Each
# arrival is the earliest at the cells that the pin's net reaches inside the lane. The arrivals read here are nominal,
# midway between early and late, while the window's budget keeps 0.07 ns for on-chip variation on the unshared trunk
# (doc/plan.rst, Clocking, Lane clock window), which flat timing applies on top: the nominal offset is held to the
# window less that share.
set lane_window [expr { 0.25 - 0.07 }]
set window_figures {}
foreach lane [lsort [lsearch -all -inline -regexp [lmap cell [get_cells u_lane*] { get_full_name $cell }] {^u_lane[0-9]+$}]] {
  set arrival {}
  foreach clock {clk_core clk_half} {
    set loads [get_pins -of_objects [get_nets $lane/$clock] -filter "direction == input"]
    if { [llength $loads] == 0 } {
      error "$lane/$clock reaches no cell inside the lane"
    }
    set earliest ""
    foreach load $loads {
      set arrivals [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise]
      if { ![dict exists $arrivals $clock] } {
        continue
      }
      set time [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]]
      if { $earliest eq "" || $time < $earliest } {
        set earliest $time
      }
    }
    if { $earliest eq "" } {
      error "$clock does not reach $lane"
    }
    dict set arrival $clock $earliest
  }
  set offset [expr { [dict get $arrival clk_half] - [dict get $arrival clk_core] }]
  puts [format "lane window %s %s: clk_core %.3f ns, clk_half %.3f ns, clk_half - clk_core %+.3f ns" \
    $lane $corner [dict get $arrival clk_core] [dict get $arrival clk_half] $offset]
  lappend window_figures [format "%s %+.3f" $lane $offset]
  if { abs($offset) > $lane_window } {
    lappend failures [format "%s clk_half - clk_core %+.3f ns outside %.2f" $lane $offset $lane_window]
  }
}

# Result
puts [format "result %s: insertion/spread %s ns, crossing skew %+.3f ns from %s to %s, lane windows %s ns" \
  $corner [join $figures ", "] $skew $from $to [join $window_figures ", "]]
if { [llength $failures] } {
  puts "over $corner: [join $failures {, }]"
  exit 1
}
