# Tool command lines

# Place and route
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# Options of the router's own for the stages after placement
include tools/layout.mk

# Synthesis
SYNTH_ENV = SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LIBERTY="$(SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEF="$(CELL_LEF) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$(SYNTH_NETLIST) \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_THREADS=$(THREADS)
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp
SYNTHESIZE = env $(SYNTH_ENV) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
SYNTH_LOG = $(SYNTH_DIR)/synth.log

# Cell counts of a netlist
COUNT_CELLS = gatesyn counts $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --top $(TOP) --threads $(THREADS)

# Equivalence of the flow's last netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs one level down.
# With two clocks the glitch rule is off, and the scan outputs, which the RTL ties low, are taken off both designs.
EQUIV_INPUTS = $(EQUIV_DIR)/inputs
EQUIV_REFERENCE = gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(RTL_DEFINES:%=-D %) \
	--remove-port scan_out --threads $(THREADS) --findings $(EQUIV_INPUTS)/reference.findings \
	-o $(EQUIV_INPUTS)/reference.v $(RTL_FILES)
EQUIV_BUDGET_S = 1500
define EQUIV_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ahb_hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: 'report.json'
log_file: 'equiv.log'
endef
EQUIV_RUN = cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,
