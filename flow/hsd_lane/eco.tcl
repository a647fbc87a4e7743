# hsd_lane ECO stage on the routed database
# The bank inputs carry their delay cells from the tree stage, so the stage mends only what the extraction still
# shows: each bank input under 0.15 ns of hold slack gets delay cells, judged in this session (the lane's clocks are
# ports, so both corners time correctly together). Two bank outputs routed to 73 fF against their 64 fF limit in lane
# run 3; each output over 80% of it gets a buffer beside the pin.
# Lane run 11 (release 1.2) met hold at global route (+0.020 ns at u_window) but missed it by 0.144 ns on the
# extraction: the placement and global-route estimates read the short clk_core-to-clk_half nets from u_capture to
# u_window about twice as heavy as the extraction (0.102 pF against 0.052 on one), so their data came 0.1 ns later
# there than routed. Each register data pin under 0.06 ns on the extraction now gets delay cells here (377 pins and
# 563 cells on run 11's database, none left under 0.037 ns before the reroute).
set ::env(HSD_ECO_HOLD_MARGIN) 0.15
set ::env(HSD_ECO_REGISTER_MARGIN) 0.06
set ::env(HSD_ECO_OUTPUT_LIMIT_FF) 64
source $::env(FLOW_DIR)/common/eco.tcl
