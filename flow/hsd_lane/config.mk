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
# The tree builder takes the strongest buffer for every level when it is given no list, and release 1.1's lane tree was
# 853 sg13g2_buf_16, 17.2 mW of the lane's 38.07 (runs/recovery.rst). A leaf drives at most eight flops, which an
# sg13g2_buf_8 does within the slew limit. On lane run 11's placement the list below cut the tree's power by 40%
# against the stock choice, for the same insertion and spread (runs/recovery.rst).
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8

# clk_half has a shallower tree than clk_core (0.900 against 1.287 ns of mean register latency at the slow corner in
# lane run 4), so its root gets delay buffers until both arrive together at the registers; the top then delivers both
# at the pins inside the lane clock window of the constraints (doc/plan.rst, Clocking).
export HSD_BALANCE = clk_core clk_half

# A gated group's tree is balanced against the rest of its clock only coarsely. On lane run 11 the gated groups came
# out 0.05 to 0.1 ns ahead of the ungated registers, the capture to window crossing took 204 of the 442 hold buffers
# after the tree, and the input ports, whose budgets count from the mean arrival, took 30 more at the pins, where
# global route then overflowed. A gate whose group is more than a third of a delay buffer ahead of the ungated
# registers of its clock gets delay buffers in front (flow/common/post_cts.tcl).
export HSD_GATE_BALANCE = 0.05

# Bank inputs before the first route
# On lane run 4, the bank data inputs' hold slack fell by up to 0.53 ns from the placement estimate to the routed
# extraction (median 0.16 to 0.31 ns a bank): the estimate gives their long nets about three times the routed slew
# and wire delay, and the banks' hold time rises as the slew falls. The address and control pins moved by 0.05 ns at
# most. Delay cells go in front of each pin under these margins after the tree, so that the first detailed route
# carries them and the ECO stage has little left to mend (runs/closure.rst).
export HSD_MACRO_HOLD_MARGIN = A_DIN* 0.60 * 0.15
