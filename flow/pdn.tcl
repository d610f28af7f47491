# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The met5 straps are the chip's own straps across the block, fed at the west and east edges, so they
# run from edge to edge and are the block's power pins. Each VSS strap runs 3.4 um below its VDD strap,
# the spacing of the ring sides of a turned SRAM, so that both land on the phase buffer's lower ring.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing 1.8 -pitch 27.2 -offset 11.8 -nets {VSS VDD} -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# Each SRAM ring has its vertical sides on met4, and the met5 straps that cross them are joined by vias.
# The phase buffer is turned by R90, so its met4 ring sides run under the straps instead.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
