# START DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(RSMP_FUNC_SDC)
set_propagated_clock [all_clocks]

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# SUPPLY CONNECTIONS
# The DEF does not carry the grid script's global connections, which the new cells need.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_LOG) w]

proc note {text} {
    puts $::report $text
    flush $::report
    puts "ECO: $text"
}

proc slacks {stage} {
    foreach corner {slow fast} {
        note [format "%-9s %-4s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}

# EXTRACTION AND REPAIR
# The timer gets the extracted parasitics through a SPEF file. The router's own hooks, named by
# ECO_HOOKS, may replace these two procedures with its own options.
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco_extracted.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/eco_extracted.spef
    }
}

proc repair_timing_eco {} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_last_gasp
    repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_last_gasp
}

if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
    source $::env(ECO_HOOKS)
}

# SIGN-OFF PARASITICS
# Where the revision asks for sign-off's extraction, it replaces the one above and that of the hooks.
# OpenROAD's extractor reads the layout as DEF, and each corner gets its own file.
set signoff_parasitics [expr {[info exists ::env(ECO_EXTRACT_COMMAND)] && $::env(ECO_EXTRACT_COMMAND) ne ""}]
if {$signoff_parasitics} {
    proc extract {} {
        write_def $::env(RESULTS_DIR)/eco_extract.def
        exec {*}$::env(ECO_EXTRACT_COMMAND) >& $::env(LOG_DIR)/eco_extract.log
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
        }
    }
}

# START TIMING
# The start is timed on its own extracted parasitics, which gives the figures before the change.
if {$signoff_parasitics} {
    extract
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_START_SPEF)
    }
}
slacks start

# START RECORD
proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set start_cells {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers

# NET PIN SNAPSHOTS
# A net whose pins differ from the snapshot has to be routed again.
proc pin_snapshot {} {
    set snapshot {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

proc changed_nets {before} {
    set changed {}
    set after [pin_snapshot]
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# PATCH
set before_patch [pin_snapshot]
global_route -start_incremental

set patch [open $::env(ECO_PATCH)]
set added 0
set removed 0
set rewired 0
while {[gets $patch line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            lassign $fields - name master x y
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "cannot create $name of $master"
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr added
        }
        connect {
            lassign $fields - name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$block findNet $net_name]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                error "cannot connect $name/$pin to $net_name"
            }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
                incr rewired
            }
            $iterm connect $net
        }
        port {
            lassign $fields - name - net_name
            set bterm [$block findBTerm $name]
            $bterm disconnect
            $bterm connect [$block findNet $net_name]
            incr rewired
        }
        remove {
            odb::dbInst_destroy [$block findInst [lindex $fields 1]]
            incr removed
        }
    }
}
close $patch
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
global_connect
note "patch: $added cells added, $removed removed, $rewired pins rewired"

# DRIVE OF THE NEW CELLS AND OF THE NETS THEY JOIN
# The cone comes mapped at the smallest drive. A new cell whose output spans more than 60 um from its
# first place takes the next drive, over 120 um the one after and over 400 um the largest, so that
# repair needs no buffers on its nets, which would count as added cells. A start cell of a small drive
# whose net the patch changed takes the same rule from 120 um on.
set dbu [$block getDbUnitsPerMicron]

proc output_span {inst} {
    set span 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            set location [[$pin getInst] getLocation]
            lappend xs [lindex $location 0]
            lappend ys [lindex $location 1]
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set span [expr {max($span, ($width + $height) / double($::dbu))}]
    }
    return $span
}

proc take_drive {inst span} {
    if {![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> family size]} {
        return 0
    }
    set wanted [expr {$span > 400 ? {8 4 2} : ($span > 120 ? {4 2} : ($span > 60 ? {2} : {}))}]
    foreach drive $wanted {
        set master [$::db findMaster ${family}_$drive]
        if {$master ne "NULL" && $drive > $size} {
            $inst swapMaster $master
            return 1
        }
    }
    return 0
}

set resized_new 0
set resized_start 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr resized_new [take_drive $inst [output_span $inst]]
    }
}
foreach name [changed_nets $before_patch] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells [$inst getName]] || [$inst isDoNotTouch] || [$inst isFixed]
        || [regexp {clkbuf|clkinv|dlclkp|_(4|6|8|12|16)$} $master]} {
        continue
    }
    set span [output_span $inst]
    if {$span > 120} {
        incr resized_start [take_drive $inst $span]
    }
}
note "patch: $resized_new new cells and $resized_start start cells take a larger drive"

# LEGALIZATION
# Every cell of the start that keeps its master is locked, so the legalizer moves only new and
# resized cells into free sites beside them.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} {
            continue
        }
        lassign [dict get $::start_cells $name] master status
        if {$master eq [[$inst getMaster] getName] && $status in {PLACED LOCKED}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# ROUTING
# The nets whose pins changed lose their wires, the global routes of the edited nets are updated, and
# the detailed router starts from the wires that are left.
proc route_changes {nets} {
    set count 0
    foreach name $nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
    return $count
}

proc moved_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}

legalize
set routed [route_changes [lsort -unique [concat [changed_nets $before_patch] [moved_nets]]]]
note "patch: $routed nets routed again"

# CLOCK TREE
# The tree is frozen. Its buffers, inverters, gates and nets are kept from timing repair, and let go
# again for routing, since the new flops hang on some of its leaf nets.
proc clock_tree {} {
    set cells {}
    set nets {}
    set pending {}
    foreach port {clk adc_clk cfg_clk} {
        lappend pending [[$::block findBTerm $port] getNet]
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {__(clkbuf|clkinv|buf|inv|clkinvlp|sdlclkp|dlclkp)_\d+$} $master]} {
                continue
            }
            if {[regexp {dlclkp} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list [dict values $cells] [dict values $nets]]
}

proc hold_clock_tree {value} {
    lassign [clock_tree] cells nets
    foreach inst $cells {
        $inst setDoNotTouch $value
    }
    foreach net $nets {
        $net setDoNotTouch $value
    }
    return [llength $cells]
}

# TIMING REPAIR
# Limits, setup and hold are mended on extracted parasitics with the margins of the flow, and the
# nets that the repair touched are routed again.
extract
slacks patched

set before_repair [pin_snapshot]
global_route -start_incremental
note "clock tree: [hold_clock_tree 1] cells held"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_eco
hold_clock_tree 0
legalize
set routed [route_changes [lsort -unique [concat [changed_nets $before_repair] [moved_nets]]]]
note "repair: $routed nets routed again"
extract
slacks repaired

# ANTENNAS
# Rerouted nets can break the antenna rules again, so the check and repair run until none is left.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    note "antennas: $violations violating nets in round $round"
    if {$violations == 0} {
        break
    }
    set before_antennas [pin_snapshot]
    global_route -start_incremental
    repair_antennas -ratio_margin 20
    legalize
    route_changes [lsort -unique [concat [changed_nets $before_antennas] [moved_nets]]]
}

# FILL AND RESULTS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract
slacks final

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
close $report
