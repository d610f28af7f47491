# ROUTED REPAIR
# The router's own repair on extracted parasitics, with the nets of scan_en and scan_mode included.
source $::env(ROUTED_REPAIR_TCL)

# ANTENNAS
# The router's own diodes leave some SRAM address nets within a few tenths of a percent of the limit,
# which sign-off does not grant. A fifth in hand is asked for, and the router runs again.
repair_antennas -ratio_margin 20
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

# SRAM INPUTS
source flow/macro_antennas.tcl
