# Power breakdown

# Inputs and outputs
# The breakdown reads a sign-off folder's figures and instance table, the final netlist that the table's instances
# come from, and a workload run of the grade's RTL with checks/power_monitor.sv bound into the design. Without a
# layout, power-activity reports the simulation's parts alone.
POWER_BUILD = $(BUILD_DIR)/checks/power
POWER_SIM_DIR = $(POWER_BUILD)/simulation
POWER_CASES = $(POWER_BUILD)/cases
POWER_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_REPORT ?= $(POWER_BUILD)/breakdown.txt
POWER_ACTIVITY_REPORT ?= $(POWER_BUILD)/activity.txt
POWER_RUN ?= +test=workload
POWER_PERIOD_NS := $(shell jq -r '.clocks[] | select(.port == "core_clk") | .period_ns' $(DESIGN_JSON))
POWER_CELL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIBERTY = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
POWER_BREAKDOWN = $(PYTHON) checks/power_breakdown.py --grade $(GRADE) --period-ns $(POWER_PERIOD_NS) \
	--liberty $(POWER_CELL_LIBERTY) $(POWER_SRAM_LIBERTY) --sram-liberty $(POWER_SRAM_LIBERTY) \
	--simulation $(POWER_SIM_DIR) --activity $(POWER_SIM_DIR)/run.log

.PHONY: power-breakdown power-activity power-simulation check-cases-power-breakdown

# Workload run with the power monitors
# The bench is the grade's own, unchanged; the monitors reach the design by bind statements.
power-simulation: $(if $(ECO_PATCHES),$(SOURCE_PATCHED))
	@echo "Power activity: building the bench with checks/power_monitor.sv in $(POWER_SIM_DIR)"
	rm -rf $(POWER_SIM_DIR)
	mkdir -p $(POWER_SIM_DIR)
	$(BENCH_SIM) +define+CHERENKOV_LANES=$(LANES) --top-module cherenkov_engine_tb --Mdir $(POWER_SIM_DIR)/obj -o bench \
		$(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) checks/power_monitor.sv > $(POWER_SIM_DIR)/build.log 2>&1 \
		|| { echo "Power activity: FAIL, the bench did not build, see $(POWER_SIM_DIR)/build.log"; exit 1; }
	@echo "Power activity: running $(POWER_RUN) +period_ns=$(POWER_PERIOD_NS)"
	@log=$(POWER_SIM_DIR)/run.log; \
	run_status=0; \
	start=$$(date +%s); \
	$(POWER_SIM_DIR)/obj/bench $(POWER_RUN) +period_ns=$(POWER_PERIOD_NS) > $$log 2>&1 || run_status=$$?; \
	verdict=$$(grep "^BENCH " $$log | tail -n 1 || true); \
	if [ $$run_status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qi "BENCH FAIL\|assertion failed\|%Error" $$log; then \
		echo "Power activity: BENCH PASS in $$(( $$(date +%s) - start )) s, $$(grep -c '^POWER ' $$log) monitor lines in $$log"; \
	else \
		echo "Power activity: FAIL, the bench did not print BENCH PASS (exit $$run_status, $${verdict:-no verdict}), see $$log"; \
		exit 1; \
	fi

# Simulation parts alone, for a grade without a layout
power-activity:
	$(MAKE) --no-print-directory power-simulation
	$(POWER_BREAKDOWN) --report $(POWER_ACTIVITY_REPORT)

# Whole breakdown, from the sign-off folder and the final netlist
power-breakdown:
	@test -d $(POWER_SIGNOFF_DIR) || \
		{ echo "Power breakdown: FAIL, sign-off folder $(POWER_SIGNOFF_DIR) not found; give POWER_SIGNOFF_DIR"; exit 1; }
	@test -f $(POWER_NETLIST) || \
		{ echo "Power breakdown: FAIL, netlist $(POWER_NETLIST) not found; give POWER_NETLIST"; exit 1; }
	$(MAKE) --no-print-directory power-simulation
	$(POWER_BREAKDOWN) --signoff $(POWER_SIGNOFF_DIR) --netlist $(POWER_NETLIST) --report $(POWER_REPORT)

# Bad inputs
# Copies of the sign-off folder without the macro figure, with a line of the instance table cut after its third
# column and with an instance that the netlist lacks, a copy of the netlist with a repair buffer that no row's name
# takes, and a run whose bench fails (an unknown test)
POWER_CUT_LINE = 500

check-cases-power-breakdown:
	rm -rf $(POWER_CASES)
	$(PYTHON) tests/cases/power_cases.py --signoff $(POWER_SIGNOFF_DIR) --netlist $(POWER_NETLIST) --out $(POWER_CASES) \
		--cut-line $(POWER_CUT_LINE)
	$(EXPECT_FAIL) power_no_macro_figure "report.json has no figure macro_power_mw" -- \
		$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_CASES)/no_macro_figure \
		POWER_REPORT=$(POWER_CASES)/no_macro_figure.txt POWER_SIM_DIR=$(POWER_CASES)/simulation
	$(EXPECT_FAIL) power_cut_line "instances.tsv line $(POWER_CUT_LINE): 3 columns, expected 6" -- \
		$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_CASES)/cut_line \
		POWER_REPORT=$(POWER_CASES)/cut_line.txt POWER_SIM_DIR=$(POWER_CASES)/simulation
	$(EXPECT_FAIL) power_foreign_instance "foreign_buffer (sg13g2_buf_1) is not in the netlist" -- \
		$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(POWER_CASES)/foreign_instance \
		POWER_REPORT=$(POWER_CASES)/foreign_instance.txt POWER_SIM_DIR=$(POWER_CASES)/simulation
	$(EXPECT_FAIL) power_stray_name "netlist instances that fit no row (1): stray_buffer" -- \
		$(MAKE) --no-print-directory power-breakdown POWER_NETLIST=$(POWER_CASES)/stray_name.v \
		POWER_REPORT=$(POWER_CASES)/stray_name.txt POWER_SIM_DIR=$(POWER_CASES)/simulation
	$(EXPECT_FAIL) power_bench_fail "the bench did not print BENCH PASS" -- \
		$(MAKE) --no-print-directory power-activity POWER_RUN=+test=no_such_test \
		POWER_ACTIVITY_REPORT=$(POWER_CASES)/bench_fail.txt POWER_SIM_DIR=$(POWER_CASES)/simulation
	test ! -e $(POWER_CASES)/no_macro_figure.txt && test ! -e $(POWER_CASES)/cut_line.txt && \
		test ! -e $(POWER_CASES)/foreign_instance.txt && test ! -e $(POWER_CASES)/stray_name.txt && \
		test ! -e $(POWER_CASES)/bench_fail.txt
