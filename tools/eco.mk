# ECO STEPS
# Kept apart from tools.mk, whose content stamp starts the whole flow again on every change.
# CONE SYNTHESIS OF AN ECO
# The ECO patch script fills in {rtl}, {sdc}, {netlist} and {top} for each cone.
CONE_SYNTHESIZE = CONE_LIBERTY=$(SLOW_CELLS) CONE_DONT_USE="$(SYNTH_DONT_USE) sky130_fd_sc_hd__df* sky130_fd_sc_hd__dl*" \
	CONE_RTL={rtl} CONE_SDC={sdc} CONE_NETLIST={netlist} CONE_TOP={top} gatesyn tools/cone_synth.tcl

# ECO LAYOUT HOOKS
# Procedures of eco/eco_layout.tcl that take the router's own options.
ECO_LAYOUT_HOOKS = tools/eco_hooks.tcl
