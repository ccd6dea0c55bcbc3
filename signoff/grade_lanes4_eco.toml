# Four-lane grade with the result's segment field, release 1.2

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
