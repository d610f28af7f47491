BUILD ?= build/rsmp
RTL_LIST ?= rtl/files.f
LANES ?= 4
SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8
SIGNOFF_HOME ?= /opt/signoff
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# KIT
CELL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_CELLS = $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib)
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__sdf* \
	sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlclkp*

ORFS_WORK = $(BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/sky130hd/rsmp/base
REPORTS = $(ORFS_WORK)/reports/sky130hd/rsmp/base
PLATFORM_COPIES = $(foreach name,$(SRAM_NAMES),$(BUILD)/platform/$(name).lib $(BUILD)/platform/$(name).lef)

include tools/tools.mk
include tools/views.mk
include tools/eco.mk

# CONTENT STAMPS
# A stage runs again only when the content of its own inputs changes, whatever their dates say.
define stamp
$(shell mkdir -p $(BUILD)/stamps && sha256sum $(sort $(2)) 2>/dev/null | sha256sum > $(BUILD)/stamps/$(1).new && \
	{ cmp -s $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1).sum || mv $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1).sum; })$(BUILD)/stamps/$(1).sum
endef

RTL_WORDS = $(shell test -f $(RTL_LIST) && grep -v '^\s*\(#\|//\|+\|-\|$$\)' $(RTL_LIST))
RTL_FILES = $(foreach file,$(RTL_WORDS),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))
SYNTH_INPUTS := $(call stamp,synth,$(RTL_LIST) $(RTL_FILES) constraints/rsmp_func.sdc tools/synth.tcl tools/tools.mk)
FLOORPLAN_INPUTS := $(call stamp,floorplan,flow/config.mk flow/floorplan.py flow/pins.tcl flow/pdn.tcl \
	flow/layers.tcl flow/scan_replace.tcl)
PLACE_INPUTS := $(call stamp,place,flow/scan_stitch.tcl flow/scan_reorder.tcl flow/scan_enable.tcl \
	flow/tie_padding.tcl)
CTS_INPUTS := $(call stamp,cts,flow/post_cts.tcl constraints/rsmp_func.sdc)
ROUTE_INPUTS := $(call stamp,route,flow/pre_global_route.tcl flow/post_detail_route.tcl flow/macro_antennas.tcl \
	flow/macro_clock_pins.tcl \
	$(ROUTER_HOOKS))

.PHONY: synth floorplan place cts route final picture congestion-picture check-layout early timing clean
synth: $(BUILD)/synth/rsmp.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(BUILD)/place/rsmp.def
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# SYNTHESIS
$(BUILD)/synth/rsmp.v: $(SYNTH_INPUTS)
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^area' $(BUILD)/synth/synth.log

# RUN-TIME COPIES OF THE SRAM VIEWS
# The Liberty loses the 0.04 ns slew limit on address and mask pins, which no cell meets, and the
# LEF gets a gate area on every input pin, so that the router protects them against antennas.
$(BUILD)/platform/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(BUILD)/platform/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

# FLOORPLAN
$(RESULTS)/2_floorplan.odb: $(BUILD)/synth/rsmp.v $(FLOORPLAN_INPUTS) $(PLATFORM_COPIES)
	python3 flow/floorplan.py --netlist $(BUILD)/synth/rsmp.v --lanes $(LANES) --out $(BUILD)/floorplan \
		--lef $(CELL_LEF) $(SRAM_LEFS)
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/rsmp.v $(RESULTS)/1_2_yosys.v
	cp constraints/rsmp_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-floorplan

# PLACEMENT
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(LAYOUT) do-place

$(BUILD)/place/rsmp.def: $(RESULTS)/3_place.odb
	mkdir -p $(@D)
	DEF_IN=$< DEF_OUT=$@ $(LAYOUT_TCL) scripts/write_def.tcl

# CLOCK TREE, ROUTING, FINISH
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_INPUTS)
	$(LAYOUT) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(ROUTE_INPUTS)
	$(LAYOUT) do-route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(LAYOUT) do-finish do-gds
	mkdir -p $(BUILD)/final
	cp $(RESULTS)/6_final.def $(BUILD)/final/rsmp.def
	cp $(RESULTS)/6_final.gds $(BUILD)/final/rsmp.gds

