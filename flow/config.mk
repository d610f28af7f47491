# DESIGN
export DESIGN_NAME = rsmp
export DESIGN_NICKNAME = rsmp
export PLATFORM = sky130hd
export OPENROAD_EXE = $(ROUTER_EXE)
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/rsmp.v
export SDC_FILE = constraints/rsmp_func.sdc
export RSMP_FUNC_SDC = constraints/rsmp_func.sdc

# LIBRARIES
# The SRAMs have a typical view only, which serves both corners. The run-time copy lacks the 0.04 ns
# slew limit on address and mask pins, which no cell meets.
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(FLOW_BUILD)/platform/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(FLOW_BUILD)/platform/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export DONT_USE_CELLS += sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp*

# FLOORPLAN
include $(FLOW_BUILD)/floorplan/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/macros.tcl
export MACRO_PLACE_HALO = 10 10
export IO_CONSTRAINTS = flow/pins.tcl
export PDN_TCL = flow/pdn.tcl
export FASTROUTE_TCL = flow/layers.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl

# PLACEMENT
# Repairs keep a fifth of the slew limit in hand, which sign-off's extraction took up by 4 to 10% on
# long nets.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_reorder.tcl
export PRE_DETAIL_PLACE_TCL = flow/tie_padding.tcl

# CLOCK TREE
# The tree builder's own options come from the make include (tools/README.rst).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/tie_padding.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/post_detail_route.tcl
export ROUTED_REPAIR_TCL
# Clock buffers that the routed step may resize on the way to an SRAM clock pin, or put in front of
# one (the first), where the layout asks for a routed clock spread (flow/macro_clock_pins.tcl).
export MACRO_CLOCK_CELLS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 \
	sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 \
	sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 \
	sky130_fd_sc_hd__buf_16
