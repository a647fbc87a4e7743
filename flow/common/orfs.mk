# ORFS settings shared by hsd_lane and hsd

export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/rows.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20

# Shared tie cells (flow/common/ties.tcl, after detailed placement)
# A tie takes at most 8 pins, Liberty's default_max_fanout, which sign-off holds every pin to. The pins of a group lie
# within 32 um of its centre, the span of eight scan flops at the lane's 53% (8 x 68.9 um2 / 0.53 is a square of
# 32 um), so that a register's neighbouring bits share one tie. The tie's output device is as wide as the pull-up of
# sg13g2_inv_1, and eight reset pins of 5 fF with about 100 um of wire make some 60 fF, a fifth of the 0.3 pF default
# limit.
export HSD_TIE_FANOUT = 8
export HSD_TIE_DISTANCE = 32

# Electrical repair
# Routed wires carry more capacitance than the placement estimate: one bank output reached 66.7 fF against its 64 fF
# limit after routing. Repair works 15% inside the Liberty limits.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/global_place.tcl
export HSD_SCAN_CHAINS = $(RESULTS_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/detail_place.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the clock buffers too, so leaf clusters stay at 8 sinks. Timing repair after the tree
# waits for post_cts.tcl, which reads the constraints again against the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export HSD_SDC ?= $(SDC_FILE)
# The last hold misses after routing are mended by the ECO stage on extracted parasitics. A margin of 0.2 ns here
# filled the lane's pin gap with hold buffers until global route overflowed.
export HOLD_SLACK_MARGIN ?= 0.05

# Routing
# Diodes at the lane edge go in before global routing. The decaps go in just before detailed routing, since placed
# after it they break M1.b against routed Metal1, and they take every gap (flow/common/decaps.tcl). Diodes and ECO
# cells are placed after that with the decaps lifted and put back (flow/common/spacers.tcl), so ORFS's own antenna
# repair after the router gives way to route_antennas.tcl. Fill after routing covers what those changes leave.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/edge_diodes.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/decaps.tcl
export HSD_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/route_antennas.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Reports
export SKIP_REPORT_METRICS = 1
