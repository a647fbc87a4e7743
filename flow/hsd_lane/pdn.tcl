# Lane power grid: Metal1 rails, Metal5 across the banks, TopMetal1 straps as supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Banks
# The banks' supply pins run upright on Metal4 and the core grid does not reach them, so Metal5 stripes cross them and join
# the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid banks -layer Metal5 -width 2.00 -pitch 24.00 -offset 8.00
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
