# SCAN CHAINS AND ENABLE AFTER THE FINAL GLOBAL PLACEMENT
source flow/scan_stitch.tcl
source flow/scan_enable.tcl
