# ECO LAYOUT
# An ECO starts from the routed layout of the revision before it: eco1 from the base, eco2 from eco1,
# eco3 from eco2 and eco4 from eco3. eco5 starts from the base, since it carries ECO 4's scheduler fix
# on the base's truncation.
# eco6 and eco7 are laid out anew by the base's flow from their patched RTL. As ECOs on eco4 and eco5
# their changes come to 160 cells each against the limit of 150, and the patched select of the grid
# register misses setup by up to 0.28 ns (record r56).
ECO ?= eco1
ECO_BUILD = build/$(ECO)
ECO_NEW_LAYOUT = eco6 eco7

# The timing-driven global placement, where it may edit the netlist, can break it on these revisions
# (on eco7 it puts an inverter in front of an inverter that it should replace, and two of lane 0's
# evaluator inputs invert). The layouts laid out anew keep the placement's netlist as it is, and the
# repair after placement does the buffering and sizing.
# Their trees, balanced on estimated wires, spread 0.40 and 0.41 ns over the clk pins once extracted,
# against the 0.30 ns of the core's path budget. Before the routed repair, the routed trees' register
# clock pins are therefore evened out on extracted wires to 0.25 ns, and the SRAM clock pins, which
# that leaves alone, are brought within the same spread (flow/macro_clock_pins.tcl).
ECO_NEW_LAYOUT_SETTINGS = GPL_KEEP_OVERFLOW=0 ROUTED_CLOCK_SKEW=0.25

# Sign-off reads the SRAMs' run-time LEFs from the base's build folder for every revision, so a revision
# laid out anew writes them there too.
ECO_BASE_PLATFORM = $(foreach name,$(SRAM_NAMES),build/rsmp/platform/$(name).lib build/rsmp/platform/$(name).lef)
ECO_START_BUILD_eco2 = build/eco1
ECO_START_BUILD_eco3 = build/eco2
ECO_START_BUILD_eco4 = build/eco3
ECO_START_BUILD ?= $(or $(ECO_START_BUILD_$(ECO)),build/rsmp)
ECO_START_DEF = $(ECO_START_BUILD)/final/rsmp.def
ECO_START_SPEF = $(ECO_START_BUILD)/orfs/results/sky130hd/rsmp/base/6_final.spef
ECO_RTL_LIST = $(ECO_BUILD)/src/rtl/files.f
ECO_RESULTS = $(ECO_BUILD)/orfs/results/sky130hd/rsmp/base
ECO_PATCH_DIR = $(ECO_BUILD)/patch
ECO_THREADS = 4
ECO_LIBERTY = $(SLOW_CELLS) $(foreach name,$(SRAM_NAMES),$(ECO_START_BUILD)/platform/$(name).lib)
ECO_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach name,$(SRAM_NAMES),$(ECO_START_BUILD)/platform/$(name).lef)
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ECO_BUILD)/orfs \
	FLOW_BUILD=$(ECO_BUILD) \
	ROUTER_EXE=$(ROUTER_EXE) \
	NUM_CORES=$(ECO_THREADS)
ECO_TCL = $(ROUTER_EXE) -no_init -exit -threads $(ECO_THREADS)

.PHONY: eco-layout eco-patch eco-report eco-frozen
# The patched copy and its synthesis decide by their own content stamps whether they run again.
eco-layout:
	$(MAKE) --no-print-directory ECO=$(ECO) eco-source
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST)
ifneq ($(filter $(ECO),$(ECO_NEW_LAYOUT)),)
	$(MAKE) --no-print-directory final BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST) $(ECO_NEW_LAYOUT_SETTINGS)
	$(MAKE) --no-print-directory $(ECO_BASE_PLATFORM)
else
	$(MAKE) --no-print-directory ECO=$(ECO) eco-report eco-frozen
endif

eco-patch: $(ECO_PATCH_DIR)/patch.tsv

