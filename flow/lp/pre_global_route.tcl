# Global route set-up

source flow/compact/pre_global_route.tcl

# Derate Metal2 less
# The only edges over their adjusted capacity lie beside hit buffer 0, in the
# die margin west of it and at its north-east corner, where no cell needs
# Metal2 for pin access and free tracks remain.
set_global_routing_layer_adjustment Metal2 0.55
