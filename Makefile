# Nisava-HSD build

PROJECT_DIR := $(CURDIR)
FLOW_DIR := $(PROJECT_DIR)/flow
BUILD := $(PROJECT_DIR)/build

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
NUM_CORES ?= 4

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# Content stamps
# A stage runs again only when the hash of its inputs changes, so a fresh checkout beside an existing build/ redoes nothing.
define stamp
@mkdir -p $(dir $(1)); \
new=$$({ echo "$(patsubst $(PROJECT_DIR)/%,%,$(2))"; cat $(2); } | sha256sum | cut -c1-64); \
if [ "$$(cat $(1) 2>/dev/null)" != "$$new" ]; then echo "$$new" > $(1); echo "$(notdir $(1)) changed"; fi
endef

# ORFS for one block: $(call orfs,block,rtl files)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
  FLOW_DIR=$(FLOW_DIR) PROJECT_DIR=$(PROJECT_DIR) RTL_FILES="$(2)" NUM_CORES=$(NUM_CORES)

COMMON_SETUP = $(FLOW_DIR)/common/orfs.mk
COMMON_FLOORPLAN = $(addprefix $(FLOW_DIR)/common/,tracks.tcl layers.tcl rows.tcl scan.tcl pins.tcl)
COMMON_PLACE = $(addprefix $(FLOW_DIR)/common/,global_place.tcl spares.tcl scan_stitch.tcl detail_place.tcl ties.tcl supplies.tcl)
COMMON_ROUTE = $(addprefix $(FLOW_DIR)/common/,layers.tcl edge_diodes.tcl decaps.tcl route_antennas.tcl spacers.tcl)

.PHONY: all lane top lane-synth lane-floorplan lane-place lane-report lane-cts lane-route lane-final lane-views
.PHONY: top-synth top-floorplan top-place top-report top-cts top-route top-final
all: lane top

# ---------------------------------------------------------------------------
# hsd_lane

LANE := $(BUILD)/hsd_lane
LANE_RTL = $(foreach file,$(RTL_FILES),$(if $(filter hsd_lane% hsd_sram_512x64.sv hsd_clock_gate.sv,$(notdir $(file))),$(file)))
LANE_RESULTS := $(LANE)/results
LANE_STAMPS := $(LANE)/stamps
LANE_SETUP := $(FLOW_DIR)/hsd_lane/config.mk $(COMMON_SETUP)
LANE_SDC := $(PROJECT_DIR)/constraints/hsd_lane_func.sdc
LANE_FLOORPLAN := $(addprefix $(FLOW_DIR)/hsd_lane/,floorplan.tcl macros.tcl pins.tcl pdn.tcl) $(COMMON_FLOORPLAN)

lane: lane-place lane-report lane-final lane-views
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-report: $(LANE)/reports/placed.rpt
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.gds
lane-views: $(LANE)/views/hsd_lane.lef

$(LANE_STAMPS)/synth: FORCE
	$(call stamp,$@,$(LANE_RTL) $(LANE_SETUP) $(LANE_SDC))

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth
	$(call orfs,hsd_lane,$(LANE_RTL)) do-yosys-canonicalize do-yosys do-1_synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.v

$(LANE_STAMPS)/floorplan: $(LANE_RESULTS)/1_synth.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/1_2_yosys.v $(LANE_SETUP) $(LANE_SDC) $(LANE_FLOORPLAN))

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan
	$(call orfs,hsd_lane,$(LANE_RTL)) do-floorplan

$(LANE_STAMPS)/place: $(LANE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/2_floorplan.odb $(LANE_SETUP) $(LANE_SDC) $(COMMON_PLACE))

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place
	$(call orfs,hsd_lane,$(LANE_RTL)) do-place

# Placed timing and figures
$(LANE_STAMPS)/report: $(LANE_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/3_place.odb $(LANE_SDC) $(FLOW_DIR)/common/report_placed.tcl $(FLOW_DIR)/hsd_lane/paths.tcl)