# PATCH
$(ECO_PATCH_DIR)/start.tsv: $(ECO_START_DEF) eco/dump_netlist.tcl
	mkdir -p $(@D)
	ECO_LEFS="$(ECO_LEFS)" DEF_IN=$< DUMP_OUT=$@ $(ECO_TCL) eco/dump_netlist.tcl > $(@D)/dump_start.log 2>&1 \
		|| { tail -20 $(@D)/dump_start.log; exit 1; }

$(ECO_PATCH_DIR)/new.tsv: $(ECO_BUILD)/synth/rsmp.v eco/dump_netlist.tcl
	mkdir -p $(@D)
	ECO_LEFS="$(ECO_LEFS)" NETLIST_IN=$< ECO_TOP=rsmp DUMP_OUT=$@ $(ECO_TCL) eco/dump_netlist.tcl > $(@D)/dump_new.log 2>&1 \
		|| { tail -20 $(@D)/dump_new.log; exit 1; }

# A netlist of the patched RTL that keeps the RTL's own gates. Synthesis never uses half adders and
# builds the carry-skip increment of ECO 1 again as 46 cells a lane, where the RTL's gates, mapped
# for the fewest cells, take 29. The patch builds each register word's cone from both netlists and
# keeps the smallest way within the delay budget below.
ECO_RTL_FILES = $(shell test -f $(ECO_RTL_LIST) && grep -v '^\s*\(#\|//\|+\|-\|$$\)' $(ECO_RTL_LIST))

ECO_STRUCTURE_INPUTS := $(call stamp,structure-$(ECO),$(ECO_RTL_LIST) $(ECO_RTL_FILES))

$(ECO_PATCH_DIR)/structure.json: $(ECO_STRUCTURE_INPUTS)
	mkdir -p $(@D)
	yosys -q -l $(@D)/structure.log -p "read_liberty -lib $(ECO_LIBERTY); \
		read_slang --ignore-assertions -G LANES=$(LANES) --top rsmp $(ECO_RTL_FILES); hierarchy -top rsmp; \
		proc; flatten; opt_clean; memory; opt_clean; techmap; opt_clean; dffunmap; opt_clean; write_json $@" \
		> /dev/null || { tail -20 $(@D)/structure.log; exit 1; }

$(ECO_PATCH_DIR)/structure.tsv: $(ECO_PATCH_DIR)/structure.json $(ECO_PATCH_DIR)/new.tsv eco/structure_dump.py
	python3 eco/structure_dump.py --json $< --names $(ECO_PATCH_DIR)/new.tsv --out $@

# Each cone must stay within 6.5 ns by the cells' own delays (0.22 ns of slew and 18 fF of load at
# ss), which leaves clock to output, setup, uncertainty and about 1.5 ns of wire in the period.
# ECO 1's increment from the structure comes to 5.8 ns by this count and met setup with 0.36 ns.
# Where no way of building a cone fits, synthesis builds it again for speed.
ECO_CONE_DELAY = 6.5

# ECO 3 rebuilds whole register words and proves every start net that the patch takes for a new one.
# A pair that fails its proof is never taken again, and the patch is made anew, up to five times.
ECO_PATCH_OPTIONS.eco3 = --whole-words
ECO_PROVE_PAIRS.eco3 = yes

# A sink can change only under a condition that none of the random values meets, as STATUS bit 8 did
# in the ECO 6 trial. ECO_PATCH_OPTIONS.ecoN = --prove-sinks $(ECO_PATCH_DIR)/sinks proves every sink
# whose cone gained a source.
ECO_PATCH_COMMAND = python3 eco/eco_patch.py --start $(ECO_PATCH_DIR)/start.tsv --new $(ECO_PATCH_DIR)/new.tsv \
	--structure $(ECO_PATCH_DIR)/structure.tsv --cone-delay $(ECO_CONE_DELAY) \
	--cone-synthesis '$(CONE_SYNTHESIZE)' --work $(ECO_PATCH_DIR)/cones \
	--liberty $(ECO_LIBERTY) --prefix $(ECO) --out $(ECO_PATCH_DIR)/patch.tsv --summary $(ECO_PATCH_DIR)/summary.txt \
	--renamed $(ECO_PATCH_DIR)/renamed.tsv $(ECO_PATCH_OPTIONS.$(ECO))
