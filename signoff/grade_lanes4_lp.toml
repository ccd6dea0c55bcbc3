# Four-lane low-power grade in release 2.0's slot, release 2.1

include = "signoff/power_sources_lanes4_compact.toml"

name = "cherenkov_engine-lanes4_lp"
design = "design_lanes4_lp.json"

# Layout results of the ECO stage
[files]
synth = "build/lanes4_lp/synth/cherenkov_engine.v"
def = "build/lanes4_lp/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.def"
gds = "build/lanes4_lp/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.gds"

# Committed hand-off views, against those that make handoff has just built
[[rebuilt]]
committed = "views/lanes4_lp/*.lef"
built = "build/lanes4_lp/handoff/*.lef"

[[rebuilt]]
committed = "views/lanes4_lp/*.lib"
built = "build/lanes4_lp/handoff/*.lib"

# Power on the whole workload run, 15% below release 2.0's 56.39 mW
[[goal]]
figure = "power_mw"
max = 47.9

# The grade's own rate, 1,024 cycles per track with four lanes
[[goal]]
figure = "bench_track_cycles"
max = 1024

# Release 2.0's slot, 2,162.40 x 1,351.56 um. Utilization is reported and not bounded, since the slot is fixed.
[[goal]]
figure = "die_area_um2"
max = 2922614
