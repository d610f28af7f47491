# SCAN CHAINS
# Sixteen chains: scan_in[0] and scan_out[0] carry the cfg_clk flops, index 1 the adc_clk flops and
# indexes 2 to 15 fourteen balanced chains of core flops. Each chain is ordered along a serpentine
# over the placement, so it needs a first global placement; with the pins fixed the flow skips that
# step, and it runs here instead. The chains are stitched again, from scratch, after the final
# global placement, which moves the flops far from their first places.
global block flops row_height clock_of_net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 14
set row_height 40.0

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# CLOCK DOMAINS
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_source {net} {
    global clock_of_net
    set key [$net getName]
    if {[info exists clock_of_net($key)]} {
        return $clock_of_net($key)
    }
    set source unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    set driver [net_driver $net]
    if {$source eq "unknown" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {clkp_\d+$} $master]} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
            set source [clock_source [[$inst findITerm A] getNet]]
        }
    }
    set clock_of_net($key) $source
    return $source
}

# FLOPS
# A synchronizer's first stage takes its data from another domain or from a constant; a chain must
# not end on one, or its scan output would start a crossing.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set falling [regexp {_(sdfbbn|sdfrtn)_} [[$inst getMaster] getName]]
    dict set flops [$inst getName] [list $inst $domain $x $y $falling]
}

dict for {name entry} $flops {
    lassign $entry inst domain
    set first 0
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
        set driver [net_driver $data]
        if {$driver ne "NULL"} {
            set source [$driver getInst]
            if {[dict exists $flops [$source getName]]} {
                set first [expr {[lindex [dict get $flops [$source getName]] 1] ne $domain}]
            } elseif {[string match "*conb*" [[$source getMaster] getName]]} {
                set first 1
            }
        }
    }
    dict lappend flops $name $first
}

# ORDER
proc serpentine {names} {
    global flops row_height
    set keyed {}
    foreach name $names {
        lassign [dict get $flops $name] inst domain x y falling first
        set row [expr {int(floor($y / $row_height))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {1 - $falling}] $row $along $name]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {lindex $item 3}]
}

proc end_on_late_stage {chain} {
    global flops
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![lindex [dict get $flops [lindex $chain $index]] 5]} {
            set tail [lindex $chain $index]
            set chain [lreplace $chain $index $index]
            return [linsert $chain end $tail]
        }
    }
    error "every flop of a chain is a synchronizer's first stage"
}

set by_domain [dict create cfg_clk {} adc_clk {} clk {}]
dict for {name entry} $flops {
    set domain [lindex $entry 1]
    if {![dict exists $by_domain $domain]} {
        error "flop $name is clocked from $domain"
    }
    dict lappend by_domain $domain $name
}

set chains [list [serpentine [dict get $by_domain cfg_clk]] [serpentine [dict get $by_domain adc_clk]]]
set core [serpentine [dict get $by_domain clk]]
set total [llength $core]
for {set index 0} {$index < $core_chains} {incr index} {
    set from [expr {$index * $total / $core_chains}]
    set to [expr {($index + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core $from $to]
}

# STITCH
foreach name [dict keys $flops] {
    set pin [[lindex [dict get $flops $name] 0] findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc is_buffer {inst} {
    regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]
}

# A port buffer from the flow sits between each scan_in pin and its chain.
proc chain_head {net} {
    set loads [lsearch -all -inline -not [$net getITerms] [net_driver $net]]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        return [[$buffer findITerm X] getNet]
    }
    return $net
}

# Buffers and inverters left without a load once a scan output takes another driver.
proc drop_unloaded {inst} {
    while {[regexp {__(clk|buf)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        if {$input eq "NULL"} {
            return
        }
        set driver [net_driver $input]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-8s %6s  %s" chain domain flops "head ... tail"]
set index 0
foreach chain $chains {
    set chain [end_on_late_stage $chain]
    set previous [chain_head [port_net "scan_in\[$index\]"]]
    foreach name $chain {
        set inst [lindex [dict get $flops $name] 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # Walk back through the buffers in front of scan_out to the one that the tail drives.
    set out_net [port_net "scan_out\[$index\]"]
    set driver [net_driver $out_net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set before [net_driver [$input getNet]]
        if {$before eq "NULL" || ![is_buffer [$before getInst]]} {
            break
        }
        set driver $before
    }
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne "NULL"} {
            set old [$driver getInst]
            $driver disconnect
            drop_unloaded $old
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        set tail [[lindex [dict get $flops [lindex $chain end]] 0] getLocation]
        $buffer setLocation {*}$tail
        $buffer setPlacementStatus PLACED
    }
    set domain [lindex [dict get $flops [lindex $chain 0]] 1]
    puts $report [format "%-5d %-8s %6d  %s ... %s" $index $domain [llength $chain] [lindex $chain 0] [lindex $chain end]]
    incr index
}
close $report

# Tie cells that only held the scan outputs low are left without a load.
foreach inst [$block getInsts] {
    if {![string match "*conb*" [[$inst getMaster] getName]]} {
        continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set loaded 1
        }
    }
    if {!$loaded} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                $iterm disconnect
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
    }
}
global_connect
utl::info FLW 902 "Stitched [llength $chains] scan chains over [dict size $flops] flops."
