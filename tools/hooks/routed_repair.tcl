# ROUTED REPAIR
# The last slew, capacitance, setup and hold misses are mended on extracted parasitics, and the nets
# that change are routed again. With -case_ports the nets of scan_en and scan_mode, which are constant
# in both modes, are repaired too.
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK SPREAD
# The tree builder balances on estimated wires. Where the layout asks for it (ROUTED_CLOCK_SKEW, in
# ns), the routed trees are evened out on extracted wires first, then the SRAM clock pins are brought
# within the same spread, and the timing repair then sees them.
if {[info exists ::env(ROUTED_CLOCK_SKEW)] && $::env(ROUTED_CLOCK_SKEW) ne ""} {
    repair_clock_tree -no_timing -max_skew $::env(ROUTED_CLOCK_SKEW) \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
    # The SRAM clock pins, which the tree repair leaves alone, by OpenROAD's commands.
    source flow/macro_clock_pins.tcl
}

repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args {-case_ports -slew_margin 20 -cap_margin 10} -hold_margin 0.05