$(LANE)/reports/placed.rpt: $(LANE_STAMPS)/report
	@mkdir -p $(dir $@)
	$(call orfs,hsd_lane,$(LANE_RTL)) CORNERS=slow HSD_REPORT=$@ \
	  RUN_SCRIPT=$(FLOW_DIR)/common/report_placed.tcl RUN_LOG_NAME_STEM=placed_report run

# Clock tree, for the views
$(LANE_STAMPS)/cts: $(LANE_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/3_place.odb $(LANE_SETUP) $(LANE_SDC) $(FLOW_DIR)/common/post_cts.tcl $(FLOW_DIR)/common/eco_lib.tcl)

$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts
	$(call orfs,hsd_lane,$(LANE_RTL)) do-cts

# Global and detailed route, then filler cells
$(LANE_STAMPS)/route: $(LANE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/4_cts.odb $(LANE_SETUP) $(COMMON_ROUTE))

$(LANE_RESULTS)/5_3_fillcell.odb: $(LANE_STAMPS)/route
	$(call orfs,hsd_lane,$(LANE_RTL)) do-5_1_grt do-5_2_route do-5_3_fillcell

# ECO stage: what the extracted parasitics still show is mended on the routed database.
$(LANE_STAMPS)/eco: $(LANE_RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/5_3_fillcell.odb $(LANE_SETUP) $(LANE_SDC) $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/eco_lib.tcl $(FLOW_DIR)/common/eco_extract.tcl $(FLOW_DIR)/common/spacers.tcl $(FLOW_DIR)/hsd_lane/eco.tcl)

# The extraction runs in sessions of its own, before and after each round of repair (flow/common/eco_extract.tcl).
# The reroute of a round moves wires beside the nets that it routes again, and in lane run 17 it left one
# clk_core-to-clk_half register input at -0.018 ns of hold that had been over the margin before it. A second round
# mends what the first round's extraction still shows, on its database; it leaves the database as it is when nothing
# is under the margins.
$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/eco
	$(call orfs,hsd_lane,$(LANE_RTL)) do-5_route.sdc
	$(call orfs,hsd_lane,$(LANE_RTL)) HSD_ECO_STEM=5_4_eco_before \
	  RUN_SCRIPT=$(FLOW_DIR)/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract_before run
	$(call orfs,hsd_lane,$(LANE_RTL)) RUN_SCRIPT=$(FLOW_DIR)/hsd_lane/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(call orfs,hsd_lane,$(LANE_RTL)) HSD_ECO_STEM=5_4_eco_after HSD_ECO_INPUT=5_route.odb \
	  RUN_SCRIPT=$(FLOW_DIR)/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract_after run
	$(call orfs,hsd_lane,$(LANE_RTL)) HSD_ECO_INPUT=5_route.odb HSD_ECO_PARASITICS=5_4_eco_after HSD_ECO_PREFIX=eco2 \
	  RUN_SCRIPT=$(FLOW_DIR)/hsd_lane/eco.tcl RUN_LOG_NAME_STEM=5_4_eco2 run
	$(call orfs,hsd_lane,$(LANE_RTL)) HSD_ECO_STEM=5_4_eco_after2 HSD_ECO_INPUT=5_route.odb \
	  RUN_SCRIPT=$(FLOW_DIR)/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract_after2 run

# Final database, its report and GDS
$(LANE_STAMPS)/final: $(LANE_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$(LANE_RESULTS)/5_route.odb $(LANE_SETUP))

$(LANE_RESULTS)/6_final.gds: $(LANE_STAMPS)/final
	$(call orfs,hsd_lane,$(LANE_RTL)) do-finish do-gds

# Abstract and timing views for the top
# Each Liberty view is written in a session with its corner alone, because with several corners loaded every view takes
# the slow corner's clock-to-output. The views come from the final database. CI synthesizes the top on views taken
# after the clock tree (LANE_VIEW_STAGE=4_cts), since it does not route the lane.
LANE_VIEW_STAGE ?= 6_final
LANE_VIEW_INPUT = $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_RESULTS)/6_final.gds,$(LANE_RESULTS)/4_cts.odb)

