# Router settings for the stages after placement

# Clock tree options of the router's own
# These replace the flow's tree options, so the leaf size of flow/config.mk is given again. The tree's own skew is
# bounded, since the builder otherwise spends skew on timing, and the SRAMs' negative pin latency is built as an
# early branch. Non-default rules come from the flow's rule script, not from the tree builder.
PNR_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -latency_as_skew -apply_ndr none

# Layers of the clock nets, set by name in the router's own command
PNR_CLOCK_ROUTING = tools/clock_routing.tcl

# Setup moves of the repair on global routes
# Sizing, pin swaps and buffer removal only. The full repair there added about 900 buffers on paths that already met
# by 0.9 ns, and the routed layout came out with the same slack without them.
PNR_GRT_SETUP_MOVES = unbuffer,size,swap

# Router option of the clock-first passes (flow/scripts/clock_first.tcl)
# The ruled clock nets are routed with the router's own antenna cure left out, since that cure moves wire to other
# layers or over TopMetal1; the script cures their antennas with diodes and Metal5 bridges instead.
PNR_CLOCK_FIRST_ROUTE_ARGS = -skip_antennas

PNR_FLOW_VARS = CTS_ARGS="$(PNR_CTS_ARGS)" CLOCK_ROUTING_TCL=$(PNR_CLOCK_ROUTING) \
	GRT_SETUP_MOVE_SEQUENCE=$(PNR_GRT_SETUP_MOVES) CLOCK_FIRST_ROUTE_ARGS="$(PNR_CLOCK_FIRST_ROUTE_ARGS)"

# Draw of the global placement
# PLACE_SEED=N on make's command line places the design anew with the placer's seed N, for a second draw of a change.
# Without it the placer keeps its default seed.
PLACE_SEED ?=
PNR_FLOW_VARS += $(if $(PLACE_SEED),GLOBAL_PLACEMENT_ARGS="-random_seed $(PLACE_SEED)")

# Global route options of the compact grade
# The router's own last resort for an overfull die, closer tracks on the upper layers, routes them off the track grid
# on which the clock rule's via stacks and the reserved Metal5 tracks rest; the compact grade's denser core reached it.
# Its global routes keep to the tracks, with the stock options beside.
PNR_COMPACT_GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -keep_to_tracks
