# SCAN ENABLE LEAVES
# scan_en reaches every scan flop and clock gate. It is held constant in both timing modes, so repair
# sees no slew to mend below the port. Leaf buffers are placed here by location, each at the centre
# of the pins that it drives, and kept from timing repair, which else rebuilt them with small
# inverters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
set leaf_fanout 16
set leaf_span_um 300

# Groups are halved along their longer side until each has at most limit pins and spans at most
# span database units, so that no leaf wire wanders off to a few far pins.
proc groups_of {items limit span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
        return [list $items]
    }
    set wide [expr {$width >= $height}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [groups_of [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [groups_of [lrange $sorted $half end] $limit $span]]
}

# FLATTEN
# Timing-driven placement buffers the held ports with small inverter chains. The cells that it added
# are taken out again, each pin going back to the port at the polarity it had, so that scan_en gets the tree
# below and scan_mode a plain net that the repairs after the tree and after routing can buffer.
proc strip_port_cone {port_name} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    set removed {}
    set sinks {}
    set pending [list [list $port_net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set inserted [regexp {^(rebuffer|split|buffer|wire|max_cap|max_length)\d+$} [$inst getName]]
            if {$inserted && [regexp {__(buf|inv|clkbuf|clkinv)_\d+$} $master -> kind] && ![$inst isDoNotTouch]} {
                set output ""
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} {
                        set output $pin
                    }
                }
                set flip [expr {$kind in {inv clkinv} ? !$inverted : $inverted}]
                lappend pending [list [$output getNet] $flip]
                lappend removed $inst
            } else {
                lappend sinks [list $iterm $inverted]
            }
        }
    }
    foreach item $sinks {
        if {[lindex $item 1]} {
            error "$port_name reaches [[[lindex $item 0] getInst] getName] inverted"
        }
    }
    foreach item $sinks {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne $port_net} {
            $iterm disconnect
            $iterm connect $port_net
        }
    }
    foreach inst $removed {
        set nets {}
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                lappend nets [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    utl::info FLW 905 "$port_name: [llength $removed] placement buffers taken out, [llength $sinks] pins on the port."
}

strip_port_cone scan_en
strip_port_cone scan_mode

set enable [[$block findBTerm scan_en] getNet]
set items {}
foreach iterm [$enable getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEAVES
# Only the leaves are built here. Their inputs stay on the port, whose net the repair after the clock
# tree buffers with its own slew targets, so no branch spans the die unrepaired.
set tree_cells {}
set tree_nets {}
set count 0
if {[llength $items] > 1} {
    foreach group [groups_of $items $leaf_fanout [expr {$leaf_span_um * $dbu}]] {
        set buffer [odb::dbInst_create $block $leaf_master "scan_enable_buffer_$count"]
        set net [odb::dbNet_create $block "scan_enable_$count"]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $enable
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree_cells $buffer
        lappend tree_nets $net
        incr count
    }
}
foreach cell $tree_cells {
    $cell setDoNotTouch 1
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
global_connect

# Every enable pin must still hang on a driven net.
set open 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0)} {
        incr open
    }
}
if {$open > 0} {
    error "$open scan enable pins hang on an undriven net"
}
utl::info FLW 903 "Built the scan enable leaves: $count buffers."
