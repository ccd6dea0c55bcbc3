# Four-lane grade, release 1.1

include = "signoff/power_sources.toml"

name = "cherenkov_engine-lanes4"
design = "design_lanes4.json"

# Layout results of the ECO stage
[files]
synth = "build/lanes4/synth/cherenkov_engine.v"
def = "build/lanes4/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.def"
gds = "build/lanes4/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.gds"

# Committed hand-off views, against those that make handoff has just built
[[rebuilt]]
committed = "views/lanes4/*.lef"
built = "build/lanes4/handoff/*.lef"

[[rebuilt]]
committed = "views/lanes4/*.lib"
built = "build/lanes4/handoff/*.lib"

# The grade's own rate, 1,024 cycles per track with four lanes
[[goal]]
figure = "bench_track_cycles"
max = 1024
