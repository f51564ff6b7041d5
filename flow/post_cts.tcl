# Port budgets from the built tree, then the timing repair that the flow skips

# at_mean_arrival gives each port delay a reference pin only once the tree
# exists, so the SDC is read again here, before any repair.
set ::clock_tree_built 1
read_sdc $::env(BIARRITZ_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