# HAND-OFF VIEWS
# REVISION names the layout in BUILD: base here, an ECO revision through eco-views.
REVISION ?= base
VIEWS = $(BUILD)/views
VIEW_WORK = $(BUILD)/view_work
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_RC.ss_100C_1v60 = max
VIEW_RC.tt_025C_1v80 = nom
VIEW_RC.ff_n40C_1v95 = min
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_LAYOUT = $(if $(filter base $(ECO_NEW_LAYOUT),$(REVISION)),$(RESULTS)/6_final.gds,$(BUILD)/final/rsmp.def)
VIEW_COMMAND = $(if $(filter base,$(REVISION)),make views,make eco-views ECO=$(REVISION))
VIEW_NOTE = Generated by $(VIEW_COMMAND) from the routed $(REVISION) layout; do not edit.
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rsmp_$(corner).lib)
VIEW_FILES = $(VIEWS)/rsmp.gds $(VIEWS)/rsmp.lef $(VIEWS)/rsmp.v $(VIEW_LIBS) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rsmp_$(corner).spef) $(VIEWS)/rsmp_func.sdc $(VIEWS)/rsmp_shift.sdc
COMMITTED_VIEWS = views/$(REVISION)
VIEW_SRAM_LIBS = $(filter %.lib,$(PLATFORM_COPIES))
ECO_VIEW_ARGS = BUILD=build/$(ECO) RTL_LIST=build/$(ECO)/src/rtl/files.f REVISION=$(ECO)

.PHONY: views views-copy eco-views eco-views-copy
views: $(VIEW_FILES)

# The LEF and the Liberty files are committed, and sign-off holds those copies to the rebuilt ones.
views-copy: $(VIEWS)/rsmp.lef $(VIEW_LIBS)
	mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEW_ARGS)

eco-views-copy:
	$(MAKE) --no-print-directory views-copy $(ECO_VIEW_ARGS)

# The timing views come from the final SDC without its driving cells, which name the slow library and
# would be counted into every arc of the model.
$(VIEW_WORK)/rsmp.sdc: $(VIEW_LAYOUT)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(RESULTS)/6_final.sdc > $@

# One session a corner, so that each view has its own corner's clock-to-output times, with the
# parasitics of that corner's extraction rules.
$(VIEWS)/rsmp_%.lib $(VIEWS)/rsmp_%.spef: $(VIEW_WORK)/rsmp.sdc scripts/timing_view.tcl $(VIEW_SRAM_LIBS)
	mkdir -p $(VIEWS)
	CORNER=$* CELL_LIB=$(CELL_DIR)/lib/sky130_fd_sc_hd__$*.lib SRAM_LIBS="$(VIEW_SRAM_LIBS)" \
		RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(VIEW_RC.$*).calibre \
		DB_IN=$(RESULTS)/6_final.odb SDC_IN=$< SPEF_OUT=$(VIEWS)/rsmp_$*.spef LIB_OUT=$(VIEW_WORK)/rsmp_$*.lib \
		LATENCY_OUT=$(VIEW_WORK)/latency_$*.rpt \
		$(LAYOUT_TCL) scripts/timing_view.tcl > $(VIEW_WORK)/timing_$*.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/timing_$*.log; exit 1; }
	{ echo '/* $(VIEW_NOTE) */'; sed '/$(ROUTER_HEADER)/d' $(VIEW_WORK)/rsmp_$*.lib; } > $(VIEW_WORK)/rsmp_$*.lib.new
	mv $(VIEW_WORK)/rsmp_$*.lib.new $(VIEWS)/rsmp_$*.lib

$(VIEWS)/rsmp.lef $(VIEWS)/rsmp.v &: $(VIEW_LAYOUT) scripts/abstract_view.tcl
	mkdir -p $(VIEWS) $(VIEW_WORK)
	DB_IN=$(RESULTS)/6_final.odb LEF_OUT=$(VIEW_WORK)/rsmp.lef NETLIST_OUT=$(VIEWS)/rsmp.v \
		$(LAYOUT_TCL) scripts/abstract_view.tcl > $(VIEW_WORK)/abstract.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	{ echo '# $(VIEW_NOTE)'; sed '/$(ROUTER_HEADER)/d' $(VIEW_WORK)/rsmp.lef; } > $(VIEW_WORK)/rsmp.lef.new
	mv $(VIEW_WORK)/rsmp.lef.new $(VIEWS)/rsmp.lef

