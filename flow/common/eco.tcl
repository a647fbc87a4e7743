# ECO on the routed database: the last electrical, hold and setup misses, with extracted parasitics
# The stage reads the routed and filled 5_3_fillcell.odb and writes 5_route.odb. With nothing to mend, it writes the
# routed database unchanged. Repair runs against a margin on top of the extracted delays, because sign-off scales the
# nominal extraction by 1.12 at the slow corner and by 0.88 at the fast one.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(HSD_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Misses
set hold_margin $::env(HSD_ECO_HOLD_MARGIN)
set setup_margin $::env(HSD_ECO_SETUP_MARGIN)
set hold_slack [sta::worst_slack_cmd min]
set setup_slack [sta::worst_slack_cmd max]
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
utl::info FLW 930 [format "before ECO: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
  [expr { $setup_slack * 1e9 }] [expr { $hold_slack * 1e9 }] $electrical]
# The routed database goes on as a copy of the file: extract_parasitics drops the router's patches, so a database
# written after it breaks the minimum-area rules.
if { [info exists ::env(HSD_ECO_REPAIR)] && !$::env(HSD_ECO_REPAIR) } {
  utl::warn FLW 933 "ECO repair is off for this block: the routed database goes on unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}
if { $hold_slack >= $hold_margin * 1e-9 && $setup_slack >= $setup_margin * 1e-9 && $electrical == 0 } {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair, then a new route of the whole block
# Fillers come out so that new buffers find room. The resizer works on placement estimates, since it has no estimate
# for the extracted nets and falls back to wire-load models (EST-0027), which called for 4,132 hold buffers in the lane.
# The margins make up for the estimate: capacitance is kept 30% inside the limits, since a bank output routed to 73 fF
# against 64 fF. The cells that were there stay locked while the new and resized ones are legalized.
remove_fillers
estimate_parasitics -placement
repair_design -cap_margin 30 -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" \
    && [lindex [dict get $before [$inst getName]] 1] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net loses its wires and the block is routed again. The router cannot read back its own off-grid access to the
# macros' pins and the ports (DRT-1010), keeping the other wires left it with shorts on all sides, and an incremental
# global route of the rest stopped on congestion (GRT-0232).
set stripped 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
utl::info FLW 932 "ECO: $stripped nets to route again"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30
repair_antennas -iterations 5

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty dbProcessNode] } {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_args
}
if { ![design_is_routed] } {
  error "ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
utl::info FLW 931 [format "after ECO: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
  [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::worst_slack_cmd min] * 1e9 }] \
  [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]]
