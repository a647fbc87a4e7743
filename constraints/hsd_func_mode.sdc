# Functional mode at sign-off, both levels
# The flow times the scan and test paths with these inputs free, so that shift paths get their hold repair. Sign-off's
# functional mode holds them low, as the block runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
