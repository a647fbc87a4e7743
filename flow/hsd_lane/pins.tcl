# Lane pins by side

source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]

# South: tap, clocks, resets, configuration, sequencing and scan, in the gap between the south banks
# The clocks sit in the middle of the row, next to the resets and the tap.
set south [ports_of {scan_in* scan_out* test_mode scan_enable edge_west cfg_enable cfg_blocks* cfg_valid cfg_addr* \
  cfg_data* rst_core_n clk_core clk_half rst_half_n tap_valid tap_sof tap_data* seq_start seq_first cfg_peak_min*}]
place_pin_row $south south $die_centre 0.48 {Metal2 Metal4}

# North: result and status, between the north banks
set north [ports_of {stat_sof stat_strip_done stat_sof_err res_valid res_first res_tag* res_peak_valid* res_peak0* res_peak1*}]
place_pin_row $north north $die_centre 0.48 {Metal2 Metal4}

# East and west: edge link, in the middle of the logic band
set band_centre [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]
place_pin_row [ports_of {edge_in_valid edge_in_addr* edge_in_data*}] west $band_centre 0.84 {Metal3 Metal5}
place_pin_row [ports_of {edge_out_valid edge_out_addr* edge_out_data*}] east $band_centre 0.84 {Metal3 Metal5}
