# Global route set-up

source flow/scripts/pre_global_route.tcl

# Keep all of TopMetal1's tracks
# Nets that cross the hit buffers can only take TopMetal1, whose straps leave
# one or two tracks a gcell over them. Its wires are long and straight, with
# no pin access to make room for, so it is not derated.
set_global_routing_layer_adjustment TopMetal1 0
