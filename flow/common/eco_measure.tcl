# Output ports whose hold slack is under the ECO margin in the mode of HSD_SDC (the top's shift mode), for the ECO stage
# The ECO stage times the functional mode. This session reads the routed database in another mode, with the same
# scaled extraction, and writes each output port under HSD_ECO_HOLD_MARGIN with its slack to HSD_ECO_PORTS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(HSD_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/eco_lib.tcl
eco_parasitics 5_4_measure
eco_summary "[file tail $::env(HSD_SDC)]"

set margin [expr { $::env(HSD_ECO_HOLD_MARGIN) * 1e-9 }]
set file [open $::env(HSD_ECO_PORTS).tmp w]
puts $file "# output ports under the hold margin of $::env(HSD_ECO_HOLD_MARGIN) ns in [file tail $::env(HSD_SDC)]: name, slack in ns"
set count 0
foreach port [get_ports -filter "direction == output"] {
  set slack [get_property $port slack_min]
  if { $slack eq "" || $slack eq "INF" } {
    continue
  }
  if { $slack < $margin } {
    puts $file [format "%s %.4f" [get_full_name $port] [expr { $slack * 1e9 }]]
    incr count
  }
}
close $file
file rename -force $::env(HSD_ECO_PORTS).tmp $::env(HSD_ECO_PORTS)
utl::info FLW 940 "$count output ports under the hold margin in [file tail $::env(HSD_SDC)]"
