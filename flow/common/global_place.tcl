# After global placement: spare cells, then the scan chains by location
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
