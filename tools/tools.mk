# SYNTHESIS
SYNTH_ENV = SYNTH_TOP=rsmp \
	SYNTH_NETLIST=$(BUILD)/synth/rsmp.v \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBERTY="$(SLOW_CELLS) $(SRAM_SLOW_LIBS)" \
	SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILE_LIST=$(RTL_LIST) \
	SYNTH_LANES=$(LANES) \
	SYNTH_SDC=constraints/rsmp_func.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_REPORT_DIR=$(BUILD)/synth
SYNTHESIZE = $(SYNTH_ENV) gatesyn tools/synth.tcl

# LAYOUT
ROUTER_EXE := $(shell command -v laypnr)
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	FLOW_BUILD=$(BUILD) \
	ROUTER_EXE=$(ROUTER_EXE) \
	NUM_CORES=$(LAYOUT_THREADS)
LAYOUT_TCL = $(ROUTER_EXE) -no_init -exit -threads $(LAYOUT_THREADS)

# PRESENCE
TEAM_TOOLS = gatesyn laypnr poppy eqcheck