$(LANE_STAMPS)/views: $(LANE_VIEW_INPUT) FORCE
	$(call stamp,$@,$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb $(LANE_SETUP) $(FLOW_DIR)/common/abstract.tcl \
	  $(FLOW_DIR)/common/eco_lib.tcl $(PROJECT_DIR)/scripts/antenna_values.py)

# Antenna values go on the abstract's pins from the same database (scripts/antenna_values.py), and a pin left without
# one stops the rule.
ANTENNA_VALUES = openroad -no_init -no_splash -python -exit $(PROJECT_DIR)/scripts/antenna_values.py

$(LANE)/views/hsd_lane.lef: $(LANE_STAMPS)/views
	@mkdir -p $(dir $@)
	for corner in fast typ slow; do \
	  $(call orfs,hsd_lane,$(LANE_RTL)) CORNERS=$$corner HSD_VIEWS=$(LANE)/views HSD_VIEW_STAGE=$(LANE_VIEW_STAGE) \
	    RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
	$(ANTENNA_VALUES) $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb $@ | tee $(LANE)/logs/antenna_values.log

# Deliberate fault
# abstract_pin_renamed.sed renames cfg_enable in a copy of the abstract, and that pin must be reported without values.
.PHONY: lane-views-catches
lane-views-catches: $(LANE)/views/hsd_lane.lef
	@mkdir -p $(LANE)/checks
	sed -f $(PROJECT_DIR)/tests/faults/abstract_pin_renamed.sed $< > $(LANE)/checks/hsd_lane_renamed.lef
	! $(ANTENNA_VALUES) $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb $(LANE)/checks/hsd_lane_renamed.lef \
	  > $(LANE)/checks/antenna_values_fault.log 2>&1
	grep "^ANTENNA FAIL: pin cfg_enable_renamed of .* gets no value" $(LANE)/checks/antenna_values_fault.log
	grep "^ANTENNA FAIL: port cfg_enable has no pin" $(LANE)/checks/antenna_values_fault.log

# ---------------------------------------------------------------------------
# hsd

TOP := $(BUILD)/hsd
TOP_RESULTS := $(TOP)/results
TOP_STAMPS := $(TOP)/stamps
TOP_RTL = $(foreach file,$(RTL_FILES),$(if $(filter hsd_lane% hsd_sram_512x64.sv,$(notdir $(file))),,$(file)))
TOP_SETUP := $(FLOW_DIR)/hsd/config.mk $(COMMON_SETUP)
TOP_SDC := $(PROJECT_DIR)/constraints/hsd_func.sdc
TOP_FLOORPLAN := $(addprefix $(FLOW_DIR)/hsd/,floorplan.tcl macros.tcl pins.tcl pdn.tcl) $(COMMON_FLOORPLAN)
LANE_VIEWS = $(LANE)/views/hsd_lane.lef $(wildcard $(LANE)/views/hsd_lane_*.lib)

top: top-place top-report top-final
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-report: $(TOP)/reports/placed.rpt
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_STAMPS)/synth: $(LANE)/views/hsd_lane.lef FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SETUP) $(TOP_SDC) $(LANE_VIEWS))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/1_2_yosys.v $(TOP_SETUP) $(TOP_SDC) $(TOP_FLOORPLAN) $(LANE_VIEWS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views do-floorplan

$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SETUP) $(TOP_SDC) $(COMMON_PLACE) $(LANE_RESULTS)/scan_chains.txt)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views do-place

$(TOP_STAMPS)/report: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(FLOW_DIR)/common/report_placed.tcl $(FLOW_DIR)/hsd/paths.tcl $(LANE_VIEWS))

$(TOP)/reports/placed.rpt: $(TOP_STAMPS)/report
	@mkdir -p $(dir $@)
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views CORNERS=slow HSD_REPORT=$@ \
	  RUN_SCRIPT=$(FLOW_DIR)/common/report_placed.tcl RUN_LOG_NAME_STEM=placed_report run

