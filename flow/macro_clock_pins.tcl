# MACRO CLOCK PINS
# The routed repair evens out the register clock pins of each tree on extracted wires, but not the
# SRAMs' clock pins, which hang on leaves of their own. Where the layout asks for a routed spread
# (ROUTED_CLOCK_SKEW, in ns), each SRAM clock pin is brought into a window around the registers:
# their range, widened at each end by half of what they leave of that spread, so that registers and
# SRAM clock pins together stay within it.
#
# Only clock buffers whose whole fan-out ends at SRAM clock pins are touched, so no register's clock
# changes. Each step resizes the one such buffer that brings the pins nearest to the window, judged
# on the extracted wires as they stand, and no SRAM clock pin's slew may grow past the larger of its
# own at the round's start and the registers' worst. A pin that is still early then gets a buffer
# of its own beside it. The changed nets are routed again and extracted, and each round reports
# every pin; a round with nothing to change ends the step. What stays outside is left to the
# project's target check, which judges the spread on the final layout.
#
# Arrivals are the late ones at the slow corner with the constraints' 5% derates, which stretch every
# figure alike: a spread held to 0.25 ns here is 0.238 ns without them.

namespace eval macro_clock {
    variable limit [expr {double($::env(ROUTED_CLOCK_SKEW))}]
    variable cells $::env(MACRO_CLOCK_CELLS)
    variable rounds 3
    variable steps 12
}

proc macro_clock::is_macro {pin} {
    return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

proc macro_clock::is_buffer {cell} {
    return [expr {[lsearch -exact $macro_clock::cells [get_property $cell ref_name]] >= 0}]
}

proc macro_clock::arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc macro_clock::slew {pin} {
    return [get_property $pin slew_max_rise]
}

proc macro_clock::driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set out [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $out] != 1} {
        return ""
    }
    return [get_cells -of_objects $out]
}

# The SRAM clock pins behind a buffer, or an empty list if any other pin hangs behind it.
proc macro_clock::macro_sinks {cell} {
    set out [get_pins -of_objects $cell -filter "direction==output"]
    set sinks {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction==input"] {
        set inst [get_cells -of_objects $load]
        if {[is_macro $load]} {
            lappend sinks $load
        } elseif {[is_buffer $inst]} {
            set below [macro_sinks $inst]
            if {![llength $below]} {
                return {}
            }
            lappend sinks {*}$below
        } else {
            return {}
        }
    }
    return $sinks
}

# Buffers between a clock pin and the tree that serve SRAM clock pins alone, nearest first.
proc macro_clock::chain {pin} {
    set chain {}
    set cell [driver $pin]
    while {$cell ne "" && [is_buffer $cell] && [llength [macro_sinks $cell]]} {
        lappend chain $cell
        set cell [driver [get_pins -of_objects $cell -filter "direction==input"]]
    }
    return $chain
}

# How far the SRAM clock pins lie outside the window, in ns summed, or a large figure where a pin's
# slew passes its limit.
proc macro_clock::cost {pins lo hi slew_limits} {
    set cost 0.0
    foreach pin $pins limit $slew_limits {
        set a [arrival $pin]
        set cost [expr {$cost + max(0.0, $lo - $a, $a - $hi)}]
        if {[slew $pin] > $limit + 1e-4} {
            set cost [expr {$cost + 1000.0}]
        }
    }
    return $cost
}

proc macro_clock::report {clock pins lo hi} {
    foreach pin $pins {
        set a [arrival $pin]
        set mark [expr {$a < $lo ? "early" : ($a > $hi ? "late" : "")}]
        puts [format "macro clock: %-8s %-52s %.3f ns %s" $clock [get_full_name $pin] $a $mark]
    }
}

# Routes the given nets again, taken in the order of their names.
proc macro_clock::route_again {nets} {
    set block [ord::get_db_block]
    set names {}
    foreach net $nets {
        lappend names [$net getName]
    }
    foreach name [lsort -unique $names] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route
}

