# Equivalence of release 2.1's RTL with release 1.3's

# Release 1.3's RTL (rtl/ with the ECO and metal fix patches) is the golden side of every unit, and the same with the
# low-power patch on top is the other. The checker compares a reference with a netlist, so each unit of the patched
# RTL is synthesized, and that netlist is proved twice: against release 1.3's reference of the unit, and against the
# patched unit's own reference. A unit counts as proved only if both jobs pass, since the second ties the netlist to
# the RTL that it was built from.
ifndef BUILD_DIR
$(error Include tools/equiv_release.mk after the grade's BUILD_DIR is set)
endif
EQUIV_RELEASE_DIR = $(BUILD_DIR)/equiv_release
EQUIV_RELEASE_SOURCES = $(EQUIV_RELEASE_DIR)/src
EQUIV_RELEASE_GOLDEN_RTL = $(EQUIV_RELEASE_SOURCES)/release_1_3/rtl
EQUIV_RELEASE_PATCHED_RTL = $(EQUIV_RELEASE_SOURCES)/release_2_1/rtl
EQUIV_RELEASE_GOLDEN_PATCHES = eco/rtl.patch eco/metal_rtl.patch
EQUIV_RELEASE_PATCHES = $(EQUIV_RELEASE_GOLDEN_PATCHES) eco/power_rtl.patch
EQUIV_RELEASE_DESIGN = design_lanes4_lp.json
EQUIV_RELEASE_FILES := $(notdir $(shell jq -r '.files[]' $(EQUIV_RELEASE_DESIGN)))
EQUIV_RELEASE_DEFINES := $(shell jq -r '(.defines // [])[]' $(EQUIV_RELEASE_DESIGN))
EQUIV_RELEASE_BUDGET_S = 1200
# Files copied over the patched copy, for the bad-input cases
EQUIV_RELEASE_OVERRIDES =

# Units
# Each unit is a module at its parameters in the four-lane top. Boxes are modules that both sides keep as black boxes
# and that other units prove. A reset that is named is held for one clock before the comparison starts, and the scan
# enable is held at 0 throughout. Outputs are those compared, "all" or a list with commas. A unit expected to differ
# gives its cause.
EQUIV_RELEASE_UNITS = track_input ring_setup engine_control builder_lane map_read_flags map_read_data \
	map_read_valid map_address map_enable map_write map_write_data map_write_mask top
#                                   module           parameters              boxes         reset outputs        expected
EQUIV_RELEASE_UNIT_track_input    = track_input      -                       -             -     all             proved
EQUIV_RELEASE_UNIT_ring_setup     = ring_setup       LANES=4                 -             -     all             proved
EQUIV_RELEASE_UNIT_engine_control = engine_control   -                       -             -     all             proved
EQUIV_RELEASE_UNIT_builder_lane   = builder_lane     LANES=4,LANE=0          -             -     all             proved
EQUIV_RELEASE_UNIT_map_read_flags = map_bank_port    BANK=0,BUFFER=0,LANES=4 -             -     q_valid,q_half  proved
EQUIV_RELEASE_UNIT_map_read_data  = map_bank_port    BANK=0,BUFFER=0,LANES=4 -             -     q_data          differs
EQUIV_RELEASE_UNIT_map_read_valid = map_bank_read    BANK=0,BUFFER=0,LANES=4 -             rst_n all             proved
EQUIV_RELEASE_UNIT_map_address    = map_bank_port    BANK=0,BUFFER=0,LANES=4 -             -     sram_address    proved
EQUIV_RELEASE_UNIT_map_enable     = map_bank_port    BANK=0,BUFFER=0,LANES=4 -             -     sram_enable     differs
EQUIV_RELEASE_UNIT_map_write      = map_bank_port    BANK=0,BUFFER=0,LANES=4 -             -     sram_write      differs
EQUIV_RELEASE_UNIT_map_write_data = map_bank_port    BANK=0,BUFFER=0,LANES=4 -             -     sram_write_data differs
EQUIV_RELEASE_UNIT_map_write_mask = map_bank_port    BANK=0,BUFFER=0,LANES=4 -             -     sram_write_mask differs
EQUIV_RELEASE_UNIT_top            = cherenkov_engine -                       map_bank_port -     all             proved

EQUIV_RELEASE_CAUSE_map_read_data = q_data loads only on the edge after a read, where release 1.3 loaded the macro \
	output on every edge, so the two agree only while q_valid is set (unit map_read_valid)
EQUIV_RELEASE_CAUSE_map_enable = the first pixel of a word is held, so the bank is enabled for the second pixel alone
EQUIV_RELEASE_CAUSE_map_write = the first pixel of a word is held, so the bank is written with the second pixel alone
EQUIV_RELEASE_CAUSE_map_write_data = both halves go in one write, the held pixel in the low half, and the data pins \
	stay at 0 while the bank is not written
EQUIV_RELEASE_CAUSE_map_write_mask = every write takes the full mask, where release 1.3 wrote one half at a time

# Map bank port with its read data masked by q_valid
# Both sides read it, so that q_data is compared only on the edges where a read has captured it.
define EQUIV_RELEASE_READ_PORT
// Map bank port with qualified read data

module map_bank_read #(
    parameter BANK   = 0,
    parameter BUFFER = 0,
    parameter LANES  = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        wr_valid,
    input  wire        wr_buffer,
    input  wire [1:0]  wr_bank,
    input  wire [8:0]  wr_word,
    input  wire        wr_half,
    input  wire [15:0] wr_entry,
    input  wire        rd_valid,
    input  wire        rd_buffer,
    input  wire [8:0]  rd_word,
    input  wire        rd_half,
    input  wire [31:0] sram_read_data,
    output wire        q_valid,
    output wire        q_half,
    output wire [31:0] q_data
);

    wire        sram_enable;
    wire        sram_write;
    wire [8:0]  sram_address;
    wire [31:0] sram_write_data;
    wire [31:0] sram_write_mask;
    wire [31:0] port_data;

    // Release 1.3's port has no test_enable, which .* then leaves out
    map_bank_port #(
        .BANK   (BANK),
        .BUFFER (BUFFER),
        .LANES  (LANES)
    ) u_port (
        .*,
        .q_data (port_data)
    );

    assign q_data = q_valid ? port_data : 32'd0;

