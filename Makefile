# Cherenkov engine build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

TOP = cherenkov_engine
THREADS ?= 4

# Grade
# Both grades build from the same RTL. GRADE=lanes4 builds the four-lane grade in build/lanes4, from its own design
# description, which defines the top's lane count, with its own sign-off variant and committed views. Without it the
# two-lane grade of release 1.0 is built as before.
GRADE ?= lanes2
# Each grade's planned size, from its first synthesis and placement, is the specification's.
ifeq ($(GRADE),lanes2)
BUILD_DIR = build
VIEWS_DIR = views
DESIGN_JSON = design.json
PLANNED_INSTANCES = 44400
PLANNED_UTILIZATION = 52
else ifeq ($(GRADE),lanes4)
BUILD_DIR = build/lanes4
VIEWS_DIR = views/lanes4
DESIGN_JSON = design_lanes4.json
PLANNED_INSTANCES = 49200
PLANNED_UTILIZATION = 55
else ifeq ($(GRADE),lanes4_eco)
# Release 1.2: the four-lane grade changed by a functional ECO on its routed database. Its design description names
# the patched copy of the sources that make writes, and its layout starts from the four-lane grade's final database.
BUILD_DIR = build/lanes4_eco
VIEWS_DIR = views/lanes4_eco
DESIGN_JSON = design_lanes4_eco.json
BASE_GRADE = lanes4
PLANNED_INSTANCES = 50000
PLANNED_UTILIZATION = 55
ECO_PATCHES = eco/bench.patch eco/rtl.patch
else ifeq ($(GRADE),lanes4_metal)
# Release 1.3: release 1.2's grade changed by a metal-only ECO on its spare cells. Its sources are release 1.2's
# patched copy with one more pair of patches, and its layout starts from release 1.2's final database.
BUILD_DIR = build/lanes4_metal
VIEWS_DIR = views/lanes4_metal
DESIGN_JSON = design_lanes4_metal.json
BASE_GRADE = lanes4_eco
METAL_ECO = 1
# The spares that the change takes into use, which the spare and scan checks judge as logic
SPARE_USED = eco/metal_spares.txt
PLANNED_INSTANCES = 50000
PLANNED_UTILIZATION = 55
ECO_PATCHES = eco/bench.patch eco/rtl.patch eco/metal_bench.patch eco/metal_rtl.patch
else ifeq ($(GRADE),lanes4_compact)
# Release 2.0: release 1.3's function laid out anew in a smaller slot. Its sources are release 1.3's patched copy,
# synthesized afresh, and its layout runs the whole flow from its own settings, which take the shared ones and add the
# outline, the bank rows' shift, the spare islands, the pass-through regions and the planned reset and scan enable trees.
BUILD_DIR = build/lanes4_compact
VIEWS_DIR = views/lanes4_compact
DESIGN_JSON = design_lanes4_compact.json
FLOW_CONFIG = flow/compact/config.mk
PLANNED_INSTANCES = 50000
PLANNED_UTILIZATION = 65
ECO_PATCHES = eco/bench.patch eco/rtl.patch eco/metal_bench.patch eco/metal_rtl.patch
POWER_SOURCES = signoff/power_sources_lanes4_compact.toml
# Its global routes keep to the track grid (tools/layout.mk)
GRADE_FLOW_VARS = GLOBAL_ROUTE_ARGS="$(PNR_COMPACT_GLOBAL_ROUTE_ARGS)"
COMPACT_SLOT = 1
else ifeq ($(GRADE),lanes4_lp)
# Release 2.1: release 1.3's function with the power changes of a third patch, laid out afresh in release 2.0's slot
# through the compact grade's settings
BUILD_DIR = build/lanes4_lp
VIEWS_DIR = views/lanes4_lp
DESIGN_JSON = design_lanes4_lp.json
# Its own settings include the compact grade's, whose scripts its stamps hold too
FLOW_CONFIG = flow/lp/config.mk
FLOW_BASE_CONFIG = flow/compact/config.mk
PLANNED_INSTANCES = 50000
PLANNED_UTILIZATION = 65
ECO_PATCHES = eco/bench.patch eco/rtl.patch eco/metal_bench.patch eco/metal_rtl.patch eco/power_rtl.patch
POWER_SOURCES = signoff/power_sources_lanes4_compact.toml
GRADE_FLOW_VARS = GLOBAL_ROUTE_ARGS="$(PNR_COMPACT_GLOBAL_ROUTE_ARGS)"
COMPACT_SLOT = 1
else ifeq ($(GRADE),lanes4_fast)
# Release 2.2: release 2.1's engine, its sources and patches, at a core clock of 7.5 ns, laid out afresh in release
# 2.0's slot through the low-power grade's settings, which include the compact grade's
BUILD_DIR = build/lanes4_fast
VIEWS_DIR = views/lanes4_fast
DESIGN_JSON = design_lanes4_fast.json
FLOW_CONFIG = flow/fast/config.mk
FLOW_BASE_CONFIG = flow/lp/config.mk flow/compact/config.mk
PLANNED_INSTANCES = 50000
PLANNED_UTILIZATION = 65
ECO_PATCHES = eco/bench.patch eco/rtl.patch eco/metal_bench.patch eco/metal_rtl.patch eco/power_rtl.patch
POWER_SOURCES = signoff/power_sources_lanes4_compact.toml
GRADE_FLOW_VARS = GLOBAL_ROUTE_ARGS="$(PNR_COMPACT_GLOBAL_ROUTE_ARGS)"
COMPACT_SLOT = 1
# Its routed-design ECO is followed by the antenna cure (flow/scripts/antenna_eco.tcl)
ANTENNA_CURE = 1
else
$(error GRADE is lanes2, lanes4, lanes4_eco, lanes4_metal, lanes4_compact, lanes4_lp or lanes4_fast, not $(GRADE))
endif
# Withdrawn grades
# Release 2.3 mends four faults of the RTL in the layouts of the grades that the project still offers (lanes2, lanes4,
# lanes4_lp and lanes4_fast). The ECO grades and the compact grade are withdrawn: their released layouts keep the
# faults, and their layouts, views and sign-off are built at their release commits. Their patched sources still take
# the bench and synthesis here, since the offered four-lane grades' sources rest on them.
WITHDRAWN_lanes4_eco = eb13505
WITHDRAWN_lanes4_metal = eb13505
WITHDRAWN_lanes4_compact = cdc3da2
WITHDRAWN_GOALS = flow flow-check equiv early floorplan-check floorplan-cases cts grt route gds eco handoff views signoff \
	power-sources picture placement-picture metal-lists metal-lists-check checks check-cases release-def-compare
