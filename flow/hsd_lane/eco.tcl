# hsd_lane ECO stage on the routed database
# Targeted repair. The banks' hold time grows as their input slew falls (0.83 ns at the slow corner at 0.29 ns of slew,
# 1.03 ns at 0.04 ns), which the estimates before routing do not see, so some bank inputs miss hold after routing; each
# gets delay cells in front of its pin until its slack is 0.15 ns, on the extraction and again on the new global route
# (0.1 ns on the extraction alone left a pin with none after the new route). Setup is repaired by sizing to 0.3 ns on
# the new global route. Two bank outputs routed to 73 fF against their 64 fF
# limit; each output over 80% of it gets a buffer beside the pin. A whole-block repair is not used: with hold mended
# to 0.25 ns on placement estimates it added 4,324 hold buffers and the new global route overflowed (GRT-0116).
set ::env(HSD_ECO_REPAIR) targeted
set ::env(HSD_ECO_HOLD_MARGIN) 0.15
set ::env(HSD_ECO_ROUTE_SETUP_MARGIN) 0.3
set ::env(HSD_ECO_SETUP_MARGIN) 0.0
source $::env(FLOW_DIR)/common/eco.tcl
