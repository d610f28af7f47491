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
	SYNTH_REPORT_DIR=$(BUILD)/synth \
	SYNTH_STAGES=$(BUILD)/synth/stages
SYNTHESIZE = $(SYNTH_ENV) gatesyn tools/synth.tcl

# LAYOUT
ROUTER_EXE := $(shell command -v laypnr)
# The router's own commands stand in hooks that flow/config.mk sources by these names.
ROUTED_REPAIR_TCL = tools/hooks/routed_repair.tcl
# The tree is balanced without looking at the data paths (-no_timing). Left to spend skew on timing, it
# clocked whole lanes up to 2 ns after the free-running registers, and the repair after it closes setup
# either way.
ROUTER_CTS_ARGS = -no_timing
ROUTER_HOOKS = $(ROUTED_REPAIR_TCL)
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) \
	CTS_ARGS="$(ROUTER_CTS_ARGS)" \
	WORK_HOME=$(ORFS_WORK) \
	FLOW_BUILD=$(BUILD) \
	ROUTER_EXE=$(ROUTER_EXE) \
	NUM_CORES=$(LAYOUT_THREADS)
LAYOUT_TCL = $(ROUTER_EXE) -no_init -exit -threads $(LAYOUT_THREADS)

# EQUIVALENCE
# Every proof runs against the RTL with the stages of the synthesis run. The scan outputs are taken
# off both sides and scan_en and scan_mode are held low, so the chains are not part of the claim.
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 900
EQUIVALENCE = python3 tools/equivalence.py \
	--work $(BUILD)/equivalence \
	--stages $(BUILD)/synth/stages \
	--file-list $(RTL_LIST) \
	--top rsmp \
	--parameters LANES=$(LANES) \
	--liberty $(SLOW_CELLS) $(SRAM_SLOW_LIBS) \
	--clocks clk adc_clk cfg_clk \
	--constants scan_en=0 scan_mode=0 \
	--remove-outputs scan_out \
	--threads $(EQUIVALENCE_THREADS) \
	--budget $(EQUIVALENCE_BUDGET)

# PRESENCE
TEAM_TOOLS = gatesyn laypnr poppy eqcheck

# SIMULATION
# Command of the check scripts: {list} is a file list, {top} the bench's top module.
SIMULATE = poppy sim -f {list} --top {top} --threads 4
