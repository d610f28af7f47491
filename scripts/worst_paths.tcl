# CORNERS
set libs $::env(CELL_LIB_DIR)
define_corners slow fast
read_liberty -corner slow $libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

# DESIGN AND CONSTRAINTS
# The port budgets count from the mean clock arrival, so the tree is taken as built before the SDC.
read_db $::env(DB_IN)
set ::clock_tree_built 1
source $::env(SDC_IN)
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off extracts each corner on its own. A single file, such as the flow's, serves both.
set fast_spef [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : $::env(SPEF_SLOW)}]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $fast_spef

# WORST PATHS
foreach {corner side} {slow max slow min fast min} {
    puts [format "worst %-4s %s %8.4f ns" $corner [expr {$side eq "max" ? "setup" : "hold "}] \
        [worst_slack -$side -corner $corner]]
}

# The report sorts every path group's worst path by slack, and only the first is kept.
foreach {corner side} {slow max slow min fast min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4
    set text [sta::redirect_string_end]
    set next [string first "\nStartpoint:" $text 1]
    puts [string trimright [expr {$next < 0 ? $text : [string range $text 0 $next]}]]
    puts ""
}
