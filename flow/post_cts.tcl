# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(RSMP_FUNC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
