# SETTINGS
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner comes first because it sets the units, and the macros come last.
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# SOURCES
set list_file $::env(SYNTH_FILE_LIST)
set list_dir [file dirname $list_file]
set sources {}
set handle [open $list_file]
foreach line [split [read $handle] "\n"] {
    set word [string trim $line]
    if {$word eq "" || [string match "#*" $word] || [string match "//*" $word]} {
        continue
    }
    if {[regexp {^(?:\+incdir\+|-I)(.+)$} $word -> folder]} {
        read_rtl -include $folder
        continue
    }
    if {![file exists $word]} {
        set word [file join $list_dir $word]
    }
    lappend sources $word
}
close $handle
read_rtl -top $top -parameter LANES=$::env(SYNTH_LANES) {*}$sources

# REGISTERS
# Every register keeps its name and polarity, so the layout, the scan chains and the equivalence
# check find the registers of the RTL, constant and equal ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates are instantiated by hand and must survive even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# SYNTHESIS
# The inner stages guide the equivalence check and leave the netlist as it is. Stages of an
# earlier run are removed first, so that none is left behind for the check to read.
file delete -force $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage -flat > $::env(SYNTH_REPORT_DIR)/cells.rpt
report_design_area > $::env(SYNTH_REPORT_DIR)/area.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORT_DIR)/paths.rpt
write_netlist -flat -paths $netlist
