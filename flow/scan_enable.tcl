# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. It is held constant in both timing modes, so repair
# may see no slew to mend on it; where the port still drives the pins itself, a tree of buffers is
# built here by location, each buffer at the centre of the pins that it drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set leaf_fanout 32
set branch_fanout 12

proc groups_of {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [groups_of [lrange $sorted 0 [expr {$half - 1}]] $limit] [groups_of [lrange $sorted $half end] $limit]]
}

# Repair may have buffered the port already; a tree is then left as it is.
set enable [[$block findBTerm scan_en] getNet]
set items {}
foreach iterm [$enable getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set level 0
set limit $leaf_fanout
set count 0
while {[llength $items] > $limit} {
    set parents {}
    foreach group [groups_of $items $limit] {
        set name "scan_enable_buffer_${level}_$count"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "scan_enable_${level}_$count"]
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
        lappend parents [list [$buffer findITerm A] $x $y]
        incr count
    }
    set items $parents
    set limit $branch_fanout
    incr level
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
utl::info FLW 903 "Built the scan enable tree: $count buffers on $level levels."
