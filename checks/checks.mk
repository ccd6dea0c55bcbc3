# Project checks
#
# Included by the Makefile, which gives the kit views, the flow folders and
# THREADS. Every target reads what the flow has left and fails when an input
# is missing; none of them runs the flow.

include tools/checks_tools.mk
include checks/power.mk checks/gate_edges.mk checks/interface_bench.mk

CHECKS_BUILD = $(BUILD_DIR)/checks
CASES_BUILD = $(CHECKS_BUILD)/cases
PYTHON ?= python3
YOSYS ?= yosys
VERILATOR ?= verilator
OPENROAD ?= openroad

# The geometry checks read the layout with KLayout's Python module
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Kit views
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl

# Inputs
# The netlist and layout checks take the final results once they exist and the
# placed ones until then; the scripts print the file that they read.
FINAL_DEF ?= $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FINAL_SPEF ?= $(wildcard $(FLOW_RESULTS)/6_final.spef)
CHECK_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(PLACED_NETLIST))
CHECK_LAYOUT ?= $(firstword $(wildcard $(FINAL_DEF)) $(PLACED_DEF))
ROUTED_DEF ?= $(FINAL_DEF)
CLOCK_DEF ?= $(FINAL_DEF)
SCAN_DEF ?= $(HANDOFF_DIR)/$(TOP)_scan.def
SCAN_PROTOCOL ?= $(HANDOFF_DIR)/$(TOP)_scan.stil

# Die size in um as "W H", fixed at 1.6:1 on the frozen area; the compact slot's own outline is frozen from release
# 2.0's first placement
FROZEN_OUTLINE ?= $(if $(COMPACT_SLOT),2162.40 1351.56,2362.08 1476.30)

.PHONY: checks checks-netlist checks-layout reset-x-check scan-shift pass-through-check hit-latency-check \
	clock-tree-report utilization-check instance-count rule-checks rule-clock-routing rule-cell-spacing \
	rule-metal5-tracks floorplan-check-final clock-violation-table check-cases check-cases-netlist check-cases-layout \
	check-cases-views check-cases-paths check-cases-protocol bench-clock-ratio abstract-check abstract-compare \
	view-compare bench-large-events path-classes clock-trace check-cases-clock-trace check-cases-spare protocol-timing \
	release-def-compare check-cases-release-def spare-check check-cases-spare-islands check-cases-spare-used \
	clock-wire-check check-cases-clock-wire mask-compare check-cases-masks tree-levels check-cases-tree-levels \
	abstract-pins check-cases-abstract-pins check-cases-spare-endpoints check-cases-flow-spares reset-release-check \
	check-cases-reset-release \
	check-cases-clock-spares check-cases-pass-halves path-classes-placed gate-latency check-cases-paths-placed

# Each group runs every check to the end and fails if any failed
NETLIST_CHECKS = reset-x-check scan-shift protocol-timing pass-through-check hit-latency-check utilization-check \
	instance-count bench-large-events bench-interface
LAYOUT_CHECKS = clock-tree-report rule-clock-routing rule-cell-spacing rule-metal5-tracks floorplan-check-final \
	abstract-check abstract-compare view-compare reset-release-check

# Base of an ECO grade
# The ECO adds the result order queue's segment field, 4 bits in each of its 8 entries, so 32 flops.
ifdef BASE_GRADE
BASE_BUILD_DIR = $(if $(filter lanes2,$(BASE_GRADE)),build,build/$(BASE_GRADE))
BASE_FINAL_NETLIST ?= $(BASE_BUILD_DIR)/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.v
ECO_NEW_FLOPS ?= 32
# The metal fix adds no flop, so its clock trace follows release 1.2's new flops from release 1.1's four-lane netlist,
# and its spare cases take that layout, which has no spare, as the one without
ifdef METAL_ECO
BASE_FINAL_NETLIST = build/$(LAYOUT_GRADE)/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.v
BASE_FINAL_DEF = build/$(LAYOUT_GRADE)/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.def
endif
NETLIST_CHECKS += clock-trace
LAYOUT_CHECKS += spare-check

# Spare cell islands of the ECO
# Each island is placed at one point and spread only by the legalizer, so a cell more than SPARE_SPREAD um from its
# island's centre shows that the legalizer found no room there.
SPARE_ISLANDS ?= 49
endif

# Spare cell islands, planned trees and pins of the compact slot
# Its 40 islands are laid in rows before global placement, in release 1.2's kinds. The compact grade's abstract is held
# to release 1.3's pins, since its slot was new, and the low-power grade's to release 2.0's.
ifdef COMPACT_SLOT
SPARE_ISLANDS = 40
NETLIST_CHECKS += tree-levels
LAYOUT_CHECKS := $(filter-out abstract-compare,$(LAYOUT_CHECKS)) spare-check abstract-pins
endif
ifneq ($(SPARE_ISLANDS),)
SPARE_MIX ?= sg13g2_nand2_1=2 sg13g2_nor2_1=2 sg13g2_inv_1=2 sg13g2_mux2_1=2 sg13g2_buf_1=1 sg13g2_sdfrbpq_1=1
SPARE_TIES ?= sg13g2_tielo=3
SPARE_REACH ?= 300
SPARE_SPREAD ?= 50
SPARE_SHARE ?= 0.5 2
endif

# Released final DEFs
# Every offered grade must build to its own released DEF byte for byte. A grade's checksum is the one line of the
# current release's checksum file that names it; the files of earlier releases are kept as their records. The ECO
# grades and the compact grade are withdrawn and have no current DEF.
RELEASE_DEF_SUMS = runs/release_2_4_def.sha256
RELEASE_DEF_GRADES_lanes2 = lanes2
RELEASE_DEF_GRADES_lanes4 = lanes4
RELEASE_DEF_GRADES_lanes4_lp = lanes4_lp
RELEASE_DEF_GRADES_lanes4_fast = lanes4_fast
RELEASE_DEF_GRADES = $(RELEASE_DEF_GRADES_$(GRADE))
RELEASE_DEF_$(GRADE) ?= $(FINAL_DEF)
RELEASE_DEF_lanes2 ?= build/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.def
RELEASE_DEF_lanes4 ?= build/lanes4/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.def
RELEASE_DEF_PAIRS = $(foreach grade,$(RELEASE_DEF_GRADES),$(grade)=$(RELEASE_DEF_$(grade)))
# Clock gates of the low-power grade, each closed over the workload's idle window, and its RTL against release 1.3's
# The speed grade's RTL is release 2.1's, so its gates are counted too.
ifeq ($(GRADE),lanes4_lp)
NETLIST_CHECKS += gate-edges equiv-release
endif
ifeq ($(GRADE),lanes4_fast)
NETLIST_CHECKS += gate-edges
endif

# Every released grade holds its own DEF
ifneq ($(RELEASE_DEF_GRADES),)
LAYOUT_CHECKS += release-def-compare
endif

