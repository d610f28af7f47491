# CONE SYNTHESIS
# An ECO's new logic, built again on its own within a delay budget, for speed.
read_liberty $::env(CONE_LIBERTY)
set_dont_use $::env(CONE_DONT_USE)
read_rtl -top $::env(CONE_TOP) $::env(CONE_RTL)
read_sdc $::env(CONE_SDC)
synthesize
report_results
write_netlist -flat $::env(CONE_NETLIST)
