# Top power grid: own grid in the centre and bands, TopMetal2 straps over everything joined to the lanes' TopMetal1 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Centre and bands
# TopMetal2 carries chip power across the whole strip and is the block's supply pin layer.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# TopMetal1 pairs repeat every 25.2 um, so that each 30 um channel between lanes holds a VDD and a VSS strap for its rows.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 25.20 -offset 6.30
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 60.00 -offset 20.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes
define_pdn_grid -name lanes -macro -cells hsd_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Calibration macros
# As in the lanes, Metal5 stripes cross the macros' Metal4 supply pins and join the TopMetal1 straps above.
define_pdn_grid -name calibration -macro -cells RM_IHPSG13_1P_1024x32_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid calibration -layer Metal5 -width 2.00 -pitch 24.00 -offset 8.00
add_pdn_connect -grid calibration -layers {Metal4 Metal5}
add_pdn_connect -grid calibration -layers {Metal5 TopMetal1}
