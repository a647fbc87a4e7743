# Abstract and one corner's timing view of a block

source $::env(SCRIPTS_DIR)/load.tcl

# Constraints without port drivers
# write_timing_model counts the input driver into every arc from a port, the clock ports too, which makes the top read
# hold from the block better than flat timing does. The view is therefore written from the constraints less
# set_driving_cell.
set stage $::env(HSD_VIEW_STAGE)
set file [open $::env(RESULTS_DIR)/$stage.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set file [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
puts $file $constraints
close $file
load_design $stage.odb ${stage}_views.sdc

# Parasitics
# An extraction in this session is not annotated on the corner that read_liberty -corner defines (24,617 of the lane's
# drivers were left without wires in lane run 16), so the views of earlier runs had no wire delay inside the lane. The
# extraction is scaled for the corner, written and read back, as in the ECO stage.
if { $stage == "6_final" } {
  source $::env(FLOW_DIR)/common/eco_lib.tcl
  eco_parasitics ${stage}_views
} else {
  estimate_parasitics -placement
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { $stage == "6_final" && (![regexp {Found (\d+) unannotated drivers} $annotation -> bare] || $bare > 2000) } {
  utl::error FLW 995 "views of $stage: parasitics missing on the drivers: [string trim $annotation]"
}
set_propagated_clock [all_clocks]

# The view holds the block's own delays only, so the clocks' source latency is left out.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)

# Mean register latency of each clock, for the top's clock matching
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set file [open $::env(HSD_VIEWS)/$::env(DESIGN_NAME)_latency_$corner.tcl w]
dict for {clock registers} [::clock_arrival::latencies] {
  set values [lmap {pin corners} $registers { lindex [dict values $corners] 0 }]
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] }]
  puts $file [format "set lane_latency(%s) %.4f" $clock [expr { $mean * 1e9 }]]
}
close $file

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(HSD_VIEWS)/$::env(DESIGN_NAME)_$corner.lib

# Abstract
# The block routes no signal above MAX_ROUTING_LAYER, and its shapes on the layer above are the supply straps, which are
# its pins. The obstruction that -bloat_occupied_layers writes over that layer is dropped, so that the top can cross the
# block between the straps.
set lef $::env(HSD_VIEWS)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef
set layer_above [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getUpperLayer]
set layer_above [[$layer_above getUpperLayer] getName]
set file [open $lef]
set text [read $file]
close $file
set split [string first "  OBS\n" $text]
set obstructions [string range $text $split end]
regsub "    LAYER $layer_above ;\n(     RECT\[^\n\]*\n)+" $obstructions "" obstructions
set file [open $lef w]
puts -nonewline $file "[string range $text 0 [expr { $split - 1 }]]$obstructions"
close $file
