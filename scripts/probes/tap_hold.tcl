# Hold and setup at the lanes' tap pins of a top database, with its hold delay cells and without them, and hold without
# them at every pin that those cells' chains end on (a probe, run by hand in ORFS's run target, one corner or both in
# CORNERS; the database is not written). With HSD_PROBE_ENDS set, each end pin's hold slack per corner without the
# cells goes to that file, one line a pin.
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/hsd/config.mk WORK_HOME=build/hsd RESULTS_DIR=$PWD/build/hsd/results \
#     LOG_DIR=/tmp/probe FLOW_DIR=$PWD/flow PROJECT_DIR=$PWD LANE_VIEWS=$PWD/build/hsd_lane/views CORNERS=fast \
#     HSD_PROBE_DB=4_cts.odb RUN_SCRIPT=$PWD/scripts/probes/tap_hold.tcl RUN_LOG_NAME_STEM=probe run
#
# Timing is on placement estimates, as the tree stage's repair sees it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HSD_PROBE_DB) [file rootname $::env(HSD_PROBE_DB)].sdc
set ::clock_tree_built 1
read_sdc $::env(HSD_SDC)
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc tap_summary { label } {
  foreach corner $::env(CORNERS) {
    set holds {}
    set setups {}
    foreach pin [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"] {
      if { ![string match */tap_* [get_full_name $pin]] } {
        continue
      }
      set path_end [lindex [find_timing_paths -path_delay min -to $pin -corner $corner] 0]
      if { $path_end eq "" } {
        error "no hold path to [get_full_name $pin]"
      }
      lappend holds [list [sta::time_sta_ui [$path_end slack]] [get_full_name $pin]]
      set path_end [lindex [find_timing_paths -path_delay max -to $pin -corner $corner] 0]
      lappend setups [list [sta::time_sta_ui [$path_end slack]] [get_full_name $pin]]
    }
    if { [llength $holds] != 56 } {
      error "[llength $holds] tap pins, not 56"
    }
    set holds [lsort -real -index 0 $holds]
    set setups [lsort -real -index 0 $setups]
    set under [llength [lmap entry $holds { expr { [lindex $entry 0] < 0.05 ? 1 : [continue] } }]]
    puts [format "probe %s, %s (CORNERS %s): hold worst %+.3f ns at %s, %d of 56 under 0.05 ns; setup worst %+.3f ns at %s" \
      $label $corner $::env(CORNERS) {*}[lindex $holds 0] $under {*}[lindex $setups 0]]
  }
}

# Pins that the hold chains end on: loads of a hold cell that are not hold cells
set block [ord::get_db_block]
set ends {}
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] && ![string match hold* [[$iterm getInst] getName]] } {
      dict set ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}

set names [lmap cell [get_cells hold*] { get_full_name $cell }]
tap_summary "with [llength $names] hold cells"
if { [llength $names] == 0 } {
  error "no hold cell to take out"
}
remove_buffers {*}$names
estimate_parasitics -placement
if { [llength [get_cells hold*]] } {
  error "[llength [get_cells hold*]] hold cells left"
}
tap_summary "without them"

set lines {}
foreach corner $::env(CORNERS) {
  set under 0
  foreach name [dict keys $ends] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      error "chain end $name not found"
    }
    # A chain that ends on a gate's input is timed through it.
    set path_end [lindex [find_timing_paths -path_delay min -to $pin -corner $corner] 0]
    if { $path_end eq "" } {
      set path_end [lindex [find_timing_paths -path_delay min -through $pin -corner $corner] 0]
    }
    if { $path_end eq "" } {
      error "no hold path to or through $name"
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if { $slack < 0.05 } {
      incr under
    }
    dict lappend lines $name [format "%s %+.4f" $corner $slack]
  }
  puts [format "probe chain ends without the cells, %s (CORNERS %s): %d of %d under 0.05 ns" \
    $corner $::env(CORNERS) $under [dict size $ends]]
}
if { [info exists ::env(HSD_PROBE_ENDS)] } {
  set file [open $::env(HSD_PROBE_ENDS) w]
  dict for {name values} $lines {
    puts $file "$name [join $values { }]"
  }
  close $file
}