endmodule
endef
export EQUIV_RELEASE_READ_PORT
EQUIV_RELEASE_READ_PORT_FILE = $(EQUIV_RELEASE_SOURCES)/map_bank_read.v

# Fields of the unit being run, from its stem
EQUIV_RELEASE_FIELD = $(word $(1),$(EQUIV_RELEASE_UNIT_$*))
EQUIV_RELEASE_MODULE = $(call EQUIV_RELEASE_FIELD,1)
EQUIV_RELEASE_PARAMETERS = $(subst $(comma), ,$(filter-out -,$(call EQUIV_RELEASE_FIELD,2)))
EQUIV_RELEASE_BOXES = $(filter-out -,$(call EQUIV_RELEASE_FIELD,3))
EQUIV_RELEASE_RESET = $(filter-out -,$(call EQUIV_RELEASE_FIELD,4))
EQUIV_RELEASE_OUTPUTS = $(subst $(comma), ,$(call EQUIV_RELEASE_FIELD,5))
EQUIV_RELEASE_EXPECTED = $(call EQUIV_RELEASE_FIELD,6)
EQUIV_RELEASE_IS_TOP = $(filter $(TOP),$(EQUIV_RELEASE_MODULE))
EQUIV_RELEASE_CLOCKS = $(if $(EQUIV_RELEASE_IS_TOP),core_clk ahb_hclk,clk)
EQUIV_RELEASE_SCAN_ENABLE = $(if $(EQUIV_RELEASE_IS_TOP),scan_en,test_enable)
EQUIV_RELEASE_LEFT_OUT = $(@D)/inputs/left_out.txt

# Sources of both sides
# The golden side takes the boxes from the patched copy, so that both declare the same pins.
EQUIV_RELEASE_GOLDEN_FILES = $(foreach file,$(EQUIV_RELEASE_FILES),$(if $(filter $(file),$(EQUIV_RELEASE_BOXES:=.v)),\
	$(EQUIV_RELEASE_PATCHED_RTL),$(EQUIV_RELEASE_GOLDEN_RTL))/$(file)) $(EQUIV_RELEASE_READ_PORT_FILE)
EQUIV_RELEASE_PATCHED_FILES = $(EQUIV_RELEASE_FILES:%=$(EQUIV_RELEASE_PATCHED_RTL)/%) $(EQUIV_RELEASE_READ_PORT_FILE)

