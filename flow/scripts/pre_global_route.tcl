# Global route set-up

source flow/scripts/rules.tcl

# Hand the clock nets their layers
# The router names each net's layers in a script of its own, given by the
# tool settings, since a layer range per net is not an OpenROAD command.
if { [info exists ::env(CLOCK_ROUTING_TCL)] && $::env(CLOCK_ROUTING_TCL) != "" } {
  source $::env(CLOCK_ROUTING_TCL)
}

# Keep room on the lower layers
# Detailed routing slows down most where Metal2 is crowded at the cell pins,
# so the global router leaves more of Metal2 and Metal3 free than above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Narrow the setup moves on global routes
# Timing meets by a wide margin here, and a full repair adds buffers on paths
# that already meet. The tool settings name the moves that remain.
if { [info exists ::env(GRT_SETUP_MOVE_SEQUENCE)] && $::env(GRT_SETUP_MOVE_SEQUENCE) != "" } {
  set ::env(SETUP_MOVE_SEQUENCE) $::env(GRT_SETUP_MOVE_SEQUENCE)
}