# Legalizes the new and resized cells alone.
proc macro_clock::legalize {moved} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc macro_clock::balance {} {
    variable limit
    variable cells
    variable rounds
    variable steps
    set rcx [list -ext_model_file $::env(RCX_RULES)]
    for {set round 1} {$round <= $rounds} {incr round} {
        extract_parasitics {*}$rcx
        set edits 0
        set moved {}
        set nets {}
        set started 0
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set macros {}
            set least 1e9
            set most -1e9
            set slew_worst 0.0
            foreach pin [all_registers -clock $name -clock_pins] {
                if {[is_macro $pin]} {
                    lappend macros $pin
                    continue
                }
                set a [arrival $pin]
                set least [expr {min($least, $a)}]
                set most [expr {max($most, $a)}]
                set slew_worst [expr {max($slew_worst, [slew $pin])}]
            }
            set slew_limits {}
            foreach pin $macros {
                lappend slew_limits [expr {max($slew_worst, [slew $pin])}]
            }
            if {![llength $macros] || $least > $most} {
                continue
            }
            set room [expr {max(0.0, ($limit - ($most - $least)) / 2.0)}]
            set lo [expr {$least - $room}]
            set hi [expr {$most + $room}]
            puts [format "macro clock: round %d, %s registers %.3f to %.3f ns, window %.3f to %.3f ns" \
                $round $name $least $most $lo $hi]
            report $name $macros $lo $hi
            set cost [cost $macros $lo $hi $slew_limits]
            if {$cost == 0.0} {
                continue
            }
            if {!$started} {
                global_route -start_incremental
                set started 1
            }

            # Resizing, one buffer at a time.
            for {set step 0} {$step < $steps && $cost > 0.0} {incr step} {
                set tried {}
                foreach pin $macros {
                    set a [arrival $pin]
                    if {$a >= $lo && $a <= $hi} {
                        continue
                    }
                    foreach cell [chain $pin] {
                        if {[lsearch -exact $tried $cell] < 0} {
                            lappend tried $cell
                        }
                    }
                }
                set best ""
                set best_cost $cost
                foreach cell $tried {
                    set was [get_property $cell ref_name]
                    foreach master $cells {
                        if {$master eq $was} {
                            continue
                        }
                        replace_cell $cell $master
                        set trial [cost $macros $lo $hi $slew_limits]
                        if {$trial < $best_cost - 1e-4} {
                            set best_cost $trial
                            set best [list $cell $master $was]
                        }
                    }
                    replace_cell $cell $was
                }
                if {$best eq ""} {
                    break
                }
                lassign $best cell master was
                replace_cell $cell $master
                puts [format "macro clock: %s from %s to %s, %.3f ns outside the window left" \
                    [get_full_name $cell] $was $master $best_cost]
                set cost $best_cost
                set inst [sta::sta_to_db_inst $cell]
                lappend moved $inst
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0} {
                        lappend nets $net
                    }
                }
                incr edits
            }

            # A pin still early gets a buffer of its own beside it.
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            foreach pin $macros {
                if {[arrival $pin] >= $lo} {
                    continue
                }
                set iterm [sta::sta_to_db_pin $pin]
                lassign [$iterm getAvgXY] found x y
                lappend nets [$iterm getNet]
                set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name macro_clock -net_name macro_clock]
                set inst [sta::sta_to_db_inst $inst]
                lappend moved $inst
                lappend nets [$iterm getNet]
                puts "macro clock: [$inst getName] ([lindex $cells 0]) in front of [get_full_name $pin]"
                incr edits
            }
        }
        if {!$edits} {
            if {$started} {
                global_route -end_incremental
            }
            return
        }
        global_connect
        legalize $moved
        route_again $nets
    }
    extract_parasitics {*}$rcx
    foreach clock [all_clocks] {
        set macros {}
        foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
            if {[is_macro $pin]} {
                lappend macros $pin
            }
        }
        foreach pin $macros {
            puts [format "macro clock: after %d rounds %-52s %.3f ns" $rounds [get_full_name $pin] [arrival $pin]]
        }
    }
}

if {[info exists ::env(ROUTED_CLOCK_SKEW)] && $::env(ROUTED_CLOCK_SKEW) ne ""} {
    macro_clock::balance
}
