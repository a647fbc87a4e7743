# hsd: ORFS setup

export DESIGN_NAME = hsd
export DESIGN_NICKNAME = hsd
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/hsd_func.sdc

include $(FLOW_DIR)/common/orfs.mk

# Lanes and calibration macros
CALIBRATION = RM_IHPSG13_1P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(CALIBRATION).lef $(LANE_VIEWS)/hsd_lane.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(CALIBRATION).gds $(LANE_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(CALIBRATION)_slow_1p08V_125C.lib $(LANE_VIEWS)/hsd_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(CALIBRATION)_fast_1p32V_m55C.lib $(LANE_VIEWS)/hsd_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(CALIBRATION)_typ_1p20V_25C.lib $(LANE_VIEWS)/hsd_lane_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Scan
# The top chains 0 to 3 run through the lanes, so the top stitch reads the lane's chain file.
export HSD_LANE_SCAN_CHAINS = $(PROJECT_DIR)/build/hsd_lane/results/scan_chains.txt

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hsd/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/hsd/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hsd/macros.tcl
export PDN_TCL = $(FLOW_DIR)/hsd/pdn.tcl
export HSD_MACRO_HALO = 10
export HSD_CHANNEL = 30
export HSD_SOUTH_BAND = 40
export HSD_NORTH_BAND = 80

# Placement
# No spare flops at the top: their clock pins would hang far from any other clk_qtr sink (flow/common/spares.tcl).
export HSD_SPARE_FLOPS = 0
# The lanes leave the top only TopMetal1 across them, and the routability mode spreads the band nets' boxes over the lanes,
# where it can relieve nothing, so the top is placed for wire length and timing alone.
export GPL_ROUTABILITY_DRIVEN = 0

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_DIR)/common/layers.tcl
# The clock tree stage routes globally to match the trunks, and ORFS clears the routing layers in that stage.
export HSD_ROUTING_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# Electrical repair
# The first route of top run 6 broke slew or capacitance limits on 55 long nets inside the 15% margins, so the top
# repairs 30% inside them.
export CAP_MARGIN = 30
export SLEW_MARGIN = 30

# Clock tree
# Of top run 10's 2,252 hold delay cells, 14 were needed where sign-off looks (runs/flow_cells.rst). A margin of 0.2 ns
# put one on nearly every scan path, whose hold needs none at the 0.05 ns uncertainty of either mode, so the top takes
# the lane's 0.05 ns, and the ECO stage mends what the extraction shows. The output ports' hold is left to the ECO
# stage (flow/hsd/clock_match.tcl). The calibration macros' data inputs get delay cells to 0.6 ns on placement
# estimates, the margin measured at the lane's banks, whose hold time rises as the routed slew falls
# (flow/hsd_lane/config.mk).
export HOLD_SLACK_MARGIN = 0.05
export HSD_MACRO_HOLD_MARGIN = A_DIN* 0.60 * 0.20

# Clock trunks and matching
export PRE_CTS_TCL = $(FLOW_DIR)/hsd/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hsd/clock_match.tcl