# The flow's GDS has the signal pins on the pin datatype alone, where a wire of the chip that ends
# at the die edge could miss the metal. The hand-off copy draws every pin shape on its metal too.
$(VIEWS)/rsmp.gds: $(VIEW_LAYOUT) scripts/draw_pins.py
	mkdir -p $(@D)
	python3 scripts/draw_pins.py --gds $(BUILD)/final/rsmp.gds --out $@.new
	mv $@.new $@

$(VIEWS)/rsmp_%.sdc: constraints/rsmp_%.sdc
	mkdir -p $(@D)
	cp $< $@

# CHECKS AND PICTURE
LATEST_DEF = $(firstword $(wildcard $(BUILD)/final/rsmp.def) $(BUILD)/place/rsmp.def)
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach name,$(SRAM_NAMES),$(BUILD)/platform/$(name).lef)

# The picture is drawn large, so that single cells show, and then scaled down.
picture: $(LATEST_DEF)
	QT_QPA_PLATFORM=offscreen DEF_IN=$(LATEST_DEF) PICTURE=$(BUILD)/picture/layout_large.png PICTURE_WIDTH=2400 \
		PICTURE_LEFS="$(LAYOUT_LEFS)" openroad -no_init -exit scripts/layout_picture.tcl
	convert $(BUILD)/picture/layout_large.png -resize 640x -colors 64 doc/layout.png

# Overflow of the last global route over the macros, for the run records.
CONGESTION_REPORT = $(REPORTS)/congestion.rpt
congestion-picture: $(BUILD)/place/rsmp.def
	mkdir -p $(BUILD)/picture
	python3 scripts/congestion_picture.py --def $(BUILD)/place/rsmp.def --lef $(LAYOUT_LEFS) \
		--congestion $(CONGESTION_REPORT) --out $(BUILD)/picture/congestion.png

check-layout: $(BUILD)/place/rsmp.def
	python3 scripts/check_layout.py --def $(BUILD)/place/rsmp.def --floorplan $(BUILD)/floorplan/floorplan.json \
		--config flow/config.mk --lef $(LAYOUT_LEFS) --fault $(BUILD)/check_layout

# Worst paths at placement, at both corners, with wires estimated from placement.
SRAM_RUN_LIBS = $(foreach name,$(SRAM_NAMES),$(BUILD)/platform/$(name).lib)
timing: $(BUILD)/place/rsmp.def
	mkdir -p $(BUILD)/timing
	CELL_LIB_DIR=$(CELL_DIR)/lib SRAM_LIBS="$(SRAM_RUN_LIBS)" \
		DB_IN=$(RESULTS)/3_place.odb SDC_IN=constraints/rsmp_func.sdc \
		$(LAYOUT_TCL) scripts/placed_timing.tcl > $(BUILD)/timing/timing.rpt
	grep -E '^(tns|wns|worst slack)' $(BUILD)/timing/timing.rpt

# SCAN SHIFT, RESET AND TARGET CHECKS
CELL_MODELS = $(CELL_DIR)/verilog/primitives.v $(CELL_DIR)/verilog/sky130_fd_sc_hd.v
SCAN_DB = $(lastword $(RESULTS)/3_place.odb $(wildcard $(RESULTS)/6_final.odb))
CLOCK_DB = $(lastword $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/6_final.odb))
CLOCK_REPORT = $(if $(CLOCK_DB),$(BUILD)/clocks/clocks.rpt)

.PHONY: scan-flush reset-xcheck check-targets own-checks

