# ROUTED REPAIR
# The last slew, capacitance, setup and hold misses are mended on extracted parasitics, and the nets
# that change are routed again. With -case_ports the nets of scan_en and scan_mode, which are constant
# in both modes, are repaired too.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args {-case_ports -slew_margin 20 -cap_margin 10} -hold_margin 0.05
