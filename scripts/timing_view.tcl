# LIBRARIES
# The SRAMs have a typical view only, which stands in at every corner.
read_liberty $::env(CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}

# DESIGN
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# PARASITICS
# Each rules file of the kit holds one model, so the corner always takes model 0 of its own file.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)

# TIMING MODEL
write_timing_model -library_name rsmp_$::env(CORNER) -cell_name rsmp $::env(LIB_OUT)

# LATENCY
# Insertion delay of each clock at this corner, without the derates that the model carries.
unset_timing_derate
sta::redirect_string_begin
foreach clock [all_clocks] {
    report_clock_latency -clocks [get_name $clock] -digits 3
}
set report [open $::env(LATENCY_OUT) w]
puts -nonewline $report [sta::redirect_string_end]
close $report