# Clock trunks, local trees and matching
$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/3_place.odb $(TOP_SETUP) $(TOP_SDC) $(FLOW_DIR)/common/post_cts.tcl \
	  $(FLOW_DIR)/common/eco_lib.tcl $(FLOW_DIR)/hsd/clock.tcl $(FLOW_DIR)/hsd/clock_match.tcl \
	  $(LANE)/views/hsd_lane_latency_slow.tcl)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views do-cts

# Global and detailed route, then filler cells
$(TOP_STAMPS)/route: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/4_cts.odb $(TOP_SETUP) $(COMMON_ROUTE))

$(TOP_RESULTS)/5_3_routed.odb: $(TOP_STAMPS)/route
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views do-5_1_grt do-5_2_route do-5_3_fillcell
	cp $(TOP_RESULTS)/5_3_fillcell.odb $@

# Trunk trim on the extraction of the routed top (flow/hsd/trunk_trim.tcl)
# The lane clock window is measured at every lane's pins, one corner a session (flow/hsd/trunk_window.tcl), and the
# trim adds or removes delay buffers on the trunks where the slow corner's offset is more than half a buffer step. Its
# result is the 5_3_fillcell.odb that the ECO stage reads.
TRUNK_WINDOW = $(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views RUN_SCRIPT=$(FLOW_DIR)/hsd/trunk_window.tcl

$(TOP_STAMPS)/trim: $(TOP_RESULTS)/5_3_routed.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/5_3_routed.odb $(TOP_SETUP) $(TOP_SDC) $(FLOW_DIR)/common/eco_lib.tcl \
	  $(FLOW_DIR)/common/eco_extract.tcl $(FLOW_DIR)/common/spacers.tcl $(FLOW_DIR)/hsd/trunk_window.tcl $(FLOW_DIR)/hsd/trunk_trim.tcl \
	  $(FLOW_DIR)/hsd/clock_span.tcl)

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/trim
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views HSD_ECO_STEM=5_3_trim HSD_ECO_INPUT=5_3_routed.odb \
	  RUN_SCRIPT=$(FLOW_DIR)/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_extract_trim run
	for corner in slow fast; do \
	  $(TRUNK_WINDOW) CORNERS=$$corner HSD_ECO_STEM=5_3_trim HSD_ECO_INPUT=5_3_routed.odb \
	    HSD_WINDOW_FILE=$(TOP_RESULTS)/5_3_window_$$corner.txt HSD_QTR_FILE=$(TOP_RESULTS)/5_3_qtr_$$corner.txt \
	    RUN_LOG_NAME_STEM=5_3_window_$$corner run || exit 1; \
	done
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views HSD_WINDOW_FILE=$(TOP_RESULTS)/5_3_window_slow.txt \
	  HSD_QTR_FILE=$(TOP_RESULTS)/5_3_qtr_slow.txt RUN_SCRIPT=$(FLOW_DIR)/hsd/trunk_trim.tcl RUN_LOG_NAME_STEM=5_3_trim run

$(TOP_STAMPS)/eco: $(TOP_RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,$@,$(TOP_RESULTS)/5_3_fillcell.odb $(TOP_SETUP) $(TOP_SDC) $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/eco_lib.tcl $(FLOW_DIR)/common/eco_extract.tcl $(FLOW_DIR)/common/eco_measure.tcl $(FLOW_DIR)/common/spacers.tcl $(FLOW_DIR)/hsd/eco.tcl $(FLOW_DIR)/hsd/trunk_window.tcl $(FLOW_DIR)/hsd/clock_span.tcl $(PROJECT_DIR)/constraints/hsd_shift.sdc)

