# Cherenkov engine layout settings

export DESIGN_NAME = cherenkov_engine
export PLATFORM = ihp-sg13g2
export WORK_HOME = build/flow
export NUM_CORES ?= 4

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Synthesis
# The netlist is synthesized outside the flow, from the same constraints.
export SYNTH_NETLIST_FILES = build/synth/cherenkov_engine.v
export SDC_FILE = constraints/cherenkov_engine_func.sdc

# Leave scan_en and test_mode free in the flow, so that scan_en gets a buffer tree and shift paths get hold repair
export SDC_TEST_PORTS_FREE = 1

# Corners, with the memories' own views at each
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Floorplan
# Synthesis buffers are taken out, and the repairs after placement buffer the nets that need it.
export REMOVE_ABC_BUFFERS = 1

# Outline
# The die is the outline that the chip sees, 1.6:1 on the track grid at the frozen area. The core lies inside it on
# whole sites and rows, at 52% utilization of the frozen netlist as placed, with its middle on a Metal4 track for the
# clock pin. The floorplan document derives both boxes. Both stay fixed.
export DIE_AREA = 0 0 2362.08 1476.30
export CORE_AREA = 22.56 11.34 2339.04 1466.64
export POST_FLOORPLAN_TCL = flow/scripts/floorplan.tcl

# Routing layers, TopMetal2 being the chip's
# An adjustment of 0.3 on every layer, in place of the platform's script, leaves room on IHP's tracks. The placer reads it too.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL =
export ROUTING_LAYER_ADJUSTMENT = 0.3

# Macros and pins
# Pins are placed once the memories stand, since the pass-through and clock pins sit in their gaps.
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = flow/scripts/pin_place.tcl

# Scan flops
# Swap before the grid, so that its global connection reaches the new cells.
export PRE_PDN_TCL = flow/scripts/scan_replace.tcl

# Power grid and manufacturability rules
# The rules need the straps for their Metal5 reservations. They are set again before each placement, tree and
# routing step, since padding is not kept in the database. The tree and routing hooks below source them.
export PDN_TCL = flow/scripts/pdn.tcl
export POST_PDN_TCL = flow/scripts/rules.tcl
export PRE_GLOBAL_PLACE_TCL = flow/scripts/rules.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/rules.tcl

# Fill, without decap cells, which break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Placement
# Every pin is placed in the floorplan, so the first global placement is the one with pins. The chains are stitched
# after it, and loads lying together then share one tie cell.
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl

# Clock tree
# Leaves drive at most 8 sinks, the fanout limit of the cell library. Each SRAM is clocked 0.3 ns ahead of the flops
# at its pins.
export CTS_CLUSTER_SIZE = 8
export SRAM_CLOCK_LEAD = 0.3

# Free sites on each side of every clock buffer and gate, for straight via stacks to their pins
export CLOCK_CELL_PADDING = 4
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl

# Repair after the tree
# The port budgets count from the mean register arrival, so the hook reads the constraints again once the tree stands
# and repairs timing after that, in place of the stage's own repair. A hold margin of 0.1 ns covers the SRAM inputs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/pre_global_route.tcl

# Detailed route
# The ruled clock nets are routed alone first and held while the other nets are routed.
export PRE_DETAIL_ROUTE_TCL = flow/scripts/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/scripts/post_detail_route.tcl

# ECO on the routed design
# The ECO repairs on the flow's own extraction, which read 42 ps more setup slack and 19 ps more hold slack than
# sign-off on the same layout (run clock-wires). Both targets therefore lie 0.05 ns past zero, so a gap of that size
# still leaves sign-off's slack positive.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05

# Hand-off views
export FUNCTIONAL_SDC = constraints/cherenkov_engine_func.sdc