# References
EQUIV_RELEASE_REFERENCE = gatesyn ref --top $(EQUIV_RELEASE_MODULE) $(EQUIV_RELEASE_PARAMETERS:%=-G %) \
	$(EQUIV_RELEASE_DEFINES:%=-D %) $(EQUIV_RELEASE_BOXES:%=--blackbox %) \
	$(if $(EQUIV_RELEASE_BOXES),--boxes-by-parameters) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --threads $(THREADS) \
	$$(sed 's/^/--remove-port /' $(EQUIV_RELEASE_LEFT_OUT)) \
	--findings $(@D)/inputs/$(1).findings -o $(@D)/inputs/$(1).v -f $(@D)/$(1).f

# Synthesis of the patched unit, with the settings of the project's synthesis and no timing
define EQUIV_RELEASE_SYNTH_SCRIPT
printf '%s\n' \
	"set_thread_count $(THREADS)" \
	$(foreach lib,$(SLOW_LIBS),"read_liberty $(lib)") \
	"set_dont_use {$(SYNTH_DONT_USE)}" \
	$(foreach define,$(EQUIV_RELEASE_DEFINES),"read_rtl -define $(define)") \
	"read_rtl -top $(EQUIV_RELEASE_MODULE) $(EQUIV_RELEASE_PARAMETERS:%=-parameter %) \
		$(EQUIV_RELEASE_BOXES:%=-blackbox %) $(if $(EQUIV_RELEASE_BOXES),-boxes_by_parameters) \
		$(EQUIV_RELEASE_PATCHED_FILES)" \
	"set_design_rules -same_polarity" \
	"set_register_policy keep" \
	"set_keep_registers" \
	"$$([ -s $(EQUIV_RELEASE_LEFT_OUT) ] && echo "remove_ports {$$(cat $(EQUIV_RELEASE_LEFT_OUT))}")" \
	'set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]' \
	'if {[llength $$clock_gates]} { set_dont_touch $$clock_gates }' \
	"synthesize -stages $(@D)/inputs/stages" \
	"write_netlist $(@D)/inputs/netlist.v" > $(@D)/synth.tcl
endef

# Job of the netlist against one reference
# The kit's latch-based clock gate is read from its library function (clock_gates: as_cells), which claims more than
# taking it for an enable.
define EQUIV_RELEASE_JOB
printf '%s\n' \
	"input_paths:" \
	"  - ['inputs/$(1).v', 'inputs/$(1).v.boxes']" \
	"  - ['inputs/netlist.v', 'inputs/patched.v.boxes']" \
	"verilog_design1_top: '$(EQUIV_RELEASE_MODULE)'" \
	"verilog_design2_top: '$(EQUIV_RELEASE_MODULE)'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/inputs/$(1).findings \
		&& echo dont_care || echo free)" \
	"coarse_cells: true" \
	"clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_RELEASE_CLOCKS),'$(clock)'))]" \
	$(if $(word 2,$(EQUIV_RELEASE_CLOCKS)),"control_rule: off") \
	"clock_gates: as_cells" \
	"constants: {$(EQUIV_RELEASE_SCAN_ENABLE): 0}" \
	$(if $(EQUIV_RELEASE_RESET),"reset: {$(EQUIV_RELEASE_RESET): 0}" "reset_cycles: 1") \
	"hints: ['inputs/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: $(EQUIV_RELEASE_BUDGET_S)" \
	"report_json: '$(1).json'" \
	"log_file: '$(1).log'" > $(@D)/$(1).yaml
endef

# Run one job, keeping its exit status
EQUIV_RELEASE_RUN = status=0; (cd $$(realpath $(@D)) && eqcheck --config $(1).yaml) > $(@D)/$(1).out 2>&1 \
	|| status=$$?; echo $$status > $(@D)/$(1).status; grep -h 'Verdict:' $(@D)/$(1).out | sed 's/^.*Verdict/  $(1): /'

# Reason and time of one job from its report, or from its last line where the report is missing
EQUIV_RELEASE_WHY = { jq -r '.why // empty' $(@D)/$(1).json 2>/dev/null | grep . \
	|| grep -h -o 'Verdict: .*' $(@D)/$(1).out | tail -n 1 || echo "no report and no verdict"; }
EQUIV_RELEASE_SECONDS = $$(jq -r '.resources.wall_s // 0' $(@D)/$(1).json 2>/dev/null || echo 0)
EQUIV_RELEASE_FIRST_DIFFERENCE = jq -r '.comparison.differences[0] | "\(.golden) in frame \(.frames)"' \
	$(@D)/golden.json 2>/dev/null || echo "a point that the report does not name"

