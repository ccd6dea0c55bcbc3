# Clock gate edge count

.PHONY: gate-edges check-cases-gate-edges

# Rising edges of each clock gate in checks/gate_list.txt over the engine's idle window of the workload run
# The bench runs unchanged, with a monitor bound into the design that counts every clock gate's edges. A listed gate
# must pass no edge in the window, which must hold at least GATE_EDGE_MIN_WINDOW cycles, GATE_EDGE_MIN_AFTER of them
# after the first track, and the run must end with BENCH PASS. The window opens once STATUS IDLE has been high, with
# no track taken at the port, for 16 edges in a row (SETTLE in the monitor).
GATE_EDGE_BUILD = $(CHECKS_BUILD)/gate_edges
GATE_LIST = checks/gate_list.txt
GATE_EDGE_RTL = $(RTL_FILES)
GATE_EDGE_BENCH = $(SOURCE_DIR)/tb/reference_model.sv $(SOURCE_DIR)/tb/cherenkov_engine_tb.sv
GATE_EDGE_RUN = +test=workload +seed=1
GATE_EDGE_MIN_WINDOW = 400
GATE_EDGE_MIN_AFTER = 256

gate-edges: $(SOURCE_PATCHED)
	@test -f $(GATE_LIST) || { echo "Gate edges: FAIL, $(GATE_LIST) is missing"; exit 1; }
	rm -rf $(GATE_EDGE_BUILD)
	mkdir -p $(GATE_EDGE_BUILD)
	@echo "Gate edges: building the bench with the monitor in $(GATE_EDGE_BUILD)"
	$(BENCH_SIM) +define+CHERENKOV_LANES=$(LANES) --top-module cherenkov_engine_tb --Mdir $(GATE_EDGE_BUILD)/obj \
		-o bench $(SRAM_MODELS) $(CELL_MODELS) $(GATE_EDGE_RTL) $(GATE_EDGE_BENCH) \
		checks/gate_edge_monitor.sv > $(GATE_EDGE_BUILD)/build.log 2>&1 \
		|| { echo "Gate edges: FAIL, the bench with the monitor did not build, see $(GATE_EDGE_BUILD)/build.log"; exit 1; }
	@echo "Gate edges: running $(GATE_EDGE_RUN)"
	status=0; \
	$(GATE_EDGE_BUILD)/obj/bench $(GATE_EDGE_RUN) > $(GATE_EDGE_BUILD)/run.log 2>&1 || status=$$?; \
	$(PYTHON) checks/gate_edges.py --gates $(GATE_LIST) --log $(GATE_EDGE_BUILD)/run.log --exit-status $$status \
		--min-window $(GATE_EDGE_MIN_WINDOW) --min-after $(GATE_EDGE_MIN_AFTER) --report $(GATE_EDGE_BUILD)/gate_edges.rpt

# The edge count on the unchanged RTL, which it must pass, and on copies of it with a map port's read gate and the track
# input's entry gate tied open, and with the track input's pin gate renamed, which it must fail, naming the gate
# The read gate's edit is made in the bank port module, so all eight read gates open, and the check must name the
# first port's. The bench still passes on that copy. The open entry gate also fails the bench, because the queue then
# writes its youngest track over the head entry whenever all four entries are full.
GATE_EDGE_CASES = $(CASES_BUILD)/gate_edges
GATE_EDGE_RTL_DIR = $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))
GATE_EDGE_COUNT = $(shell grep -cv '^\#\|^ *$$' $(GATE_LIST))
GATE_EDGE_CASE = $(MAKE) --no-print-directory gate-edges GATE_EDGE_BUILD=$(GATE_EDGE_CASES)/$(1)/build \
	GATE_EDGE_RTL="$(patsubst $(GATE_EDGE_RTL_DIR)/%,$(GATE_EDGE_CASES)/$(1)/rtl/%,$(RTL_FILES))"

check-cases-gate-edges: $(SOURCE_PATCHED)
	rm -rf $(GATE_EDGE_CASES)
	$(PYTHON) tests/cases/gate_edge_cases.py --rtl $(GATE_EDGE_RTL_DIR) --gates $(GATE_LIST) --out $(GATE_EDGE_CASES) \
		--open read_gate_open=u_map_a_port0.u_read_gate --open entry_gate_open=u_track_input.u_entry_gate \
		--rename pin_gate_renamed=u_track_input.u_pin_gate
	$(EXPECT_PASS) gate_edges_unchanged "Gate edges: PASS, $(GATE_EDGE_COUNT) gates closed over" -- \
		$(MAKE) --no-print-directory gate-edges GATE_EDGE_BUILD=$(GATE_EDGE_CASES)/unchanged/build
	$(EXPECT_FAIL) read_gate_open "FAIL  u_map_a_port0.u_read_gate: open," -- $(call GATE_EDGE_CASE,read_gate_open)
	$(EXPECT_FAIL) entry_gate_open "FAIL  u_track_input.u_entry_gate: open," -- $(call GATE_EDGE_CASE,entry_gate_open)
	$(EXPECT_FAIL) pin_gate_renamed "FAIL  u_track_input.u_pin_gate: not found in the design" -- \
		$(call GATE_EDGE_CASE,pin_gate_renamed)
