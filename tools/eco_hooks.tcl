# ECO LAYOUT HOOKS
# laypnr hands an extraction to its timer at once, and its repair keeps cells and the clock tree in
# place (-skip_cell_moves). Its hold repair also pads ends that meet the margin narrowly, 66 buffers
# on the first ECO 1 run, unless told to mend only the ends that miss it.
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

proc repair_timing_eco {} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_last_gasp -skip_cell_moves
    repair_timing -hold -hold_margin 0.05 -hold_missed_only -skip_pin_swap -skip_last_gasp -skip_cell_moves
}