# Hold is measured one mode and one corner a session (flow/common/eco_measure.tcl), and the lists drive the repair.
TOP_ECO_LISTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_RESULTS)/5_4_hold_$(mode)_$(corner).txt))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views do-5_route.sdc
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views HSD_ECO_STEM=5_4_eco_before \
	  RUN_SCRIPT=$(FLOW_DIR)/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract_before run
	for mode in func shift; do for corner in slow fast; do \
	  $(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views CORNERS=$$corner \
	    HSD_SDC=$(PROJECT_DIR)/constraints/hsd_$$mode.sdc HSD_ECO_HOLD_MARGIN=0.15 \
	    HSD_ECO_LIST=$(TOP_RESULTS)/5_4_hold_$${mode}_$$corner.txt \
	    RUN_SCRIPT=$(FLOW_DIR)/common/eco_measure.tcl RUN_LOG_NAME_STEM=5_4_measure_$${mode}_$$corner run || exit 1; \
	done; done
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views HSD_ECO_LISTS="$(TOP_ECO_LISTS)" \
	  RUN_SCRIPT=$(FLOW_DIR)/hsd/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views HSD_ECO_STEM=5_4_eco_after HSD_ECO_INPUT=5_route.odb \
	  RUN_SCRIPT=$(FLOW_DIR)/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract_after run
	for corner in slow fast; do \
	  $(TRUNK_WINDOW) CORNERS=$$corner HSD_ECO_STEM=5_4_eco_after HSD_ECO_INPUT=5_route.odb \
	    HSD_WINDOW_FILE=$(TOP_RESULTS)/5_4_window_$$corner.txt HSD_QTR_FILE=$(TOP_RESULTS)/5_4_qtr_$$corner.txt \
	    RUN_LOG_NAME_STEM=5_4_window_$$corner run || exit 1; \
	done

# Final database, its report and GDS with the lanes' GDS merged
$(TOP_STAMPS)/final: $(TOP_RESULTS)/5_route.odb $(LANE_RESULTS)/6_final.gds FORCE
	$(call stamp,$@,$(TOP_RESULTS)/5_route.odb $(TOP_SETUP) $(LANE_RESULTS)/6_final.gds)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final
	$(call orfs,hsd,$(TOP_RTL)) LANE_VIEWS=$(LANE)/views LANE_GDS=$(LANE_RESULTS)/6_final.gds do-finish do-gds

# ---------------------------------------------------------------------------
# Own checks on the final layout

FLAT = bash $(PROJECT_DIR)/scripts/flat_timing.sh
FLAT_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef
UTILIZATION = openroad -no_init -no_splash -python -exit $(PROJECT_DIR)/scripts/utilization.py
CHECKS := $(BUILD)/checks

.PHONY: own-checks flat-timing clock-check utilization own-checks-catch flat-timing-catches clock-check-catches
.PHONY: utilization-catches

# The final stage writes the database and SPEF beside the GDS.
$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef: $(LANE_RESULTS)/6_final.gds ;
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.gds ;

# DR3: clock spread over the 256 stack capture registers and the capture paths' slack, per corner (runs/reports)
.PHONY: capture-report
capture-report: $(LANE_RESULTS)/6_final.gds
	$(call orfs,hsd_lane,$(LANE_RTL)) RUN_SCRIPT=$(PROJECT_DIR)/scripts/capture_report.tcl RUN_LOG_NAME_STEM=capture_report run

own-checks: flat-timing clock-check utilization

flat-timing: $(FLAT_INPUTS)
	$(FLAT) -w $(BUILD)/flat_timing timing $(FLAT_INPUTS)

clock-check: $(FLAT_INPUTS)
	$(FLAT) -w $(BUILD)/clock_check clocks $(FLAT_INPUTS)

utilization: $(LANE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	$(UTILIZATION) $(LANE_RESULTS)/3_place.odb $(TOP_RESULTS)/6_final.odb --final $(LANE_RESULTS)/6_final.odb

# Deliberate faults
# lane_clock_late.tcl brings clk_core into lane 1 about 1 ns late, gated_group_late.tcl one gated group of lane 2 2 ns
# late, and floorplan_squeezed.py cuts the lane core to 80% of its height and moves lane 1 20 um west. Each check must fail on them where the fault is.
own-checks-catch: flat-timing-catches clock-check-catches utilization-catches lane-views-catches

flat-timing-catches: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)
	! $(FLAT) -f $(PROJECT_DIR)/tests/faults/lane_clock_late.tcl -w $(CHECKS)/flat_timing_fault timing $(FLAT_INPUTS) \
	  > $(CHECKS)/flat_timing_fault.log 2>&1
	grep "^FLAT FAIL" $(CHECKS)/flat_timing_fault.log
	grep -E "^edge [a-z]+ [a-z]+ u_lane1 hold: -" $(CHECKS)/flat_timing_fault.log
	! grep "did not run" $(CHECKS)/flat_timing_fault.log

clock-check-catches: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)
	! $(FLAT) -f $(PROJECT_DIR)/tests/faults/lane_clock_late.tcl -w $(CHECKS)/clock_check_fault clocks $(FLAT_INPUTS) \
	  > $(CHECKS)/clock_check_fault.log 2>&1
	grep "^CLOCKS FAIL" $(CHECKS)/clock_check_fault.log
	grep -E "^clock clk_core [a-z]+: .* insertion [0-9.]+ ns at u_lane1/" $(CHECKS)/clock_check_fault.log
	grep -E "^CLOCKS FAIL: .*u_lane1 clk_half - clk_core -[0-9.]+ ns outside 0\.18" $(CHECKS)/clock_check_fault.log
	! grep "did not run" $(CHECKS)/clock_check_fault.log
	! $(FLAT) -f $(PROJECT_DIR)/tests/faults/gated_group_late.tcl -w $(CHECKS)/clock_check_gated clocks $(FLAT_INPUTS) \
	  > $(CHECKS)/clock_check_gated.log 2>&1
	grep -E "^CLOCKS FAIL: .*gated clk_[a-z]+ insertion [0-9.]+ ns over 5\.1" $(CHECKS)/clock_check_gated.log
	! grep "did not run" $(CHECKS)/clock_check_gated.log

