# Top pins by side

source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]

# South: each tap in front of its lane's tap pins, which sit at the middle of the lane
# The lanes are placed after the pins, so their positions are taken from the same rule as in macros.tcl.
set lane_width [expr { [[[ord::get_db] findMaster hsd_lane] getWidth] / double($dbu) }]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set lane_centres [list \
  [expr { $core_left + $lane_width / 2 }] \
  [expr { $core_left + $lane_width * 1.5 + $::env(HSD_CHANNEL) }] \
  [expr { $core_right - $lane_width * 1.5 - $::env(HSD_CHANNEL) }] \
  [expr { $core_right - $lane_width / 2 }]]
foreach lane {0 1 2 3} centre $lane_centres {
  place_pin_row [ports_of [list tap${lane}_valid tap${lane}_sof tap${lane}_data*]] south $centre 0.48 {Metal2 Metal4}
}

# South centre: clock, reset, test and scan, beside the divider
set south [ports_of {scan_in* test_mode rst_n clk_core scan_enable scan_out*}]
place_pin_row $south south $die_centre 0.48 {Metal2 Metal4}

# North centre: result stream, then bus clock, reset and AHB-Lite
set north [ports_of {out_data* out_valid out_ready out_clk hclk hresetn hsel hready htrans* hwrite hsize* hburst* hprot* \
  haddr* hwdata* hrdata* hreadyout hresp irq}]
place_pin_row $north north $die_centre 0.48 {Metal2 Metal4}
