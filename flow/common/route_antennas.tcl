# Antenna repair after detailed routing
# ORFS's own repair after the router cannot place a diode among the decaps (SKIP_ANTENNA_REPAIR_POST_DRT), so the
# spacers are lifted around each round (flow/common/spacers.tcl).
source $::env(FLOW_DIR)/common/spacers.tcl

set rounds 0
while { [check_antennas] && $rounds < 5 } {
  set spacers [hsd_lift_spacers]
  repair_antennas
  hsd_restore_spacers $spacers
  detailed_route {*}$::all_args
  incr rounds
}
