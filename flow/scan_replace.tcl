# SCAN FLOPS
# Every flip-flop becomes its scan twin with the same drive, keeping its name and connections.
# The scan data pins stay open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} [[$inst getMaster] getName] -> kind size]} {
        lappend flops [list $inst $kind $size]
    }
}

set replaced 0
foreach entry $flops {
    lassign $entry inst kind size
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
    if {$twin eq "NULL"} {
        error "no scan flop for [[$inst getMaster] getName] ([$inst getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr replaced
}
utl::info FLW 901 "Replaced $replaced flip-flops by scan flops."
