# CORNERS AND CONSTRAINTS
set libs $::env(CELL_LIB_DIR)
define_corners slow fast
read_liberty -corner slow $libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(DB_IN)

# The port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built [string match "*4_cts*" $::env(DB_IN)]
read_sdc $::env(SDC_IN)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# REPORTS
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -violators
