# Flat hsd with its four lanes at one corner, for sta

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(HSD_CORNER)
set mode $::env(HSD_MODE)

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Netlists
# The lane netlist defines module hsd_lane, so each copy in the top netlist links to it and is timed cell by cell.
read_verilog $::env(HSD_LANE_NETLIST)
read_verilog $::env(HSD_TOP_NETLIST)
link_design hsd

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if { [llength $cell] != 1 || ![get_property $cell is_hierarchical] } {
    error "$lane is not linked to the lane netlist"
  }
}

# Parasitics
read_spef $::env(HSD_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(HSD_LANE_SPEF)
}

# Unannotated nets
# The report also lists drivers without a load, such as spare cells and unused ports, so only a driver that reaches a
# load counts as missing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set bare {}
foreach name [split $unannotated \n] {
  set name [string trim $name]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    error "unannotated driver $name is not in the netlist"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while { [$connected has_next] } {
    set other [$connected next]
    if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
      incr loads
    }
  }
  $connected finish
  if { $loads } {
    lappend bare [get_full_name $pin]
  }
}
if { [llength $bare] } {
  error "[llength $bare] loaded nets have no parasitics, such as the one driven by [lindex $bare 0]"
}

# Deliberate fault
if { [info exists ::env(HSD_FAULT)] && $::env(HSD_FAULT) ne "" } {
  puts "fault: $::env(HSD_FAULT)"
  source $::env(HSD_FAULT)
}

# Constraints
# The SDC finds the registers nearest the mean clock arrival for its port budgets, which needs the built trees
# propagated first.
set ::clock_tree_built 1
read_sdc $root/constraints/hsd_$mode.sdc
if { $mode eq "func" } {
  read_sdc $root/constraints/hsd_func_mode.sdc
}
set_propagated_clock [all_clocks]

# Constraint check
# out_clk carries the forwarded clock itself, so it is the one endpoint that is never checked.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set report [sta::redirect_string_end]
set expected {{Warning: There is 1 unconstrained endpoint.} {  out_clk}}
set problems [lmap line [split [string trimright $report] \n] {
  if { $line in $expected } { continue }
  set line
}]
if { [llength $problems] } {
  error "constraints incomplete: [join [lrange $problems 0 2] {; }]"
}