release-def-compare:
	@test -n "$(RELEASE_DEF_GRADES)" || { echo "FAIL  release DEF: GRADE=$(GRADE) rests on no released grade"; exit 1; }; \
	status=0; \
	for pair in $(RELEASE_DEF_PAIRS); do \
		grade=$${pair%%=*}; def=$${pair#*=}; \
		found=$$(awk -v grade=$$grade '!/^#/ && $$2 == grade { print $$1, FILENAME }' $(RELEASE_DEF_SUMS)); \
		count=$$(echo "$$found" | grep -c . || true); \
		if [ "$$count" -ne 1 ]; then \
			echo "FAIL  release DEF: $$count checksums of $$grade in $(RELEASE_DEF_SUMS)"; status=1; continue; \
		fi; \
		expected=$${found%% *}; sums=$${found#* }; \
		echo "Release DEF: $$def against $$grade in $$sums"; \
		if [ ! -f $$def ]; then echo "FAIL  release DEF: $$def is missing"; status=1; continue; fi; \
		actual=$$(sha256sum $$def | cut -d ' ' -f 1); \
		if [ "$$actual" = "$$expected" ]; then echo "PASS  release DEF: equal, $$actual"; \
		else echo "FAIL  release DEF: $$actual, released $$expected"; status=1; fi; \
	done; \
	exit $$status

# The compare with each of the grade's DEFs in turn replaced by a copy with one coordinate changed, which it must fail
check-cases-release-def:
	rm -rf $(CASES_BUILD)/release_def
	for pair in $(RELEASE_DEF_PAIRS); do \
		grade=$${pair%%=*}; def=$${pair#*=}; copy=$(CASES_BUILD)/release_def/$$grade/6_final.def; \
		mkdir -p $$(dirname $$copy); \
		sed '0,/PLACED ( \([0-9]*\)0 /s//PLACED ( \11 /' $$def > $$copy; \
		! cmp -s $$def $$copy; \
		$(EXPECT_FAIL) release_def_$$grade "FAIL  release DEF: $$(sha256sum $$copy | cut -d ' ' -f 1)," -- \
			$(MAKE) --no-print-directory release-def-compare RELEASE_DEF_$$grade=$$copy; \
	done

# Metal-only ECO against its base
# The ECO may change metal and via layers only, and must leave every clock wire as it was. Both checks compare the
# final layout with the base grade's final layout.
ifdef METAL_ECO
LAYOUT_CHECKS += clock-wire-check mask-compare
endif
CLOCK_WIRE_REFERENCE ?= $(if $(BASE_GRADE),$(BASE_BUILD_DIR)/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.def)
CLOCK_WIRE_CHECK = $(PYTHON) checks/clock_wire_check.py --liberty $(SLOW_LIBS) --ports $(HANDOFF_CLOCKS)

clock-wire-check:
	@test -n "$(CLOCK_WIRE_REFERENCE)" || \
		{ echo "Clock wires: FAIL, GRADE=$(GRADE) has no base grade; give CLOCK_WIRE_REFERENCE"; exit 1; }
	$(CLOCK_WIRE_CHECK) --def $(FINAL_DEF) --reference $(CLOCK_WIRE_REFERENCE)

# Masks by GDS layer and datatype, named from the kit's layer properties
# Every datatype of the allowed layers counts as that layer. Cont and the layers below it, TopVia2 and TopMetal2
# must not change.
MASK_GDS ?= $(ECO_GDS)
MASK_REFERENCE ?= $(if $(BASE_GRADE),$(BASE_BUILD_DIR)/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.gds)
MASK_LAYER_NAMES ?= $(PLATFORM_DIR)/sg13g2.lyp
MASK_ALLOWED ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
MASK_COMPARE = $(KLAYOUT_PYTHON) checks/mask_compare.py --layer-names $(MASK_LAYER_NAMES) --allowed $(MASK_ALLOWED)

mask-compare:
	@test -n "$(MASK_REFERENCE)" || { echo "Masks: FAIL, GRADE=$(GRADE) has no base grade; give MASK_REFERENCE"; exit 1; }
	$(MASK_COMPARE) --gds $(MASK_GDS) --reference $(MASK_REFERENCE) --report $(CHECKS_BUILD)/masks/layers.rpt

define run_all
	status=0; \
	for target in $(1); do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
endef

checks:
	$(call run_all,$(NETLIST_CHECKS) $(LAYOUT_CHECKS))

checks-netlist:
	$(call run_all,$(NETLIST_CHECKS))

checks-layout:
	$(call run_all,$(LAYOUT_CHECKS))

# Four-state reset
reset-x-check:
	$(PYTHON) checks/reset_x_check.py --simulator "$(RESET_X_SIM_RTL)" --design "RTL, $(LANES) lanes" \
		--log $(CHECKS_BUILD)/reset_x/rtl.log $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES)
	$(PYTHON) checks/reset_x_check.py --simulator "$(RESET_X_SIM_GATES)" --design "synthesized netlist" \
		--log $(CHECKS_BUILD)/reset_x/netlist.log $(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_NETLIST)

# Scan shift through every chain of the hand-off's scan DEF, with the test protocol's chains held to it, and a capture
# for each clock
# Each cycle follows the protocol's force, strobe and pulse times in their order. A capture for each clock follows one
# input into a flop: pass_in[0] into the pass-through's first stage on the core clock, and ahb_haddr[2] into the
# bridge's address register on the fabric clock, which takes it in an address phase in its idle state after a reset.
SCAN_CAPTURES = 'core_clk:pass_in[0]' 'ahb_hclk:ahb_haddr[2]'
SCAN_SHIFT = $(PYTHON) checks/scan_shift.py --liberty $(SLOW_LIBS) --model-liberty $(firstword $(SLOW_LIBS)) \
	--models $(SRAM_MODELS) --yosys $(YOSYS) --verilator $(VERILATOR) --threads $(THREADS) \
	$(SCAN_CAPTURES:%=--capture %)

scan-shift:
	rm -rf $(CHECKS_BUILD)/scan_shift
	$(SCAN_SHIFT) --netlist $(or $(CHECK_NETLIST),$(FINAL_NETLIST)) --scan-def $(SCAN_DEF) \
		--protocol $(SCAN_PROTOCOL) $(SPARE_USED:%=--used %) --work $(CHECKS_BUILD)/scan_shift

# Clock of every flop that the ECO adds, from core_clk through buffers and inverter pairs only
# It reads the final netlist alone, since the placed one does not show the ECO.
CLOCK_TRACE_NETLIST ?= $(FINAL_NETLIST)
CLOCK_TRACE = $(PYTHON) checks/clock_trace.py --liberty $(SLOW_LIBS) --base-netlist $(BASE_FINAL_NETLIST)

clock-trace:
	@test -n "$(BASE_FINAL_NETLIST)" -a -n "$(ECO_NEW_FLOPS)" || \
		{ echo "Clock trace: FAIL, GRADE=$(GRADE) has no base grade; give BASE_FINAL_NETLIST and ECO_NEW_FLOPS"; exit 1; }
	$(CLOCK_TRACE) --netlist $(CLOCK_TRACE_NETLIST) --expected $(ECO_NEW_FLOPS)

# Spare cell islands on the final layout
# It reads the final DEF alone, since the spares come with the ECO.
SPARE_CHECK = $(PYTHON) checks/spare_check.py --lef $(LAYOUT_LEFS) --mix $(SPARE_MIX) --ties $(SPARE_TIES) \
	--reach $(SPARE_REACH) --spread $(SPARE_SPREAD) --share $(SPARE_SHARE)

spare-check:
	@test -n "$(SPARE_ISLANDS)" || \
		{ echo "Spare islands: FAIL, GRADE=$(GRADE) has no spare islands; give SPARE_ISLANDS, SPARE_MIX and SPARE_TIES"; exit 1; }
	$(SPARE_CHECK) --def $(FINAL_DEF) --islands $(SPARE_ISLANDS) $(SPARE_USED:%=--used %)

# Shift cycle of the test protocol against the hand-off's shift constraints
# The specification limits the core tree's insertion delay to 3.5 ns. The fabric tree has no limit of its own and is
# far shorter, so the same bound stands for it.
SHIFT_CONSTRAINTS ?= $(HANDOFF_DIR)/$(TOP)_shift.sdc
PROTOCOL_INSERTION_LIMIT = 3.5
PROTOCOL_TIMING = $(PYTHON) checks/protocol_timing.py --insertion-limit $(PROTOCOL_INSERTION_LIMIT)

protocol-timing:
	$(PROTOCOL_TIMING) --protocol $(SCAN_PROTOCOL) --shift-sdc $(SHIFT_CONSTRAINTS)

# Netlist structure
# The compact grade's stages are also held to their halves of the core
PASS_THROUGH_HALVES = $(if $(COMPACT_SLOT),--def $(or $(CHECK_LAYOUT),$(FINAL_DEF)))

pass-through-check:
	$(PYTHON) checks/pass_through_check.py --netlist $(or $(CHECK_NETLIST),$(FINAL_NETLIST)) --liberty $(SLOW_LIBS) \
		$(PASS_THROUGH_HALVES)

# The halves on a copy of the compact grade's layout with one stage 2 flop moved to the south half
check-cases-pass-halves:
	rm -rf $(CASES_BUILD)/pass_halves
	$(PYTHON) tests/cases/layout_cases.py pass_halves $(or $(CHECK_LAYOUT),$(FINAL_DEF)) $(CASES_BUILD)/pass_halves
	$(EXPECT_FAIL) pass_stage_south "bit 5: stage 2 u_pass_through.stage2[5]" -- \
		$(PYTHON) checks/pass_through_check.py --netlist $(or $(CHECK_NETLIST),$(FINAL_NETLIST)) --liberty $(SLOW_LIBS) \
		--def $(CASES_BUILD)/pass_halves/pass_stage_south.def

hit-latency-check:
	$(PYTHON) checks/hit_latency_check.py --netlist $(or $(CHECK_NETLIST),$(FINAL_NETLIST)) --liberty $(SLOW_LIBS)

# Outline and size
utilization-check:
	$(PYTHON) checks/utilization_check.py --def $(or $(CHECK_LAYOUT),$(FINAL_DEF)) --lef $(LAYOUT_LEFS) \
		--planned $(PLANNED_UTILIZATION) --frozen-outline "$(FROZEN_OUTLINE)"

instance-count:
	$(PYTHON) checks/instance_count.py --def $(or $(CHECK_LAYOUT),$(FINAL_DEF)) --lef $(LAYOUT_LEFS) \
		--lanes $(LANES) --planned $(PLANNED_INSTANCES)

# Clock tree, one corner a session
# One SPEF serves both corners where the flow writes one. The SRAM clock lead that the report prints beside each
# macro's measured lead is the grade's flow setting.
SRAM_CLOCK_LEAD = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	print-SRAM_CLOCK_LEAD 2>/dev/null | sed -n 's/^SRAM_CLOCK_LEAD: *//p')

clock-tree-report:
	status=0; \
	for corner in slow fast; do \
		libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
		env CHECK_DEF=$(CLOCK_DEF) CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$$libs" CHECK_CORNER=$$corner CHECK_SRAM_LEAD=$(SRAM_CLOCK_LEAD) \
			CHECK_SDC=$(FUNC_SDC) CHECK_SPEF="$(FINAL_SPEF)" CHECK_RC=$(RC_SETTINGS) \
			CHECK_REPORT=$(CHECKS_BUILD)/clock/$$corner.rpt \
			$(OPENROAD) -no_init -threads $(THREADS) -exit checks/clock_tree_report.tcl || status=1; \
	done; \
	exit $$status

# DEF of a stage that the flow writes only as a database, such as 3_place or 4_cts
# The ECO grade has no stages of its own before the ECO, so its base's are taken.
STAGE_RESULTS = $(if $(BASE_GRADE),build/$(LAYOUT_GRADE)/flow/results/ihp-sg13g2/$(TOP)/base,$(FLOW_RESULTS))

$(CHECKS_BUILD)/layout/%.def: $(STAGE_RESULTS)/%.odb
	env CHECK_DB=$< CHECK_DEF_OUT=$@ $(DB_TO_DEF) checks/write_def.tcl

# Manufacturability rules on the routed layout
RULES_DIR = $(CHECKS_BUILD)/rules

rule-clock-routing:
	$(KLAYOUT_PYTHON) checks/rule_clock_routing.py --def $(ROUTED_DEF) --lef $(LAYOUT_LEFS) --liberty $(SLOW_LIBS) \
		--report $(RULES_DIR)/clock_routing.rpt

rule-cell-spacing:
	$(PYTHON) checks/rule_cell_spacing.py --def $(ROUTED_DEF) --lef $(LAYOUT_LEFS) --liberty $(SLOW_LIBS) \
		--report $(RULES_DIR)/cell_spacing.rpt

rule-metal5-tracks:
	$(KLAYOUT_PYTHON) checks/rule_metal5_tracks.py --def $(ROUTED_DEF) --lef $(LAYOUT_LEFS) --liberty $(SLOW_LIBS) \
		--report $(RULES_DIR)/metal5_tracks.rpt

# Floorplan check on the final layout, with the hand-off abstract and the grid's feed points
floorplan-check-final:
	env CHECK_DESIGN=$(FINAL_DEF) CHECK_CONFIG=$(FLOW_CONFIG) CHECK_FINAL=1 CHECK_ABSTRACT=$(HANDOFF_DIR)/$(TOP).lef \
		CHECK_FEEDS=$(FEED_POINTS) $(SPARE_USED:%=CHECK_SPARE_USED=%) \
		$(OPENROAD) -no_init -threads $(THREADS) -exit checks/floorplan_check.tcl

rule-checks:
	$(call run_all,rule-clock-routing rule-cell-spacing rule-metal5-tracks)

# Clock routing violations explained by the shapes around them
# The router finds the pin access points on the final database, and the table
# takes the Metal5 reservations from the ECO's layout before they were removed.
CLOCK_DB ?= $(ECO_RESULTS)/6_final.odb
RESERVATIONS_DEF ?= $(ECO_RESULTS)/6_0_clock_wires.def
CLOCK_TABLE_DIR = $(CHECKS_BUILD)/clock_violations
CLOCK_TABLE_RUN ?=

clock-violation-table:
	test -f $(CLOCK_DB)
	mkdir -p $(CLOCK_TABLE_DIR)
	env CHECK_DB=$(CLOCK_DB) CHECK_ACCESS_OUT=$(CLOCK_TABLE_DIR)/access_points.txt \
		$(ROUTER_SESSION) checks/pin_access_points.tcl
	$(KLAYOUT_PYTHON) checks/clock_violation_geometry.py --def $(ROUTED_DEF) --reservations $(RESERVATIONS_DEF) \
		--lef $(LAYOUT_LEFS) --report $(RULES_DIR)/clock_routing.rpt \
		--access-points $(CLOCK_TABLE_DIR)/access_points.txt --out $(CLOCK_TABLE_DIR) --run "$(CLOCK_TABLE_RUN)"

# Hand-off abstract against the final layout
# Size, pins, the clock ports as USE CLOCK, supply pins, antenna data and obstructions: the blocked layers whole,
# corridors along the reserved tracks, and the supply layer open over the straps.
ABSTRACT_BLOCKED = Metal1 Metal2 Metal3 Metal4
ABSTRACT_TRACKS = Metal5
ABSTRACT_SUPPLY = TopMetal1
ABSTRACT_CHECK = $(KLAYOUT_PYTHON) checks/abstract_check.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	--blocked $(ABSTRACT_BLOCKED) --tracks $(ABSTRACT_TRACKS) --supply $(ABSTRACT_SUPPLY) --clocks $(HANDOFF_CLOCKS)

abstract-check:
	$(ABSTRACT_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef

# Hand-off abstract against the slot of release 1.0
# Every grade compares with the two-lane grade's committed abstract: size, pins with their direction, use, layers and
# shapes, the supply pins, and the openings of the Metal5 obstruction.
ABSTRACT_REFERENCE ?= views/$(TOP).lef
ABSTRACT_COMPARE = $(KLAYOUT_PYTHON) checks/abstract_compare.py --reference $(ABSTRACT_REFERENCE) --tracks $(ABSTRACT_TRACKS)

abstract-compare:
	mkdir -p $(CHECKS_BUILD)/views
	$(ABSTRACT_COMPARE) --lef $(HANDOFF_DIR)/$(TOP).lef --report $(CHECKS_BUILD)/views/abstract_compare.rpt

# Timing models against the block
# Each corner's Liberty view is timed in OpenSTA as one instance in a wrapper, and the block in the router from its
# final database with that corner's parasitics, both under the model constraints of the hand-off. Every input's
# worst setup and hold slack, and every output's worst late and early slack, must agree within VIEW_TOLERANCE_PS.
VIEW_CORNERS = slow typ fast
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
VIEW_TOLERANCE_PS ?= 10
STA ?= sta
FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_BUILD = $(CHECKS_BUILD)/views

# The comparison at one corner, given as the first argument
VIEW_COMPARE = $(PYTHON) checks/view_compare.py --netlist $(HANDOFF_DIR)/$(TOP).v --database $(FINAL_ODB) \
	--sdc $(HANDOFF_DIR)/$(TOP)_model.sdc --top $(TOP) --tolerance-ps $(VIEW_TOLERANCE_PS) \
	--model-timer "$(STA) -no_init -no_splash -threads $(THREADS) -exit" --block-timer "$(DB_TIMER)" \
	--corner $(1) --liberty $(VIEW_LIBS_$(1)) --spef $(HANDOFF_DIR)/$(TOP)_$(1).spef

view-compare:
	status=0; \
	$(foreach corner,$(VIEW_CORNERS),$(call VIEW_COMPARE,$(corner)) --model $(HANDOFF_DIR)/$(TOP)_$(corner).lib \
		--work $(VIEWS_BUILD)/work --report $(VIEWS_BUILD)/compare_$(corner).rpt || status=1;) \
	exit $$status

# Worst paths by class
# Setup at the slow corner and hold at the fast one, each in a session of its own, on the final database with its
# nominal parasitics, whose capacitance is scaled as the flow's parasitics step scales it for each corner. It is a
# report and not part of make checks, and it fails only when it cannot run.
PATHS_BUILD = $(CHECKS_BUILD)/paths
PATHS_SPEF ?= $(ECO_RESULTS)/6_final.spef
PATHS_CAPACITANCE = 1.12 0.88

PATH_TIMER = $(PYTHON) checks/path_classes.py --sdc $(FUNC_SDC) --lanes $(LANES) --grade $(GRADE) \
	--timer "$(DB_TIMER)" --slow-liberty $(SLOW_LIBS)
PATH_CLASSES = $(PATH_TIMER) --spef $(PATHS_SPEF) --fast-liberty $(FAST_LIBS) --capacitance $(PATHS_CAPACITANCE)

# The metal fix's paths run through the outputs of the spares that it uses
PATH_EXTRA_CLASSES = $(if $(METAL_ECO),--class metal_fix - "pin:spare_*/X pin:spare_*/Y" -)

path-classes:
	$(PATH_CLASSES) --database $(FINAL_ODB) --work $(PATHS_BUILD)/work --report $(PATHS_BUILD)/classes.rpt \
		$(PATH_EXTRA_CLASSES)

# Worst paths by class on the placed database
# Setup at the slow corner only, before the clock tree, with the wires estimated from the placement and ideal clocks.
# Each SRAM clock pin is set ahead by the SRAM clock lead of the grade's flow settings, as the tree builder is asked to
# place it, and each clock gate's clock pin by PATHS_GATE_LATENCY, since the built tree reaches a gate before the
# registers behind it and so shortens the time for its enable. It is a report and fails only when it cannot run.
PATHS_PLACED_BUILD = $(CHECKS_BUILD)/paths_placed
PATHS_PLACED_ODB ?= $(PLACED_ODB)
PATHS_SRAM_LEAD ?= $(SRAM_CLOCK_LEAD)
# Median clock gate arrival less the mean register arrival on release 2.1's final layout (make gate-latency)
PATHS_GATE_LATENCY = -0.356
PATH_CLASSES_PLACED = $(PATH_TIMER) --placed --rc $(RC_SETTINGS)

path-classes-placed:
	$(PATH_CLASSES_PLACED) --sram-lead "$(PATHS_SRAM_LEAD)" --gate-latency "$(PATHS_GATE_LATENCY)" \
		--database $(PATHS_PLACED_ODB) --work $(PATHS_PLACED_BUILD)/work --report $(PATHS_PLACED_BUILD)/classes.rpt \
		$(PATH_EXTRA_CLASSES)

# Clock gate latency on a routed layout
# Each clock gate's clock arrival less the mean arrival at the core clock's registers, at the slow corner with the
# final SPEF as written, on release 2.1's final layout and at its core period unless told otherwise.
GATE_LATENCY_RESULTS ?= build/lanes4_lp/flow/results/ihp-sg13g2/$(TOP)/eco
GATE_LATENCY_ODB ?= $(GATE_LATENCY_RESULTS)/6_final.odb
GATE_LATENCY_SPEF ?= $(GATE_LATENCY_RESULTS)/6_final.spef
GATE_LATENCY_PERIOD ?= 8.3167
GATE_LATENCY = env CORE_PERIOD=$(GATE_LATENCY_PERIOD) LATENCY_LIBS="$(SLOW_LIBS)" LATENCY_SDC=$(FUNC_SDC) \
	LATENCY_CLOCK=core_clk

gate-latency:
	$(GATE_LATENCY) LATENCY_DB=$(GATE_LATENCY_ODB) LATENCY_SPEF=$(GATE_LATENCY_SPEF) \
		LATENCY_REPORT=$(PATHS_PLACED_BUILD)/gate_latency.rpt $(DB_TIMER) checks/gate_latency.tcl

# The path report on a database that does not exist and with a class whose pattern matches no register
check-cases-paths:
	rm -rf $(CASES_BUILD)/paths
	$(EXPECT_FAIL) paths_missing_database "missing.odb not found" -- \
		$(PATH_CLASSES) --database $(CASES_BUILD)/paths/missing.odb --work $(CASES_BUILD)/paths/work \
		--report $(CASES_BUILD)/paths/missing.rpt
	$(EXPECT_FAIL) paths_unmatched_class "data pattern 'u_map_builder.g_lane[$(LANES)].u_lane.*/D' (to) matches nothing" -- \
		$(PATH_CLASSES) --database $(FINAL_ODB) --class missing_lane - - "data:u_map_builder.g_lane[$(LANES)].u_lane.*/D" \
		--work $(CASES_BUILD)/paths/work --report $(CASES_BUILD)/paths/unmatched.rpt

# The placed path report on a database that does not exist, with an empty SRAM clock lead, with flow settings that
# give none and with a lead that is not a number, and with a gate latency that is not a number, then the timer's script
# given a lead that is not a number, and the gate latency measure on a database that does not exist
PATH_PLACED_CASES = $(CASES_BUILD)/paths_placed
PATH_PLACED_CASE = $(PATH_CLASSES_PLACED) --work $(PATH_PLACED_CASES)/work --report $(PATH_PLACED_CASES)/case.rpt

check-cases-paths-placed:
	rm -rf $(PATH_PLACED_CASES)
	mkdir -p $(PATH_PLACED_CASES)
	$(EXPECT_FAIL) paths_placed_missing_database "missing.odb not found" -- \
		$(PATH_PLACED_CASE) --sram-lead 0.45 --gate-latency -0.356 --database $(PATH_PLACED_CASES)/missing.odb
	$(EXPECT_FAIL) paths_placed_lead_empty "no SRAM clock lead given, in ns" -- \
		$(PATH_PLACED_CASE) --sram-lead "" --gate-latency -0.356 --database $(PATHS_PLACED_ODB)
	printf 'export PLATFORM = ihp-sg13g2\nexport DESIGN_NAME = $(TOP)\n' > $(PATH_PLACED_CASES)/no_lead.mk
	$(EXPECT_FAIL) paths_placed_lead_unset "no SRAM clock lead given, in ns" -- \
		$(MAKE) --no-print-directory path-classes-placed FLOW_CONFIG=$(PATH_PLACED_CASES)/no_lead.mk \
		PATHS_PLACED_BUILD=$(PATH_PLACED_CASES)
	$(EXPECT_FAIL) paths_placed_lead_text "SRAM clock lead 'fast' is not a number of ns" -- \
		$(PATH_PLACED_CASE) --sram-lead fast --gate-latency -0.356 --database $(PATHS_PLACED_ODB)
	$(EXPECT_FAIL) paths_placed_gate_text "clock gate latency 'early' is not a number of ns" -- \
		$(PATH_PLACED_CASE) --sram-lead 0.45 --gate-latency early --database $(PATHS_PLACED_ODB)
	$(EXPECT_FAIL) paths_placed_timer_lead "PATHS_SRAM_LEAD 'fast' is not a number of ns" -- \
		env PATHS_MODE=placed PATHS_LIBS="$(SLOW_LIBS)" PATHS_DB=$(PATHS_PLACED_ODB) PATHS_SDC=$(FUNC_SDC) \
		PATHS_CORNER=slow PATHS_DELAY=max PATHS_CLASSES=$(PATH_PLACED_CASES)/classes.txt PATHS_WORK=$(PATH_PLACED_CASES) \
		PATHS_OUT=$(PATH_PLACED_CASES)/slow.txt PATHS_RC=$(RC_SETTINGS) PATHS_SRAM_LEAD=fast PATHS_GATE_LATENCY=-0.356 \
		$(DB_TIMER) checks/path_classes.tcl
	$(EXPECT_FAIL) gate_latency_missing_database "missing.odb not found" -- \
		$(GATE_LATENCY) LATENCY_DB=$(PATH_PLACED_CASES)/missing.odb LATENCY_SPEF=$(GATE_LATENCY_SPEF) \
		LATENCY_REPORT=$(PATH_PLACED_CASES)/gate_latency.rpt $(DB_TIMER) checks/gate_latency.tcl

# The protocol timing check on the cycle of release 1.1 (clocks high for 10 ns from 30 ns), on the cycle of releases
# 1.1 to 1.3 (pulse, force, strobe), on a strobe after the clocks' rising edge, on inputs forced with the edge, on a
# core capture that pulses both clocks, on constraints that hold the fabric clock high for the first quarter period,
# and on the source constraints, whose port lists it does not read; and the scan shift simulation on the old order,
# whose capture takes the value of the cycle before, and on the core capture that pulses both clocks, which changes
# the fabric chain
check-cases-protocol:
	rm -rf $(CASES_BUILD)/protocol
	$(PYTHON) tests/cases/protocol_cases.py $(SCAN_PROTOCOL) $(SHIFT_CONSTRAINTS) $(CASES_BUILD)/protocol
	$(EXPECT_FAIL) protocol_short_pulse "FAIL  core_clk: period 40 ns, rise 30 ns, fall 40 ns in the protocol" -- \
		$(PROTOCOL_TIMING) --protocol $(CASES_BUILD)/protocol/protocol_short_pulse.stil --shift-sdc $(SHIFT_CONSTRAINTS)
	$(EXPECT_FAIL) protocol_old_order "forced at 10 ns, at or after the clocks' rising edge at 0 ns" -- \
		$(PROTOCOL_TIMING) --protocol $(CASES_BUILD)/protocol/protocol_old_order.stil --shift-sdc $(SHIFT_CONSTRAINTS)
	$(EXPECT_FAIL) protocol_late_strobe "strobed at 25 ns, at or after the clocks' rising edge at 20 ns" -- \
		$(PROTOCOL_TIMING) --protocol $(CASES_BUILD)/protocol/protocol_late_strobe.stil --shift-sdc $(SHIFT_CONSTRAINTS)
	$(EXPECT_FAIL) protocol_force_at_edge "forced at 20 ns, at or after the clocks' rising edge at 20 ns" -- \
		$(PROTOCOL_TIMING) --protocol $(CASES_BUILD)/protocol/protocol_force_at_edge.stil --shift-sdc $(SHIFT_CONSTRAINTS)
	$(EXPECT_FAIL) protocol_both_clocks "FAIL  capture_core_clk: pulses ahb_hclk and core_clk" -- \
		$(PROTOCOL_TIMING) --protocol $(CASES_BUILD)/protocol/protocol_both_clocks.stil --shift-sdc $(SHIFT_CONSTRAINTS)
	$(EXPECT_FAIL) shift_quarter_fabric_clock "rise 0 ns, fall 10 ns in the constraints" -- \
		$(PROTOCOL_TIMING) --protocol $(SCAN_PROTOCOL) --shift-sdc $(CASES_BUILD)/protocol/shift_quarter_fabric_clock.sdc
	$(EXPECT_FAIL) protocol_source_constraints "in set_input_delay is not read" -- \
		$(PROTOCOL_TIMING) --protocol $(SCAN_PROTOCOL) --shift-sdc $(SHIFT_SDC)
	$(EXPECT_FAIL) scan_shift_old_order "held 0 then 0 after it (expected 0 then 1)" -- \
		$(SCAN_SHIFT) --netlist $(or $(CHECK_NETLIST),$(FINAL_NETLIST)) --scan-def $(SCAN_DEF) $(SPARE_USED:%=--used %) \
		--protocol $(CASES_BUILD)/protocol/protocol_old_order.stil --work $(CASES_BUILD)/protocol/scan_shift_old_order
	$(EXPECT_FAIL) scan_shift_both_clocks "FAIL  capture_core_clk" -- \
		$(SCAN_SHIFT) --netlist $(or $(CHECK_NETLIST),$(FINAL_NETLIST)) --scan-def $(SCAN_DEF) $(SPARE_USED:%=--used %) \
		--protocol $(CASES_BUILD)/protocol/protocol_both_clocks.stil --work $(CASES_BUILD)/protocol/scan_shift_both_clocks

# Testbench at a given lane count, outside sign-off's bench
# make bench-lanes2 or bench-lanes4 builds the design with that LANES and runs
# every run that design.json lists. A run passes when it exits 0 and its last
# verdict line is BENCH PASS, with no failure, error or failed assertion.
BENCH_FILES = $(shell jq -r '.bench.files[]' $(DESIGN_JSON))

bench-lanes%:
	rm -rf $(CHECKS_BUILD)/bench_lanes$*
	mkdir -p $(CHECKS_BUILD)/bench_lanes$*
	$(BENCH_SIM) +define+BENCH_LANES=$* --top-module cherenkov_engine_tb --Mdir $(CHECKS_BUILD)/bench_lanes$*/obj \
		-o bench $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(CHECKS_BUILD)/bench_lanes$*/build.log 2>&1
	status=0; \
	while read -r arguments; do \
		log=$(CHECKS_BUILD)/bench_lanes$*/run.$$(echo $$arguments | tr -c 'a-z0-9=\n' '_').log; \
		run_status=0; \
		$(CHECKS_BUILD)/bench_lanes$*/obj/bench $$arguments +period_ns=8.3167 > $$log 2>&1 || run_status=$$?; \
		verdict=$$(grep "^BENCH " $$log | tail -n 1); \
		if [ $$run_status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qi "BENCH FAIL\|assertion failed\|%Error" $$log; then \
			echo "PASS  LANES $* $$arguments"; \
		else \
			echo "FAIL  LANES $* $$arguments, see $$log"; status=1; \
		fi; \
	done < <(jq -r '.bench.plusargs[]' $(DESIGN_JSON)); \
	exit $$status

# Register bridge against the ratio of the clocks
# The bridge_reset run of the two-lane bench, with the fabric clock at 20 ns
# and the core clock at each period below. A fabric reset that cuts a request
# short must be over before the core acts on that request, so a core clock
# slower than the fabric clock is the hard case. At the speed grade's 7.5 ns the
# two clocks stand exactly 8 to 3, so their edges meet in three alignments only,
# and two periods just off it let the edges drift through every phase again.
BRIDGE_PERIODS = 7.4925 7.5 7.5075 8.3167 9 9.99 10 10.02 20 30 40 48 50 55 60

bench-clock-ratio:
	rm -rf $(CHECKS_BUILD)/bench_ratio
	mkdir -p $(CHECKS_BUILD)/bench_ratio
	$(BENCH_SIM) +define+BENCH_LANES=2 --top-module cherenkov_engine_tb --Mdir $(CHECKS_BUILD)/bench_ratio/obj \
		-o bench $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(CHECKS_BUILD)/bench_ratio/build.log 2>&1
	status=0; \
	for period in $(BRIDGE_PERIODS); do \
		log=$(CHECKS_BUILD)/bench_ratio/run.$$period.log; \
		run_status=0; \
		$(CHECKS_BUILD)/bench_ratio/obj/bench +test=bridge_reset +period_ns=$$period > $$log 2>&1 || run_status=$$?; \
		verdict=$$(grep "^BENCH " $$log | tail -n 1); \
		if [ $$run_status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qi "BENCH FAIL\|assertion failed\|%Error" $$log; then \
			echo "PASS  core clock $$period ns"; \
		else \
			echo "FAIL  core clock $$period ns: $$(grep -m 1 '^ERROR' $$log)"; status=1; \
		fi; \
	done; \
	exit $$status

# Bad inputs
# Each case is made from a good file by a generator in tests/cases and must
# fail its check for the stated reason. The netlist cases start from the
# synthesized and the newest flow netlist, and the scan cases also from the
# hand-off's scan DEF, with chain 5 out of order in one copy and chain 7 a flop
# short in another. The layout cases start from the routed DEF (CASES_DEF) and
# a DEF of the placement before the tree (CASES_PLACED_DEF).
CASES_DEF ?= $(ROUTED_DEF)
CASES_PLACED_DEF ?= $(CHECKS_BUILD)/layout/3_place.def
CASES_SDC ?= $(FUNC_SDC)
EXPECT_FAIL = tests/cases/expect_fail.sh
EXPECT_PASS = tests/cases/expect_pass.sh

check-cases: check-cases-netlist check-cases-spare check-cases-spare-endpoints check-cases-layout check-cases-views \
	check-cases-paths check-cases-paths-placed check-cases-protocol floorplan-cases check-cases-reset-release \
	$(if $(COMPACT_SLOT),check-cases-tree-levels check-cases-abstract-pins check-cases-pass-halves) \
	$(if $(RELEASE_DEF_GRADES),check-cases-release-def) $(if $(filter lanes4_lp,$(GRADE)),check-cases-gate-edges check-cases-power-breakdown check-cases-equiv-release) \
	$(if $(filter lanes4_fast,$(GRADE)),check-cases-gate-edges check-cases-power-breakdown) \
	$(if $(BASE_GRADE),check-cases-clock-trace check-cases-spare-islands) $(if $(METAL_ECO),check-cases-clock-wire check-cases-masks)

check-cases-netlist:
	rm -rf $(CASES_BUILD)/synth $(CASES_BUILD)/flow
	$(PYTHON) tests/cases/netlist_cases.py reset_x $(SYNTH_NETLIST) $(CASES_BUILD)/synth
	$(EXPECT_FAIL) reset_x "track_ready is unknown" -- \
		$(PYTHON) checks/reset_x_check.py --simulator "$(RESET_X_SIM_GATES)" --design "bad netlist" \
		--log $(CASES_BUILD)/synth/reset_x.log $(CELL_MODELS) $(SRAM_MODELS) $(CASES_BUILD)/synth/reset_x_unreset_ready.v
	$(PYTHON) tests/cases/netlist_cases.py pass_through $(CHECK_NETLIST) $(CASES_BUILD)/flow
	$(EXPECT_FAIL) pass_through_gated "bit 17: stage 2" -- \
		$(PYTHON) checks/pass_through_check.py --netlist $(CASES_BUILD)/flow/pass_through_gated_bit.v --liberty $(SLOW_LIBS)
	$(EXPECT_FAIL) pass_through_uncleared "bit 100: stage 1" -- \
		$(PYTHON) checks/pass_through_check.py --netlist $(CASES_BUILD)/flow/pass_through_uncleared_bit.v --liberty $(SLOW_LIBS)
	$(PYTHON) tests/cases/netlist_cases.py hit_latency $(CHECK_NETLIST) $(CASES_BUILD)/flow
	$(EXPECT_FAIL) hit_latency "u_map_a_bank0.u_sram -> bins: 4 stages to the bank, 4 after it, 8 in all" -- \
		$(PYTHON) checks/hit_latency_check.py --netlist $(CASES_BUILD)/flow/hit_latency_extra_stage.v --liberty $(SLOW_LIBS)
	$(PYTHON) tests/cases/netlist_cases.py scan_shift $(CHECK_NETLIST) $(CASES_BUILD)/flow --scan-def $(SCAN_DEF)
	$(EXPECT_FAIL) scan_shift "FAIL  chain 3" -- \
		$(SCAN_SHIFT) --netlist $(CASES_BUILD)/flow/scan_shift_skipped_flop.v --scan-def $(SCAN_DEF) \
		--protocol $(SCAN_PROTOCOL) --work $(CASES_BUILD)/flow/scan_shift
	$(PYTHON) tests/cases/netlist_cases.py scan_def $(CHECK_NETLIST) $(CASES_BUILD)/flow --scan-def $(SCAN_DEF)
	$(EXPECT_FAIL) scan_def_swapped "FAIL  chain 5 (chain_5" -- \
		$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --scan-def $(CASES_BUILD)/flow/scan_def_swapped.def \
		--protocol $(SCAN_PROTOCOL) --work $(CASES_BUILD)/flow/scan_def_swapped
	$(EXPECT_FAIL) scan_def_short "FAIL  chain 7 (chain_7" -- \
		$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --scan-def $(CASES_BUILD)/flow/scan_def_short.def \
		--protocol $(SCAN_PROTOCOL) --work $(CASES_BUILD)/flow/scan_def_short

# The scan shift on a copy with a flop taken out of chain 2, with the scan DEF and protocol to match, which it must
# fail, on one with a spare flop added, its inputs tied, which it must pass and count, and on one with that spare
# clocked. For the metal grade it must also fail the final netlist with a spare flop added to the list of spares in
# use, since that flop is in no chain.
check-cases-spare:
	rm -rf $(CASES_BUILD)/spare
	$(PYTHON) tests/cases/netlist_cases.py loose_flop $(CHECK_NETLIST) $(CASES_BUILD)/spare --scan-def $(SCAN_DEF) \
		--protocol $(SCAN_PROTOCOL)
	$(EXPECT_FAIL) scan_shift_loose_flop "1 flops in no chain" -- \
		$(SCAN_SHIFT) --netlist $(CASES_BUILD)/spare/loose_flop.v --scan-def $(CASES_BUILD)/spare/loose_flop.def \
		--protocol $(CASES_BUILD)/spare/loose_flop.stil --work $(CASES_BUILD)/spare/loose_flop
	$(PYTHON) tests/cases/netlist_cases.py spare_flop $(CHECK_NETLIST) $(CASES_BUILD)/spare
	spares=$$(grep -cE '^\s*sg13g2_sdf\w+\s+\\?spare_' $(CASES_BUILD)/spare/spare_flop.v); \
	$(EXPECT_PASS) scan_shift_spare_flop "$$spares spare flops skipped" -- \
		$(SCAN_SHIFT) --netlist $(CASES_BUILD)/spare/spare_flop.v --scan-def $(SCAN_DEF) \
		--protocol $(SCAN_PROTOCOL) --work $(CASES_BUILD)/spare/spare_flop
	$(EXPECT_FAIL) scan_shift_spare_clocked "1 spare flops clocked from a clock port: spare_case_flop" -- \
		$(SCAN_SHIFT) --netlist $(CASES_BUILD)/spare/spare_flop_clocked.v --scan-def $(SCAN_DEF) \
		--protocol $(SCAN_PROTOCOL) --work $(CASES_BUILD)/spare/spare_clocked
ifdef METAL_ECO
	$(PYTHON) tests/cases/netlist_cases.py used_flop $(CHECK_NETLIST) $(CASES_BUILD)/spare --used $(SPARE_USED)
	flop=$$(tail -n 1 $(CASES_BUILD)/spare/used_flop.txt); \
	$(EXPECT_FAIL) scan_shift_used_flop "1 flops in no chain: $$flop" -- \
		$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --scan-def $(SCAN_DEF) --protocol $(SCAN_PROTOCOL) \
		--used $(CASES_BUILD)/spare/used_flop.txt --work $(CASES_BUILD)/spare/used_flop
endif

check-cases-layout: $(CASES_PLACED_DEF)
	rm -rf $(CASES_BUILD)/layout
	$(PYTHON) tests/cases/layout_cases.py rules $(CASES_DEF) $(CASES_BUILD)/layout --cell-lef $(CELL_LEF)
	$(EXPECT_FAIL) clock_on_metal2 "Metal2 shape of 20.20 um" $(CASES_BUILD)/layout/clock_routing.rpt -- \
		$(KLAYOUT_PYTHON) checks/rule_clock_routing.py --def $(CASES_BUILD)/layout/rule_clock_on_metal2.def \
		--lef $(LAYOUT_LEFS) --liberty $(SLOW_LIBS) --report $(CASES_BUILD)/layout/clock_routing.rpt
	$(EXPECT_FAIL) wire_on_reserved_track "on the reserved track" $(CASES_BUILD)/layout/metal5_tracks.rpt -- \
		$(KLAYOUT_PYTHON) checks/rule_metal5_tracks.py --def $(CASES_BUILD)/layout/rule_wire_on_reserved_track.def \
		--lef $(LAYOUT_LEFS) --liberty $(SLOW_LIBS) --report $(CASES_BUILD)/layout/metal5_tracks.rpt
	$(EXPECT_FAIL) padded_cells_abutted "(sg13g2_sdfrbpq_1) 0.00 um to the" $(CASES_BUILD)/layout/cell_spacing.rpt -- \
		$(PYTHON) checks/rule_cell_spacing.py --def $(CASES_BUILD)/layout/rule_padded_cells_abutted.def \
		--lef $(LAYOUT_LEFS) --liberty $(SLOW_LIBS) --report $(CASES_BUILD)/layout/cell_spacing.rpt
	$(PYTHON) tests/cases/layout_cases.py clock $(CASES_DEF) $(CASES_BUILD)/layout
	$(EXPECT_FAIL) clock_delay_chain "ns over 3.5" -- \
		env CHECK_DEF=$(CASES_BUILD)/layout/clock_delay_chain.def CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(SLOW_LIBS)" \
		CHECK_CORNER=slow CHECK_SRAM_LEAD=$(SRAM_CLOCK_LEAD) CHECK_SDC=$(CASES_SDC) CHECK_SPEF= CHECK_RC=$(RC_SETTINGS) \
		CHECK_REPORT=$(CASES_BUILD)/layout/clock_slow.rpt \
		$(OPENROAD) -no_init -threads $(THREADS) -exit checks/clock_tree_report.tcl
	$(EXPECT_FAIL) clock_without_tree "the database has no clock tree" -- \
		env CHECK_DEF=$(CASES_PLACED_DEF) CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(SLOW_LIBS)" CHECK_CORNER=slow CHECK_SRAM_LEAD=$(SRAM_CLOCK_LEAD) \
		CHECK_SDC=$(FUNC_SDC) CHECK_SPEF= CHECK_RC=$(RC_SETTINGS) CHECK_REPORT=$(CASES_BUILD)/layout/placed_slow.rpt \
		$(OPENROAD) -no_init -threads $(THREADS) -exit checks/clock_tree_report.tcl
	$(PYTHON) tests/cases/layout_cases.py outline $(CASES_PLACED_DEF) $(CASES_BUILD)/layout
	$(EXPECT_FAIL) utilization_no_srams "Utilization: FAIL, utilization" -- \
		$(PYTHON) checks/utilization_check.py --def $(CASES_BUILD)/layout/placed_no_srams.def --lef $(LAYOUT_LEFS) \
		--frozen-outline none
	$(EXPECT_FAIL) utilization_truncated "no END DESIGN" -- \
		$(PYTHON) checks/utilization_check.py --def $(CASES_BUILD)/layout/truncated.def --lef $(LAYOUT_LEFS) \
		--frozen-outline none
	$(EXPECT_FAIL) outline_changed "Utilization: FAIL, outline" -- \
		$(PYTHON) checks/utilization_check.py --def $(CASES_PLACED_DEF) --lef $(LAYOUT_LEFS) \
		--planned $(PLANNED_UTILIZATION) --frozen-outline "2362.56 1476.30"
	$(EXPECT_FAIL) instances_no_srams "0 SRAMs" -- \
		$(PYTHON) checks/instance_count.py --def $(CASES_BUILD)/layout/placed_no_srams.def --lef $(LAYOUT_LEFS) --lanes 0
	$(EXPECT_FAIL) instances_truncated "no END DESIGN" -- \
		$(PYTHON) checks/instance_count.py --def $(CASES_BUILD)/layout/truncated.def --lef $(LAYOUT_LEFS) --lanes 0
	$(EXPECT_FAIL) instances_against_estimate "instances lie" -- \
		$(PYTHON) checks/instance_count.py --def $(CASES_PLACED_DEF) --lef $(LAYOUT_LEFS) --lanes 0 --planned 33000

# The clock trace with one new flop on a histogram bin's gated clock, on the inverted clock at the tree's root, on the
# fabric clock port and on a net that nothing drives, against the base netlist itself, which adds nothing, and with
# one flop more expected
CLOCK_TRACE_CASES = $(CASES_BUILD)/clock_trace

check-cases-clock-trace:
	@test -n "$(BASE_FINAL_NETLIST)" -a -n "$(ECO_NEW_FLOPS)" || \
		{ echo "Clock trace cases: GRADE=$(GRADE) has no base grade; give BASE_FINAL_NETLIST and ECO_NEW_FLOPS"; exit 1; }
	rm -rf $(CLOCK_TRACE_CASES)
	$(PYTHON) tests/cases/clock_trace_cases.py bad $(CLOCK_TRACE_NETLIST) $(CLOCK_TRACE_CASES) --base $(BASE_FINAL_NETLIST)
	$(EXPECT_FAIL) clock_trace_gated_leaf "(sg13g2_slgcp_1, a clock gate)" -- \
		$(CLOCK_TRACE) --netlist $(CLOCK_TRACE_CASES)/clock_trace_gated_leaf.v --expected $(ECO_NEW_FLOPS)
	$(EXPECT_FAIL) clock_trace_inverted "reaches core_clk inverted" -- \
		$(CLOCK_TRACE) --netlist $(CLOCK_TRACE_CASES)/clock_trace_inverted.v --expected $(ECO_NEW_FLOPS)
	$(EXPECT_FAIL) clock_trace_other_port "reaches the port ahb_hclk, not core_clk" -- \
		$(CLOCK_TRACE) --netlist $(CLOCK_TRACE_CASES)/clock_trace_other_port.v --expected $(ECO_NEW_FLOPS)
	$(EXPECT_FAIL) clock_trace_undriven "reaches clock_case_undriven, which nothing drives" -- \
		$(CLOCK_TRACE) --netlist $(CLOCK_TRACE_CASES)/clock_trace_undriven.v --expected $(ECO_NEW_FLOPS)
	$(EXPECT_FAIL) clock_trace_nothing_new "no new flop to trace" -- \
		$(CLOCK_TRACE) --netlist $(BASE_FINAL_NETLIST) --expected $(ECO_NEW_FLOPS)
	$(EXPECT_FAIL) clock_trace_count "$(ECO_NEW_FLOPS) new flops, $$(( $(ECO_NEW_FLOPS) + 1 )) expected" -- \
		$(CLOCK_TRACE) --netlist $(CLOCK_TRACE_NETLIST) --expected $$(( $(ECO_NEW_FLOPS) + 1 ))

# The spare check on the ECO's final DEF, which it must pass, on the four-lane grade's, which has no spare, and on
# copies with a multiplexer of island 17 taken out, a spare input left open, one moved to a net of the logic and one to
# a tie of the next island, a logic load moved onto a spare output and another onto a tie net, the flop of island 40
# moved 120 um east, and the 25 westmost islands taken out, so that much of the logic lies beyond SPARE_REACH and the
# spares fall under the share's low bound. Each runs with the grade's list of spares in use, if it has one.
SPARE_CASES = $(CASES_BUILD)/spare_islands
SPARE_CASES_DEF ?= $(FINAL_DEF)
SPARE_NONE_DEF ?= build/$(LAYOUT_GRADE)/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.def
SPARE_CASE_CHECK = $(SPARE_CHECK) $(SPARE_USED:%=--used %)
SPARE_USED_CASE = spare_7_nand2_1

check-cases-spare-islands:
	@test -n "$(SPARE_ISLANDS)" -a -n "$(SPARE_NONE_DEF)" || \
		{ echo "Spare island cases: GRADE=$(GRADE) has no spare islands; give SPARE_ISLANDS and SPARE_NONE_DEF"; exit 1; }
	rm -rf $(SPARE_CASES)
	$(EXPECT_PASS) spare_islands_final "Spare islands: PASS, $(SPARE_ISLANDS) islands" -- \
		$(SPARE_CASE_CHECK) --def $(SPARE_CASES_DEF) --islands $(SPARE_ISLANDS)
	$(EXPECT_FAIL) spare_islands_none "no spare cell" -- $(SPARE_CASE_CHECK) --def $(SPARE_NONE_DEF) --islands $(SPARE_ISLANDS)
	$(PYTHON) tests/cases/spare_cases.py $(SPARE_CASES_DEF) $(SPARE_CASES) --cell-lef $(CELL_LEF) \
		$(if $(METAL_ECO),--used $(SPARE_USED))
	$(EXPECT_FAIL) spare_missing_cell "FAIL  island 17: 1 sg13g2_mux2_1, 2 expected" -- \
		$(SPARE_CASE_CHECK) --def $(SPARE_CASES)/spare_missing_cell.def --islands $(SPARE_ISLANDS)
	$(EXPECT_FAIL) spare_input_open "FAIL  spare_5_nand2_0/A is on no net" -- \
		$(SPARE_CASE_CHECK) --def $(SPARE_CASES)/spare_input_open.def --islands $(SPARE_ISLANDS)
	$(EXPECT_FAIL) spare_input_functional "not by a tie of island 30" -- \
		$(SPARE_CASE_CHECK) --def $(SPARE_CASES)/spare_input_functional.def --islands $(SPARE_ISLANDS)
	$(EXPECT_FAIL) spare_tie_other_island "FAIL  spare_12_buf_0/A is on spare_13_tie_net_0" -- \
		$(SPARE_CASE_CHECK) --def $(SPARE_CASES)/spare_tie_other_island.def --islands $(SPARE_ISLANDS)
	$(EXPECT_FAIL) spare_output_load "FAIL  spare_24_inv_0/Y is not open" -- \
		$(SPARE_CASE_CHECK) --def $(SPARE_CASES)/spare_output_load.def --islands $(SPARE_ISLANDS)
	$(EXPECT_FAIL) spare_tie_foreign_load "FAIL  tie net spare_10_tie_net_1 of island 10 also holds" -- \
		$(SPARE_CASE_CHECK) --def $(SPARE_CASES)/spare_tie_foreign_load.def --islands $(SPARE_ISLANDS)
	$(EXPECT_FAIL) spare_scattered "FAIL  island 40 spreads" -- \
		$(SPARE_CASE_CHECK) --def $(SPARE_CASES)/spare_scattered.def --islands $(SPARE_ISLANDS)
	for text in "logic cells lie beyond $(SPARE_REACH) um of every island" "outside $(firstword $(SPARE_SHARE))% to $(lastword $(SPARE_SHARE))%"; do \
		$(EXPECT_FAIL) spare_half_islands "$$text" -- \
			$(SPARE_CASE_CHECK) --def $(SPARE_CASES)/spare_half_islands.def --islands $$(( $(SPARE_ISLANDS) - 25 )); \
	done
ifdef METAL_ECO
	$(MAKE) --no-print-directory check-cases-spare-used
endif

# The spare check on spares taken into use, for the metal grade: a copy with the inputs of SPARE_USED_CASE moved onto
# two logic nets and a logic load onto its output, which it must pass with the spare listed and fail without, the same
# copy with the output left open, and one with the load moved but the inputs left tied, each with the spare listed,
# then lists that add a logic cell, a spare that the layout lacks and a tie, and a list that does not exist
check-cases-spare-used:
	@test -f $(SPARE_CASES)/spare_used.def || \
		{ echo "Spare use cases: no $(SPARE_CASES)/spare_used.def; run make check-cases-spare-islands"; exit 1; }
	count=$$(grep -cv '^#' $(SPARE_CASES)/spare_used.txt); \
	for text in "listed $(SPARE_USED_CASE) (sg13g2_nand2_1), island 7: 2 inputs on logic nets" \
		"$$count listed spares judged as logic" "Spare islands: PASS, $(SPARE_ISLANDS) islands"; do \
		$(EXPECT_PASS) spare_used "$$text" -- \
			$(SPARE_CHECK) --def $(SPARE_CASES)/spare_used.def --islands $(SPARE_ISLANDS) \
			--used $(SPARE_CASES)/spare_used.txt; \
	done
	for text in "FAIL  $(SPARE_USED_CASE)/A is on" "not by a tie of island 7" "FAIL  $(SPARE_USED_CASE)/Y is not open"; do \
		$(EXPECT_FAIL) spare_used_unlisted "$$text" -- \
			$(SPARE_CHECK) --def $(SPARE_CASES)/spare_used.def --islands $(SPARE_ISLANDS) \
			--used $(SPARE_CASES)/spare_used_unlisted.txt; \
	done
	$(EXPECT_FAIL) spare_used_output_open "FAIL  listed $(SPARE_USED_CASE)/Y drives no load" -- \
		$(SPARE_CHECK) --def $(SPARE_CASES)/spare_used_output_open.def --islands $(SPARE_ISLANDS) \
		--used $(SPARE_CASES)/spare_used.txt
	$(EXPECT_FAIL) spare_used_inputs_tied "FAIL  listed $(SPARE_USED_CASE) has no input on a logic net" -- \
		$(SPARE_CHECK) --def $(SPARE_CASES)/spare_used_inputs_tied.def --islands $(SPARE_ISLANDS) \
		--used $(SPARE_CASES)/spare_used.txt
	$(EXPECT_FAIL) spare_used_not_spare "is not a spare (spare_<island>_<kind>)" -- \
		$(SPARE_CHECK) --def $(SPARE_CASES)/spare_used.def --islands $(SPARE_ISLANDS) \
		--used $(SPARE_CASES)/spare_used_not_spare.txt
	$(EXPECT_FAIL) spare_used_absent "FAIL  listed spare spare_50_nand2_0 is not in the layout" -- \
		$(SPARE_CHECK) --def $(SPARE_CASES)/spare_used.def --islands $(SPARE_ISLANDS) \
		--used $(SPARE_CASES)/spare_used_absent.txt
	$(EXPECT_FAIL) spare_used_tie "FAIL  listed spare spare_7_tie_0 is a tie (sg13g2_tielo), not a spare cell" -- \
		$(SPARE_CHECK) --def $(SPARE_CASES)/spare_used.def --islands $(SPARE_ISLANDS) \
		--used $(SPARE_CASES)/spare_used_tie.txt
	$(EXPECT_FAIL) spare_used_no_list "cannot read the list of spares in use" -- \
		$(SPARE_CHECK) --def $(SPARE_CASES)/spare_used.def --islands $(SPARE_ISLANDS) \
		--used $(SPARE_CASES)/missing.txt

# The clock wire check on the reference against itself, which it must pass, on a copy with one wire of a clock net
# moved a track, on one without the clock ports' nets, and on the final DEF of release 1.1's four-lane grade, which
# lacks the clock buffers of release 1.2's ECO
CLOCK_WIRE_CASES = $(CASES_BUILD)/clock_wires
CLOCK_WIRE_OLDER ?= $(RELEASE_DEF_lanes4)

check-cases-clock-wire:
	@test -n "$(CLOCK_WIRE_REFERENCE)" || \
		{ echo "Clock wire cases: GRADE=$(GRADE) has no base grade; give CLOCK_WIRE_REFERENCE"; exit 1; }
	rm -rf $(CLOCK_WIRE_CASES)
	$(EXPECT_PASS) clock_wire_reference "Clock wires: PASS" -- \
		$(CLOCK_WIRE_CHECK) --def $(CLOCK_WIRE_REFERENCE) --reference $(CLOCK_WIRE_REFERENCE)
	$(PYTHON) tests/cases/clock_wire_cases.py $(CLOCK_WIRE_REFERENCE) $(CLOCK_WIRE_CASES) --ports $(HANDOFF_CLOCKS)
	net=$$(cat $(CLOCK_WIRE_CASES)/clock_wire_moved.net); \
	$(EXPECT_FAIL) clock_wire_moved "FAIL  clock net $$net: wiring differs, 1 added and 1 removed elements" -- \
		$(CLOCK_WIRE_CHECK) --def $(CLOCK_WIRE_CASES)/clock_wire_moved.def --reference $(CLOCK_WIRE_REFERENCE)
	$(EXPECT_FAIL) clock_wire_no_ports "no net on the port core_clk" -- \
		$(CLOCK_WIRE_CHECK) --def $(CLOCK_WIRE_CASES)/clock_ports_open.def --reference $(CLOCK_WIRE_REFERENCE)
	$(EXPECT_FAIL) clock_wire_older "FAIL  clock net clknet_eco_0_core_clk is missing" -- \
		$(CLOCK_WIRE_CHECK) --def $(CLOCK_WIRE_OLDER) --reference $(CLOCK_WIRE_REFERENCE)

# The mask comparison of the reference with itself, which it must pass with no layer listed, of a copy with a Metal2
# shape added to the top cell, which it must pass with Metal2 alone listed, and of copies with an Activ shape added
# and with a logic cell moved a site, which it must fail
MASK_CASES = $(CASES_BUILD)/masks

check-cases-masks:
	@test -n "$(MASK_REFERENCE)" || { echo "Mask cases: GRADE=$(GRADE) has no base grade; give MASK_REFERENCE"; exit 1; }
	rm -rf $(MASK_CASES)
	$(EXPECT_PASS) mask_reference "Masks: PASS, 0 of" -- \
		$(MASK_COMPARE) --gds $(MASK_REFERENCE) --reference $(MASK_REFERENCE) --report $(MASK_CASES)/reference.rpt
	$(KLAYOUT_PYTHON) tests/cases/mask_cases.py $(MASK_REFERENCE) $(MASK_CASES)
	$(EXPECT_PASS) mask_metal2_added "layers differ (Metal2.drawing 10/0), all allowed" -- \
		$(MASK_COMPARE) --gds $(MASK_CASES)/mask_metal2_added.gds --reference $(MASK_REFERENCE) \
		--report $(MASK_CASES)/metal2_added.rpt
	$(EXPECT_FAIL) mask_activ_added "not allowed: Activ.drawing 1/0" -- \
		$(MASK_COMPARE) --gds $(MASK_CASES)/mask_activ_added.gds --reference $(MASK_REFERENCE) \
		--report $(MASK_CASES)/activ_added.rpt
	$(EXPECT_FAIL) mask_cell_moved "FAIL  GatPoly.drawing 5/0" -- \
		$(MASK_COMPARE) --gds $(MASK_CASES)/mask_cell_moved.gds --reference $(MASK_REFERENCE) \
		--report $(MASK_CASES)/cell_moved.rpt

# The pin order step of the hand-off views, on an abstract that lacks a port, the abstract check, on one with a pin
# moved, one with its supply straps blocked and one with core_clk back to USE SIGNAL, the comparison with release
# 1.0's abstract, on one with a pin moved a track, a strap narrowed and a Metal5 corridor closed, and the comparison
# of the timing models with the block, on a slow model with one setup arc 0.5 ns longer and on one that lacks a port
# The compact slot is its own, so a changed copy there is compared with the grade's committed abstract
ABSTRACT_CASE_REFERENCE = $(if $(COMPACT_SLOT),--reference $(VIEWS_DIR)/$(TOP).lef)

check-cases-views:
	rm -rf $(CASES_BUILD)/views
	$(PYTHON) tests/cases/view_cases.py abstract $(HANDOFF_DIR)/$(TOP).lef $(CASES_BUILD)/views
	$(EXPECT_FAIL) abstract_without_port "lacks the ports scan_en" -- \
		$(PYTHON) flow/scripts/pin_order.py --rtl rtl/$(TOP).v --top $(TOP) \
		$(CASES_BUILD)/views/abstract_without_scan_en.lef
	$(EXPECT_FAIL) abstract_pin_moved "hit_valid on Metal3" -- $(ABSTRACT_CHECK) --lef $(CASES_BUILD)/views/abstract_pin_moved.lef
	$(EXPECT_FAIL) abstract_straps_blocked "FAIL  obs_TopMetal1" -- \
		$(ABSTRACT_CHECK) --lef $(CASES_BUILD)/views/abstract_straps_blocked.lef
	$(EXPECT_FAIL) abstract_clock_as_signal "FAIL  clock_pins: core_clk SIGNAL" -- \
		$(ABSTRACT_CHECK) --lef $(CASES_BUILD)/views/abstract_clock_as_signal.lef
	for text in "hit_valid on Metal3" "VDD on TopMetal1" "open in the reference only"; do \
		$(EXPECT_FAIL) abstract_slot_changed "$$text" -- \
			$(ABSTRACT_COMPARE) $(ABSTRACT_CASE_REFERENCE) --lef $(CASES_BUILD)/views/abstract_slot_changed.lef; \
	done
	$(PYTHON) tests/cases/view_cases.py liberty $(HANDOFF_DIR)/$(TOP)_slow.lib $(CASES_BUILD)/views
	$(EXPECT_FAIL) model_setup_edited "problem hit_data[3] setup: block" -- \
		$(call VIEW_COMPARE,slow) --model $(CASES_BUILD)/views/model_setup_edited.lib \
		--work $(CASES_BUILD)/views/work --report $(CASES_BUILD)/views/compare_setup_edited.rpt
	$(EXPECT_FAIL) model_without_port "problem scan_en: no pin in the model" -- \
		$(call VIEW_COMPARE,slow) --model $(CASES_BUILD)/views/model_without_scan_en.lib \
		--work $(CASES_BUILD)/views/work --report $(CASES_BUILD)/views/compare_without_scan_en.rpt

# Buffer levels of the planned reset and scan-enable trees
# Each register pin must lie at most TREE_MAX_LEVELS buffers and inverters below its root: the test-mode mux of its
# reset, or the scan-enable port. A logic load on a tree is listed and not followed. The bridge's caught flop is reset
# from the fabric reset pin itself, since the RTL catches a transfer accepted while the synchronizer still holds the
# bridge in reset.
TREE_RESETS = core_rst_n ahb_hresetn
TREE_PORT_RESETS = u_ahb_bridge.caught
TREE_MAX_LEVELS ?= 8
TREE_LEVELS = $(PYTHON) checks/tree_levels.py --liberty $(SLOW_LIBS) $(TREE_RESETS:%=--reset %) \
	$(TREE_PORT_RESETS:%=--port-reset %) --test-mode test_mode --scan-enable scan_en

tree-levels:
	$(TREE_LEVELS) --netlist $(or $(CHECK_NETLIST),$(FINAL_NETLIST)) --max-levels $(TREE_MAX_LEVELS) \
		$(SPARE_USED:%=--used %) --report $(CHECKS_BUILD)/tree_levels/levels.rpt

# The tree levels on a copy of the netlist with the core reset and scan-enable trees rebuilt as one level of buffers,
# which it must pass, and on copies of that one: nine buffers from the core reset mux to one flop's reset, and eight,
# which it must pass, one scan flop's scan enable tied low, a spare island added, whose flop it must name and pass,
# that spare flop clocked, one flop's reset on a logic net, one behind an inverter and one on the reset port, a cell
# that no library has, the netlist cut short, and the core reset mux's select tied. Each runs with the default limit
# of 8 levels.
TREE_CASES = $(CASES_BUILD)/tree_levels
TREE_CASE_CHECK = $(TREE_LEVELS) $(SPARE_USED:%=--used %)

check-cases-tree-levels:
	rm -rf $(TREE_CASES)
	$(PYTHON) tests/cases/tree_level_cases.py $(CHECK_NETLIST) $(TREE_CASES)
	$(EXPECT_PASS) tree_shallow "Tree levels: PASS" -- $(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_shallow.v
	flop=$$(cat $(TREE_CASES)/tree_deep_reset.txt); \
	$(EXPECT_FAIL) tree_deep_reset "FAIL  core_rst_n: $$flop/RESET_B at level 9, over 8" -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_deep_reset.v
	$(EXPECT_PASS) tree_limit_reset "Tree levels: PASS, deepest levels core_rst_n 8," -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_limit_reset.v
	flop=$$(cat $(TREE_CASES)/tree_scan_tied.txt); \
	$(EXPECT_FAIL) tree_scan_tied "FAIL  scan flop $$flop: SCE tied to 0, not on scan_en" -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_scan_tied.v
	$(EXPECT_PASS) tree_spare_flop \
		"spare flop spare_99_flop: reset, scan enable and clock tied to its island's tie cells" -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_spare_flop.v
	$(EXPECT_FAIL) tree_spare_clocked "FAIL  spare flop spare_99_flop: CLK on the port core_clk" -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_spare_clocked.v
	pin=$$(cat $(TREE_CASES)/tree_reset_elsewhere.txt); \
	$(EXPECT_FAIL) tree_reset_elsewhere "FAIL  $$pin, not on a reset root" -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_reset_elsewhere.v
	flop=$$(cat $(TREE_CASES)/tree_reset_inverted.txt); \
	$(EXPECT_FAIL) tree_reset_inverted "FAIL  core_rst_n: $$flop/RESET_B is reached inverted" -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_reset_inverted.v
	flop=$$(cat $(TREE_CASES)/tree_reset_port.txt); \
	$(EXPECT_FAIL) tree_reset_port "FAIL  core_rst_n port: $$flop/RESET_B is reset from the port itself" -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_reset_port.v
	$(EXPECT_FAIL) tree_unknown_cell "no library view of sg13g2_tiezero" -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_unknown_cell.v
	$(EXPECT_FAIL) tree_truncated "tree_truncated.v: file ends early" -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_truncated.v
	$(EXPECT_FAIL) tree_no_root "FAIL  core_rst_n: 0 test-mode muxes" -- \
		$(TREE_CASE_CHECK) --netlist $(TREE_CASES)/tree_no_root.v


# Hand-off abstract's pins against release 1.3's abstract, and the low-power and speed grades' against release 2.0's
# A grade in another slot keeps every pin by name, edge, layer, direction and use, and each edge's pin order, with no
# two neighbours closer than the reference's smallest pitch or gap on their edge. The supply pins keep their layers and
# counts of shapes. The size and the pin positions are printed and not judged.
ABSTRACT_PIN_REFERENCE ?= $(if $(filter lanes4_lp lanes4_fast,$(GRADE)),views/lanes4_compact,views/lanes4_metal)/$(TOP).lef
ABSTRACT_PINS = $(KLAYOUT_PYTHON) checks/abstract_pins.py --reference $(ABSTRACT_PIN_REFERENCE)

abstract-pins:
	mkdir -p $(CHECKS_BUILD)/views
	$(ABSTRACT_PINS) --lef $(HANDOFF_DIR)/$(TOP).lef --report $(CHECKS_BUILD)/views/abstract_pins.rpt

# The pin comparison on the reference itself, on release 1.0's abstract and on a copy of the reference in the smaller
# slot, then on copies of that with two neighbours swapped, a pin on another layer, on another edge, dropped, brought
# too close to its neighbour, trimmed to a short pitch, widened to a short gap, off its edge, on two edges or without
# shapes, an output as an input and the core clock as a signal, the VDD straps on another layer, no pins at all, and a
# missing file
ABSTRACT_PIN_CASES = $(CASES_BUILD)/abstract_pins
# The pitches, gaps and strap counts that the cases' messages give, from the reference's pins: release 2.0's stand on
# the smaller slot's grid and its straps, release 1.3's on release 1.0's
ifeq ($(filter lanes4_lp lanes4_fast,$(GRADE)),)
ABSTRACT_CASE_CLOSER = pitch 0.86 um
ABSTRACT_CASE_TRIMMED = pitch 1.21 um, gap 1.06 um
ABSTRACT_CASE_WIDENED = pitch 1.26 um, gap 0.96 um
ABSTRACT_CASE_STRAPS = 31
else
ABSTRACT_CASE_CLOSER = pitch 0.87 um
ABSTRACT_CASE_TRIMMED = pitch 1.22 um, gap 1.07 um
ABSTRACT_CASE_WIDENED = pitch 1.27 um, gap 0.97 um
ABSTRACT_CASE_STRAPS = 28
endif
check-cases-abstract-pins:
	rm -rf $(ABSTRACT_PIN_CASES)
	$(PYTHON) tests/cases/abstract_pin_cases.py $(ABSTRACT_PIN_REFERENCE) $(ABSTRACT_PIN_CASES)
	$(EXPECT_PASS) abstract_pins_same "Abstract pins: PASS" -- $(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_REFERENCE)
	$(EXPECT_PASS) abstract_pins_release_1_0 "Abstract pins: PASS" -- $(ABSTRACT_PINS) --lef views/$(TOP).lef
	$(EXPECT_PASS) abstract_compact "Abstract pins: PASS" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_compact.lef
	$(EXPECT_FAIL) abstract_pins_swapped "pass_in[5] here, pass_in[4] in the reference" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_pins_swapped.lef
	$(EXPECT_FAIL) abstract_pin_layer "hit_valid: layers Metal4 here, Metal3 in the reference" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_pin_layer.lef
	$(EXPECT_FAIL) abstract_pin_other_edge "track_valid: edge north here, south in the reference" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_pin_other_edge.lef
	$(EXPECT_FAIL) abstract_pin_dropped "scan_en: missing here" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_without_scan_en.lef
	$(EXPECT_FAIL) abstract_pins_closer "hit_data[0] to hit_data[1] $(ABSTRACT_CASE_CLOSER)" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_pins_closer.lef
	$(EXPECT_FAIL) abstract_pin_trimmed "hit_data[0] to hit_data[1] $(ABSTRACT_CASE_TRIMMED)" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_pin_trimmed.lef
	$(EXPECT_FAIL) abstract_pin_widened "hit_data[0] to hit_data[1] $(ABSTRACT_CASE_WIDENED)" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_pin_widened.lef
	$(EXPECT_FAIL) abstract_pin_off_edge "hit_last: touches no edge here" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_pin_off_edge.lef
	$(EXPECT_FAIL) abstract_pin_two_edges "hit_first: touches south and west here" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_pin_two_edges.lef
	$(EXPECT_FAIL) abstract_pin_without_shapes "result_valid: no shapes here" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_pin_without_shapes.lef
	for text in "track_ready: DIRECTION INPUT here" "core_clk: USE SIGNAL here"; do \
		$(EXPECT_FAIL) abstract_pin_kinds "$$text" -- $(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_pin_kinds.lef; \
	done
	$(EXPECT_FAIL) abstract_straps_on_metal5 "VDD: $(ABSTRACT_CASE_STRAPS) on Metal5 here, $(ABSTRACT_CASE_STRAPS) on TopMetal1 in the reference" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_straps_on_metal5.lef
	$(EXPECT_FAIL) abstract_without_pins "abstract_without_pins.lef has no pins" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/abstract_without_pins.lef
	$(EXPECT_FAIL) abstract_missing "No such file or directory" -- \
		$(ABSTRACT_PINS) --lef $(ABSTRACT_PIN_CASES)/missing.lef

# The flow check on the placed database with one spare island added, which it must pass in each mode, naming the
# spare flop's clock pin, and on the same database with that flop listed in use and with a logic flop's clock pin cut,
# which it must fail; and the clock tree report on CLOCK_DEF, which it must pass, naming every spare flop that is not
# in use, and on a copy with a logic flop's clock pin cut, which it must fail
SPARE_ENDPOINT_CASES = $(CASES_BUILD)/spare_endpoints

check-cases-spare-endpoints: check-cases-flow-spares check-cases-clock-spares

check-cases-flow-spares:
	@test -f $(PLACED_ODB) || { echo "Spare endpoint cases: no $(PLACED_ODB)"; exit 1; }
	rm -rf $(SPARE_ENDPOINT_CASES)/flow
	mkdir -p $(SPARE_ENDPOINT_CASES)/flow
	env CASE_INPUT=$(PLACED_ODB) CASE_OUTPUT=$(SPARE_ENDPOINT_CASES)/flow/spare_island.odb $(PNR_RUN) tests/cases/spare_island.tcl
	env CASE_INPUT=$(SPARE_ENDPOINT_CASES)/flow/spare_island.odb CASE_OUTPUT=$(SPARE_ENDPOINT_CASES)/flow/unclocked_flop.odb \
		$(PNR_RUN) tests/cases/unclocked_flop.tcl
	echo spare_99_flop > $(SPARE_ENDPOINT_CASES)/flow/spare_used.txt
	flop=$$(cat $(SPARE_ENDPOINT_CASES)/flow/unclocked_flop.flop); \
	for mode in flow func shift; do \
		sdc=$$([ $$mode = shift ] && echo $(SHIFT_SDC) || echo $(FUNC_SDC)); \
		$(EXPECT_PASS) spare_island_$$mode "spare pin spare_99_flop/CLK, unclocked register/latch pin: spare flop" -- \
			env CHECK_ODB=$(SPARE_ENDPOINT_CASES)/flow/spare_island.odb CHECK_MODE=$$mode CHECK_SDC=$$sdc \
			CHECK_LIBS="$(SLOW_LIBS)" $(PNR_RUN) checks/flow_check.tcl; \
		$(EXPECT_FAIL) spare_island_used_$$mode "FAIL check_setup: unclocked register/latch pin spare_99_flop/CLK" -- \
			env CHECK_ODB=$(SPARE_ENDPOINT_CASES)/flow/spare_island.odb CHECK_MODE=$$mode CHECK_SDC=$$sdc \
			CHECK_LIBS="$(SLOW_LIBS)" CHECK_SPARE_USED=$(SPARE_ENDPOINT_CASES)/flow/spare_used.txt \
			$(PNR_RUN) checks/flow_check.tcl; \
		$(EXPECT_FAIL) unclocked_flop_$$mode "FAIL check_setup: unclocked register/latch pin $$flop/CLK" -- \
			env CHECK_ODB=$(SPARE_ENDPOINT_CASES)/flow/unclocked_flop.odb CHECK_MODE=$$mode CHECK_SDC=$$sdc \
			CHECK_LIBS="$(SLOW_LIBS)" $(PNR_RUN) checks/flow_check.tcl; \
	done

check-cases-clock-spares:
	@test -f $(CLOCK_DEF) || { echo "Spare endpoint cases: no $(CLOCK_DEF)"; exit 1; }
	rm -rf $(SPARE_ENDPOINT_CASES)/clock
	mkdir -p $(SPARE_ENDPOINT_CASES)/clock
	env CASE_INPUT=$(CLOCK_DEF) CASE_OUTPUT=$(SPARE_ENDPOINT_CASES)/clock/clock_unclocked_flop.def CASE_LEFS="$(LAYOUT_LEFS)" \
		$(OPENROAD) -no_init -threads $(THREADS) -exit tests/cases/unclocked_flop.tcl
	spares=$$(grep -cE '^ *- spare_[0-9]+_flop ' $(CLOCK_DEF) || true); \
	used=$$(cat $(SPARE_USED) /dev/null | grep -cE '^spare_[0-9]+_flop$$' || true); \
	$(EXPECT_PASS) clock_spare_flops "unclocked spare flops $$(( spares - used )), not counted" -- \
		env CHECK_DEF=$(CLOCK_DEF) CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(SLOW_LIBS)" CHECK_CORNER=slow CHECK_SRAM_LEAD=$(SRAM_CLOCK_LEAD) \
		CHECK_SDC=$(FUNC_SDC) CHECK_SPEF="$(FINAL_SPEF)" CHECK_RC=$(RC_SETTINGS) $(SPARE_USED:%=CHECK_SPARE_USED=%) \
		CHECK_REPORT=$(SPARE_ENDPOINT_CASES)/clock/clock_spare_flops.rpt \
		$(OPENROAD) -no_init -threads $(THREADS) -exit checks/clock_tree_report.tcl
	flop=$$(cat $(SPARE_ENDPOINT_CASES)/clock/clock_unclocked_flop.flop); \
	$(EXPECT_FAIL) clock_unclocked_flop "register clock pins reach no clock: $$flop/CLK" -- \
		env CHECK_DEF=$(SPARE_ENDPOINT_CASES)/clock/clock_unclocked_flop.def CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(SLOW_LIBS)" \
		CHECK_CORNER=slow CHECK_SRAM_LEAD=$(SRAM_CLOCK_LEAD) CHECK_SDC=$(FUNC_SDC) CHECK_SPEF= CHECK_RC=$(RC_SETTINGS) $(SPARE_USED:%=CHECK_SPARE_USED=%) \
		CHECK_REPORT=$(SPARE_ENDPOINT_CASES)/clock/clock_unclocked_flop.rpt \
		$(OPENROAD) -no_init -threads $(THREADS) -exit checks/clock_tree_report.tcl

# Sustained rate with large events
# Single-track events of 2,048 hits, offered at one beat a cycle, through the
# engine built with LANES lanes. The run passes when every result matches the
# reference model and the steady-state interval is at most 4,096 / LANES
# cycles per track.
LARGE_EVENT_BUILD = $(CHECKS_BUILD)/large_events_lanes$(LANES)
LARGE_EVENT_FILES = $(SOURCE_DIR)/tb/reference_model.sv $(SOURCE_DIR)/tb/large_event_tb.sv

bench-large-events:
	rm -rf $(LARGE_EVENT_BUILD)
	mkdir -p $(LARGE_EVENT_BUILD)
	$(BENCH_SIM) +define+CHERENKOV_LANES=$(LANES) --top-module large_event_tb --Mdir $(LARGE_EVENT_BUILD)/obj \
		-o bench $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(LARGE_EVENT_FILES) > $(LARGE_EVENT_BUILD)/build.log 2>&1 \
		|| { echo "FAIL  LANES $(LANES) large events: build failed, see $(LARGE_EVENT_BUILD)/build.log"; exit 1; }
	log=$(LARGE_EVENT_BUILD)/run.log; \
	run_status=0; \
	$(LARGE_EVENT_BUILD)/obj/bench +seed=1 > $$log 2>&1 || run_status=$$?; \
	verdict=$$(grep "^BENCH " $$log | tail -n 1 || true); \
	figures="$$(grep "^FIGURE " $$log | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g' || true)"; \
	if [ $$run_status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qi "BENCH FAIL\|assertion failed\|%Error" $$log; then \
		echo "PASS  LANES $(LANES) large events: $$figures"; \
	else \
		echo "FAIL  LANES $(LANES) large events: $${figures:-no figure}, $$(grep -m 1 '^ERROR' $$log || echo "$${verdict:-no verdict}"), see $$log"; \
		exit 1; \
	fi

# Fabric reset release
# ahb_hresetn rises synchronously to ahb_hclk, so its release must meet recovery and removal at the fabric's reset
# synchronizer and at the bridge's catch flop, at the slow corner under the functional constraints. The final database
# is read once it exists, the placed one (ideal clocks, no wires) until then; sign-off's slack gives the routed figures.
RESET_RELEASE_BUILD = $(CHECKS_BUILD)/reset_release
RESET_RELEASE_DB ?= $(firstword $(wildcard $(FINAL_ODB)) $(PLACED_ODB))
RESET_RELEASE_INPUTS = RELEASE_LIBS="$(SLOW_LIBS)" RELEASE_DB=$(RESET_RELEASE_DB)

reset-release-check:
	mkdir -p $(RESET_RELEASE_BUILD)
	env $(RESET_RELEASE_INPUTS) RELEASE_SDC=$(FUNC_SDC) RELEASE_REPORT=$(RESET_RELEASE_BUILD)/report.txt \
		$(DB_TIMER) checks/reset_release.tcl

# The release bounded like an asynchronous input, as before release 2.3, and a missing database
check-cases-reset-release:
	rm -rf $(CASES_BUILD)/reset_release
	mkdir -p $(CASES_BUILD)/reset_release
	{ cat $(FUNC_SDC); echo 'set_max_delay $$core_period -ignore_clock_latency -from [get_ports ahb_hresetn]'; \
		echo 'set_false_path -hold -from [get_ports ahb_hresetn]'; } > $(CASES_BUILD)/reset_release/bounded.sdc
	$(EXPECT_FAIL) reset_release_bounded "bounded by a max_delay, not a recovery check against ahb_hclk" -- \
		env $(RESET_RELEASE_INPUTS) RELEASE_SDC=$(CASES_BUILD)/reset_release/bounded.sdc \
		RELEASE_REPORT=$(CASES_BUILD)/reset_release/bounded.txt $(DB_TIMER) checks/reset_release.tcl
	$(EXPECT_FAIL) reset_release_missing_database "missing.odb not found" -- \
		env RELEASE_LIBS="$(SLOW_LIBS)" RELEASE_DB=$(CASES_BUILD)/reset_release/missing.odb RELEASE_SDC=$(FUNC_SDC) \
		RELEASE_REPORT=$(CASES_BUILD)/reset_release/missing.txt $(DB_TIMER) checks/reset_release.tcl