utilization-catches: $(LANE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(CHECKS)
	openroad -no_init -no_splash -python -exit $(PROJECT_DIR)/tests/faults/floorplan_squeezed.py \
	  $(LANE_RESULTS)/3_place.odb $(TOP_RESULTS)/6_final.odb $(CHECKS)/hsd_lane_squeezed.odb $(CHECKS)/hsd_squeezed.odb
	! $(UTILIZATION) $(CHECKS)/hsd_lane_squeezed.odb $(CHECKS)/hsd_squeezed.odb > $(CHECKS)/utilization_fault.log 2>&1
	grep "^UTILIZATION FAIL: lane utilization" $(CHECKS)/utilization_fault.log
	grep -E "^UTILIZATION FAIL: .*channel u_lane1 to [^ ]+ [0-9.]+ um over 40 um" $(CHECKS)/utilization_fault.log

# ---------------------------------------------------------------------------
# Sign-off and hand-off

.PHONY: signoff handoff

# Levels in order (outside CI, hours): the lane to GDS, its sign-off and its views from that final database, then the
# top on those views, its sign-off, whose levels check reads the lane's report of the same build, and the own checks.
# The own checks' deliberate faults run after them, whatever the verdict.
signoff:
	status=0; \
	$(MAKE) lane-final lane-views || exit 1; \
	bash scripts/signoff.sh hsd_lane || status=1; \
	$(MAKE) top-final || exit 1; \
	bash scripts/signoff.sh hsd || status=1; \
	$(MAKE) own-checks-catch || status=1; \
	exit $$status

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_LANE_RESULTS ?= $(LANE_RESULTS)
HANDOFF_MODEL = sta -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_DIR)/scripts/handoff_model.tcl
HANDOFF_SDC = sta -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_DIR)/scripts/handoff_sdc.tcl
HANDOFF_NETLISTS = HSD_TOP_NETLIST=$(HANDOFF)/hsd.v HSD_LANE_NETLIST=$(HANDOFF)/hsd_lane/hsd_lane.v HSD_WORK=$(HANDOFF_WORK)