# The netlist of the latest database, with its scan chains.
$(BUILD)/scan_flush/rsmp.v: $(SCAN_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(LAYOUT_TCL) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log

scan-flush: $(BUILD)/scan_flush/rsmp.v
	python3 scripts/scan_flush.py --netlist $< --cells $(CELL_MODELS) --simulator '$(SIMULATE)' \
		--work $(BUILD)/scan_flush --fault $(BUILD)/scan_flush/damaged

reset-xcheck:
	python3 scripts/reset_xcheck.py --rtl $(RTL_LIST) --cells $(CELL_MODELS) --simulator '$(SIMULATE)' \
		--work $(BUILD)/reset_xcheck --fault

# Insertion delay and skew per clock, once the tree exists; extracted wires once the layout is finished.
$(BUILD)/clocks/clocks.rpt: $(CLOCK_DB)
	mkdir -p $(@D)
	CELL_LIB_DIR=$(CELL_DIR)/lib SRAM_LIBS="$(SRAM_RUN_LIBS)" DB_IN=$< SDC_IN=constraints/rsmp_func.sdc \
		$(if $(wildcard $(RESULTS)/6_final.spef),SPEF_IN=$(RESULTS)/6_final.spef) REPORT=$@ \
		$(LAYOUT_TCL) scripts/clock_report.tcl > $(@D)/clock_report.log

check-targets: reset-xcheck $(LATEST_DEF) $(CLOCK_REPORT)
	python3 scripts/check_targets.py --def $(LATEST_DEF) --floorplan $(BUILD)/floorplan/floorplan.json \
		--lef $(LAYOUT_LEFS) $(if $(CLOCK_REPORT),--clocks $(CLOCK_REPORT)) \
		--bench-log $(BUILD)/reset_xcheck/rtl/simulation.log --fault $(BUILD)/check_targets

own-checks:
	scripts/run_checks.sh \
		"layout=$(MAKE) --no-print-directory check-layout" \
		"scan=$(MAKE) --no-print-directory scan-flush" \
		"targets=$(MAKE) --no-print-directory check-targets" \
		"density=$(MAKE) --no-print-directory density"

# METAL DENSITY
# The kit's density deck on the hand-off GDS: the share of each layer's metal over the die, and a
# marker where a layer is under the deck's minimum. The deck can log an ERROR and still exit 0, so
# such a line fails the run. The judgement is also seen to fail on a log that lacks a layer, on a log
# with an ERROR line and on a report with a marker.
DENSITY_DECK = $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc
.PHONY: density
density: $(VIEWS)/rsmp.gds
	python3 scripts/metal_density.py --gds $< --deck $(DENSITY_DECK) --out $(BUILD)/density --fault

# EQUIVALENCE
# The synthesized netlist and the flow's last netlist (routed, else placed) are proved against the
# RTL. A copy of the last one with one gate of the register file's read path changed must fail.
LAYOUT_NETLIST = $(firstword $(wildcard $(RESULTS)/6_final.v) $(BUILD)/equivalence/placed.v)
EQUIVALENCE_DAMAGE = --unit u_regs --index 1
.PHONY: equivalence

$(BUILD)/equivalence/placed.v: $(RESULTS)/3_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(LAYOUT_TCL) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log

equivalence: $(BUILD)/synth/rsmp.v $(LAYOUT_NETLIST)
	$(EQUIVALENCE) --name synth --netlist $(BUILD)/synth/rsmp.v
	$(EQUIVALENCE) --name layout --netlist $(LAYOUT_NETLIST) $(EQUIVALENCE_NAMES)
	python3 scripts/mutate_netlist.py --netlist $(LAYOUT_NETLIST) --out $(BUILD)/equivalence/damaged.v \
		$(EQUIVALENCE_DAMAGE) > $(BUILD)/equivalence/damaged.txt
	$(EQUIVALENCE) --name damaged --netlist $(BUILD)/equivalence/damaged.v $(EQUIVALENCE_NAMES) \
		--expect-difference "$$(cut -f1 $(BUILD)/equivalence/damaged.txt)"

# SIGN-OFF
# The revisions offered for integration, each from the committed files to GDS and followed by the whole
# sign-off under the release bars and the project's own checks. The layouts that they start from are
# built on the way, in their chains, without a sign-off of their own. A revision is laid out as soon as
# the layout that it starts from is routed (ECO LAYOUT), and signed off as soon as its views are written
# and a slot is free. A release compares its figures with runs/signoff.csv, which a run of its own
# writes (signoff-record) over the checks that give them. Any revision can be named in SIGNOFF_REVISIONS.
SIGNOFF_FLAGS ?= --release
RECORDED_CHECKS = bench,size,placement,slack,power,routing,constrained,exceptions,parasitics
OFFERED_REVISIONS = eco6 eco7
SIGNOFF_REVISIONS = $(OFFERED_REVISIONS)
SIGNOFF_COMMAND = signoff
SIGNOFF_MAKE = $(MAKE) -j1 -S --no-print-directory
SIGNOFF_LOGS = build/signoff/logs
SIGNOFF_PARTS = build/signoff/parts
SIGNOFF_SLOT_DIR = build/signoff/slots

# One sign-off was measured at 19 GB at most, so two fit in the machine's 47 GB beside one layout, view
# or check step (under 2 GB), and three would not. Two sign-offs of 5 threads and an ECO layout or proof
# of 4 make 14 of the 15 cores.
SIGNOFF_SLOTS = 2
SIGNOFF_THREADS = 5

# The first free slot, locked on descriptor 9 until the shell ends
signoff_slot = mkdir -p $(SIGNOFF_SLOT_DIR); while :; do for slot in $(shell seq $(SIGNOFF_SLOTS)); do \
	exec 9> $(SIGNOFF_SLOT_DIR)/$$slot; flock -n 9 && break 2; done; sleep 5; done

# Layouts, views and own checks hold this lock on descriptor 8, so that one make at a time works in the
# checkout. Every make rewrites the content stamps as it starts, and two at once can leave a stamp newer
# than its targets, which would start the flow again under a running sign-off.
signoff_alone = mkdir -p $(SIGNOFF_SLOT_DIR); exec 8> $(SIGNOFF_SLOT_DIR)/make; flock 8

# Own checks wait while a layout can run, so that no sign-off waits for its layout behind them.
signoff_layout_pending = $(foreach revision,$(filter-out base,$(SIGNOFF_REVISIONS)),{ \
	$(call signoff_start_ready,$(revision)) -a ! -e $(SIGNOFF_PARTS)/$(revision).layout \
	-a ! -e $(SIGNOFF_PARTS)/$(revision).part; } ||) false
signoff_after_layouts = mkdir -p $(SIGNOFF_SLOT_DIR); exec 8> $(SIGNOFF_SLOT_DIR)/make; \
	until ! { $(signoff_layout_pending); } && flock -n 8; do sleep 5; done

# STEPS OF A REVISION
# Arguments: revision, goals of its layout and views
define signoff_layout_step
@mkdir -p $(SIGNOFF_PARTS) $(SIGNOFF_LOGS); date +%s > $(SIGNOFF_PARTS)/$(1).start
@$(signoff_alone); echo "=== $(1) layout: start $$(date +%T)"; \
	$(SIGNOFF_MAKE) $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 8>&- && touch $@ \
	|| { tail -n 20 $(SIGNOFF_LOGS)/$(1).log; echo "=== $(1): FAIL in its layout or views" | tee $(SIGNOFF_PARTS)/$(1).part; exit 1; }
@echo "=== $(1) layout: end $$(date +%T)"
endef

# Arguments: revision, sign-off command
define signoff_run_step
@$(signoff_slot); echo "=== $(1) sign-off: start $$(date +%T) in slot $$slot"; \
	$(2) >> $(SIGNOFF_LOGS)/$(1).log 2>&1 9>&-; echo $$? > $@; \
	echo "=== $(1) sign-off: exit $$(cat $@), end $$(date +%T)"
endef

# The own checks run beside the sign-off, and their output joins the part's log once both have ended.
# Arguments: revision, folder of the check logs, own checks
define signoff_checks_step
@$(signoff_after_layouts); echo "=== $(1) own checks: start $$(date +%T)"; \
	CHECK_LOG_DIR=$(2) $(3) > $(SIGNOFF_PARTS)/$(1).checks.log 2>&1 8>&-; echo $$? > $@; \
	echo "=== $(1) own checks: exit $$(cat $@), end $$(date +%T)"
endef

$(SIGNOFF_PARTS)/%.part: $(SIGNOFF_PARTS)/%.signoff $(SIGNOFF_PARTS)/%.checks
	@cat $(SIGNOFF_PARTS)/$*.checks.log >> $(SIGNOFF_LOGS)/$*.log
	@signoff=$$(cat $(SIGNOFF_PARTS)/$*.signoff); checks=$$(cat $(SIGNOFF_PARTS)/$*.checks); \
		verdict=$$(test "$$signoff$$checks" = 00 && echo PASS || echo FAIL); \
		echo "=== $*: $$verdict in $$(( $$(date +%s) - $$(cat $(SIGNOFF_PARTS)/$*.start) )) s, sign-off exit $$signoff, own checks exit $$checks" \
			| tee $@; test $$verdict = PASS

.PHONY: signoff signoff-base signoff-eco signoff-record
signoff-record: final
	signoff run signoff/rsmp.toml --record --only $(RECORDED_CHECKS) --out build/signoff/record

# A part that fails leaves the others running, and the summary fails the run at the end. The make of
# each step runs without the -j and -k of the schedule (SIGNOFF_MAKE).
signoff:
	rm -rf $(SIGNOFF_PARTS)
	-$(MAKE) --no-print-directory -j -k $(SIGNOFF_REVISIONS:%=$(SIGNOFF_PARTS)/%.part)
	@passed=0; failed=0; for revision in $(SIGNOFF_REVISIONS); do \
		line=$$(cat $(SIGNOFF_PARTS)/$$revision.part 2>/dev/null) || line="=== $$revision: FAIL, not run"; \
		echo "$$line"; case "$$line" in *": PASS "*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done; echo "signoff: $$passed passed, $$failed failed"; test $$failed -eq 0

# BASE
signoff_base_run = $(SIGNOFF_COMMAND) run signoff/rsmp.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/rsmp
signoff_base_checks = $(SIGNOFF_MAKE) own-checks equivalence

signoff-base: final views
	$(signoff_slot); $(signoff_base_run) 9>&-; status=$$?; exec 9>&-; \
		$(signoff_base_checks) && exit $$status

$(SIGNOFF_PARTS)/base.layout:
	$(call signoff_layout_step,base,final views)

$(SIGNOFF_PARTS)/base.signoff: $(SIGNOFF_PARTS)/base.layout
	$(call signoff_run_step,base,$(signoff_base_run))

$(SIGNOFF_PARTS)/base.checks: $(SIGNOFF_PARTS)/base.layout
	$(call signoff_checks_step,base,$(SIGNOFF_LOGS),$(signoff_base_checks))

early: $(BUILD)/place/rsmp.def
	signoff run signoff/rsmp.toml --early $(BUILD)/place/rsmp.def

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# The base's function checks run beside the flow: they read only the committed files and run no make, so
# they share no content stamp with it. The offered revisions' function checks also run beside it, one
# revision after the other, each make with the revision's own build folder, so that its stamps are its own.
# Every other step that runs make runs alone.
# The function checks, the layout at full size to GDS, the early run on the placed DEF, the routed
# layout's timing, routing, placement, grid and antenna checks (a miss passes only where signoff/pending lists
# it), equivalence, and the project's own checks, each with its damaged copy.
.PHONY: ci
ci:
	@for tool in $(TEAM_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	scripts/run_checks.sh \
		"&function=signoff run signoff/rsmp.toml --only lock,design,bench,mutants,coverage --out build/signoff/function" \
		"&revisions=CHECK_LOG_DIR=build/ci/revisions scripts/run_checks.sh $(foreach revision,$(OFFERED_REVISIONS),\
			'$(revision)=$(MAKE) --no-print-directory eco-function ECO=$(revision) BUILD=build/$(revision) \
			RTL_LIST=build/$(revision)/src/rtl/files.f')" \
		"flow=$(MAKE) --no-print-directory final" \
		"early=$(MAKE) --no-print-directory early" \
		"routed=signoff run signoff/rsmp.toml --only timing,routing,placement,grid,antenna --out build/signoff/routed" \
		"equivalence=$(MAKE) --no-print-directory equivalence" \
		"layout=$(MAKE) --no-print-directory check-layout" \
		"reset=$(MAKE) --no-print-directory reset-xcheck" \
		"scan=$(MAKE) --no-print-directory scan-flush" \
		"targets=$(MAKE) --no-print-directory check-targets"

include eco/eco.mk
include eco/layout.mk
