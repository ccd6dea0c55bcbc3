# Directed interface testbench
# Each run is a test of tb/interface_tb.sv at a core clock period in ns, as
# TEST/PERIOD. The enable runs take the grade's period, the fabric reset runs
# the periods at which the bridge's wait after a fabric reset is hardest. A run
# passes when it exits 0 within INTERFACE_BENCH_SECONDS and its last verdict
# line is BENCH PASS, with no failure, error or failed assertion.
INTERFACE_BENCH_BUILD = $(CHECKS_BUILD)/bench_interface_lanes$(LANES)
INTERFACE_BENCH_FILES = $(SOURCE_DIR)/tb/reference_model.sv $(SOURCE_DIR)/tb/interface_tb.sv
INTERFACE_BENCH_SECONDS ?= 120
INTERFACE_BENCH_RUNS = enable_waiting/$(CORE_PERIOD) enable_arrival/$(CORE_PERIOD) \
	fabric_reset_write/8.3167 fabric_reset_write/7.5 fabric_reset_write/7.507 \
	fabric_reset_ratio/9 fabric_reset_ratio/9.99 fabric_reset_ratio/10 fabric_reset_ratio/10.02

.PHONY: bench-interface

ifdef ECO_PATCHES
bench-interface: $(SOURCE_PATCHED)
endif

bench-interface:
	rm -rf $(INTERFACE_BENCH_BUILD)
	mkdir -p $(INTERFACE_BENCH_BUILD)
	$(BENCH_SIM) +define+CHERENKOV_LANES=$(LANES) --top-module interface_tb --Mdir $(INTERFACE_BENCH_BUILD)/obj \
		-o bench $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(INTERFACE_BENCH_FILES) \
		> $(INTERFACE_BENCH_BUILD)/build.log 2>&1 \
		|| { echo "FAIL  LANES $(LANES) interface bench: build failed, see $(INTERFACE_BENCH_BUILD)/build.log"; exit 1; }
	status=0; \
	for run in $(INTERFACE_BENCH_RUNS); do \
		test=$${run%/*}; period=$${run#*/}; \
		log=$(INTERFACE_BENCH_BUILD)/run.$$test.$$period.log; \
		run_status=0; \
		start=$$(date +%s); \
		timeout $(INTERFACE_BENCH_SECONDS) $(INTERFACE_BENCH_BUILD)/obj/bench +test=$$test +period_ns=$$period \
			> $$log 2>&1 || run_status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		verdict=$$(grep "^BENCH " $$log | tail -n 1 || true); \
		figures="$$(grep "^FIGURE " $$log | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g' || true)"; \
		if [ $$run_status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qi "BENCH FAIL\|assertion failed\|%Error" $$log; then \
			echo "PASS  LANES $(LANES) $$test at $$period ns: $${figures:-no figure}, $$seconds s"; \
		else \
			if [ $$run_status -eq 124 ]; then reason="timed out after $(INTERFACE_BENCH_SECONDS) s"; \
			else reason=$$(grep -m 1 '^ERROR' $$log || echo "$${verdict:-no verdict, exit $$run_status}"); fi; \
			echo "FAIL  LANES $(LANES) $$test at $$period ns: $${figures:-no figure}, $$reason, see $$log"; \
			status=1; \
		fi; \
	done; \
	exit $$status
