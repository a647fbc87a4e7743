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
if { $hold_slack >= $hold_margin * 1e-9 && $setup_slack >= $setup_margin * 1e-9 && $electrical == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Cells before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on incremental global routes
# Fillers come out so that new buffers find room. The cells that were there stay locked while the new and resized ones
# are legalized.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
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

# Every net loses its wires and is routed again from the global routes. The router cannot read back its own off-grid
# access to the macros' pins and the ports (DRT-1010), and keeping the other wires left it with shorts on all sides.
set changed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr changed_nets
  }
}
utl::info FLW 932 "ECO: $changed_nets nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty dbProcessNode] } {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
utl::info FLW 931 [format "after ECO: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
  [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::worst_slack_cmd min] * 1e9 }] \
  [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
