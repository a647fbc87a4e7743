# After detailed placement: shared ties, then supplies
source $::env(FLOW_DIR)/common/ties.tcl
source $::env(FLOW_DIR)/common/supplies.tcl