# ORFS session on one level's final results: $(call handoff_orfs,block,results folder)
handoff_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1) RESULTS_DIR=$(2) \
  LOG_DIR=$(HANDOFF_WORK)/$(1)/logs REPORTS_DIR=$(HANDOFF_WORK)/$(1)/reports OBJECTS_DIR=$(HANDOFF_WORK)/$(1)/objects \
  FLOW_DIR=$(FLOW_DIR) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES) LANE_VIEWS=$(HANDOFF)/hsd_lane

.PHONY: handoff-catches

# GDS, abstracts, Liberty views per corner, netlists, parasitics per corner and constraints of both modes, checked
# against flat timing
handoff: $(HANDOFF)/README

$(HANDOFF)/README: $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_LANE_RESULTS)/6_final.gds
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/hsd_lane $(HANDOFF_WORK)
	$(call handoff_orfs,hsd_lane,$(HANDOFF_LANE_RESULTS)) HSD_HANDOFF=$(HANDOFF)/hsd_lane \
	  RUN_SCRIPT=$(FLOW_DIR)/common/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views run
	$(call handoff_orfs,hsd,$(HANDOFF_TOP_RESULTS)) HSD_HANDOFF=$(HANDOFF) \
	  RUN_SCRIPT=$(FLOW_DIR)/common/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views run
	$(ANTENNA_VALUES) $(HANDOFF_LANE_RESULTS)/6_final.odb $(HANDOFF)/hsd_lane/hsd_lane.lef \
	  | tee $(HANDOFF_WORK)/antenna_values.log
	$(ANTENNA_VALUES) $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF)/hsd.lef | tee -a $(HANDOFF_WORK)/antenna_values.log
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/hsd.gds
	for corner in fast typ slow; do \
	  $(HANDOFF_NETLISTS) HSD_LEVEL=hsd_lane HSD_CORNER=$$corner HSD_LANE_SPEF=$(HANDOFF)/hsd_lane/hsd_lane_$$corner.spef \
	    HSD_SDCS="$(PROJECT_DIR)/constraints/hsd_lane_func.sdc $(PROJECT_DIR)/constraints/hsd_func_mode.sdc" \
	    HSD_LIB=$(HANDOFF)/hsd_lane/hsd_lane_$$corner.lib \
	    $(HANDOFF_MODEL) > $(HANDOFF_WORK)/hsd_lane_$$corner.log 2>&1 || exit 1; \
	  $(HANDOFF_NETLISTS) HSD_LEVEL=hsd HSD_CORNER=$$corner HSD_TOP_SPEF=$(HANDOFF)/hsd_$$corner.spef \
	    HSD_LANE_SPEF=$(HANDOFF)/hsd_lane/hsd_lane_$$corner.spef \
	    HSD_SDCS="$(PROJECT_DIR)/constraints/hsd_func.sdc $(PROJECT_DIR)/constraints/hsd_func_mode.sdc" \
	    HSD_LIB=$(HANDOFF)/hsd_$$corner.lib $(HANDOFF_MODEL) > $(HANDOFF_WORK)/hsd_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  held=$$([ $$mode = func ] && echo $(PROJECT_DIR)/constraints/hsd_func_mode.sdc); \
	  $(HANDOFF_NETLISTS) HSD_LEVEL=hsd HSD_CORNER=slow HSD_TOP_SPEF=$(HANDOFF)/hsd_slow.spef \
	    HSD_LANE_SPEF=$(HANDOFF)/hsd_lane/hsd_lane_slow.spef HSD_SDCS="$(PROJECT_DIR)/constraints/hsd_$$mode.sdc $$held" \
	    HSD_OUT=$(HANDOFF)/hsd_$$mode.sdc $(HANDOFF_SDC) > $(HANDOFF_WORK)/hsd_$$mode.sdc.log 2>&1 || exit 1; \
	done
	bash $(PROJECT_DIR)/scripts/compare_views.sh -w $(HANDOFF_WORK)/views $(HANDOFF) | tee $(HANDOFF_WORK)/views.log
	bash $(PROJECT_DIR)/scripts/handoff_readme.sh $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_TOP_RESULTS) $(HANDOFF_LANE_RESULTS) \
	  > $(HANDOFF)/README.tmp
	mv $(HANDOFF)/README.tmp $(HANDOFF)/README

