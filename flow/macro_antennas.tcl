# MACRO INPUT ANTENNAS
# The router's antenna check and OpenROAD's, which sign-off runs, judge a net into an SRAM input
# differently: on a net that also feeds a cell, OpenROAD holds the met4 of the whole net against the
# SRAM pin's gate area alone, without the driver's diffusion. Each such pin that OpenROAD fails gets a
# buffer of its own beside it, so that its net is a short stub, and the changed nets are routed again.
proc failing_macro_pins {round} {
    set base $::env(RESULTS_DIR)/5_2_macro_antennas_$round
    write_def $base.def
    set script [open $base.tcl w]
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        puts $script "read_lef $lef"
    }
    puts $script "read_def $base.def"
    puts $script "check_antennas -report_file $base.rpt"
    close $script
    exec openroad -no_init -no_splash -exit $base.tcl > $base.log 2>@1

    set block [ord::get_db_block]
    set pins {}
    set pin ""
    set report [open $base.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> instance terminal]} {
            set pin ""
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} {
                error "antenna report names an unknown instance $instance"
            }
            if {[[$inst getMaster] isBlock]} {
                set pin [$inst findITerm $terminal]
            }
        } elseif {[string match "*VIOLATED*" $line]} {
            if {$pin eq ""} {
                error "OpenROAD's antenna check fails a cell pin: $line (see $base.rpt)"
            }
            if {[lsearch -exact $pins $pin] < 0} {
                lappend pins $pin
            }
        }
    }
    close $report
    return $pins
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set round 0
set pins [failing_macro_pins $round]
while {[llength $pins]} {
    incr round
    if {$round > 3} {
        error "[llength $pins] SRAM input pins still fail OpenROAD's antenna check"
    }
    global_route -start_incremental
    foreach pin $pins {
        set net [$pin getNet]
        lassign [$pin getAvgXY] found x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set name [$net getName]
        puts "macro antenna: buffer at [[$pin getInst] getName]/[[$pin getMTerm] getName] on $name"
        set load [get_pins -quiet [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        if {[llength $load] != 1} {
            error "no single pin for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $load \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
    set pins [failing_macro_pins $round]
}
