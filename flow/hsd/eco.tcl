# hsd ECO stage on the routed database
# Hold is mended to 0.1 ns over the nominal extraction, which covers sign-off's 0.88 scaling of wire delay at the
# fast corner on the short paths that miss.
set ::env(HSD_ECO_HOLD_MARGIN) 0.10
set ::env(HSD_ECO_SETUP_MARGIN) 0.0
source $::env(FLOW_DIR)/common/eco.tcl
