# Four-lane speed grade in release 2.0's slot, release 2.2

include = "signoff/power_sources_lanes4_compact.toml"

name = "cherenkov_engine-lanes4_fast"
design = "design_lanes4_fast.json"

# Layout results of the ECO stage
[files]
synth = "build/lanes4_fast/synth/cherenkov_engine.v"
def = "build/lanes4_fast/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.def"
gds = "build/lanes4_fast/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.gds"

# Committed hand-off views, against those that make handoff has just built
[[rebuilt]]
committed = "views/lanes4_fast/*.lef"
built = "build/lanes4_fast/handoff/*.lef"

[[rebuilt]]
committed = "views/lanes4_fast/*.lib"
built = "build/lanes4_fast/handoff/*.lib"

# The grade's core clock, 133.33 MHz
[[goal]]
figure = "period_ns"
max = 7.5

# Tracks a second, in thousands, at the grade's period and rate: 130,208 at 7.5 ns and 1,024 cycles a track
[[goal]]
figure = "track_rate_k"
value = "1e6 / (period_ns * bench_track_cycles)"
min = 130.2

# The grade's own rate, 1,024 cycles per track with four lanes
[[goal]]
figure = "bench_track_cycles"
max = 1024

# Release 2.1's power envelope on the whole workload run, with no power setting that release 2.1 lacks
[[goal]]
figure = "power_mw"
max = 47.9

# Release 2.0's slot, 2,162.40 x 1,351.56 um. Utilization is reported and not bounded, since the slot is fixed.
[[goal]]
figure = "die_area_um2"
max = 2922614
