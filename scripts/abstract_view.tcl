read_db $::env(DB_IN)

# ABSTRACT
# Every layer that the block uses is closed over the whole die, so the chip routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

# NETLIST
# Cells without a signal pin (taps, fill, decaps) stay out. The antenna diodes stay in, since the
# chip's LVS sees them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