ECO_PROVE_COMMAND = python3 eco/check_pairs.py --start $(ECO_PATCH_DIR)/start.tsv --new $(ECO_PATCH_DIR)/new.tsv \
	--pairs $(ECO_PATCH_DIR)/pairs.tsv --liberty $(ECO_LIBERTY) --work $(ECO_PATCH_DIR)/proofs \
	--out $(ECO_PATCH_DIR)/unproved.txt

$(ECO_PATCH_DIR)/patch.tsv: $(ECO_PATCH_DIR)/start.tsv $(ECO_PATCH_DIR)/new.tsv $(ECO_PATCH_DIR)/structure.tsv \
		eco/eco_patch.py eco/cone_map.py eco/check_pairs.py
	rm -rf $(ECO_PATCH_DIR)/cones $(ECO_PATCH_DIR)/distrust.txt
ifeq ($(ECO_PROVE_PAIRS.$(ECO)),yes)
	touch $(ECO_PATCH_DIR)/distrust.txt
	for round in 1 2 3 4 5; do \
		rm -rf $(ECO_PATCH_DIR)/cones; \
		$(ECO_PATCH_COMMAND) --pairs $(ECO_PATCH_DIR)/pairs.tsv --distrust $(ECO_PATCH_DIR)/distrust.txt || exit 1; \
		$(ECO_PROVE_COMMAND) || exit 1; \
		test -s $(ECO_PATCH_DIR)/unproved.txt || exit 0; \
		cat $(ECO_PATCH_DIR)/unproved.txt >> $(ECO_PATCH_DIR)/distrust.txt; \
	done; \
	echo "pairs still unproved after five patches: $$(cat $(ECO_PATCH_DIR)/unproved.txt)"; rm -f $@; exit 1
else
	$(ECO_PATCH_COMMAND)
endif

# PLACEMENT, ROUTING AND REPAIR
# The layout's timer applies the SDC's 5% OCV as sign-off does, but by default it times both corners on
# the flow's extraction, with the platform's rules. These make the long wires of the clock tree faster
# than sign-off's extraction does, which uses the kit's rules for each corner. On the released eco3
# layout the timer gave the path into slot_valid 0.22 ns more setup slack than sign-off. eco3's repair
# keeps 0.35 ns of setup in hand for this, and eco1 to eco3 keep the flow's extraction, so that their
# layouts stay as released.
ECO_SETUP_MARGIN.eco3 = 0.35

# SIGN-OFF PARASITICS
# A revision with ECO_SIGNOFF_PARASITICS is timed, from its start on, on the extraction that sign-off
# makes. OpenROAD's extractor reads a DEF of the layout at hand, with the kit's maximum rules for the
# slow corner and its minimum rules for the fast one. The platform's technology LEF gives the cuts no
# resistance, so they take the kit's nominal values (ohms a cut). On the released base and eco3 layouts
# this timer came within 4 ps of sign-off on the worst setup and hold paths. The repair still lands a
# few ps short of its aim once the changed nets are routed (eco3 with no margin ended at -0.004 ns),
# so 0.02 ns is kept in hand. Each extraction takes about two and a half minutes.
ECO_SIGNOFF_PARASITICS.eco4 = yes
ECO_SIGNOFF_PARASITICS.eco5 = yes
ECO_SETUP_MARGIN.eco4 = 0.02
ECO_SETUP_MARGIN.eco5 = 0.02
ECO_EXTRACT_CORNERS = slow $(RCX_DIR)/rules.openrcx.sky130A.max.calibre fast $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
ECO_CUT_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
ECO_EXTRACT_COMMAND = openroad -no_splash -no_init -exit -threads $(ECO_THREADS) eco/extract_corners.tcl

