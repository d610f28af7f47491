# PORT BUDGETS ON THE TREE
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(RSMP_FUNC_SDC)
estimate_parasitics -placement

# REPAIR
# scan_en and scan_mode are held constant in both modes, so repair sees no slew on their nets or on
# the logic that they feed, such as the reset bypass; sign-off still holds them to the slew limit.
# The holds are lifted for this one repair.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_mode scan_en}]
repair_timing_helper
detailed_placement
check_placement -verbose
