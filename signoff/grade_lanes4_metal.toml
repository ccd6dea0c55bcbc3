# Release 1.2's grade with the stall causes in STATUS, release 1.3

include = "signoff/power_sources.toml"

name = "cherenkov_engine-lanes4_metal"
design = "design_lanes4_metal.json"

# Layout results of the metal-only ECO
[files]
synth = "build/lanes4_metal/synth/cherenkov_engine.v"
def = "build/lanes4_metal/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.def"
gds = "build/lanes4_metal/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.gds"

# The grade's own rate, 1,024 cycles per track with four lanes
[[goal]]
figure = "bench_track_cycles"
max = 1024

# Frozen against release 1.2's layout
# A metal fix keeps every cell of release 1.2 where it was, fill included, with the base layers, ports, pin shapes and
# order, the outline and the clock tree. No exception is needed.
[frozen]
start = "build/lanes4_eco/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "The metal fix takes spare cells of release 1.2 into use by rewiring them on metal and via layers only"

# Committed hand-off views, against those that make handoff has just built
[[rebuilt]]
committed = "views/lanes4_metal/*.lef"
built = "build/lanes4_metal/handoff/*.lef"

[[rebuilt]]
committed = "views/lanes4_metal/*.lib"
built = "build/lanes4_metal/handoff/*.lib"

# The metal fix's own bounds
# No cell may be added, removed, resized or moved. The connection list (eco/metal_connections.txt) maps the change onto
# 30 spare cells and names 48 mapped nets: 30 new nets between the spares and the four read-data flops, 14 layout nets
# that the spares tap, and the four old data inputs of those flops. Its used inputs leave 27 tie nets, whose wires are
# routed again too. The tie nets are taken off the rerouted nets, and the rest, the mapped nets and the neighbours that
# the router moves, is capped at twice the mapped nets, 96.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "mapped_nets_rerouted"
value = "nets_rerouted - 27"
max = 96
