# After the clock tree: constraints against the built tree, then timing repair
# The port delays follow the mean register arrival once the tree exists, so the SDC is read again before any
# repair; repairing against the pre-tree delays fills every input with hold buffers.
set ::clock_tree_built 1
read_sdc $::env(HSD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
