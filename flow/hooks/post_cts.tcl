# Port budgets count from the built tree, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(RXV_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
