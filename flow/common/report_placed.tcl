# Placed timing at the slow corner, with the committed SDC

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(HSD_REPORT)
close [open $report w]

proc heading { text } {
  set out [open $::report a]
  puts $out "\n==== $text"
  close $out
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline and utilization
# Utilization counts every placed cell and macro over the core, as sign-off does.
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 flops 0 scan_flops 0 buffers 0 ties 0 spares 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    dict incr counts macros
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  dict incr counts cells
  set name [$master getName]
  if { [$master findMTerm SCE] != "NULL" && [$master findMTerm Q] != "NULL" } {
    dict incr counts scan_flops
  }
  if { [$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL" } {
    dict incr counts flops
  }
  if { [string match sg13g2_buf_* $name] } {
    dict incr counts buffers
  }
  if { [string match sg13g2_tie* $name] } {
    dict incr counts ties
  }
  if { [string match spare_* [$inst getName]] } {
    dict incr counts spares
  }
}
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]

set out [open $report a]
puts $out "$::env(DESIGN_NAME) at placement, corner slow, SDC [file tail $::env(SDC_FILE)]"
puts $out [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }] \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
puts $out [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts $out "counts $counts"
close $out

# Worst path of each clock pair, register to register
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach from $clocks {
  set launch [all_registers -clock_pins -clock [get_clocks $from]]
  if { ![llength $launch] } {
    continue
  }
  foreach to $clocks {
    if { ![llength [find_timing_paths -from $launch -to [get_clocks $to]]] } {
      continue
    }
    heading "$from -> $to"
    report_checks -from $launch -to [get_clocks $to] -path_delay min_max -format end >> $report
    report_checks -from $launch -to [get_clocks $to] -path_delay max -fields {slew cap fanout} -digits 3 >> $report
  }
}

# Ports and asynchronous inputs
heading "inputs"
report_checks -from [all_inputs] -path_delay min_max -format end -group_path_count 5 >> $report
heading "outputs"
report_checks -to [all_outputs] -path_delay min_max -format end -group_path_count 5 >> $report

# Named paths
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/paths.tcl

heading "totals and setup check"
report_tns >> $report
report_wns >> $report
check_setup -verbose >> $report
