# CONNECTIVITY DUMP
# One line for every cell, signal pin and port, so that the patch script reads the routed start and
# the new synthesis in the same form.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
if {[info exists ::env(DEF_IN)]} {
    read_def $::env(DEF_IN)
} else {
    read_verilog $::env(NETLIST_IN)
    link_design $::env(ECO_TOP)
}

set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] {*}$location \
        [$inst getPlacementStatus] [$inst getOrient]] "\t"]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] $name [$iterm getIoType]] "\t"]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $out [join [list port [$bterm getName] $name [$bterm getIoType]] "\t"]
}
close $out