# The flow's settings need the outline and the run-time SRAM views of the start.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH_DIR)/patch.tsv eco/eco_layout.tcl eco/extract_corners.tcl $(ECO_LAYOUT_HOOKS) \
		$(ECO_START_DEF)
	rm -rf $(ECO_BUILD)/floorplan $(ECO_BUILD)/platform
	cp -r $(ECO_START_BUILD)/floorplan $(ECO_START_BUILD)/platform $(ECO_BUILD)/
	ECO_START_DEF=$(ECO_START_DEF) ECO_START_SPEF=$(ECO_START_SPEF) ECO_PATCH=$< ECO_LOG=$(ECO_BUILD)/eco_layout.txt \
		ECO_HOOKS=$(ECO_LAYOUT_HOOKS) ECO_SETUP_MARGIN=$(or $(ECO_SETUP_MARGIN.$(ECO)),0) \
		ECO_EXTRACT_COMMAND="$(if $(filter yes,$(ECO_SIGNOFF_PARASITICS.$(ECO))),$(ECO_EXTRACT_COMMAND))" \
		ECO_EXTRACT_CORNERS="$(ECO_EXTRACT_CORNERS)" ECO_CUT_RESISTANCE="$(ECO_CUT_RESISTANCE)" \
		$(ECO_FLOW) run RUN_SCRIPT=eco/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout > $(ECO_BUILD)/eco_layout.log 2>&1 \
		|| { tail -30 $(ECO_BUILD)/eco_layout.log; exit 1; }
	cat $(ECO_BUILD)/eco_layout.txt

# FINISH
# The GDS is written beside the DEF, from the same finish run. A revision laid out anew gets its DEF
# from the base's flow instead.
ifeq ($(filter $(ECO),$(ECO_NEW_LAYOUT)),)
$(ECO_BUILD)/final/rsmp.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds > $(ECO_BUILD)/eco_finish.log 2>&1 || { tail -30 $(ECO_BUILD)/eco_finish.log; exit 1; }
	mkdir -p $(ECO_BUILD)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final/rsmp.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final/rsmp.gds
endif

# REPORT
eco-report: $(ECO_BUILD)/eco_report.txt

$(ECO_BUILD)/eco_report.txt: $(ECO_BUILD)/final/rsmp.def eco/eco_report.py
	python3 eco/eco_report.py --start $(ECO_START_DEF) --final $(ECO_BUILD)/final/rsmp.def \
		--patch $(ECO_PATCH_DIR)/summary.txt --layout $(ECO_BUILD)/eco_layout.txt --out $@
	cat $@

# MACROS AND GRID
# What [frozen] cannot name: macro places and orientations, and the wiring of the supply nets.
eco-frozen: $(ECO_BUILD)/final/rsmp.def
	python3 scripts/compare_frozen.py --start $(ECO_START_DEF) --final $< --lef $(ECO_LEFS) \
		--fault $(ECO_BUILD)/compare_frozen

# CHECKS OF THE REVISION
# The project's checks run with the revision's build folder and patched file list.
.PHONY: eco-equivalence eco-scan-flush eco-reset-xcheck
# A register that the patch kept under its start name takes its synthesized name again in the proof's
# copy of the netlist, so that the synthesis stages pair it.
eco-equivalence: $(ECO_BUILD)/final/rsmp.def
	$(MAKE) --no-print-directory equivalence BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST) LAYOUT_THREADS=$(ECO_THREADS) \
		EQUIVALENCE_NAMES="--rename $(ECO_PATCH_DIR)/renamed.tsv"

eco-scan-flush: $(ECO_BUILD)/final/rsmp.def
	$(MAKE) --no-print-directory scan-flush BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST) LAYOUT_THREADS=$(ECO_THREADS)

eco-density:
	$(MAKE) --no-print-directory density $(ECO_VIEW_ARGS)

eco-reset-xcheck: $(ECO_RTL_LIST)
	$(MAKE) --no-print-directory reset-xcheck BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST)

