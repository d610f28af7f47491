# CORNERS
set libs $::env(CELL_LIB_DIR)
define_corners slow fast
read_liberty -corner slow $libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $::env(SRAM_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

# DESIGN
# The router's own database, or a DEF with its LEFs for a tool that cannot read that database.
if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF_IN)
}
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# The tree's own spread is measured without the 5% derates, which the timing checks apply to every
# path and which would otherwise widen the range by a tenth of the latency.
unset_timing_derate
if {[info exists ::env(SPEF_IN)]} {
    read_spef $::env(SPEF_IN)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# LATENCY AND SKEW
# Latency runs from the earliest to the latest rising arrival at the clock's register and macro clock
# pins. The setup skew is that of the worst launching and capturing pair, clock gate enables included,
# with CRPR and without the clock uncertainty.

# OpenSTA's reports bypass the Tcl channels, so they are caught in a string.
proc report_text {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
}

proc figure {pattern text} {
    if {[regexp $pattern $text -> value]} {
        return $value
    }
    return -
}

set report [open $::env(REPORT) w]
puts $report "# corner clock sinks latency_min latency_max latency_spread setup_skew"
foreach corner {slow fast} {
    # One skew report for every clock: OpenROAD's report_clock_skew fails when given -clocks.
    set skews [report_text {report_clock_skew -setup -scenes $corner -digits 3}]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sinks [llength [all_registers -clock $name -clock_pins]]
        set latency [report_text {report_clock_latency -clocks $name -scenes $corner -digits 3}]
        set least -
        set most -
        set spread -
        regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*\n\s*(-?[\d.]+)\s+skew} $latency -> least most spread
        set skew ""
        regexp "Clock $name\n(.*?)setup skew" $skews -> skew
        set source [figure {(-?[\d.]+)\s+source latency} $skew]
        set target [figure {(-?[\d.]+)\s+target latency} $skew]
        set crpr [figure {(-?[\d.]+)\s+CRPR} $skew]
        set path_skew -
        if {$source ne "-" && $target ne "-"} {
            set path_skew [format %.3f [expr {$source + $target + ($crpr eq "-" ? 0.0 : $crpr)}]]
        }
        puts $report [format "%-5s %-8s %6d %7s %7s %7s %7s" $corner $name $sinks $least $most $spread $path_skew]
    }
}
close $report
