# One mode's constraints with the port budgets resolved, for the integrator (sta)
# The project's SDCs place port delays against the mean register arrival of the built tree, which needs the signoff
# command's sdc.tcl. The hand-off copy is written after reading them on the final netlist, so it holds plain numbers.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach library $::env(HSD_LIBS) {
  read_liberty $library
}
read_verilog $::env(HSD_NETLIST)
link_design $::env(HSD_DESIGN)
read_spef $::env(HSD_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(HSD_SDCS) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(HSD_OUT)