# SIGN-OFF OF THE REVISION
# CI runs the function checks of each offered revision. The layout, its views, the whole sign-off and the
# project's checks run in make signoff, as soon as the layout that the revision starts from is routed.
.PHONY: eco-function eco-record signoff-eco eco-density
# Sign-off runs a revision's extra benches only in coverage and mutants, and a release does not count
# them, so coverage is the check that runs them here.
eco-function:
	$(MAKE) --no-print-directory ECO=$(ECO) eco-source
	signoff run signoff/rsmp.toml -D variant=$(ECO) --only lock,design,bench,coverage --out build/signoff/$(ECO)-function

eco-record:
	signoff run signoff/rsmp.toml -D variant=$(ECO) --record --only $(RECORDED_CHECKS) --out build/signoff/$(ECO)-record

signoff_eco_run = $(SIGNOFF_COMMAND) run signoff/rsmp.toml -D variant=$(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	--out build/signoff/$(1)
signoff_eco_checks = $(if $(filter $(1),$(ECO_NEW_LAYOUT)),$(signoff_new_checks),scripts/run_checks.sh \
	"frozen=$(SIGNOFF_MAKE) ECO=$(1) eco-frozen" \
	"equivalence=$(SIGNOFF_MAKE) ECO=$(1) eco-equivalence" \
	"reset=$(SIGNOFF_MAKE) ECO=$(1) eco-reset-xcheck" \
	"density=$(SIGNOFF_MAKE) ECO=$(1) eco-density" \
	"scan=$(SIGNOFF_MAKE) ECO=$(1) eco-scan-flush")

# A revision laid out anew takes the base's own checks in its build folder, and the equivalence proofs
# run whatever those give.
signoff_new_checks = scripts/run_checks.sh \
	"own=$(SIGNOFF_MAKE) own-checks $(call signoff_new_args,$(1))" \
	"equivalence=$(SIGNOFF_MAKE) equivalence $(call signoff_new_args,$(1))"
signoff_new_args = BUILD=build/$(1) RTL_LIST=build/$(1)/src/rtl/files.f REVISION=$(1)

signoff-eco:
	$(MAKE) --no-print-directory ECO=$(ECO) eco-layout
	$(MAKE) --no-print-directory ECO=$(ECO) eco-views
	$(signoff_slot); $(call signoff_eco_run,$(ECO)) 9>&-; status=$$?; exec 9>&-; \
		CHECK_LOG_DIR=$(SIGNOFF_LOGS)/$(ECO) $(call signoff_eco_checks,$(ECO)) && exit $$status

# STEPS IN MAKE SIGNOFF
signoff_start = $(patsubst rsmp,base,$(patsubst build/%,%,$(or $(ECO_START_BUILD_$(1)),build/rsmp)))
signoff_start_ready = $(if $(filter $(1),$(ECO_NEW_LAYOUT)),test 1,test -e $(SIGNOFF_PARTS)/$(call signoff_start,$(1)).layout)
$(foreach revision,$(filter-out $(ECO_NEW_LAYOUT),$(ECO_REVISIONS)),\
	$(eval $(SIGNOFF_PARTS)/$(revision).layout: $(SIGNOFF_PARTS)/$(call signoff_start,$(revision)).layout))
.SECONDARY: $(foreach revision,$(SIGNOFF_REVISIONS),$(addprefix $(SIGNOFF_PARTS)/$(revision).,layout signoff checks))

$(SIGNOFF_PARTS)/eco%.layout:
	$(call signoff_layout_step,eco$*,ECO=eco$* eco-layout eco-views)

$(SIGNOFF_PARTS)/eco%.signoff: $(SIGNOFF_PARTS)/eco%.layout
	$(call signoff_run_step,eco$*,$(call signoff_eco_run,eco$*))

$(SIGNOFF_PARTS)/eco%.checks: $(SIGNOFF_PARTS)/eco%.layout
	$(call signoff_checks_step,eco$*,$(SIGNOFF_LOGS)/eco$*,$(call signoff_eco_checks,eco$*))