ifdef WITHDRAWN_$(GRADE)
ifneq ($(filter $(WITHDRAWN_GOALS),$(MAKECMDGOALS)),)
$(error GRADE=$(GRADE) is withdrawn in release 2.3 and keeps the faults that it mends; build its layout at commit $(WITHDRAWN_$(GRADE)))
endif
endif

# Flow settings of the grade
FLOW_CONFIG ?= flow/config.mk
FLOW_SCRIPTS = $(wildcard $(dir $(FLOW_CONFIG))*.tcl) $(foreach base,$(FLOW_BASE_CONFIG),$(wildcard $(dir $(base))*.tcl))
# The grade whose flow placed and routed the layout; an ECO grade has no placed or routed stages of its own
LAYOUT_GRADE = $(if $(BASE_GRADE),lanes4,$(GRADE))
RTL_DEFINES := $(shell jq -r '(.defines // [])[]' $(DESIGN_JSON))
# The grade's core clock period in ns, from its design description, which the bench runs at too. The constraints read
# it as CORE_PERIOD, in synthesis, the layout flow, the project's checks and sign-off.
CORE_PERIOD := $(shell jq -r '.clocks[] | select(.port == "core_clk") | .period_ns' $(DESIGN_JSON))
ifeq ($(CORE_PERIOD),)
$(error $(DESIGN_JSON) gives no period for core_clk)
endif
export CORE_PERIOD
LANES := $(or $(patsubst CHERENKOV_LANES=%,%,$(filter CHERENKOV_LANES=%,$(RTL_DEFINES))),2)
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
FUNC_SDC = constraints/$(TOP)_func.sdc
SHIFT_SDC = constraints/$(TOP)_shift.sdc
SIGNOFF_CONFIG = signoff/$(TOP).toml -D grade=$(GRADE) -D core_period=$(CORE_PERIOD)

# Kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Build folders
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_DIR = $(BUILD_DIR)/flow
FLOW_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base
FLOW_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/base
# The ECO grade has no stages of its own before the ECO: its placed and routed stages are its base's.
ifdef BASE_GRADE
FLOW_RESULTS = build/$(LAYOUT_GRADE)/flow/results/ihp-sg13g2/$(TOP)/base
FLOW_REPORTS = build/$(LAYOUT_GRADE)/flow/reports/ihp-sg13g2/$(TOP)/base
endif
# The flow runs through global placement, repair and legalization, since the keep-out and spacing targets need legal places.
FLOW_STAGE = 3_5_place_dp
PLACED_ODB = $(FLOW_RESULTS)/$(FLOW_STAGE).odb
PLACED_DEF = $(PLACED_ODB).def
PLACED_NETLIST = $(PLACED_ODB).v
EQUIV_DIR = $(BUILD_DIR)/equiv

