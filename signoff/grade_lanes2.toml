# Two-lane grade, release 1.0

include = "signoff/power_sources.toml"

name = "cherenkov_engine"
design = "design.json"

# Layout results of the ECO stage
[files]
synth = "build/synth/cherenkov_engine.v"
def = "build/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cherenkov_engine/eco/6_final.gds"

# Committed hand-off views, against those that make handoff has just built
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"
