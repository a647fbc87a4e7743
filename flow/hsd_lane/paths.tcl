# Lane paths named in the timing plan

set banks [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Stack capture: bank output to capture register
heading "stack capture"
set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]
report_checks -through $bank_outputs -path_delay min_max -format end -group_path_count 4 >> $report
report_checks -through $bank_outputs -path_delay max -fields {slew cap fanout} -digits 3 >> $report

# Bank schedule: arbiter register to enable and address
heading "bank schedule"
set bank_controls [get_pins -of_objects $banks -filter "lib_pin_name =~ A_MEN || lib_pin_name =~ A_WEN || lib_pin_name =~ A_REN || lib_pin_name =~ A_ADDR*"]
report_checks -from [all_registers -clock_pins] -to $bank_controls -path_delay min_max -format end -group_path_count 4 >> $report
report_checks -from [all_registers -clock_pins] -to $bank_controls -path_delay max -fields {slew cap fanout} -digits 3 >> $report
