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