.PHONY: equiv-release equiv-release-sources check-cases-equiv-release
.NOTPARALLEL: equiv-release

# Both source copies
equiv-release-sources:
	rm -rf $(EQUIV_RELEASE_SOURCES)
	mkdir -p $(dir $(EQUIV_RELEASE_GOLDEN_RTL)) $(dir $(EQUIV_RELEASE_PATCHED_RTL))
	cp -r rtl $(dir $(EQUIV_RELEASE_GOLDEN_RTL))
	cp -r rtl $(dir $(EQUIV_RELEASE_PATCHED_RTL))
	for patch in $(EQUIV_RELEASE_GOLDEN_PATCHES); do \
		patch -d $(dir $(EQUIV_RELEASE_GOLDEN_RTL)) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch; \
	done
	for patch in $(EQUIV_RELEASE_PATCHES); do \
		patch -d $(dir $(EQUIV_RELEASE_PATCHED_RTL)) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch; \
	done
	printf '%s\n' "$$EQUIV_RELEASE_READ_PORT" > $(EQUIV_RELEASE_READ_PORT_FILE)
	$(foreach file,$(EQUIV_RELEASE_OVERRIDES),echo "Replacing the patched $(notdir $(file)) by $(file)"; \
		cp $(file) $(EQUIV_RELEASE_PATCHED_RTL)/$(notdir $(file));)

# One unit
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder of the unit
# with its inputs one level down.
$(EQUIV_RELEASE_DIR)/%/result.txt: equiv-release-sources
	$(if $(word 6,$(EQUIV_RELEASE_UNIT_$*)),,$(error Unit $* has no line of six fields in the unit table))
	rm -rf $(@D)
	mkdir -p $(@D)/inputs
	date +%s.%N > $(@D)/start
	@echo "Unit $*: $(EQUIV_RELEASE_MODULE) of release 2.1 against release 1.3"

# List the outputs that are left out
	$(if $(filter all,$(EQUIV_RELEASE_OUTPUTS)),: > $(EQUIV_RELEASE_LEFT_OUT), \
		gatesyn ports --top $(EQUIV_RELEASE_MODULE) -o $(@D)/inputs/ports.json \
			$(EQUIV_RELEASE_PATCHED_RTL)/$(EQUIV_RELEASE_MODULE).v > $(@D)/ports.log 2>&1; \
		jq -r --arg kept '$(EQUIV_RELEASE_OUTPUTS)' '.modules[].ports | to_entries[] \
			| select(.value.direction == "output" and (.key | IN(($$kept | split(" "))[]) | not)) | .key' \
			$(@D)/inputs/ports.json > $(EQUIV_RELEASE_LEFT_OUT))

# Write both references
	printf '%s\n' $(EQUIV_RELEASE_GOLDEN_FILES) > $(@D)/golden.f
	printf '%s\n' $(EQUIV_RELEASE_PATCHED_FILES) > $(@D)/patched.f
	$(call EQUIV_RELEASE_REFERENCE,golden) > $(@D)/golden.ref.log 2>&1
	$(call EQUIV_RELEASE_REFERENCE,patched) > $(@D)/patched.ref.log 2>&1

# Give release 1.3's reference the scan enable that the unit gained
# Nothing reads the added input, and the jobs hold it at 0 in both designs. Open scan enable pins of boxes are tied
# to that same 0.
	module=$(EQUIV_RELEASE_MODULE); scan=$(EQUIV_RELEASE_SCAN_ENABLE); \
	if grep -q "^  input $$scan;" $(@D)/inputs/patched.v && ! grep -q "^  input $$scan;" $(@D)/inputs/golden.v; then \
		sed -i -E "0,/^module $$module\((.*)\);\$$/s//module $$module($$scan, \1);\n  input $$scan;\n  wire $$scan;/" \
			$(@D)/inputs/golden.v; \
		grep -q "^  input $$scan;" $(@D)/inputs/golden.v; \
		echo "  added the input $$scan to release 1.3's reference"; \
	fi
	sed -i "s/^\( *\)\.test_enable(),$$/\1.test_enable(1'b0),/" $(@D)/inputs/golden.v

# Synthesize the patched unit
	$(EQUIV_RELEASE_SYNTH_SCRIPT)
	gatesyn $(@D)/synth.tcl > $(@D)/synth.log 2>&1
	grep -h 'FLOW-040' $(@D)/synth.log | sed 's/^/  /'

