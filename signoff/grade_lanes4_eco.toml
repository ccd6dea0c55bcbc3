# Four-lane grade with the result's segment field, release 1.2

include = "signoff/power_sources.toml"

name = "cherenkov_engine-lanes4_eco"
design = "design_lanes4_eco.json"

# Layout results of the functional ECO
[files]
synth = "build/lanes4_eco/synth/cherenkov_engine.v"
def = "build/lanes4_eco/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.def"
gds = "build/lanes4_eco/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.gds"

# The grade's own rate, 1,024 cycles per track with four lanes
[[goal]]
figure = "bench_track_cycles"
max = 1024

# Frozen against release 1.1's four-lane layout
# The layout keeps the ports, pin shapes and order, the outline, the place of every cell that it starts from, and the
# clock tree. The exceptions, each the ECO's own change:
# - the ten gates that computed the old data inputs of result_data[61:58] and the skid bits 61:58, which the patch
#   leaves with no load and removes;
# - the four leaf buffers that clock the new registers, hung on ungated branches of core_clk above the order queue;
# - the 32 new registers of the order queue's segment field, which the tree counts as new sinks;
# - the spare cells, whose flops the tree counts as sinks although their clock pins are tied.
[frozen]
start = "build/lanes4/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_42075_", "_42076_", "_42077_", "_42078_", "_42079_", "_42081_", "_42219_", "_42220_", "_42221_", "_42222_",
  "clkbuf_eco_*_core_clk",
  'u_engine_control.order\[*\]\[27\]$_DFFE_PP0P_', 'u_engine_control.order\[*\]\[28\]$_DFFE_PP0P_',
  'u_engine_control.order\[*\]\[29\]$_DFFE_PP0P_', 'u_engine_control.order\[*\]\[30\]$_DFFE_PP0P_',
  "spare_*"]
reason = "The functional patch removes the gates of the old data inputs that it leaves without a load, and adds the segment field's registers with leaf buffers of their own on ungated branches of core_clk; the spare cells are new, and their flops are neither clocked nor stitched"

# Committed hand-off views, against those that make handoff has just built
[[rebuilt]]
committed = "views/lanes4_eco/*.lef"
built = "build/lanes4_eco/handoff/*.lef"

[[rebuilt]]
committed = "views/lanes4_eco/*.lib"
built = "build/lanes4_eco/handoff/*.lib"

# The ECO's own bounds
# The patch's estimate comes from the synthesis of the patched sources: 106 gates and 32 registers that the layout
# lacks, and one leaf buffer for every eight new registers, 142 cells. Its nets are the 221 nets on their pins in that
# netlist, a scan input and output net for each new register, and a leaf, branch and scan enable net for every eight,
# 297 nets. Both caps are twice the estimate. The spares have a count of their own: 49 islands of ten cells and three
# ties, 637 cells on 147 tie nets, which are taken off the added cells and the rerouted nets before the caps apply, and
# which make spare-check counts island by island.
[[goal]]
figure = "patch_cells_added"
value = "cells_added - 637"
max = 284

[[goal]]
figure = "patch_nets_rerouted"
value = "nets_rerouted - 147"
max = 594