# Deliberate fault
# view_hold_shifted.tcl lowers the hold check of tap1_valid by 0.1 ns in copies of the views, and the comparison must
# fail on that port.
handoff-catches: $(HANDOFF)/README
	! bash $(PROJECT_DIR)/scripts/compare_views.sh -f $(PROJECT_DIR)/tests/faults/view_hold_shifted.tcl \
	  -w $(HANDOFF_WORK)/views_fault $(HANDOFF) > $(HANDOFF_WORK)/views_fault.log 2>&1
	grep "^VIEWS FAIL" $(HANDOFF_WORK)/views_fault.log
	grep -E "^over (slow|fast) taps hold: tap1_valid view 0\.[0-9]+ ns better than flat" $(HANDOFF_WORK)/views_fault.log
	! grep "did not run" $(HANDOFF_WORK)/views_fault.log

# ---------------------------------------------------------------------------
# Checks

LANE_SETTINGS = $(COMMON_SETUP) $(FLOW_DIR)/hsd_lane/config.mk
TOP_SETTINGS = $(COMMON_SETUP) $(FLOW_DIR)/hsd/config.mk
CHECK_FLOORPLAN = openroad -no_init -no_splash -python -exit $(PROJECT_DIR)/scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-catches check-placed signoff-early ci-flow ci

check-floorplan: lane-place top-place
	$(CHECK_FLOORPLAN) hsd_lane $(LANE_RESULTS)/3_place.odb $(LANE_SETTINGS)
	$(CHECK_FLOORPLAN) hsd $(TOP_RESULTS)/3_place.odb $(TOP_SETTINGS)

# The settings in tests/cases break the routing layer, utilization and keep-out targets, and each must be reported.
check-floorplan-catches: lane-place
	@mkdir -p $(LANE)/checks
	! $(CHECK_FLOORPLAN) hsd_lane $(LANE_RESULTS)/3_place.odb $(LANE_SETTINGS) \
	    $(PROJECT_DIR)/tests/cases/hsd_lane_bad_floorplan.mk > $(LANE)/checks/bad_floorplan.log 2>&1
	grep "^FAIL settings: MAX_ROUTING_LAYER" $(LANE)/checks/bad_floorplan.log
	grep "^FAIL settings: HSD_UTILIZATION" $(LANE)/checks/bad_floorplan.log
	grep "^FAIL settings: HSD_MACRO_HALO" $(LANE)/checks/bad_floorplan.log

# Constraints that match nothing, unconstrained endpoints, illegal placement and open supplies, in both modes
check-placed: lane-place
	for mode in func shift; do \
	  $(call orfs,hsd_lane,$(LANE_RTL)) CORNERS=slow HSD_SDC=$(PROJECT_DIR)/constraints/hsd_lane_$$mode.sdc \
	    RUN_SCRIPT=$(FLOW_DIR)/common/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode run || exit 1; \
	done

signoff-early: lane-place top-synth
	signoff run signoff/hsd_lane.toml --early $(LANE_RESULTS)/3_place.odb
	signoff run signoff/hsd.toml --early $(TOP_RESULTS)/1_synth.v

# CI: the lane through placement, held to its constraints, placement, supplies and floorplan targets
ci-flow: check-placed
	$(CHECK_FLOORPLAN) hsd_lane $(LANE_RESULTS)/3_place.odb $(LANE_SETTINGS)

# Landing checks, the test command of the README
ci:
	bash scripts/ci.sh
