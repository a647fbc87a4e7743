# Abstract and one corner's timing view of a block with its clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# The view holds the block's own delays only, so the clocks' source latency is left out.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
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