# Prove the netlist against release 1.3 and against its own RTL
	$(call EQUIV_RELEASE_JOB,golden)
	$(call EQUIV_RELEASE_JOB,patched)
	$(call EQUIV_RELEASE_RUN,golden)
	$(call EQUIV_RELEASE_RUN,patched)

# Judge the unit
	golden=$$(cat $(@D)/golden.status); patched=$$(cat $(@D)/patched.status); \
	if [ "$$patched" -ne 0 ]; then \
		verdict="not proved"; \
		detail="the netlist is not proved against its own RTL (exit $$patched: $$($(call EQUIV_RELEASE_WHY,patched)))"; \
	elif [ "$$golden" -eq 0 ]; then \
		verdict=proved; detail=""; \
	elif [ "$$golden" -eq 1 ]; then \
		verdict="differs at $$($(EQUIV_RELEASE_FIRST_DIFFERENCE))"; \
		detail="$(or $(EQUIV_RELEASE_CAUSE_$*),$$($(call EQUIV_RELEASE_WHY,golden)))"; \
	else \
		verdict="not proved"; detail="exit $$golden: $$($(call EQUIV_RELEASE_WHY,golden))"; \
	fi; \
	case "$$verdict" in \
		$(EQUIV_RELEASE_EXPECTED)*) judged="as expected" ;; \
		*) judged="expected $(EQUIV_RELEASE_EXPECTED)" ;; \
	esac; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$(cat $(@D)/start) }"); \
	checker=$$(awk "BEGIN { printf \"%.1f s and %.1f s\", $(call EQUIV_RELEASE_SECONDS,golden), \
		$(call EQUIV_RELEASE_SECONDS,patched) }"); \
	echo "unit $*: $$verdict, $$judged ($$seconds s, checker $$checker)$${detail:+; $$detail}" > $@
	@cat $@

# Every unit, one at a time, and the summary
equiv-release: $(EQUIV_RELEASE_UNITS:%=$(EQUIV_RELEASE_DIR)/%/result.txt)
	cat $^ > $(EQUIV_RELEASE_DIR)/summary.txt
	@misses=$$({ grep -v ', as expected ' $(EQUIV_RELEASE_DIR)/summary.txt || true; } \
		| sed 's/^unit \([^:]*\):.*/\1/' | xargs); \
	echo "== Equivalence with release 1.3: $(words $(EQUIV_RELEASE_UNITS)) units"; \
	cat $(EQUIV_RELEASE_DIR)/summary.txt; \
	if [ -n "$$misses" ]; then \
		echo "FAIL  equivalence with release 1.3: not as expected: $$misses" | tee -a $(EQUIV_RELEASE_DIR)/summary.txt; \
		exit 1; \
	fi; \
	echo "PASS  equivalence with release 1.3: every unit as expected" | tee -a $(EQUIV_RELEASE_DIR)/summary.txt

# Bad inputs
# A copy of the patched track input with one bit of its entry write inverted, one whose entry clock gate opens on the
# accept of the cycle before, and a copy of the map bank port whose read data clock runs on the read itself
EQUIV_RELEASE_CASES = $(EQUIV_RELEASE_DIR)/cases
EQUIV_RELEASE_CASE = $(MAKE) --no-print-directory equiv-release EQUIV_RELEASE_DIR=$(EQUIV_RELEASE_CASES)/$(1)/run \
	EQUIV_RELEASE_UNITS=$(2) EQUIV_RELEASE_OVERRIDES=$(EQUIV_RELEASE_CASES)/$(1)/$(3)

check-cases-equiv-release: equiv-release-sources
	rm -rf $(EQUIV_RELEASE_CASES)
	$(PYTHON) tests/cases/equiv_release_cases.py $(EQUIV_RELEASE_PATCHED_RTL) $(EQUIV_RELEASE_CASES)
	$(EXPECT_FAIL) equiv_entry_bit "unit track_input: differs at queue_data[17]" -- \
		$(call EQUIV_RELEASE_CASE,entry_bit,track_input,track_input.v)
	$(EXPECT_FAIL) equiv_entry_enable "unit track_input: differs at queue_data" -- \
		$(call EQUIV_RELEASE_CASE,entry_enable,track_input,track_input.v)
	$(EXPECT_FAIL) equiv_read_enable "unit map_read_valid: differs at q_data" -- \
		$(call EQUIV_RELEASE_CASE,read_enable,map_read_valid,map_bank_port.v)