# Stages after placement
# Each stage has its own scripts, so a change to them reruns that stage and the ones after it, not the placement.
LATER_SCRIPTS = $(addprefix flow/scripts/,pre_cts.tcl post_cts.tcl pre_global_route.tcl pre_detail_route.tcl \
	clock_first.tcl post_detail_route.tcl rules_abstract.tcl \
	parasitics.tcl eco.tcl antenna_eco.tcl eco_function.tcl metal_eco.tcl read_layout.tcl views.tcl power_sources.tcl)
PLACE_SCRIPTS = $(filter-out $(LATER_SCRIPTS),$(wildcard flow/scripts/*.tcl))
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
GRT_ODB = $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB = $(FLOW_RESULTS)/5_route.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
ECO_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/eco
ECO_LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/$(TOP)/eco
ECO_ODB = $(ECO_RESULTS)/6_1_fill.odb
ECO_GDS = $(ECO_RESULTS)/6_final.gds
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_RESETS = core_rst_n ahb_hresetn
HANDOFF_CLOCKS = core_clk ahb_hclk
HANDOFF_RULES = clock_routing cell_spacing metal5_tracks
HANDOFF = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v .lef _func.sdc _shift.sdc _model.sdc _scan.def _scan.stil \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $(HANDOFF_RULES:%=$(HANDOFF_DIR)/%.rpt)
POWER_SOURCES ?= signoff/power_sources.toml
# The grid's feed points, written by the floorplan; the ECO grade keeps its base's grid
FEED_POINTS = $(if $(BASE_GRADE),build/$(LAYOUT_GRADE)/flow/results/ihp-sg13g2/$(TOP)/base,$(FLOW_RESULTS))/feed_points.toml
SIGNOFF_DIR = $(BUILD_DIR)/signoff

include tools/tools.mk
include tools/eco.mk
include tools/equiv_release.mk
export EQUIV_JOB

# Take the scan outputs off a copy of a netlist, since the RTL ties them low
define STRIP_SCAN_OUT
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput (\[8:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
endef
export STRIP_SCAN_OUT

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) WORK_HOME=$(FLOW_DIR) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) LANES=$(LANES) \
	$(PNR_FLOW_VARS) $(GRADE_FLOW_VARS)

# Print each step and its time
define timed
	@echo "== $(1)"
	@start=$$(date +%s); $(MAKE) --no-print-directory $(2); echo "== $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: all ci ci-grade ci-eco ci-layout eco-sources synth flow flow-check equiv early floorplan-check floorplan-cases signoff-ci cts grt route gds eco handoff views \
	power-sources signoff picture placement-picture clean

all: flow

# Continuous integration of every grade
# What CI runs for each grade
# CI runs the offered grades alone (lanes2, lanes4, lanes4_lp, lanes4_fast). Every one's sources and bench pass the
# bench, and the interface bench runs on the two-lane sources and on the low-power grade's, with the fabric reset run
# at fifteen core clock periods. Coverage runs on the four-lane grade and on the speed grade, and mutants on the speed
# grade's sources, which apply every patch in eco/ and so hold every line of the offered grades' RTL. The withdrawn
# grades (lanes4_eco, lanes4_metal, lanes4_compact) and their ECO scripts stay in the tree outside CI; their patches
# still build the low-power and speed grades' sources. The release 1.1 grades are synthesized and placed, with flow
# checks, equivalence, early sign-off, the floorplan check and the fabric reset's release; the floorplan check's bad
# inputs are made from the four-lane grade's placement. The low-power grade's layout inputs are frozen and make
# release-def-compare holds its DEF outside CI, so only its bench and the interface bench run, at its own period. The
# speed grade runs its sources at 7.5 ns: their bench, coverage and mutants, the large-event rate and the clock gates'
# edge count and its bad inputs, and its layout through the compact slot's settings with release 2.1's additions:
# synthesis, placement with the spare islands, the flow checks and their spare cases, equivalence, early sign-off,
# the floorplan check and the fabric reset's release.
ci:
	$(call timed,two-lane grade,ci-grade GRADE=lanes2 CI_SIGNOFF=lock$(comma)design$(comma)bench CI_CASES=)
	$(call timed,interface bench at two lanes,bench-interface GRADE=lanes2)
	$(call timed,fabric reset at fifteen core clock periods,bench-clock-ratio GRADE=lanes2)
	$(call timed,four-lane grade,ci-grade GRADE=lanes4 CI_SIGNOFF=lock$(comma)design$(comma)bench$(comma)coverage)
	$(call timed,low-power grade's sources,signoff-ci GRADE=lanes4_lp CI_SIGNOFF=lock$(comma)design$(comma)bench)
	$(call timed,interface bench on the low-power grade's sources,bench-interface GRADE=lanes4_lp)
	$(call timed,speed grade in the compact slot,ci-layout GRADE=lanes4_fast CI_POWER=1 \
		CI_SIGNOFF=lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)

# The sign-off groups and the floorplan cases that a CI target runs, all of them unless a grade's line says less
CI_SIGNOFF ?= lock,design,bench,coverage,mutants
CI_CASES ?= floorplan-cases

# A withdrawn ECO grade's patched sources, bench and synthesis, run by hand (outside CI since release 2.3)
ci-eco:
	$(call timed,sign-off of the patched sources and bench ($(CI_SIGNOFF)),signoff-ci)
	$(call timed,large-event rate,bench-large-events)
	$(call timed,synthesis of the patched sources,synth)

ci-grade:
	$(call timed,sign-off of sources and bench ($(CI_SIGNOFF)),signoff-ci)
	$(call timed,large-event rate,bench-large-events)
	$(call timed,synthesis,synth)
	$(call timed,flow through placement,flow)
	$(call timed,flow checks,flow-check)
	$(call timed,equivalence,equiv)
	$(call timed,early sign-off,early)
	$(call timed,floorplan check,floorplan-check)
	$(call timed,fabric reset release and its bad inputs,reset-release-check check-cases-reset-release)
	$(if $(CI_CASES),$(call timed,floorplan check on bad inputs,$(CI_CASES)))

# A grade laid out afresh: its sources' sign-off groups, with the power checks of the low-power changes, then synthesis
# and placement
ci-layout:
	$(call timed,sign-off of the design description and sources ($(CI_SIGNOFF)),signoff-ci)
	$(if $(CI_POWER),$(call timed,large-event rate,bench-large-events))
	$(if $(CI_POWER),$(call timed,clock gate edges,gate-edges))
	$(if $(CI_POWER),$(call timed,clock gate edges on bad inputs,check-cases-gate-edges))
	$(call timed,synthesis,synth)
	$(call timed,flow through placement,flow)
	$(call timed,flow checks,flow-check)
	$(call timed,flow checks on spare cells and a loose flop,check-cases-flow-spares)
	$(call timed,equivalence,equiv)
	$(call timed,early sign-off,early)
	$(call timed,floorplan check,floorplan-check)
	$(call timed,fabric reset release,reset-release-check)

# Sign-off of the sources, the bench, its coverage and its mutants
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_SIGNOFF) --out $(BUILD_DIR)/signoff_ci

# Content stamps
# Each stage depends on a stamp of its own sources, which is rewritten only when their content changes, so a
# checkout laid anew beside an earlier build reruns nothing whose sources are the same. Results of earlier stages
# count by date, since only a rerun rewrites them.
STAMP_DIR = $(BUILD_DIR)/stamps

define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@sum=$$$$(cat $(2) | sha256sum); [ "$$$$sum" = "$$$$(cat $$@ 2>/dev/null)" ] || echo "$$$$sum" > $$@
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FUNC_SDC) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk))
$(eval $(call content_stamp,place,$(FUNC_SDC) flow/config.mk $(PLACE_SCRIPTS) \
	$(filter-out flow/config.mk,$(FLOW_CONFIG)) $(FLOW_BASE_CONFIG) $(filter-out $(PLACE_SCRIPTS),$(FLOW_SCRIPTS))))
$(eval $(call content_stamp,cts,flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_first.tcl tools/layout.mk))
$(eval $(call content_stamp,grt,flow/scripts/pre_global_route.tcl $(PNR_CLOCK_ROUTING) \
	$(if $(GRADE_FLOW_VARS),tools/layout.mk)))
$(eval $(call content_stamp,route,flow/scripts/pre_detail_route.tcl flow/scripts/clock_first.tcl \
	flow/scripts/post_detail_route.tcl))
ifndef BASE_GRADE
$(eval $(call content_stamp,eco,flow/scripts/eco.tcl flow/scripts/parasitics.tcl flow/scripts/widen_clock_wires.py \
	flow/scripts/clock_first.tcl \
	flow/scripts/read_layout.tcl $(if $(ANTENNA_CURE),flow/scripts/antenna_eco.tcl $(PNR_ANTENNA_ROUTING))))
else ifdef METAL_ECO
$(eval $(call content_stamp,eco,flow/scripts/metal_eco.tcl flow/scripts/parasitics.tcl flow/scripts/clock_first.tcl \
	flow/scripts/rules.tcl tools/eco.mk))
else
$(eval $(call content_stamp,eco,flow/scripts/eco_function.tcl flow/scripts/parasitics.tcl flow/scripts/widen_clock_wires.py \
	flow/scripts/clock_first.tcl flow/scripts/rules.tcl flow/scripts/read_layout.tcl))
endif
$(eval $(call content_stamp,handoff,flow/scripts/views.tcl flow/scripts/parasitics.tcl flow/scripts/rules_abstract.tcl \
	flow/scripts/pin_order.py flow/scripts/finish_views.py flow/scripts/scan_views.py $(FUNC_SDC) $(SHIFT_SDC) rtl/$(TOP).v \
	$(wildcard checks/rule_*.py) checks/layout.py checks/netlist.py checks/clock_network.py checks/spare_list.py \
	$(SPARE_USED)))
$(eval $(call content_stamp,picture,flow/scripts/picture.py))
$(eval $(call content_stamp,placement-picture,flow/scripts/placement_picture.py checks/layout.py checks/layout_geometry.py \
	checks/netlist.py checks/clock_network.py))

# Patched copy of the sources
# The RTL and bench of a grade with patches are the committed ones with the patches in eco/ applied, in a copy of its
# own.
ifdef ECO_PATCHES
SOURCE_DIR = $(BUILD_DIR)/src
SOURCE_PATCHED = $(SOURCE_DIR)/patched
$(eval $(call content_stamp,eco-sources,$(ECO_PATCHES) $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/*.sv))))

eco-sources: $(SOURCE_PATCHED)

$(SOURCE_PATCHED): $(STAMP_DIR)/eco-sources.sha
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp -r rtl tb $(SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
		echo "Applying $$patch"; \
		patch -d $(SOURCE_DIR) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	touch $@

$(STAMP_DIR)/synth.sha signoff-ci bench-large-events: $(SOURCE_PATCHED)
else
SOURCE_DIR = .
endif

# Synthesis
# The lane count comes from the grade's design description, which the synthesis stamp holds.
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	rm -rf $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_LOG)
	$(COUNT_CELLS) -o $(SYNTH_DIR)/$(TOP).counts.txt $(SYNTH_NETLIST)
	@grep -h "cells\|registers\|area" $(SYNTH_DIR)/reports/results.txt

# Flow through placement
# The flow starts from the synthesized netlist, so make is told that its own synthesis results are up to date.
flow: $(PLACED_DEF) $(PLACED_NETLIST)

ifdef BASE_GRADE
$(PLACED_ODB) $(PLACED_DEF) $(PLACED_NETLIST) $(CTS_ODB) $(GRT_ODB) $(ROUTED_ODB) $(FINAL_GDS): FORCE
	$(MAKE) --no-print-directory GRADE=$(LAYOUT_GRADE) THREADS=$(THREADS) $(if $(filter %.gds,$@),gds,flow)
else
$(PLACED_ODB): $(SYNTH_NETLIST) $(STAMP_DIR)/place.sha
	rm -rf $(FLOW_DIR)
	mkdir -p $(FLOW_RESULTS)
	cp -p $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp -p $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_STAGE)

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_ODB)
	$(FLOW_MAKE) $(notdir $@)

# Checks of the flow's database: constraints in the flow's own, functional and shift modes, macros and supplies
flow-check: $(PLACED_ODB)
	for mode in flow func shift; do \
		env CHECK_ODB=$(PLACED_ODB) CHECK_MODE=$$mode CHECK_SDC=$$([ $$mode = shift ] && echo $(SHIFT_SDC) || echo $(FUNC_SDC)) \
			CHECK_LIBS="$(SLOW_LIBS)" \
			$(PNR_RUN) checks/flow_check.tcl 2>&1 | tee $(FLOW_REPORTS)/flow_check_$$mode.txt; \
	done

# Equivalence of the placed netlist with the RTL
equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_INPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages
	$(EQUIV_REFERENCE)
	python3 -c "$$STRIP_SCAN_OUT" $(PLACED_NETLIST) $(EQUIV_INPUTS)/netlist.v
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_INPUTS)/reference.findings && echo dont_care || echo free); \
		printf '%s\n' "$$EQUIV_JOB" | sed "s/^golden_x: .*/golden_x: $$golden_x/" > $(EQUIV_DIR)/job.yaml
	$(EQUIV_RUN)

# Early sign-off of the placed layout
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff_early

# Floorplan and scan targets
# The check reads the DEF in OpenROAD, which knows the scan cells' test views.
floorplan-check: $(PLACED_DEF)
	env CHECK_DESIGN=$(PLACED_DEF) CHECK_CONFIG=$(FLOW_CONFIG) CHECK_FEEDS=$(FEED_POINTS) \
		openroad -no_init -threads $(THREADS) -exit checks/floorplan_check.tcl

# The floorplan check on six bad copies of the placed design, each of which it must fail, and on one with a spare
# flop added, which it must pass
floorplan-cases: $(PLACED_DEF)
	env CASE_LEFS="$(LAYOUT_LEFS)" CASE_OUT=$(BUILD_DIR)/floorplan_cases CASE_FEEDS=$(FEED_POINTS) \
		sh tests/cases/floorplan_cases.sh $(PLACED_DEF) $(FLOW_CONFIG)

# Clock tree, with the timing repair that follows it
cts: $(CTS_ODB)

$(CTS_ODB): $(PLACED_ODB) $(STAMP_DIR)/cts.sha
	$(FLOW_MAKE) do-3_place do-3_place.sdc do-cts

# Global route with repair, then detailed route, antenna repair and fill cells
grt: $(GRT_ODB)

$(GRT_ODB): $(CTS_ODB) $(STAMP_DIR)/grt.sha
	$(FLOW_MAKE) do-5_1_grt

route: $(ROUTED_ODB)

$(ROUTED_ODB): $(GRT_ODB) $(STAMP_DIR)/route.sha
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report and GDS of the routed design
gds: $(FINAL_GDS)

$(FINAL_GDS): $(ROUTED_ODB)
	$(FLOW_MAKE) do-finish do-gds
endif

# ECO on the routed design, written as the fill result of the flow variant eco, then its final report and GDS
# After the repair, tapered clock wires are widened to the clock rule where its spacing is free, in the DEF, which
# then becomes the database again.
# Widen the tapered clock wires in the DEF, and make the result the database again
# A grade with the antenna cure widens the cure's DEF, the others the ECO's.
ECO_ROUTED_DEF = $(ECO_RESULTS)/$(if $(ANTENNA_CURE),6_0_antenna.def,6_0_eco.def)
define WIDEN_AND_READ
$(KLAYOUT_PYTHON) flow/scripts/widen_clock_wires.py --def $(ECO_ROUTED_DEF) --lef $(LAYOUT_LEFS) \
	--out $(ECO_RESULTS)/6_0_clock_wires.def | tee $(ECO_LOGS)/6_0_clock_wires.log
rm $@
$(FLOW_MAKE) FLOW_VARIANT=eco LAYOUT_DEF=$(abspath $(ECO_RESULTS))/6_0_clock_wires.def LAYOUT_DB=$(abspath $@) \
	run RUN_SCRIPT=flow/scripts/read_layout.tcl RUN_LOG_NAME_STEM=6_0_read_layout
test -f $@
endef

eco: $(ECO_GDS)

ifndef BASE_GRADE
$(ECO_ODB): $(FINAL_GDS) $(STAMP_DIR)/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	$(FLOW_MAKE) FLOW_VARIANT=eco ECO_SOURCE=$(FLOW_RESULTS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
ifdef ANTENNA_CURE
	$(FLOW_MAKE) FLOW_VARIANT=eco ANTENNA_ROUTING_TCL=$(PNR_ANTENNA_ROUTING) \
		run RUN_SCRIPT=flow/scripts/antenna_eco.tcl RUN_LOG_NAME_STEM=6_0_antenna
endif
	$(WIDEN_AND_READ)
else
# Functional ECO of the ECO grade on the base grade's final database
# The base is built by its own make call, which reruns nothing that is up to date. The patch compares the base's
# final netlist with the synthesis of the patched sources, and the layout script applies it, adds the spare cells
# and routes what changed.
BASE_BUILD = build/$(BASE_GRADE)
BASE_RESULTS = $(BASE_BUILD)/flow/results/ihp-sg13g2/$(TOP)/eco
ECO_PATCH = $(BUILD_DIR)/patch/patch.tcl

$(BASE_RESULTS)/6_final.gds: FORCE
	$(MAKE) --no-print-directory GRADE=$(BASE_GRADE) THREADS=$(THREADS) eco

ifndef METAL_ECO
$(ECO_PATCH): $(SYNTH_NETLIST) $(BASE_RESULTS)/6_final.gds flow/scripts/eco_patch.py
	mkdir -p $(dir $@)
	python3 flow/scripts/eco_patch.py --base $(BASE_RESULTS)/6_final.v --target $(SYNTH_NETLIST) --liberty $(SLOW_LIBS) \
		--constant scan_en=0 --constant test_mode=0 --tcl $@ --report $(dir $@)patch.txt

$(ECO_ODB): $(ECO_PATCH) $(STAMP_DIR)/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	$(FLOW_MAKE) FLOW_VARIANT=eco ECO_SOURCE=$(abspath $(BASE_RESULTS)) ECO_PATCH=$(abspath $(ECO_PATCH)) \
		run RUN_SCRIPT=flow/scripts/eco_function.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(WIDEN_AND_READ)
else
# Metal-only ECO of the metal grade on the spares of its base's final database
# The map takes the change onto the spare kinds, checks it by simulation against the synthesis of the patched
# sources, and writes the connection list and the list of spares in use. Both are committed; the build's copies
# must equal them, and make metal-lists renews the committed ones after a change.
METAL_LISTS = eco/metal_connections.txt eco/metal_spares.txt
METAL_BUILT = $(addprefix $(dir $(ECO_PATCH)),$(notdir $(METAL_LISTS)))

$(ECO_PATCH) $(METAL_BUILT) &: $(SYNTH_NETLIST) $(BASE_RESULTS)/6_final.gds flow/scripts/metal_map.py flow/scripts/eco_patch.py
	mkdir -p $(dir $(ECO_PATCH))
	python3 flow/scripts/metal_map.py --base $(BASE_RESULTS)/6_final.v --base-def $(BASE_RESULTS)/6_final.def \
		--target $(SYNTH_NETLIST) --liberty $(SLOW_LIBS) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
		--connections $(dir $(ECO_PATCH))metal_connections.txt --spares $(dir $(ECO_PATCH))metal_spares.txt \
		--tcl $(ECO_PATCH) --report $(dir $(ECO_PATCH))metal_map.txt | tee $(dir $(ECO_PATCH))metal_map.log

.PHONY: metal-lists metal-lists-check
metal-lists: $(METAL_BUILT)
	cp $(METAL_BUILT) eco/

metal-lists-check: $(METAL_BUILT)
	for list in $(notdir $(METAL_LISTS)); do \
		cmp -s eco/$$list $(dir $(ECO_PATCH))$$list || \
			{ echo "FAIL  eco/$$list differs from the map's, see $(dir $(ECO_PATCH))$$list; make metal-lists renews it"; exit 1; }; \
	done
	@echo "PASS  the committed connection list and spare list equal the map's"

$(ECO_ODB): $(ECO_PATCH) $(STAMP_DIR)/eco.sha | metal-lists-check
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	$(FLOW_MAKE) FLOW_VARIANT=eco ECO_SOURCE=$(abspath $(BASE_RESULTS)) METAL_PATCH=$(abspath $(ECO_PATCH)) \
		METAL_ROUTE_ARGS="$(PNR_METAL_ROUTE_ARGS)" run RUN_SCRIPT=flow/scripts/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
endif
endif

$(ECO_GDS): $(ECO_ODB)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views: GDS, netlist, abstract, constraints, and Liberty and parasitics for each corner in a session of its own
# The abstract and the Liberty views then list their pins in the RTL's port order, the abstract declares the clock
# ports USE CLOCK, the scan chains are written from the final netlist as a scan DEF with a test protocol in STIL beside
# it, and the three rule reports of the final layout join them. A rule report that finds violations is
# copied as it stands; a missing one stops the step.
handoff: $(HANDOFF)

$(HANDOFF) &: $(ECO_GDS) $(STAMP_DIR)/handoff.sha
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(ECO_GDS) $(HANDOFF_DIR)/$(TOP).gds
	$(FLOW_MAKE) FLOW_VARIANT=eco VIEW_DIR=$(abspath $(HANDOFF_DIR)) VIEW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
		run RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_abstract
	for corner in $(HANDOFF_CORNERS); do \
		$(FLOW_MAKE) FLOW_VARIANT=eco VIEW_DIR=$(abspath $(HANDOFF_DIR)) VIEW_CORNER=$$corner VIEW_RESETS="$(HANDOFF_RESETS)" \
			run RUN_SCRIPT=flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner; \
	done
	python3 flow/scripts/pin_order.py --rtl rtl/$(TOP).v --top $(TOP) $(HANDOFF_DIR)/$(TOP).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
	python3 flow/scripts/finish_views.py --abstract $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_RESETS:%=--reset %) \
		$(HANDOFF_CLOCKS:%=--clock %) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
	python3 flow/scripts/scan_views.py --netlist $(HANDOFF_DIR)/$(TOP).v --liberty $(SLOW_LIBS) \
		--shift-sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc --top $(TOP) --scan-enable scan_en --test-mode test_mode \
		$(HANDOFF_RESETS:%=--reset %) $(SPARE_USED:%=--used %) --def $(HANDOFF_DIR)/$(TOP)_scan.def \
		--protocol $(HANDOFF_DIR)/$(TOP)_scan.stil
	rm -f $(HANDOFF_RULES:%=$(RULES_DIR)/%.rpt)
	for rule in $(HANDOFF_RULES); do \
		$(MAKE) --no-print-directory rule-$${rule//_/-} || echo "Hand-off: the $$rule check failed, its report goes as it stands"; \
	done
	cp $(HANDOFF_RULES:%=$(RULES_DIR)/%.rpt) $(HANDOFF_DIR)/
	ls -l $(HANDOFF)

# Committed views: the abstract and the timing models, copied from the hand-off
# They are generated files. Sign-off compares them with the hand-off just built, so after a new layout run make views
# and commit the result.
VIEWS = $(addprefix $(VIEWS_DIR)/$(TOP),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

views: $(HANDOFF)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS:$(VIEWS_DIR)/%=$(HANDOFF_DIR)/%) $(VIEWS_DIR)/
	ls -l $(VIEWS)

# Feed points of the supplies for sign-off, checked against the final straps
# The result is committed, since sign-off reads it where no build exists.
power-sources: $(ECO_GDS)
	$(FLOW_MAKE) FLOW_VARIANT=eco FEED_POINTS=$(abspath $(FEED_POINTS)) \
		POWER_SOURCES=$(abspath $(POWER_SOURCES)) run RUN_SCRIPT=flow/scripts/power_sources.tcl \
		RUN_LOG_NAME_STEM=7_power_sources

# Whole sign-off of the final layout, then the project's own checks
# Both run to the end, and the target fails if either failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run, after a change that moves its figures.
# The checks read the ECO's results, which are the final layout.
FINAL_DEF = $(ECO_RESULTS)/6_final.def
FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
FINAL_SPEF = $(wildcard $(ECO_RESULTS)/6_final.spef)
-include checks/checks.mk
PROJECT_CHECKS ?= $(if $(wildcard checks/checks.mk),checks)

signoff: eco handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(if $(PROJECT_CHECKS),$(MAKE) --no-print-directory $(PROJECT_CHECKS) || status=1;) \
	exit $$status

# Picture of the final layout, for the README and the run records
PICTURE = $(BUILD_DIR)/picture/layout.png

picture: $(PICTURE)

$(PICTURE): $(ECO_GDS) $(STAMP_DIR)/picture.sha
	mkdir -p $(dir $@)
	env PICTURE_GDS=$(ECO_GDS) PICTURE_LAYERS=$(PLATFORM_DIR)/sg13g2.lyp PICTURE_FILE=$@ PICTURE_WIDTH=800 \
		$(if $(PYTHON_EXE),$(PYTHON_EXE),python3) flow/scripts/picture.py

# Placement picture of the final layout: cells by RTL unit, SRAMs, pins and the clock trunk
# One run draws the large picture for the run records and the small one for the README. The ECO grade's picture
# also marks the patch's cells and the spare islands, found against the base grade's final DEF.
PLACEMENT_DEF ?= $(FINAL_DEF)
PLACEMENT_PICTURE = $(BUILD_DIR)/picture/placement.png
PLACEMENT_PICTURE_SMALL = $(BUILD_DIR)/picture/placement_small.png
# The metal grade's picture takes release 1.1's layout as its base, so it shows release 1.2's patch and islands, with
# the spares in use marked.
PLACEMENT_BASE = $(if $(METAL_ECO),build/$(LAYOUT_GRADE)/flow/results/ihp-sg13g2/$(TOP)/eco/6_final.def,$(if $(BASE_GRADE),$(BASE_RESULTS)/6_final.def))
PLACEMENT_USED = $(if $(METAL_ECO),eco/metal_spares.txt)

placement-picture: $(PLACEMENT_PICTURE)

ifdef BASE_GRADE
$(PLACEMENT_BASE): $(BASE_RESULTS)/6_final.gds ;
endif

$(PLACEMENT_PICTURE) $(PLACEMENT_PICTURE_SMALL) &: $(ECO_GDS) $(PLACEMENT_BASE) $(STAMP_DIR)/placement-picture.sha
	mkdir -p $(dir $@)
	$(if $(PYTHON_EXE),$(PYTHON_EXE),python3) flow/scripts/placement_picture.py --def $(PLACEMENT_DEF) \
		--lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --liberty $(SLOW_LIBS) $(PLACEMENT_BASE:%=--eco-base %) \
		$(PLACEMENT_USED:%=--used %) \
		--image $(PLACEMENT_PICTURE) 1600 --image $(PLACEMENT_PICTURE_SMALL) 800

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(HANDOFF_DIR) $(SIGNOFF_DIR) $(STAMP_DIR) $(BUILD_DIR)/signoff_ci \
		$(BUILD_DIR)/signoff_early $(BUILD_DIR)/signoff_timing

FORCE:
