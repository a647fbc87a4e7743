# Top paths named in the timing plan

# Lane result into the merge register
set lanes [get_cells -filter "ref_name == hsd_lane"]
set results [get_pins -of_objects $lanes -filter "lib_pin_name =~ res_*"]
heading "lane result to merge register"
report_checks -through $results -path_delay min_max -format end -group_path_count 4 >> $report
report_checks -through $results -path_delay max -fields {slew cap fanout} -digits 3 >> $report

# Calibration read
set calibration [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x32_c2_bm_bist"]
heading "calibration read"
report_checks -through [get_pins -of_objects $calibration -filter "direction == output"] -path_delay min_max -format end >> $report
