# hsd_lane: ORFS setup

export DESIGN_NAME = hsd_lane
export DESIGN_NICKNAME = hsd_lane
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/hsd_lane_func.sdc

include $(FLOW_DIR)/common/orfs.mk

# Banks
BANK = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hsd_lane/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/hsd_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hsd_lane/macros.tcl
export PDN_TCL = $(FLOW_DIR)/hsd_lane/pdn.tcl
export HSD_UTILIZATION = 0.53
export HSD_MACRO_HALO = 10

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/common/layers.tcl

# Clock trees
# clk_half has a shallower tree than clk_core (0.900 against 1.287 ns of mean register latency at the slow corner in
# lane run 4), so its root gets delay buffers until both arrive together at the registers; the top then delivers both
# at the pins inside the lane clock window of the constraints (doc/plan.rst, Clocking).
export HSD_BALANCE = clk_core clk_half

# Bank inputs before the first route
# On lane run 4, the bank data inputs' hold slack fell by up to 0.53 ns from the placement estimate to the routed
# extraction (median 0.16 to 0.31 ns a bank): the estimate gives their long nets about three times the routed slew
# and wire delay, and the banks' hold time rises as the slew falls. The address and control pins moved by 0.05 ns at
# most. Delay cells go in front of each pin under these margins after the tree, so that the first detailed route
# carries them and the ECO stage has little left to mend (runs/closure.rst).
export HSD_MACRO_HOLD_MARGIN = A_DIN* 0.60 * 0.15
