# hsd_lane ECO stage on the routed database
# Repair is off. With hold mended to 0.25 ns on placement estimates, the repair added 4,324 hold buffers and the new
# global route of the lane overflowed (GRT-0116); at 0.1 ns on global-route estimates a bank data pin still missed hold
# by 0.13 ns in sign-off. The lane's last hold and capacitance misses at the bank pins stand open in signoff/pending.
set ::env(HSD_ECO_REPAIR) 0
set ::env(HSD_ECO_HOLD_MARGIN) 0.25
set ::env(HSD_ECO_SETUP_MARGIN) 0.0
source $::env(FLOW_DIR)/common/eco.tcl
