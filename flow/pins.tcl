# PINS
# Each interface sits on its own edge, in bit order, centred where its logic sits.
proc die_edges {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    return [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
}

proc ports_in_order {names} {
    set ordered {}
    foreach name $names {
        set bits [get_ports -quiet "$name\\\[*\\\]"]
        if {[llength $bits] == 0} {
            lappend ordered $name
            continue
        }
        set indexed {}
        foreach port $bits {
            regexp {\[(\d+)\]$} [get_name $port] -> index
            lappend indexed [list $index [get_name $port]]
        }
        foreach pair [lsort -integer -index 0 $indexed] {
            lappend ordered [lindex $pair 1]
        }
    }
    return $ordered
}

proc place_along {names edge centre pitch} {
    lassign [die_edges] left bottom right top
    set ports [ports_in_order $names]
    set vertical [expr {$edge in {west east}}]
    set step [expr {$vertical ? -$pitch : $pitch}]
    set start [expr {$centre - $step * ([llength $ports] - 1) / 2.0}]
    set layer [expr {$vertical ? "met3" : "met2"}]
    foreach port $ports {
        switch $edge {
            west  { set location [list $left $start] }
            east  { set location [list $right $start] }
            north { set location [list $start $top] }
            south { set location [list $start $bottom] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $step}]
    }
}

lassign [die_edges] left bottom right top
set middle [expr {($bottom + $top) / 2.0}]
set width [expr {$right - $left}]
place_along {adc_clk adc_rst_n adc_aux_valid adc_aux_data adc_meas_valid adc_meas_data} west $middle 5.44
place_along {out_ready out_valid out_data} east $middle 5.44
place_along {scan_mode scan_en scan_in scan_out} north [expr {$left + 0.25 * $width}] 5.52
place_along {cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata} north [expr {$left + 0.45 * $width}] 5.52
place_along {clk rst_n} south [expr {$left + 0.5 * $width}] 11.04
